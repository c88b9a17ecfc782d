eco-b-01: the DRAM-cache channel on the east edge at 50%
========================================================

The next chip floorplan moves the DRAM-cache controller east. ECO B moves the 97 ``dc_*`` pins
from the south edge to the east edge below the lower row of slices, and raises the controller's
share of their budgets from 42% to 50% of the period, which leaves the block 444 ps each way
instead of 516. The start is the routed base of top-11 (commit c80637e). The change's
constraints are ``eco/eco_b/channel_budget.patch``, applied by make to a copy of the functional
SDC, and the edit is ``flow/rpm_top/eco_b.tcl`` on the routed database (``make eco-b``, commit
bec20e6). The slices, the top's clock tree, the ports, the other pins and the function do not
change.

Pins
----

The pins stand on M4 at the east edge, 0.24 um apart from y = 1.02 um to 24.06 um, below the
lower row of slices (y = 25.11 um): the two single outputs and ``dc_inv_addr[0]`` to ``[45]``
from the south, then the three single inputs and ``dc_note_addr[0]`` to ``[45]``.
``eco/eco_b/pin_order.txt`` is generated from the DEF by ``scripts/pin_order.py`` and
``make check-eco-b`` compares it with the layout. The channel between the rows was not needed.

Cause
-----

The port registers stay in the south strip, about 160 um west of the new pins. On the routed
base, with the pins moved and the budgets at 50%:

========================================  ===============  ===============  ==============  ==============
``dc_*`` paths                            inputs, setup    outputs, setup   inputs, hold    outputs, hold
                                          SS               SS               FF              FF
========================================  ===============  ===============  ==============  ==============
pins where they were, routed wires        -25.6 ps         +27.7 ps         +68.7 ps        +58.5 ps
pins moved, placement estimate            -176.3 ps        -235.6 ps        +45.5 ps        +191.9 ps
pins moved, 257 repeaters, routed wires   -182.5 ps        (both)           +120.4 ps       (both)
after the ECO, routed wires               +8.9 ps          +9.2 ps          +60.4 ps        +120.7 ps
========================================  ===============  ===============  ==============  ==============

(Layout timer, functional mode, 49 input and 48 output endpoints. With the repeaters the script
printed only the worst of both directions. On the unmoved base the
placement estimate differs from the extracted wires by up to 100 ps, so its row is a rough guide.)

Even where they were, the inputs already missed 50% by 25.6 ps: each input path carries the base's
chain of up to seven hold buffers (about 235 ps at SS) between its port buffer and register. The
outputs' registers get their clock about 70 ps after the tree's mean arrival, from which the
budgets count, so an output path has about 440 ps for clock to output, an inverter, the base's
port buffers and the new wire.

Fix
---

The register stage that the plan allowed was not added: buffering and sizing close every path.

1. Each pin's net is split by LVT ``BUFx4`` repeaters every 60 um or less along its route, 257 on
   97 nets, which are legalised with every other cell locked, routed and extracted.
2. With the longer wires the input paths have about 120 ps of hold at FF, so their hold buffers
   are no longer needed. The path repair of ECO A (``flow/rpm_top/eco_paths.tcl``) runs with
   removal first for this ECO: hold buffers out nearest the register while hold keeps 10 ps, then
   RVT to LVT swaps, then buffer sizes, each timed at both corners and in both modes.

======================  ======
Edit                    Cells
======================  ======
repeaters added         257
hold buffers removed    238
cells RVT to LVT        82
buffers resized         104
======================  ======

With the swaps first, as in ECO A, the same repair needed 615 swaps, 149 removals and 104 sizes.

The worst input after the ECO (SS)::

  444.5  953.8 v input external delay
  11.3   965.1 v dc_note_addr[3] (in)
  48.2  1013.2 v eco_b_rep_dc_note_addr_3_149948/Y (BUFx4_ASAP7_75t_L)
  51.0  1064.2 v eco_b_rep_dc_note_addr_3_249949/Y (BUFx4_ASAP7_75t_L)
  40.3  1104.5 v hold40317/Y (BUFx2_ASAP7_75t_R)
  ...  five more hold buffers of about 28.4 ps
  29.3  1275.9 v input51/Y (BUFx2_ASAP7_75t_R)
        1284.9   data required time (clock 1334.1, uncertainty 27.0, setup 22.2)
          8.9    slack (MET)

The worst output after the ECO (SS)::

  509.2  509.2   clock network delay (propagated)
  84.1   593.2 ^ u_inv_merge.dc_inv_addr[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  16.2   609.4 v _4098_/Y (INVx1_ASAP7_75t_L)
  ...    output344, load_slew43165, load_slew43166, load_slew45135 (BUFx2, BUFx2, BUFx6f, BUFx6f LVT)
  ...    three repeaters (BUFx6f, BUFx6f, BUFx4 LVT)
  5.5    867.7 v dc_inv_addr[2] (out)
         877.4   data required time (clock 1327.4, uncertainty 27.0, CRPR 21.5, output delay 444.5)
         9.7     slack (MET)

Result
------

The whole sign-off run of the result, after slice-11, with ``signoff/rpm_top_eco_b.toml`` (the
top's limits, the channel's budgets at 50%, the patched constraints and the frozen table)::

  PASS  slack        36 of 36 items passed, 244 s
  PASS  frozen       7 of 7 items passed, 334 s
        note: pins: frozen.except allows 97 changes
        note: pin_order: frozen.except allows 97 changes
  PASS  equiv        6 of 6 items passed, 431 s
  PASS  power        4 of 4 items passed, 1238 s
  PASS  ir           2 of 2 items passed, 2072 s
  PASS  mutants      2 of 2 items passed, 3531 s
  PASS  drc          3 of 3 items passed, 7190 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  figures: ... cells_added=257 cells_removed=238 cells_resized=103 cells_moved=18 eco_changes=616
  SIGNOFF PASS rpm_top_eco_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen found no change in ports, logic, clock tree, the other pins, their order or the outline.
The 616 changed instances are 42% of the 1,473 that the ECO may change.

=======================  ===========  ===========
Figure                   top-11       eco-b-01
=======================  ===========  ===========
``dc_*`` budgets         42%, south   50%, east
setup, worst (SS)        0.0 ps l     0.0 ps l
channel outputs (SS)     n/a          +59.4 ps
hold, worst              +6.2 ps sh   +6.2 ps sh
hold, functional (FF)    +9.6 ps      +9.8 ps
port-register skew       16.6 ps      17.5 ps
static drop (VDD)        1.29%        1.29%
power                    495.26 mW    495.29 mW
wire length              509,496 um   525,834 um
cell area                3,384.0 um2  3,396.3 um2
changed instances        n/a          616
=======================  ===========  ===========

The sign-off's worst channel output is ``dc_inv_addr[4]`` at +59.4 ps, where the layout timer
reads +9.2 ps for the worst output; the cause of that difference was not traced. ``make
check-eco-b`` passed on the same layout: the pin order against ``eco/eco_b/pin_order.txt``, the
floorplan with the channel on the east edge (``channel_pins: 97 pins on the east edge, clear of
the slices, y 1.0 to 24.1``; the same rule fails on the base layout), flat timing in both modes
(edge-triggered setup +40.5 ps, hold +5.2 ps in shift at SS), the scan shift through all 16
chains (46,532 flops), the four-state reset run on the unchanged RTL, and 0% SLVT. The run wrote
its figures under ``rpm_top_eco_b`` in ``runs/signoff.csv``.

The picture shows the whole top after the ECO, and the second the south-east corner, where the
channel's wires now run west from the east edge along the south strip.

.. image:: img/eco_b_01_routed.png
   :width: 600

.. image:: img/eco_b_01_corner.png
   :width: 600

What was not checked
--------------------

- The channel's paths have 8.9 ps (inputs) and 9.2 ps (outputs) of setup margin in the layout
  timer; the timers differed by up to 6 ps on the base top.
- In the project's flat check, where the mean clock arrival takes in the slices' registers,
  the channel's input ports read -36.5 ps (``u_note_ingress.addr_q[3]``). The flat check does
  not judge port paths, and the budgets are the sign-off's, against the top's mean arrival; a
  chip integrator who times the ports against another reference must take this into account.
- The register stage of the plan was not built, so its bench, reference model and credit
  analysis were not needed. The earlier trial of such a stage outside the repository, which lost
  three notification credits in a core reset and answered one lookup in ten cycles, was not
  taken further, and the causes of those two failures were not found.
