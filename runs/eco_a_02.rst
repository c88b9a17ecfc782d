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

The whole sign-off run of this layout did not finish in the session. A first run, beside the
base's, judged power and IR drop without the slice's own sign-off run, which the levels check
and the slices' power need, and was stopped. A second run, started after slice-11, passed the 26
checks that it reached before it was stopped to keep the session's end clear of running jobs::

  PASS  frozen       6 of 6 items passed, 285 s
  PASS  equiv        6 of 6 items passed, 667 s
  PASS  slack        36 of 36 items passed, 760 s
  PASS  power        4 of 4 items passed, 1291 s
  PASS  lvs          7 of 7 items passed, 1773 s
  PASS  routing      6 of 6 items passed, 2605 s
  PASS  gatesim      20 of 20 items passed, 2606 s
  PASS  ir           2 of 2 items passed, 2733 s

drc, mutants, levels, goals (the 6% count among them) and record did not run, so ECO A on the
new base is not signed off. The changed-instance count is the script's (110 swaps), not the
sign-off's. The figures of eco-a-01 in ``runs/signoff.csv`` stay as they were.
