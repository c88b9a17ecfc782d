release-1.0: make release from a fresh clone
============================================

``make release`` ran in a fresh clone of commit aaac0d4, with an empty build folder (a link to an
empty folder under ``/var/cache``) and the locked limits beside it, from 20:18 to 00:29 the next day on
2026-12-21 (4 hours 11 minutes of wall time, on 15 cores). It rebuilt the slice, the base top and both late
changes from the RTL to GDS with their hand-off views, ran the sign-off command (version 1.6d) with
``--release`` on each, one after the other, and then the project's checks on each top layout and
the check of the top's Liberty views. Its steps::

  === slice-final: PASS after 2.5 min
  === slice-views: PASS after 0.3 min
  === handoff-slice: PASS after 0.0 min
  SIGNOFF PASS rpm_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  === signoff-slice: PASS after 25.9 min
  === build-tops: PASS after 25.9 min
  SIGNOFF PASS rpm_top: 31 passed; not applicable: frozen, antenna, faults
  === signoff-top: PASS after 67.0 min
  SIGNOFF PASS rpm_top_eco_a: 32 passed; not applicable: antenna, faults
  === signoff-eco-a: PASS after 74.1 min
  SIGNOFF PASS rpm_top_eco_b: 32 passed; not applicable: antenna, faults
  === signoff-eco-b: PASS after 72.1 min
  === signoff-checks: PASS after 4.1 min
  === check-eco-a: PASS after 8.8 min
  === check-eco-b: PASS after 8.8 min
  === check-handoff-views: PASS after 8.8 min
  12 passed, 0 failed

The minutes of a step count from its start; the slice's sign-off ran beside the builds of the top,
both ECOs and the hand-off views (``build-tops``).

Verdicts
--------

Each sign-off passed its lock (the locked limits equal the project's copies), rebuilt (the
committed views in ``handoff/`` equal the built ones), goals and record checks (every recorded
figure within 2% of ``runs/signoff.csv``). Not applicable, each with the command's reason: frozen
for the slice and the base ("the configuration freezes nothing"), antenna ("the kit has no
antenna rules"), levels for the slice (it holds no hardened block), and faults ("no [[fault]] is
listed"). ``signoff/pending`` does not exist.

================  ============  ==========  =========  ========  ======
Check             rpm_slice     rpm_top     ECO A      ECO B     limit
================  ============  ==========  =========  ========  ======
checks passed     30            31          32         32
rebuilt items     4             5           5          5
record items      20            21          22         22
drc, seconds      1,441         4,015       4,438      4,315
eco_changes       (none)        (none)      110        616       1,473
================  ============  ==========  =========  ========  ======

The figures are those of the earlier runs: slice setup +43.1 ps and hold +9.7 ps (slice-11); top
setup 0.0 ps on a lockup latch's input, hold +6.2 ps (shift, FF), power 495.26 mW, static drop
1.29% (VDD) and 1.16% (VSS) (top-11); ECO A 110 changed instances (eco-a-02); ECO B 616
(eco-b-01). The drc deck ran on 517 of the top's 2,584 windows in each top run, and the same four
top mutants and one slice mutant survived as in bench-01.

The project's checks
--------------------

The last step ran ``make checks`` on the base and the slice, ``make check-eco-a``, ``make
check-eco-b`` and ``make check-handoff-views``, side by side, and every one passed:

- flat timing across the hierarchy, in all three revisions: functional setup 0.0 ps at SS (the
  lockup latch), hold +9.7 ps at FF and +19.7 ps at SS; shift hold +5.2 ps at SS;
- the four-state reset run (base and ECO B's run on the same RTL) and the scan shift of the
  slice's 2 chains (5,338 flops) and of the top's 16 chains (46,532 flops) in each revision;
- 0.0% SLVT at both levels and in each ECO;
- the floorplan: channels 11.772 to 11.880 um, lookup pins north, the channel's pins south in
  the base and ECO A and east, clear of the slices, in order, in ECO B
  (``check-eco-b-pin-order: PASS``);
- the nine Liberty views within 0.90 ps of the routed netlists, as in handoff-01::

    view_compare base/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.86 ps at apb_prdata[28], hold -0.80 ps at dc_inv_valid
    view_compare eco_b/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.87 ps at dc_inv_addr[45], hold -0.75 ps at dc_inv_addr[8]

Reproduction
------------

The clone's hand-off files equal those of the working build (handoff-01) byte for byte, except
the three GDS files, whose headers hold the time they were written. The slice's DEF and the
base top's DEF and netlist equal those of slice-11 and top-11.

Manifests
---------

``runs/release_1_0_manifests.txt`` holds the three manifests as ``make handoff`` wrote them in the
clone (``scripts/manifest.py``): each file's size in bytes and SHA-256, and the commit.

Pictures
--------

The routed top of each revision, from the clone (``make top-final``, ``make eco-a``, ``make
eco-b``), cut to eight colours:

.. image:: img/release_1_0_base.png
   :width: 600

.. image:: img/release_1_0_eco_a.png
   :width: 600

.. image:: img/release_1_0_eco_b.png
   :width: 600

After the run
-------------

A second fresh clone, of commit 6a3aceb, ran ``make handoff`` alone, as a new user would, at two
threads: it built the slice, the top and both ECOs and the three hand-off folders in 28.5 minutes,
with the same DEFs and views as the release. Before commit 6a3aceb nothing in that target's
prerequisites made the slice's final GDS copy or its fast view, which the top's GDS and tree steps
read (read from the rules, not seen to fail); both are now order-only prerequisites. ``make
check-handoff-views`` and ``make test-view-compare`` passed in the same clone. That commit changes
only when those two files are made, not what is built, so the release's figures stand for it.
