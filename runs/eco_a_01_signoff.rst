eco-a-01: lookup budgets at 65% on the routed top
==================================================

ECO A raises the home agent's share of the lookup port budgets from 58% to 65% of the period,
which leaves the block 311 ps each way instead of 373. The frozen top (top-10, commit df38bdd)
is the start. The change's constraints are ``eco/eco_a/lookup_budget.patch``, applied by make to
a copy of the functional SDC, and the edit is ``flow/rpm_top/eco_a.tcl`` on the routed database
(``make eco-a``, commit 3fb1904). The slices, the top's clock tree, ports, pins and function do
not change.

Cause
-----

On the frozen top the new budgets leave 215 of the 220 lookup inputs and 30 of the 44 lookup
outputs short at SS (layout timer, routed wires):

=========  =========  ===============  ===============  ==============
Paths      Endpoints  Setup SS, worst  Negative         Hold FF, worst
=========  =========  ===============  ===============  ==============
inputs     220        -46.6 ps         215              +17.2 ps
outputs    44         -25.2 ps         30               +47.9 ps
=========  =========  ===============  ===============  ==============

The input paths are short, a pin, its input buffer and the port register, but each carries five
to eight hold buffers (about 225 ps at SS). The budgets count from the mean clock arrival at the
port registers, and with 5% OCV on a tree of about 500 ps at SS and 300 ps at FF, a register's
clock differs from that mean by up to 50 ps in the late direction at FF. Hold at FF therefore
needs about 65 ps of data path, and setup at SS now allows about 200 ps. The worst input had
``lk_req_id[16]`` through ``input257`` and eight ``BUFx2_ASAP7_75t_R`` hold buffers into
``u_lookup_ingress2.id_q[0]``: 245.8 ps of data path against 199.4 ps required.

Fix
---

The window between the two limits is narrow, so the script trades setup against hold path by
path, timing each edit at both corners before it keeps it:

1. Cells of the path are swapped from RVT to LVT, nearest the register first. An LVT buffer is
   about 10 ps faster at SS but only 2.6 ps faster at FF, so this gains four times the setup
   that it costs in hold. A swap keeps the footprint and the wires.
2. Where all cells are LVT and setup still misses, hold buffers are removed while hold at FF
   keeps 10 ps. A removal trades at about 2.4 to 1.
3. Last, a buffer takes another LVT size where that gains setup and hold keeps 8 ps.

Hold in shift mode is taken as a fixed offset from functional hold on the same data path. The
cells with new sizes are legalised with every other cell locked, the nets of removed and
resized buffers are routed again, and the whole top is timed again on wires extracted after
routing. The registers keep their flavour, so no clock leaf sees a new load.

======================  ======
Edit                    Cells
======================  ======
BUFx2 RVT to LVT        722
BUFx4 RVT to LVT        287
INVx1 RVT to LVT        2
hold buffers removed    41
buffers resized         42
======================  ======

Result
------

=========  ===============  ===============  ===============
Paths      Setup SS, worst  Negative         Hold FF, worst
=========  ===============  ===============  ===============
inputs     +7.5 ps          0                +8.6 ps
outputs    +8.2 ps          0                +35.5 ps
=========  ===============  ===============  ===============

These are the layout timer's figures after the ECO, worst of both modes for hold.

The whole sign-off run of the result, with ``signoff/rpm_top_eco_a.toml`` (the top's limits and
the lookup budgets at 65%), in the clone that made top-10::

  PASS  frozen       6 of 6 items passed, 205 s
  PASS  slack        36 of 36 items passed, 164 s
  PASS  equiv        6 of 6 items passed, 258 s
  PASS  sdc          22 of 22 items passed, 925 s
  PASS  drc          3 of 3 items passed, 5403 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: ... cells_added=0 cells_removed=41 cells_resized=1025 cells_moved=25 eco_changes=1091
  SIGNOFF PASS rpm_top_eco_a: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=======================  ===========  ===========
Figure                   top-10       eco-a-01
=======================  ===========  ===========
lookup budgets           58%          65%
setup, worst (SS)        0.0 ps l     0.0 ps l
hold, worst              +9.3 ps sh   +5.4 ps sh
hold, functional (FF)    +9.7 ps      +8.3 ps
static drop (VDD)        1.29%        1.29%
power                    495.38 mW    495.41 mW
wire length              507,230 um   507,224 um
cell area                3,421.4 um2  3,421.1 um2
changed instances        n/a          1,091
=======================  ===========  ===========

The worst setup figure at SS is still the lockup latch's input, which borrows time. The worst
hold moved from +9.3 ps (shift, SS) to +5.4 ps (shift, FF), on a lookup input path whose hold
buffers the script thinned: the script held 8 ps in the layout timer, and the sign-off's timer
reads about 3 ps less there. ``make check-eco-a`` passed on the same layout: flat timing in
both modes (edge-triggered setup +40.5 ps, hold +5.7 ps in shift at SS, the base's figures),
the scan shift through all 16 chains (46,532 flops), 0% SLVT and the floorplan. The run recorded
its figures under ``rpm_top_eco_a`` in ``runs/signoff.csv``; the lock was not compared in the
clone.

What was not checked
--------------------

- The lookup port paths now have 7.5 to 8.6 ps of margin in the layout timer and the sign-off's
  worst hold is 5.4 ps (shift mode, FF). The timers differed by up to 6 ps on the base top.
- The swaps raise the top's LVT cells from 8,705 to 9,675 of 24,514; there is still no SLVT.
- The picture (``runs/img/eco_a_01_routed.png``) shows the whole top. The changed cells lie in the
  north strip under the lookup pins and are too small to see at this scale.
