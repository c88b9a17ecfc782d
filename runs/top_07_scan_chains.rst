top-07: scan chains, denser supply straps and the hold ECO
==========================================================

This run took the top from floorplan to GDS with three changes against top-05: the top's
own 3,828 flops on the 16 scan chains, M8 and M9 straps every 6.4 um instead of every 20 um,
and a scripted hold ECO on the routed database. The flow ran with eight threads
(``TOP_THREADS``), against four in top-05, so its placement is a new draw. Global routing
failed three times before the causes below were found, and those attempts are counted as
part of this run.

Causes and fixes
----------------

* **Fences lost their flops.** The scan swap makes each flop anew. Run after the fences
  were made, it left all 3,828 flops in no group, and the placer kept them out of their
  own fences (the lookup ingress registers sat 100 to 200 um west of their pins). Global
  routing overflowed by about 60,000 tracks along the north strip. The swap now runs ahead
  of the fences. Two other changes were tried first, and neither helped: ``scan_en`` left
  off the flops until after global placement, and the lookup pins held to a narrower span.
  The first was kept, so that one net of 3,800 pins does not pull on placement. The second
  was dropped.
* **The clock mux was in the middle of the die.** Left free, the clk mux sat at the centre
  of its loads, 285 um from the ``scan_clk`` pin. In shift mode the clk tree then started
  about 270 ps after the apb_pclk tree, and shift hold at global route missed by 57.5 ps on
  228 endpoints. Held in the west fence during global placement, the mux pulled the core
  reset register to the west edge along its clock net, and setup missed by 146 ps. The
  muxes now move beside the clock pins after global placement.
* **Shift-mode hold after routing.** The routed top missed shift-mode hold at SS by up to
  9.8 ps on ten paths from ``u_regs.access_rdata`` into ``u_apb.apb_prdata``. The routed
  core tree came out about 40 ps faster than at global route, and the apb_pclk tree had
  been delayed to the earlier figure. A scripted ECO on the routed database (then hold
  only, now ``flow/rpm_top/eco_route.tcl``) put a buffer before each of the 21 endpoints
  under 5 ps in either mode and routed them again.

==================================  ============  ============  ============
Figure (flow's own extraction)      global route  routed        after ECO
==================================  ============  ============  ============
func setup, SS                      0.0 ps        0.0 ps        0.0 ps
func hold, FF                       +11.1 ps      +9.9 ps       +9.9 ps
shift hold, SS                      +29.8 ps      -9.8 ps       +5.1 ps
shift hold, FF                      +9.7 ps       +9.4 ps       +9.4 ps
global route overflow               6             n/a           n/a
detailed route violations           n/a           0             0
==================================  ============  ============  ============

The setup figure of 0.0 ps is a lockup latch's input: the slice's chain output arrives
after the latch opens and borrows 2.6 ps, which the path after the latch then carries. The
stage report lists only such latch paths as the worst of the clk group, so the worst slack
between flops was not read from it.

Chains
------

The stitch put the top's flops on the chains of their nearest slice half, with 14 lockup
latches on the slices' exits and one before the APB tree's flops on chain 0. The scan shift
check (``make check-scan-shift-top``) traced and shifted all 16 chains on the routed netlist
before the ECO, with no wrong bit::

  PASS lengths: chains of 2824 and 2802 and 3199 and 3279 and 3272 and 3232 and 2807 and 2669
  and 2785 and 2671 and 2669 and 3053 and 2978 and 2944 and 2679 and 2669 flops against
  46532 flops in the netlist

The longest chain (3,279 flops) sets the shift time, 33 us at 100 MHz.

Static drop
-----------

Sign-off's drop check on this layout (``signoff run ... --only ir,grid``) read 2.23% on VDD
at ``u_slice0`` and 2.48% on VSS at ``u_slice6``, against 2.0%, down from 4.94% and 4.43%
in top-06. Sign-off takes each slice's current where its supply pins cross its middle, so
the current runs along M8 from the bump columns to that line. The next run widens the M8
and M9 straps to the deck's limit (top-08).

Not checked on this run: the whole sign-off, and flat timing after the ECO.
