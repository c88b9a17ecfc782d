eco-a-02: ECO A again, on the base of top-11
=============================================

ECO A's script (``flow/rpm_top/eco_a.tcl``, now with its path repair in
``flow/rpm_top/eco_paths.tcl``) ran unchanged on the routed base of top-11 (commit 69ed29f). It
finds its endpoints from the lookup ports and their worst paths, so the new start needed no edit.
Two runs gave the same DEF and netlist.

On the new draw the lookup ports start better than on top-10, and threshold swaps alone close
them:

=====================================  ===============  ==============
Lookup ports at 65% (layout timer)     Setup SS, worst  Hold FF, worst
=====================================  ===============  ==============
top-11, before the ECO                 -29.6 ps         +8.7 ps
after the ECO                          +8.2 ps          +8.7 ps
=====================================  ===============  ==============

======================  ======
Edit                    Cells
======================  ======
BUFx2 RVT to LVT        39
BUFx4 RVT to LVT        71
hold buffers removed    0
buffers resized         0
======================  ======

No net was routed again and no cell moved, since a swap keeps the footprint and the wires. The
whole top after the ECO: setup -0.0 ps (the lockup latch that borrows), hold +8.7 ps (functional,
FF) and +5.2 ps (shift, SS), as on the base.

``make check-eco-a`` passed on this layout: flat timing in both modes (edge-triggered setup
+40.5 ps, hold +5.2 ps in shift at SS), the scan shift through all 16 chains (46,532 flops), 0%
SLVT and the floorplan.

.. image:: img/eco_a_02_routed.png
   :width: 600

Sign-off
--------

The whole sign-off run of this layout, after slice-11 and alone on the machine
(``signoff run signoff/rpm_top_eco_a.toml -j 13 --record``, at commit 21cbfd4)::

  PASS  frozen       6 of 6 items passed, 298 s
  PASS  mutants      2 of 2 items passed, 870 s
  PASS  drc          3 of 3 items passed, 3454 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... cells_added=0 cells_removed=0 cells_resized=110 cells_moved=0 eco_changes=110
  SIGNOFF PASS rpm_top_eco_a: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst hold is +6.2 ps (shift, FF), power 495.27 mW and the static drop 1.29%, as on
top-11. Two earlier runs of this layout did not count: one, beside two others, had no slice run
under it and was stopped, and one was stopped before drc. The run wrote its figures under
``rpm_top_eco_a`` in ``runs/signoff.csv``, in place of eco-a-01's.
