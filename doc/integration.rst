=================
Integration notes
=================

Vela-RPM is delivered as one hard block, ``rpm_top``, with eight hardened slices inside. The first
die estimate is about 656 x 362 um. Signals are routed on M1 to M7 inside the block, and M8 and M9
carry its power grid, which is fed from a bump grid on M9. These notes cover what the chip team
needs to place and connect it. The ports and registers are specified in the Interface
specification, and the design in the Vela-RPM specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 889 ps
     - core clock, 1.125 GHz, also for the lookup lanes and the DRAM-cache channel
   * - ``apb_pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``
   * - ``scan_clk``
     - 10 ns
     - shift clock, used only while ``scan_mode`` is 1

The three clocks are asynchronous to each other, and the block synchronises every crossing
inside. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of setup
uncertainty, 8 ps of hold uncertainty and 5% OCV.

Resets
======

Both resets are active low, can be asserted asynchronously, and are synchronised inside in two
stages. The block's flops have synchronous resets, so each clock must run while its reset is low.
Each reset must stay low for at least four cycles of its clock, so that it passes the synchroniser
and reaches the slices.

- ``rst_n`` resets the core logic, the registers and the slices. After it ends, each slice clears
  its arrays in 256 cycles. The lookup lanes open (``lk_req_ready`` rises) and the block sends the
  controller its 16 notification credits about 260 cycles after ``rst_n`` rises.
- ``apb_presetn`` resets only the APB front end. The map and the registers are not touched.

Reset order
-----------

The two resets can be released in either order. The order that matters is between the block and
the DRAM-cache controller.

1. The controller is reset whenever the block's core is reset, and the DRAM cache is emptied with
   it. Driving both from one reset does this.
2. The controller must be out of reset before the block's first ``dc_note_credit`` pulse. That
   pulse comes at least 258 ``clk`` cycles after ``rst_n`` rises, so a controller released no
   later than 258 cycles after the block meets the rule.
3. The controller needs no start-up grants for the invalidation channel. The block holds all 16
   invalidation credits from its own reset, so either side can leave reset first.
4. Lookups are taken only while ``lk_req_ready`` is 1, and the home agent may hold
   ``lk_req_valid`` high through a reset. Lookups outstanding at a core reset get no response.
5. Software can poll ``STATUS.INIT_DONE``. APB accesses during a core reset return an error.

After scan shifting, both resets must be applied before functional use, since the flops hold scan
data and the arrays may have been written during the shift.

Controller obligations
======================

The DRAM-cache controller must obey the rules in the Interface specification, section Controller
obligations. In short, it sends a fill notification before the line becomes valid, sends an evict
only after the line is removed, keeps the notifications of one line in order, returns one
invalidation credit per command in command order without waiting for notification credits, and is
reset with the block's core. The map is correct only under these rules. A notification without a
credit and an invalidation credit beyond 16 are logged in ``ERROR_LOG``.

Pins
====

Every lookup and DRAM-cache port goes straight to a flop next to its pin, with no logic between
pin and flop. The block is timed with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each
output. Port budgets are input and output delays against the mean clock arrival at the port
registers, so the chip owns the stated share of the period.

.. list-table::
   :header-rows: 1
   :widths: 20 26 24 30

   * - Interface
     - Pins
     - Edge
     - Budget (chip's share)
   * - lookup (``lk_*``)
     - 264
     - north, at the middle
     - 58% of 889 ps, 65% after ECO A
   * - DRAM-cache channel (``dc_*``)
     - 97
     - south, east half; east edge at the south-east corner after ECO B
     - 42% of 889 ps, 50% after ECO B
   * - APB (``apb_*``)
     - 83
     - west
     - 45% of 10 ns
   * - scan (``scan_*``)
     - 35
     - west
     - 45% of 10 ns
   * - ``clk``, ``rst_n``
     - 2
     - west
     -

In shift mode every port has 45% of 10 ns. The pin order on each edge is written by the layout
scripts and handed over with the views.

Power
=====

The block has one supply, VDD at 0.7 V, and VSS. Its grid ends in M8 and M9 straps over the whole
die, 1.95 um wide with 1.05 um between them, so half of each layer is supply. The grid was
designed for a bump grid on M9 of 50 um for each rail, each bump a 16 um pad, with the ground
bumps half a pitch east of the supply bumps. The static drop was judged with these bumps as the
only sources (``signoff/rpm_top_bumps.toml``). A package with sparser bumps over the block needs
the drop judged again.

Scan
====

Every flop of the block is on one of 16 scan chains, with lockup latches inside wherever a chain
changes clock tree. The chains shift at 100 MHz on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_mode``
     - 0
     - 1. Puts ``scan_clk`` on both clock trees and holds the synchronised resets inactive.
   * - ``scan_en``
     - 0
     - 1 while shifting. It is also the test enable of the clock gates.
   * - ``scan_in[15:0]``
     - ignored
     - chain inputs
   * - ``scan_out[15:0]``
     - held at 0
     - chain outputs. A gate on ``scan_mode`` beside each pin holds them at 0 while
       ``scan_mode`` is 0.

``scan_mode`` is static. It should change only while ``rst_n`` and ``apb_presetn`` are low, so
that no clock mux switches under running logic. The SRAM macros are not on the chains, and the
block has no memory BIST. Only functional and shift timing is closed. A capture cycle
(``scan_mode`` = 1, ``scan_en`` = 0) is not a separately timed mode. The chains hold 2,669 to
3,300 flops each (run top-08, which lists every length), so a full load takes 3,300 shift cycles,
33 us at 100 MHz.

Hand-off views
==============

``make`` builds the hand-off views from a clean checkout and the installed tools. The README
names the target and the output folder.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - the block's layout, slices merged in
   * - LEF
     - abstract with pins, obstructions and power pins
   * - Liberty
     - timing model of the ports at the slow and fast corners
   * - netlist
     - routed Verilog netlist
   * - SPEF
     - extracted parasitics of the top level, and of each slice
   * - SDC
     - the block's constraints, one file per mode (functional and shift)

Each revision (the base and each ECO) gets its own set of views.

Late changes
============

Two late changes are designed in. Both are planned work, done as scripts on the routed top with
the slices and the top's clock tree frozen. Each may add, resize or move up to 6% of the top's
instances, and new flops join existing clock leaves and scan chains. Each has its own sign-off
and its own views.

ECO A: lookup budgets
---------------------

The home agent's next revision adds a directory check ahead of its ports, so the chip's share of
the ``lk_*`` budgets rises from 58% to 65%. It waits for that revision's approval. The lookup port
registers are placed next to their pins from the first floorplan, so the change is sizing and
moving port cells. Pins, latency and behaviour do not change.

ECO B: DRAM-cache channel on the east edge
------------------------------------------

The next chip floorplan moves the DRAM-cache controller east. The ``dc_*`` pins move to the east
edge near the south-east corner, on M4 between y = 1.02 um and 24.06 um (``eco/eco_b/pin_order.txt``
gives each pin), and the chip's share of their budget rises from 42% to 50%. The plan allowed one
register stage each way, but the paths close without it (specification, ECO A and ECO B), so ECO B
adds none. For the controller this means:

- the cycle timing at the pins is that of the base: commands, credits and notifications take the
  same cycles as before, and the credit rules, the pools of 16 and the controller obligations do
  not change;
- a notification accepted at the pins in cycle ``c`` is still seen by every lookup accepted from
  ``c+1``;
- only the pins' places and the budgets change, and ECO B has its own views.

Hold after both ECOs is repaired under a setup guard and, where many endpoints share a start
point, at that start point. This follows the EETOP forum thread "关于setup和hold violation修复"
(on setup and hold violation repair) and the article on hold violation repair methods, section
"Hold fixing流程" (hold fixing flow), which sets a setup margin before hold is fixed. It suits a frozen clock tree,
since no clock cell may move.
