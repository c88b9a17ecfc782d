=============
Release notes
=============

Release 1.2 (not yet made)
==========================

Release 1.2 adds the 1.2 GHz speed grade (``rpm_slice_1200``, ``rpm_top_1200``) to the five
configurations of release 1.1, and corrects the APB read snapshot across a core reset in every
top. Its release run, ``make release`` in a fresh clone at the start of a session, has not been
made; until it is, release 1.1 (commit 63b2b3f) is the latest release, and it and release 1.0
(commit aaac0d4) still build as they were. Both carry the snapshot defect below.

What changed
------------

- The core registers take no snapshot while the core logic is in reset, and keep the acknowledge
  up until the request has fallen (commit b7fa612). In releases 1.1 and 1.0 a core reset during an
  APB read cleared the acknowledge while the request was still seen: the snapshot was loaded again
  in every cycle of the reset, at a moment unrelated to ``apb_pclk``, and a short reset had the
  request acknowledged, and a write applied, a second time. The slices are unchanged.
- Every top (the base, ECO A, ECO B, ECO A on ECO B and the grade) is laid out again from the
  corrected RTL, with every pin placed from the base's committed pin order and abstract, so the
  pins, the slice outline and the die stay as released. The ECO on the routed top also resizes the
  buffers of a functional path that misses setup at SS. The base's views count their budgets from
  clk pin + 490.1 ps at SS (470.6 ps in release 1.1; Integration notes, Pins).
- The hand-off constraints name each clock's reference pin, resolved on the routed top, in place of
  sourcing the sign-off's helper, so they load in a timer without it (``make check-handoff-sdc``).
- The grade: the base's RTL, bench, pins and outlines closed again at 833 ps by implementation
  alone (SLVT allowed, a repeated clock trunk with a balanced split to the slice pins, the slice's
  scan-enable nets repaired for slew), with its own configurations, build folders, make targets,
  checks (``make check-1200``) and hand-off views (``handoff/grade_1200``, ``handoff/rpm_slice_1200``);
  specification, Speed grade at 1.2 GHz.
- The functional constraints take the period as a variable (``RPM_CLK_PERIOD_PS``, 889 ps unless a
  grade sets it) and each port budget as its share of the period; the ECO patches follow the new
  lines. The slice's sign-off configuration has its shared items in ``signoff/rpm_slice_common.toml``
  and the top's names the slice's GDS by a variable.
- The limits plan 22,000 cells a slice and 13,000 at the top, and no sign-off item is pending.
- ``make signoff`` and ``make release`` cover seven configurations; ``make handoff`` builds the
  grade's hand-off too, and CI reads the grade's configurations, runs its checks' bad inputs and
  the APB crossing run.

What stayed
-----------

- The slice keeps its RTL and layout: rebuilt on this machine, its hand-off views equal the
  committed ones byte for byte, as do the grade's slice's.
- The top's pins, the slice outline (154.548 x 154.980 um) and the die (674.192 x 371.960 um).

What was not checked
--------------------

- The release run with the release bars on all seven configurations, and a comparison of hand-off
  folders in a fresh clone: not made.
- The sign-off runs of the laid-out tops were made in the working build folder, with ``--record``,
  so their record checks wrote the figures and did not compare them.
- The grade's aim of 400 ps mean insertion at SS at the top's registers is missed (426.3 ps in the
  views, 429.1 ps in the stage report).
- Everything listed under releases 1.1 and 1.0 stands for the grade too (drc on a share of the
  windows, IR lumped per slice, one typical SRAM view, a single draw).

Release 1.1
===========

Release 1.1 of Vela-RPM is commit 63b2b3f. It adds one revision and one correction to release 1.0,
which stays as it is: commit aaac0d4 still builds it (``make release`` in a clone of that commit),
and its RTL, patches, scripts' repairs and layouts are unchanged. From a fresh clone of 63b2b3f with
an empty build folder and the locked limits beside it, ``make release`` rebuilt the slice, the base
top, ECO A, ECO B and ECO A on ECO B to GDS with their hand-off views, ran the sign-off command with
its release bars on each, one after the other, and then the project's own checks on each top layout
(run release-1.1, ``runs/release_1_1.rst``, 2 hours 33 minutes). Every configuration gave
``SIGNOFF PASS``; the one row of ``signoff/pending`` (a 'tool:' row on the sign-off's output items,
below) covers no failing item. The commits after 63b2b3f add the record, its table script and these
notes, and change no built file.

What changed
------------

- ECO A on ECO B (``rpm_top_eco_ab``), the revision with both late changes, for a chip that takes
  the home agent's next revision and the moved controller together (run eco-ab-01).
- The reference of the port budgets is defined (Vela-RPM specification, Clocks and modes, Port
  budget reference), and the project's own timers read port paths against it: the ECO scripts'
  reports and the flat check, which now judges port paths (run corr-01). The port margins in the
  README are on that reference. Each hand-off Liberty view's first line names the reference for
  its corner; the views are otherwise unchanged.
- The sign-off's timing step reads outputs against a derated reference, about 35 ps over their
  margin at SS; ``signoff/pending`` holds a 'tool:' row for its output items, and the flat check's
  ports items stand in.
- ``make signoff`` and ``make release`` cover five configurations.

What each revision is
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Revision
     - Start and script
     - Change against the base
     - Sign-off
   * - slice, base, ECO A, ECO B
     - as in release 1.0
     - as in release 1.0 (the same layouts: their DEFs and netlists rebuilt equal)
     - ``SIGNOFF PASS`` with the release bars: slice 30, base 31, ECO A 32, ECO B 32 checks
       passed (run release-1.1)
   * - ECO A on ECO B ``rpm_top_eco_ab``
     - ECO B's routed database; ``flow/rpm_top/eco_ab.tcl``, which runs ECO A's script
       (``eco_a.tcl`` with ``eco_paths.tcl``), with both constraints patches (``make eco-ab``)
     - ECO B's 616 changes and ECO A's 110 swaps: 726 changed instances (257 added, 238 removed,
       213 resized, 18 moved), of 1,473 allowed
     - ``signoff/rpm_top_eco_ab.toml``: ``SIGNOFF PASS`` with the release bars, 32 checks passed
       (run release-1.1; 31 in the working run eco-ab-01, which wrote its record row with --record)

What was not checked
--------------------

- Everything listed under release 1.0 below stands for every revision, except that ECO A and ECO B
  together are now built and signed off, and the flat check now judges port paths.
- The sign-off's output figures are over their margin by the reference register's variation; the
  slice's own port budgets go through the same step, which was found by reasoning and not traced.

Release 1.0
===========

Release 1.0 of Vela-RPM is commit aaac0d4. From a fresh clone of that commit with an empty
build folder, ``make release`` rebuilt the slice, the base top and both late changes to GDS with
their hand-off views, and ran the sign-off command with its release bars on each, one after the
other, and then the project's own checks on each top layout (run release-1.0, ``runs/release_1_0.rst``).
Every level of every revision gave ``SIGNOFF PASS``, and ``signoff/pending`` does not exist, so no
item is open.

The commits after aaac0d4 add this note, the run record and the README's status, and make two
of the slice's files that the top's flow reads order-only prerequisites of it, so that a fresh
clone can run ``make top-final`` or ``make handoff`` without ``make slice-final`` first (commit
6a3aceb). None of them changes a built file, so the release's figures hold for them.

What each revision is
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Revision
     - Start and script
     - Change
     - Sign-off (release-1.0)
   * - slice ``rpm_slice``
     - the RTL; ``make slice-final`` (flow in ``flow/rpm_slice``), views by ``make slice-views``
     - (frozen in every top revision)
     - ``signoff/rpm_slice.toml``: ``SIGNOFF PASS``, 30 checks passed
   * - base ``rpm_top``
     - the RTL with the slice as a hard block; ``make top-final`` (flow in ``flow/rpm_top``), with
       ``flow/rpm_top/eco_route.tcl`` mending the last slew and hold misses on the routed database
     - (none)
     - ``signoff/rpm_top.toml``: ``SIGNOFF PASS``, 31 checks passed
   * - ECO A ``rpm_top_eco_a``
     - the base's routed database; ``flow/rpm_top/eco_a.tcl`` with ``eco_paths.tcl``
       (``make eco-a``) and the constraints patch ``eco/eco_a/lookup_budget.patch``
     - lookup budgets from 58% to 65%: 110 changed instances (RVT to LVT swaps), of 1,473 allowed
     - ``signoff/rpm_top_eco_a.toml``: ``SIGNOFF PASS``, 32 checks passed
   * - ECO B ``rpm_top_eco_b``
     - the base's routed database; ``flow/rpm_top/eco_b.tcl`` with ``eco_paths.tcl``
       (``make eco-b``), the constraints patch ``eco/eco_b/channel_budget.patch`` and the pin
       order ``eco/eco_b/pin_order.txt``
     - the 97 ``dc_*`` pins to the east edge, budgets from 42% to 50%, no register stage: 616
       changed instances (257 added, 238 removed, 103 resized, 18 moved), of 1,473 allowed
     - ``signoff/rpm_top_eco_b.toml``: ``SIGNOFF PASS``, 32 checks passed

ECO A and ECO B each start from the base, not from each other. Each revision's hand-off folder
(``make handoff``) and its files are described in the integration notes (Hand-off views); the
pin orders, abstracts and Liberty views are committed in ``handoff/``, and each sign-off run above
proved them equal to the ones it judged (its ``rebuilt`` check). The manifests of the release's
folders are in the run record.

Figures of the release
----------------------

The release run repeated every recorded figure within the 2% of the sign-off's record check; the
layouts are those of the runs that the README's table names.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - base
     - ECO A
     - ECO B
   * - worst setup (sign-off)
     - 0.0 ps, on a lockup latch's input that borrows
     - 0.0 ps (the same latch)
     - 0.0 ps (the same latch)
   * - worst hold (sign-off)
     - +6.2 ps (shift, FF)
     - +6.2 ps (shift, FF)
     - +6.2 ps (shift, FF)
   * - changed port paths (layout timer)
     - (none)
     - lookup +8.2 ps setup, +8.7 ps hold
     - channel +8.9 ps in, +9.2 ps out, hold +60.4 ps
   * - power on the workload
     - 495.26 mW
     - 495.27 mW
     - 495.29 mW
   * - static drop, VDD and VSS
     - 1.29%, 1.16%
     - 1.29%, 1.16%
     - 1.29%, 1.16%
   * - changed instances
     - (none)
     - 110
     - 616

The slice: setup +43.1 ps, hold +9.7 ps, 60.29 mW, static drop 0.51% (slice-11).

What was not checked
--------------------

In plain words, what this release does not prove:

- The SRAMs are modelled, not designed: one timing view of typical style for every corner, with a
  10% derate, and power from the requirements' estimate. Their layout is the kit's abstract.
- The sign-off's drc deck ran on a fifth of the top's windows in each top run, drawn at random;
  the rest of the die was not checked against the kit's rules. The kit has no antenna rules and no
  LVS deck; the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
- The static drop lumps each slice's current at its middle and takes each bump as an ideal
  source. Dynamic drop and electromigration were not judged.
- The top's setup figure at sign-off is 0 ps on a lockup latch's input, which borrows time; hold
  has +6.2 ps in shift mode at FF. The ECOs' port paths have 8 to 9 ps in the layout timer, and the
  flat check across the hierarchy reads port paths negative, which it does not judge.
- Scan is proved by shifting every chain in simulation; there is no ATPG, no capture-mode timing
  and no memory BIST.
- Four mutants of the top and one of the slice survive the bench.
- One layout draw of each level; no other seed was tried.
- The top's Liberty views agree with the netlists within 0.90 ps only with propagated clocks and
  the block's 5% derates in the chip's constraints (handoff-01).
- ECO A and ECO B together, in one database, were not built.
