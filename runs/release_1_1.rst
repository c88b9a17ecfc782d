release-1.1: make release from a fresh clone, five configurations
=================================================================

``make release`` ran in a fresh clone of commit 63b2b3f, with an empty build folder (a link to an
empty folder under ``/var/cache``) and the locked limits beside it, from 09:54 to 12:27 on
2026-12-22 (2 hours 33 minutes of wall time, on 15 cores). It rebuilt the slice, the base top, ECO
A, ECO B and ECO A on ECO B from the RTL to GDS with their hand-off views, ran the sign-off command
(version 1.6d) with ``--release`` on each of the five configurations, one after the other, and then
the project's checks on each top layout and the check of the top's Liberty views. Its steps, as
``scripts/run_steps.py`` printed them::

  === slice-final: PASS after 1.4 min
  === slice-views: PASS after 0.2 min
  === handoff-slice: PASS after 0.0 min
  SIGNOFF PASS rpm_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  === signoff-slice: PASS after 14.6 min
  === build-tops: PASS after 14.6 min
  SIGNOFF PASS rpm_top: 31 passed; not applicable: frozen, antenna, faults
  === signoff-top: PASS after 32.3 min
  SIGNOFF PASS rpm_top_eco_a: 32 passed; not applicable: antenna, faults
  === signoff-eco-a: PASS after 33.6 min
  SIGNOFF PASS rpm_top_eco_b: 32 passed; not applicable: antenna, faults
  === signoff-eco-b: PASS after 34.6 min
  SIGNOFF PASS rpm_top_eco_ab: 32 passed; not applicable: antenna, faults
  === signoff-eco-ab: PASS after 32.7 min
  === signoff-checks: PASS after 1.6 min
  === check-eco-a: PASS after 4.1 min
  === check-eco-b: PASS after 4.1 min
  === check-eco-ab: PASS after 4.2 min
  === check-handoff-views: PASS after 4.2 min
  14 passed, 0 failed

The minutes of a step count from its start; the slice's sign-off ran beside the builds of the top
and the three ECO revisions and the hand-off views (``build-tops``), and the last five steps ran
side by side. The whole run exited 0.

Memory and processors
---------------------

The run was timed with ``/usr/bin/time -v`` and the machine's memory and load were sampled every
30 s (307 samples). The make tree took 97,858 s of user time and 1,686 s of system time, 1,081% of
one processor on average (10.8 of 15 cores); the mean one-minute load was 11.0 and the highest 13.5.
The most memory in use at a sample was 24.4 GB of 47 GB, with at least 23.9 GB available at every
sample; the largest single process held 14.3 GB. One top sign-off at 13 threads is the largest user;
the earlier working runs saw up to 21.8 GB for one. Two top sign-offs side by side would need about
twice that and would not leave 8 GB free, so they stay one after the other. Each top sign-off took
33 to 35 minutes here, against 67 to 74 minutes in release-1.0 on the machine of that session; the
drc step alone took 1,934 to 2,070 s of each.

Verdicts
--------

Every configuration gave ``SIGNOFF PASS`` with the release bars. Each passed its lock, rebuilt (the
committed views in ``handoff/`` equal the built ones), goals and record checks (every recorded
figure within 2% of ``runs/signoff.csv``). Not applicable, each with the command's reason: frozen
for the slice and the base ("the configuration freezes nothing"), antenna ("the kit has no antenna
rules"), levels for the slice and faults ("no [[fault]] is listed for this run"). The slack check of
each top configuration printed "nothing fails under the pending row rpm_top*:slack:output_* in
signoff 1.6d": the 'tool:' row in ``signoff/pending`` covers no failing item, and the release bars
let it stand.

``runs/release_1_1_verdicts.rst`` is made by ``scripts/release_record.py`` from the five
``report.json`` files: every check with its status and time, the checks' notes, and each recorded
figure beside its row in ``runs/signoff.csv``. All 97 recorded figures of the five configurations
equal the file's values to its six significant digits, among them eco_changes 110 (ECO A), 616
(ECO B) and 726 (ECO A on ECO B) of 1,473. Renewing ``runs/signoff.csv`` from this run therefore
leaves it as it is; it was not rewritten. (The script exits 1 on a missing report; it did so on a
partial run before the last two configurations had finished.)

==================  ==========  ==========  =========  ========  ============  ======
Check               rpm_slice   rpm_top     ECO A      ECO B     ECO A on B    limit
==================  ==========  ==========  =========  ========  ============  ======
checks passed       30          31          32         32        32
rebuilt items       4           5           5          5         5
record items        20          21          22         22        22
drc, seconds        790         1,934       2,010      2,070     1,957
eco_changes         (none)      (none)      110        616       726           1,473
==================  ==========  ==========  =========  ========  ============  ======

The drc deck ran on 517 of the top's 2,584 windows in each top run, as in every earlier run; the
same four top mutants and one slice mutant survived as in bench-01.

The project's checks
--------------------

The last step ran ``make checks`` on the base and the slice, ``make check-eco-a``, ``make
check-eco-b``, ``make check-eco-ab`` and ``make check-handoff-views``, side by side, and every one
passed:

- flat timing across the hierarchy in each of the four top revisions, with the port paths judged
  against the budgets' reference: functional setup 0.0 ps at SS on a lockup latch's input, hold
  +9.7 ps at FF and +19.7 ps at SS, shift hold +5.2 ps at SS; ports: base lookup inputs +68.1 ps,
  ECO A's lookup outputs +26.8 ps, ECO B's and ECO A on ECO B's channel outputs +23.2 ps (SS), and
  the input hold paths +30.2 ps (FF) (``ports_*`` lines, as in corr-01 and eco-ab-01);
- the four-state reset run, and the scan shift of the slice's 2 chains (5,338 flops) and of the
  top's 16 chains (46,532 flops) in each revision;
- 0.0% SLVT at both levels and in each ECO;
- the floorplan: channels 11.772 to 11.880 um, the channel's 97 pins south in the base and ECO A
  and east, clear of the slices, in order, in ECO B and ECO A on ECO B (``check-eco-b-pin-order``
  and ``check-eco-ab-pin-order: PASS``);
- the twelve Liberty views within 0.90 ps of the routed netlists::

    view_compare base/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.86 ps at apb_prdata[28], hold -0.80 ps at dc_inv_valid
    view_compare eco_ab/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.87 ps at dc_inv_addr[45], hold -0.75 ps at dc_inv_addr[8]

Reproduction
------------

Every hand-off file of the clone (the slice's four views and the four top folders) equals the one
of the working build from which corr-01 and eco-ab-01 were taken, byte for byte, except the four
GDS files, whose headers hold the time they were written, and the manifests, which name the
commit. Against release-1.0's manifests, the base, ECO A and ECO B files are equal but the GDS
files and the Liberty views, whose first line now names the budgets' reference.

Manifests
---------

``runs/release_1_1_manifests.txt`` holds the four top manifests as ``make handoff`` wrote them in
the clone (``scripts/manifest.py``): each file's size in bytes and SHA-256, and the commit.

Pictures
--------

The routed top of each revision, from the clone (``make top-final``, ``eco-a``, ``eco-b`` and
``eco-ab``), cut to eight colours:

.. image:: img/release_1_1_base.png
   :width: 600

.. image:: img/release_1_1_eco_a.png
   :width: 600

.. image:: img/release_1_1_eco_b.png
   :width: 600

.. image:: img/release_1_1_eco_ab.png
   :width: 600

What this run does not show
---------------------------

- The sign-off's output items are timed from a derated reference (corr-01); the flat check's
  ports items above stand in for them, and the 'tool:' row stays.
- Unchanged from release 1.0: drc on 517 of 2,584 windows, IR lumped per slice, one typical SRAM
  view, the mutant survivors, a single layout draw, 0 ps setup on a borrowing lockup latch.
