top-12: every top laid out again on the corrected APB crossing
==============================================================

The core registers took a new snapshot of a read in every cycle of a core reset and acknowledged
the same request again after a short one, because the core reset cleared the acknowledge while the
request was still seen. The correction (commit b7fa612) takes no snapshot while the core logic is in
reset and drops the acknowledge only after the request has fallen. It changes the top's RTL alone,
so the slices keep their layouts, and the base, ECO A, ECO B, ECO A on ECO B and the 1.2 GHz grade
were laid out again from synthesis on this machine (eight threads a top flow). The run names are
top-12 (base), eco-a-03, eco-b-02, eco-ab-02 and g1200-top-06 for the tops, slice-12 and
g1200-slice-05 for the two slices' sign-offs on the new limits. The same change makes the hand-off
constraints load without the sign-off's helper (commit 877553c).

Checks of the correction
------------------------

- The bench's new run ``test=access_reset`` reads CTRL (holding 0) and writes 0 to it with ``rst_n``
  falling 0 to 40 clock edges after the APB edge that raises the request. On the old registers it
  ended ``BENCH FAIL: 57 errors``, for example::

    ERROR cycle 672 (597000): APB read of CTRL (0) across a core reset 4 cycles long at offset 0:
      PRDATA 00000001 PSLVERR 0, a snapshot taken again
    ERROR cycle 19388 (17236000): CTRL 00000000 PSLVERR 0 after a write of 0 across a core reset at
      offset 0: the write was taken again after the reset

  On the corrected registers it passes, as do the other ten runs (sign-off bench, 16 of 16 items).
- ``make check-apb-crossing`` (``tests/apb_crossing_tb.sv``) watches the crossing itself in 328
  accesses (offsets 0 to 40 at two phases, resets of 4 and 40 cycles): on the old registers
  (``tests/cases/ack_cleared_by_reset.patch``) 171 snapshot changes with the request and the
  acknowledge up, 114 second acknowledges and 110 wrong outcomes; on the corrected ones none.
- Mutants: the same four survivors as before (5, 15, 30, 111), 27 of 30 and 19 of 20.

Layout
------

A first layout with the flow's own pin placer closed timing but moved the south edge's pins (319
lines of the pin order differed), which the chip's routing to the block would have had to follow,
and it read 506.2 ps of mean insertion at SS in its stage report. That run was dropped. Every top
now places its pins from the committed pin order and abstract of the base, as the grade already
did, so pin orders and abstracts equal release 1.1's.

With the pins held, detailed routing left two functional setup misses at SS on paths that global
routing, after its repair, had read as met (worst functional setup there 0.00 ps, the latch)::

  Startpoint: u_note_ingress.upd_set[1]$_DFFE_PP_
  Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
     2   12.6   83.6   81.0  761.9 ^ load_slew49541/Y (BUFx2_ASAP7_75t_L)
     1   14.7  120.5   98.9  860.9 ^ load_slew51119/Y (BUFx2_ASAP7_75t_R)
     ...
                            -100.1   slack (VIOLATED)           (u_slice1: -88.9)

The broadcast of ``upd_set[1]`` to the slices ran through ten x2 and x3 repeaters on a winding tree,
some 1,000 um of wire between points 495 um apart, and the repair found no move on the routed
database (0 changes). The ECO on the routed top now swaps each buffer under x6 on a functional path
below -1 ps at SS for the x6 buffer of its flavour (``flow/rpm_top/eco_route.tcl``, FLW-0748: 8
buffers); the base's worst functional setup at SS is the lockup latch's 0.0 ps again, and the path
reads +96.6 ps in ``make top-clock-paths`` (clock arrivals midway). The grade has no such miss, and
the new step resized nothing in it (FLW-0748: 0 buffers).

.. image:: img/top_12_routed.png
   :width: 600

Sign-off of the base (``make signoff-top SIGNOFF_FLAGS=--record``)::

  PASS  size         2 of 2 items passed       cells: 14419 cells (at most 19500); 13000 planned
  PASS  crossings    8 of 8 items passed
  PASS  slack        36 of 36 items passed     output_setup/func/SS 0.12256 ns, lk_req_ready[1]
  PASS  bench        16 of 16 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  clocks       13 of 13 items passed     port_skew/func/SS/clk 0.029333 ns (at most 0.04445)
  PASS  ir           2 of 2 items passed       VDD 1.2926 %, VSS 1.1619 % (at most 2)
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed       the deck ran on 517 of the die's 2584 windows
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rpm_top: 30 passed; not applicable: frozen, antenna, faults, record

No item is pending, so the output items are judged like the rest. The slices' sign-offs on the new
limits::

  SIGNOFF PASS rpm_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS rpm_slice_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``cells: 22336 cells (at most 33000), buffers and ties aside; 22000 planned`` (22,183 in the
grade). Their recorded figures equal ``runs/signoff.csv`` as it stood.

Figures of the base
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-11 (release 1.1)
     - top-12
   * - cells at synthesis (sign-off's count)
     - 14,539
     - 14,419
   * - setup at SS, sign-off
     - 0 ps (lockup latch)
     - 0 ps (lockup latch)
   * - between flops, flat check at SS
     - +40.5 ps
     - +40.5 ps (inside a slice)
   * - hold, sign-off
     - +6.2 ps (shift, FF)
     - +9.3 ps (FF, both modes)
   * - port-register skew, SS (bar 44.45 ps)
     - 16.6 ps
     - 29.3 ps
   * - views' reference at SS / TT / FF
     - clk pin + 470.6 / 365.8 / 306.5 ps
     - clk pin + 490.1 / 370.8 / 303.1 ps
   * - ports against the mean (port trace), SS setup
     - lookup in +68.1, out +89.1 ps
     - lookup in +66.6, out +75.7 ps
   * - the same, FF hold
     - lookup in +30.2 ps
     - lookup in +35.6, channel in +73.4 ps
   * - hold buffers (behind input ports)
     - 1,908 (1,331)
     - 1,893 (1,481)
   * - power on the workload
     - 495.3 mW
     - 495.4 mW
   * - static IR drop (limit 2.0%)
     - 1.29% (VDD), 1.16% (VSS)
     - 1.29% (VDD), 1.16% (VSS)

The insertion grew by 19.5 ps at SS with the new placement; the slices' registers clock 36 to 77 ps
after the top's mean at SS (stage report). The views' check against the routed netlists is within
0.93 ps on every port of every revision and corner (``make check-handoff-views``).

The ECO revisions
-----------------

Each ECO script ran unchanged on the corrected base (``make eco-a eco-b eco-ab``), and each
revision's whole sign-off passed with frozen against the base (0 changes to ports, logic, clock
tree, pins, pin order and outline)::

  SIGNOFF PASS rpm_top_eco_a: 31 passed; not applicable: antenna, faults, record
  SIGNOFF PASS rpm_top_eco_b: 31 passed; not applicable: antenna, faults, record
  SIGNOFF PASS rpm_top_eco_ab: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - eco-a-03
     - eco-b-02
     - eco-ab-02
   * - changed instances (goal 1,473)
     - 322 (RVT to LVT swaps)
     - 637
     - 959
   * - the ECO's own reading of its ports
     - lookup setup +8.0 ps (SS)
     - channel setup +7.3 ps (SS)
     - as the two
   * - changed ports against the mean, SS setup
     - lookup in +44.6, out +13.4 ps
     - channel in +45.7, out +23.7 ps
     - lookup out +13.4, channel out +23.7 ps
   * - the same, FF hold
     - lookup +34.3 ps
     - channel +82.6 ps
     - lookup +34.3 ps
   * - the sign-off's output_setup at SS
     - +60.3 ps (``lk_req_ready[1]``)
     - +57.6 ps (``dc_inv_addr[33]``)
     - +57.5 ps (``dc_inv_addr[33]``)
   * - hold, sign-off
     - +9.3 ps (FF)
     - +9.3 ps (FF)
     - +9.3 ps (FF)

ECO A took 322 swaps where it took 110 on the release layout, and its lookup outputs keep +13.4 ps
against the mean, against +26.8 ps there. Before the ECO its lookup ports read -32.3 ps in its own
reading (FLW-0754), against -29.6 ps on the release layout (eco-a-02); why the same script needed
three times the swaps for 2.7 ps more was not traced.

.. image:: img/eco_ab_02_routed.png
   :width: 600

The 1.2 GHz grade (g1200-top-06 and g1200-top-07)
-------------------------------------------------

The grade's top on the same RTL (g1200-top-06: clock tree, trunk and split as in g1200-top-04,
insertion 429.1 ps at SS in the stage report, 426.3 ps in the views) failed its whole sign-off on
three shift-mode hold paths from the APB tree into the core's registers::

  FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.004009 ns (at least 0), u_apb.access_addr[2]$_DFFE_PP_/QN to
        u_regs.access_rdata[8]$_DFFE_PP_/D; 3 of 8500 endpoints miss, by 0.006939 ns in all
  SIGNOFF FAIL rpm_top_1200 (not signed off): 29 passed; failed: slack

The layout timer read the same path at +12.0 ps. In shift mode both ends run on ``scan_clk``, the
launch through the APB tree (a chain of 23 delay buffers) and the capture through the core's trunk;
the sign-off's timer puts the capture clock at 357.2 ps where the layout timer puts it at 345.3 ps,
most of it on the trunk's two wide segments (45.2 and 49.0 ps against 39.6 and 45.4 ps). Paths
within the core's tree share the trunk and lose the difference to CRPR; these share none of it.
The grade's ECO on the routed top now holds the shift-mode paths out of ``u_apb`` into other
registers to 25 ps (``ECO_CROSS_FROM``, ``ECO_CROSS_HOLD_MARGIN``; 33 hold buffers), and run
g1200-top-07 passed::

  PASS  slack        36 of 36 items passed       hold/shift/FF +4.2 ps (lk_req_addr[145])
  PASS  ir           2 of 2 items passed         1.3346 % (VDD), 1.1994 % (VSS)
  PASS  size         2 of 2 items passed         14841 cells (at most 19500); 13000 planned
  SIGNOFF PASS rpm_top_1200: 30 passed; not applicable: frozen, antenna, faults, record

``make check-1200`` passed on it: pin order and outlines equal to the base's, SLVT 4.9% (slice) and
20.9% (top), channels, flat timing (+20.6 ps between flops inside a slice, hold +9.2 ps at FF),
four-state reset run, APB crossing run, scan shift of every chain, and IR of slice plus top 1.641%
(VDD) and 1.774% (VSS). Its hand-off views and constraints passed their checks (views within 0.82
ps; reference pins within 0.11 ps of the mean). The trunk's stage delays and the paths across the
slice ports are in the specification's section on the grade; power on the workload 512.2 mW.

.. image:: img/g1200_top_06_routed.png
   :width: 600

Project checks
--------------

``make checks`` on top-12, and ``make check-eco-a``, ``make check-eco-b`` (with the committed pin
order of ECO B) and ``make check-eco-ab`` on the revisions, passed. On top-12: threshold mix (0% SLVT), floorplan and pin sides, channels
11.880 um, flat timing in both modes (ports judged against the mean; worst port item +66.6 ps setup
at SS, +34.3 ps hold at FF), the four-state reset run, the APB crossing run, and the scan shift of
the slice and of all 16 chains of the top (46,532 flops). ``make test-checks``: all 16 bad inputs
caught, among them the two new ones of the hand-off constraints check.

Hand-off constraints
--------------------

``make check-handoff-sdc`` read each revision's ``rpm_top_func.sdc`` and ``rpm_top_shift.sdc`` in
a session that can source no other file: every copy gives its 884 (func) and 948 (shift) port
delays as the constraints as signed off give them with the helper, and each reference pin lies
within 0.85 ps of its clock's mean register arrival at every corner (bound 1.0 ps)::

  PASS base/func: the hand-off copy gives the 884 port delays as signed off
  PASS base/shift: the hand-off copy gives the 948 port delays as signed off

On the constraints copied unchanged, as the hand-off carried them, the session stops::

  Error: rpm_top_func.sdc, 33 handoff_sdc: the constraints source /opt/signoff/sdc.tcl, which is not
  part of the hand-off

What was not checked
--------------------

- The sign-offs ran with ``--record`` in the working build, so the record check wrote the tops'
  figures and compared nothing.
- No release run; release 1.1's hand-off folders were not compared with these.
- The bench's model still applies the flat walk bound of 8 cycles (specification, Lookup latency
  and visibility).
