g1200-top-01 to -03: the top's clock trunk, first trials
========================================================

The 1.2 GHz grade's top (``make top-1200-final``), built on this machine at 833 ps, eight threads,
with the base's pins placed from its committed pin order. Figures are the flow's stage report on the
routed top after its ECO (``build/rpm_top_1200/reports/asap7/rpm_top/eco/6_final_stage.rpt``) and the
clock path report (``make top-1200-clock-paths``), at SS unless named. The base's figures are those
of the release layout rebuilt on this machine (its view's reference at SS: ``clk`` pin + 470.6 ps;
slice pins 312 to 350 ps).

g1200-top-01 (commit 2bd3e91): trunk to the centre, the tree builder's split
----------------------------------------------------------------------------

- The clock mux beside the ``clk`` pin (as in the base), a BUFx12f (SLVT) beside it and two trunk
  segments of 171.5 um along the row channel to the centre of the array, wires at twice the width and
  spacing on M5 to M7, clock wires on M5 and above. The tree builder then built one tree from the
  centre to the top's 3,789 registers and the eight slice pins.
- The trunk reached the centre at 149 ps (placement estimate), and the tree took another 200 to 225
  ps in six levels to the slice pins: slice pins at 345.5 to 356.9 ps, the top's registers at 477.5 ps
  mean, and the slices' registers 65 to 77 ps after them. This is worse than the base: the tree
  builder led the slice pins through the levels it built for the registers (from the centre up to
  the north strip and along it), so the trunk alone gained nothing.
- Decision: give the slice pins a split of their own from the trunk's end.

g1200-top-02 (commit e09bcc2, on slice g1200-slice-01's views): balanced split to the slice pins
--------------------------------------------------------------------------------------------------

- At the centre a buffer takes the eight slice pins off the tree's net and drives a buffer in the
  row channel over each half of the array, each of which drives one per column, each of which drives
  the column's two pins. The tree builder builds the top's registers' tree from the trunk's end.
- Slice pins: lower row 254 to 259 ps, upper row 292 to 296 ps (161 um further). The top's registers:
  396.7 ps mean (skew 27.2 ps), the slices' registers 30 to 72 ps after them. Setup met at SS
  (0.0 ps on the lockup latch that borrows), hold +10.1 ps at FF, shift hold +5.8 ps.
- Hold buffers: 1,457. SLVT 22.8% of the top's logic cells.

g1200-top-03 (commit e09bcc2, on slice g1200-slice-03's views)
--------------------------------------------------------------

- The same top on the slice with the SLVT tree (its insertion 173.5 ps in the view, from 197.2).
- The top's registers: 394.8 ps mean (skew 29.2 ps), within the aim of 400 ps; slice pins 261.5 to
  301.3 ps, slices' registers 40 to 80 ps after the top's. Hold buffers 1,301, SLVT 22.1%. Setup and
  hold met in both modes at both corners in the flow's report.
- The top's die was 673.976 um wide, since this slice was one site narrower than the base's
  (g1200-slice-01), and the layout was not used further.

Not checked
-----------

No sign-off ran on these three layouts; their figures are the flow's own.
