=================
Integration notes
=================

Vela-RPM is delivered as one hard block, ``rpm_top``, with eight hardened slices inside, in four
revisions: the base, ECO A (lookup budgets at 65%), ECO B (the DRAM-cache channel on the east edge
at 50%) and ECO A on ECO B, which carries both changes; and in a speed grade at 1.2 GHz of the base
(The 1.2 GHz grade, below). The die is 674.192 x 371.960 um (250,772 um2) in every revision. Signals are routed
on M1 to M7 inside the block, and M8 and M9 carry its power grid, which is fed from a bump grid on
M9. These notes cover what the chip team needs to place and connect each revision. The ports and
registers are specified in the Interface specification, and the design in the Vela-RPM
specification. Where a figure is given, it names the run that made it.

The revisions
=============

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * -
     - base
     - ECO A
     - ECO B
     - ECO A on ECO B
   * - start
     - synthesis of the RTL
     - the base's routed database
     - the base's routed database
     - ECO B's routed database
   * - what changes
     - (none)
     - 110 cells swapped from RVT to LVT on the lookup port paths
     - the 97 ``dc_*`` pins move to the east edge; 257 repeaters added, 238 hold buffers
       removed, 103 cells resized, 18 moved
     - ECO B's changes, and ECO A's 110 swaps on the lookup port paths (726 changed instances against
       the base)
   * - ``lk_*`` budget (chip's share)
     - 58% of 889 ps
     - 65% of 889 ps
     - 58% of 889 ps
     - 65% of 889 ps
   * - ``dc_*`` budget (chip's share)
     - 42% of 889 ps
     - 42% of 889 ps
     - 50% of 889 ps
     - 50% of 889 ps
   * - ``dc_*`` pins
     - south edge, M5, x 505.644 to 528.876 um
     - as the base
     - east edge, M4, y 1.020 to 24.060 um
     - as ECO B
   * - cycle timing at the pins
     - Interface specification
     - as the base
     - as the base (no register stage)
     - as the base (no register stage)
   * - sign-off
     - ``signoff/rpm_top.toml``
     - ``signoff/rpm_top_eco_a.toml``
     - ``signoff/rpm_top_eco_b.toml``
     - ``signoff/rpm_top_eco_ab.toml``
   * - hand-off folder
     - ``build/handoff/base``
     - ``build/handoff/eco_a``
     - ``build/handoff/eco_b``
     - ``build/handoff/eco_ab``

ECO A and ECO B each start from the base's routed database, as the plan decides (ECO B does not
start from ECO A): ECO B keeps the base's lookup budgets, and ECO A the base's channel pins. The
chip that takes the home agent's next revision and the moved controller together uses ECO A on
ECO B: ECO A's script run on ECO B's routed database with both changes' constraints, counted and
frozen against the base.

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
  its arrays in 256 cycles. The lookup lanes open (``lk_req_ready`` rises) at the 263rd ``clk``
  edge, and the first of the 16 notification credits comes at the 264th, counting the first edge
  that samples ``rst_n`` high as the first.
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

Credits of the DRAM-cache channel, the same in all four revisions:

- Notifications (controller to block): a pool of 16. The controller's counter starts at 0 after
  its reset; the block sends 16 ``dc_note_credit`` pulses once every slice has cleared its arrays,
  and after that one pulse for each notification that leaves a slice's update queue (Interface
  specification, Notifications).
- Invalidations (block to controller): a pool of 16, which the block holds from its own reset.
  The controller returns one ``dc_inv_credit`` per command, in command order, once the line has
  left its tags, without waiting for notification credits.
- ECO B adds no register stage, so the round trip of each pool is that of the base.

Pins
====

Every lookup and DRAM-cache port goes straight to a flop next to its pin, with no logic between
pin and flop. The block is timed with a ``BUFx4_ASAP7_75t_L`` driving each input and 5 fF on each
output. Each revision was signed off at the budgets of the table above; all other ports are the
same in all four.

Every budget counts from one instant at each corner: the clock's edge at the block's clock pin
plus the mean insertion delay of the top's own registers, with no derate on it (Vela-RPM
specification, Clocks and modes, Port budget reference). The chip owns its share of the period
from that instant: an input's data must be at the pin that long after it, counted with the chip's
own derates, and an output's data is at the pin the block's share of the period before the next
one. The chip balances the flops that face the block to that instant. The first line of each
Liberty view states it for the view's corner; in all four revisions it is:

===========  ===================  ===================
Corner       ``clk``              ``apb_pclk``
===========  ===================  ===================
slow (SS)    pin + 490.1 ps       pin + 555.1 ps
typical      pin + 370.8 ps       pin + 400.4 ps
fast (FF)    pin + 303.1 ps       pin + 308.9 ps
===========  ===================  ===================

These come from the views' sessions, which have no driving cell on the clock pin; behind the
``BUFx4_ASAP7_75t_L`` of the block's own constraints the clock tree reads 3.6 ps later at SS (493.7
ps, run top-12). The block's margins against these budgets are in the README. The sign-off's
timing step reads outputs against a register's derated arrival instead of the mean, about 35 ps
over their margin at SS, so its output figures are not the margins. The flat check judges the
outputs against the mean.

.. list-table::
   :header-rows: 1
   :widths: 20 10 42 28

   * - Interface
     - Pins
     - Edge, layer and place
     - Budget (chip's share)
   * - lookup (``lk_*``)
     - 264
     - north, M5, x 177.804 to 394.284 um
     - 58% of 889 ps; 65% in ECO A and in ECO A on ECO B
   * - DRAM-cache channel (``dc_*``)
     - 97
     - south, M5, x 505.644 to 528.876 um; in ECO B and ECO A on ECO B east, M4, y 1.020 to
       24.060 um
     - 42% of 889 ps; 50% in ECO B and in ECO A on ECO B
   * - APB (``apb_*``)
     - 83
     - west, M4, y 184.620 to 346.860 um
     - 45% of 10 ns
   * - scan (``scan_*``)
     - 35
     - west, M4, y 176.940 to 186.540 um
     - 45% of 10 ns
   * - ``clk``, ``rst_n``
     - 2
     - west, M4, y 184.044 and 191.916 um
     - ``rst_n``: at most 889 ps to its synchroniser

In shift mode every port has 45% of 10 ns. The pin order of each revision lists every port with
its direction, edge, layer, position and bit (``handoff/REVISION/pin_order.txt``, written from the
revision's DEF by ``scripts/pin_order.py``). VDD and VSS appear there with the first shape of
their grid only; they are the M8 and M9 straps of the grid below.

Power
=====

The block has one supply, VDD at 0.7 V, and VSS. Its grid ends in M8 and M9 straps over the whole
die, 1.95 um wide with 1.05 um between them, so half of each layer is supply. The grid was
designed for a bump grid on M9 of 50 um for each rail, each bump a 16 um pad, with the ground
bumps half a pitch east of the supply bumps: 1,365 bumps a rail (``signoff/rpm_top_bumps.toml``,
written by ``make top-power-sources``). The static drop was judged with these bumps as the only
sources. A package with sparser bumps over the block needs the drop judged again.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - On the workload (``test=workload``, TT)
     - base (top-11)
     - ECO A (eco-a-02)
     - ECO B (eco-b-01)
     - ECO A on ECO B (eco-ab-01)
   * - power from VDD, returned on VSS
     - 495.26 mW
     - 495.27 mW
     - 495.29 mW
     - 495.29 mW
   * - of it, the eight slices (60.29 mW each, slice-11)
     - 482.3 mW
     - 482.3 mW
     - 482.3 mW
     - 482.3 mW
   * - static drop, VDD (limit 2%)
     - 1.29%
     - 1.29%
     - 1.29%
     - 1.29%
   * - static drop, VSS (limit 2%)
     - 1.16%
     - 1.16%
     - 1.16%
     - 1.16%

The slices' power is the figure of their own sign-off run, and the SRAMs' share of it is the
requirements' estimate (5 mW a 256x128 and 3 mW a 256x64 macro at full load). The release run
repeats these figures within the 2% of the sign-off's record check.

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
(``scan_mode`` = 1, ``scan_en`` = 0) is not a separately timed mode.

The chains are the same in all four revisions, since no ECO adds or removes a flop. Their
lengths, as the scan shift check traced and shifted them (``make check-scan-shift-top`` on top-11,
eco-a-02, eco-b-01 and eco-ab-01), 46,532 flops in all:

=====  ======  =====  ======  =====  ======  =====  ======
chain  flops   chain  flops   chain  flops   chain  flops
=====  ======  =====  ======  =====  ======  =====  ======
0      2,828   4      3,256   8      2,781   12     2,998
1      2,801   5      3,231   9      2,671   13     2,924
2      3,199   6      2,811   10     2,670   14     2,692
3      3,294   7      2,669   11     3,038   15     2,669
=====  ======  =====  ======  =====  ======  =====  ======

A full load takes 3,294 shift cycles, 33 us at 100 MHz.

The 1.2 GHz grade
=================

The grade runs ``clk`` at 833 ps (1.2 GHz) at SS and drops into the same chip floorplan as the base:
the same die (674.192 x 371.960 um), the same pins (edges, layers, positions and order equal to
``handoff/base/pin_order.txt``), the same RTL, ports and cycle timing. Only its implementation
differs (Vt mix, sizing, the clock trunk; specification, Speed grade at 1.2 GHz). Its budgets keep
the base's shares of the period: ``lk_*`` 58% (483.1 ps), ``dc_*`` 42% (349.9 ps), ``apb_*`` 45%
of 10 ns, every port 45% in shift mode. Its views are in ``handoff/grade_1200`` and its slice's in
``handoff/rpm_slice_1200``; ``make handoff`` builds them in ``build/handoff/grade_1200`` with the
layout, netlist, SPEF and constraints. The functional constraints read the period from
``RPM_CLK_PERIOD_PS`` (the base's 889 ps when it is unset); the grade's hand-off copy sets it to 833
in its first lines.
The ECOs are not carried to the grade.

Clock insertion. The grade's registers clock earlier after the ``clk`` pin than the base's (runs
top-12 and g1200-top-07, each view's first line):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Base
     - Grade
     - Grade earlier by
   * - SS
     - clk pin + 490.1 ps
     - clk pin + 426.3 ps
     - 63.8 ps
   * - TT
     - clk pin + 370.8 ps
     - clk pin + 341.8 ps
     - 29.0 ps
   * - FF
     - clk pin + 303.1 ps
     - clk pin + 297.6 ps
     - 5.5 ps

The rule: the chip that places the grade in place of the base delays its clock to the block's
``clk`` pin by the difference at each corner (63.8 ps at SS), or moves the clock of its own flops
that face the block earlier by as much, so that the block's port registers and the chip's keep
the relation that the budgets assume. A chip that keeps the base's clock arrival at the pin clocks
the block's port registers up to 63.8 ps before its own: inputs then read that much short of their
budget at SS and outputs lose that much hold. The block's own sign-off does not show this, since it
judges the ports against its own mean. ``apb_pclk``'s registers clock at pin + 472.5 ps (SS),
341.8 ps (TT) and 265.1 ps (FF), against the base's 555.1, 400.4 and 308.9 ps; APB runs at 10 ns
and has 45% of it each way.

Hand-off views
==============

``make handoff`` builds, for each revision, the folder ``build/handoff/REVISION`` (``base``,
``eco_a``, ``eco_b``, ``eco_ab``) from that revision's routed database. It needs the layouts, which
``make top-final``, ``make eco-a``, ``make eco-b`` and ``make eco-ab`` build (``make signoff``
builds all of them).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rpm_top.odb``, ``rpm_top.def``
     - the routed database and its DEF
   * - ``rpm_top.gds``
     - the block's layout, slices merged in
   * - ``rpm_top.v``
     - gate-level netlist, with the slices as hard blocks (``rpm_slice``)
   * - ``rpm_top_slow.spef``, ``rpm_top_typical.spef``, ``rpm_top_fast.spef``
     - the top level's parasitics at each sign-off corner, each extracted in a session of its own;
       the kit has one set of extraction rules, so the three hold the same wires
   * - ``rpm_top_func.sdc``, ``rpm_top_shift.sdc``
     - the constraints of each mode as signed off, with the revision's patch applied; each clock's
       port delays name as reference pin the register nearest the mean clock arrival of the top's
       registers at all three corners, resolved on the routed top, so the files load in any timer
       (``make check-handoff-sdc`` reads them so and compares every port delay)
   * - ``rpm_top.lef``
     - the top's abstract: size, pins, obstructions and power pins
   * - ``rpm_top_slow.lib``, ``rpm_top_typical.lib``, ``rpm_top_fast.lib``
     - the top's timing model at each corner, each written in a session with that corner alone,
       from the functional constraints without ``set_driving_cell``; its first line names the
       instant from which the port budgets count at that corner (Pins)
   * - ``pin_order.txt``
     - each port with its direction, edge, layer, position and bit
   * - ``rpm_slice.lef``, ``rpm_slice_*.lib``
     - the slice's frozen views, the same in every revision
   * - ``MANIFEST``
     - size and SHA-256 of each file, and the commit the folder was built from

The pin orders, abstracts and Liberty views are committed in ``handoff/`` (the slice's once, in
``handoff/rpm_slice``), each with a header line that names its generator, so that a reader needs
no build. Every whole sign-off run compares them with the ones just built (its ``rebuilt`` check,
from the ``[[rebuilt]]`` entries of each configuration). The large files are build products;
``make handoff`` builds them again from committed files, and the release record lists the
manifests.

Using the top's Liberty views
-----------------------------

``make check-handoff-views`` times every port of each of the twelve views as a chip's timer would:
the view inside a wrapper with the top's ports, against the routed netlist with its SPEF, at the
same corner and with the same constraints (``constraints/rpm_top_view_check.sdc``: both clocks,
functional mode, a zero port delay against each port's clock, 5 fF loads and the sign-off's 5%
derates). Of 822 port slacks in each view, the largest difference was under 1 ps in all of them
(base slow: setup 0.86 ps at ``apb_prdata[28]``, hold 0.80 ps at ``dc_inv_valid``; run handoff-01;
ECO A on ECO B: 0.87 ps at most, run eco-ab-01). What
a user of the views should know:

- Propagate the clocks into the block's clock pins. The model carries the block's clock trees as
  clock-tree arcs (about 540 ps at SS); with an ideal clock the timer reads them as a negative
  ideal latency, and every port's slack is off by about that much.
- The model's setup and hold checks already hold the 5% derates of the block's constraints, which
  a chip's derate does not touch; its clock-to-output arcs do not, and the chip's derate scales
  them as in the netlist. Without derates in the chip's constraints, the outputs read about 40 ps
  more slack than the netlist gives.
- The first line of each view names the instant from which the budgets count at its corner
  (Pins). The model's arcs count from the clock pin, so a chip that sets its own port delays
  against that instant times the block's share as the block was signed off.
- ``rst_n`` and ``apb_presetn`` have no hold check in the model, since the block's constraints
  take hold from them out; both are bounded in setup to their synchronisers.
- ``scan_out[15:0]`` have no timing arcs in the functional model, where ``scan_mode`` holds them
  at 0; shift timing comes from the shift constraints and the netlist, not from the views.
- The model leaves out path exceptions with ``-through`` or ``-to``; those of the block are the
  bounds between its two clock domains, which no port path crosses.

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
moving port cells: the script swapped 110 cells on the lookup port paths from RVT to LVT and moved
none (run eco-a-02). Pins, latency and behaviour do not change.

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

ECO A on ECO B
--------------

For a chip that takes the home agent's next revision and the moved controller together: ECO A's
script run on ECO B's routed database, with both changes' constraints (``make eco-ab``). ECO B
changed only the channel's paths, so the script made the same 110 swaps on the lookup paths as on
the base, and routed no net again. Against the base it changes 726 instances of the 1,473 allowed
(ECO B's 616 and ECO A's 110); the pins are ECO B's, and the cycle timing, credits and latency are
those of the base (run eco-ab-01).

Hold after both ECOs is repaired under a setup guard and, where many endpoints share a start
point, at that start point. This follows the EETOP forum thread "关于setup和hold violation修复"
(on setup and hold violation repair) and the article on hold violation repair methods, section
"Hold fixing流程" (hold fixing flow), which sets a setup margin before hold is fixed. It suits a frozen clock tree,
since no clock cell may move.

Weak points that stand
======================

These hold for all four revisions unless a revision is named.

- The SRAM macros have one timing view, of typical style, used at every corner with a 10% derate
  (the slice's constraints). Their power is the requirements' estimate, not a model.
- The sign-off's drc deck runs on a fifth of the top's windows (517 of 2,584 in each top run) and
  draws them at random; the rest of the die was not checked by it.
- The static drop lumps each slice's current at its middle, and the supply is ideal at each bump.
  Dynamic drop was not judged.
- The top's setup figure at sign-off is 0 ps on a lockup latch's input, which borrows time. Between
  flops and macros the flat check has +40.5 ps (base, top-11).
- Hold has +6.2 ps at sign-off in shift mode at FF in every revision, and +5.2 ps in the flat
  check (shift mode, SS, base).
- Against the budgets' reference (Pins; run corr-01) the tightest port paths are ECO A's lookup
  outputs, +26.8 ps at SS (+26.9 ps in ECO A on ECO B), and ECO B's channel outputs, +23.2 ps; the
  tightest input hold is +30.2 ps at FF (``lk_req_addr[156]``) in every revision. The sign-off
  reads outputs about 35 ps over these margins (+63.1 ps and +59.4 ps), since it times them
  against a register's derated arrival; the flat check's figures stand in for them.
- The Liberty views are exact to under 1 ps only with propagated clocks and with the block's 5%
  derates in the chip's constraints (Using the top's Liberty views).
- One layout draw of each revision; the flow repeats it exactly at a fixed thread count, but no
  other seed was tried.
- Four mutants of the top and one of the slice survive the bench (``runs/bench_01_mutants.rst``).
