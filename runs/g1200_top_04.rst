g1200-top-04: the grade's top, signed off
=========================================

The 1.2 GHz grade's top on the grade's slice of run g1200-slice-04 (base outline), built on this
machine with eight threads (``make top-1200-final``, commits 912e028 and 716719e: the same layout
up to the routed ECO, which in 716719e gives ``apb_paddr[9]`` a buffer again), and its whole sign-off
run: ``signoff run signoff/rpm_top_1200.toml -j 13 --record`` (the first run of this configuration,
so it wrote its 19 figures to ``runs/signoff.csv`` and did not compare them). Run g1200-top-05 built
the same layout with ``-apply_ndr full`` given to the tree builder, which it takes unasked here: every
figure below came out the same.

A first sign-off of this layout before the port-buffer mend failed one item::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[9]

The repairs after the tree (303 and 952 buffers removed at the tree and at global route) had taken
the port buffer off ``apb_paddr[9]``, whose path has 10 ns. The routed top's ECO now gives any such
port a buffer again beside its pin (``flow/rpm_top/port_buffers.tcl``, ``ECO_PORT_BUFFERS``, FLW-0746:
"Buffered port apb_paddr[9] again"), and that run was stopped.

Verdict of the run on the mended layout::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
        note: nothing fails under the pending row rpm_top*:slack:output_* in signoff 1.6d
  PASS  clocks       13 of 13 items passed
  PASS  power        4 of 4 items passed
        note: each rpm_slice counts with the 62.25 mW of its own run
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 517 of the die's 2584 windows; --seed draws others
  PASS  mutants      2 of 2 items passed (four survivors: 5, 15, 30, 111; the base also has four)
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  SIGNOFF PASS rpm_top_1200: 30 passed; not applicable: frozen, antenna, faults, record

.. image:: img/g1200_top_04_routed.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (889 ps; top-11, release layout)
     - Grade (833 ps)
   * - setup at SS, sign-off
     - 0 ps (lockup latch that borrows)
     - 0 ps (the same latch, ``u_scan_lockup14``)
   * - between flops, flat check at SS
     - +40.5 ps
     - +20.6 ps (inside a slice's walker)
   * - hold, sign-off
     - +6.2 ps (shift, FF)
     - +3.1 ps (shift, FF: ``u_apb.access_req`` into the request synchroniser); functional +9.3 ps (FF)
   * - hold, flat check
     - +5.2 ps (shift, SS)
     - +9.5 ps (both modes, FF)
   * - port registers' skew (sign-off, SS; bar 41.65 ps)
     - 16.6 ps
     - 9.9 ps
   * - mean insertion at the top's registers, SS: views / stage report / sign-off's port registers
     - 470.6 / 474 / (not read)
     - 406.8 / 409.8 / 420.8 ps
   * - SLVT share of the logic cells
     - 0%
     - 21.2% (5,107 of 24,079)
   * - hold buffers (behind input ports)
     - 1,908 (1,331)
     - 1,810 (1,351)
   * - cells at synthesis (sign-off's count)
     - 14,539
     - 14,712
   * - power on the workload at the period
     - 495.3 mW
     - 512.0 mW (+3.4%)
   * - static IR drop (limit 2.0%)
     - 1.29% (VDD), 1.16% (VSS)
     - 1.335% (VDD), 1.199% (VSS)
   * - IR drop of slice plus top, per rail (``make check-1200-ir``, limit 3%)
     - (not checked this way)
     - VDD 1.642%, VSS 1.774%
   * - die
     - 674.192 x 371.960 um
     - the same

The three insertion figures differ by timer and session: the views' sessions have no driving cell on
``clk``, the stage report has one, and the sign-off's timer reads the mean over its port registers.
Against the aim of 400 ps the grade is 7 to 21 ps over, however it is read.

Clock stages (``make top-1200-clock-paths``, SS)
------------------------------------------------

::

  clk pin                           0.0
  clock mux output                 22.9
  first trunk buffer output        40.7
  second trunk buffer (171 um)     62.3 in, 87.1 out
  centre buffer (174 um)          112.4 in, 138.6 out   root of the top's registers' tree
  split buffer                    164.9 out
  half-array buffer (156 um)      215.4 out
  column buffer (88 um)           253.3 out
  slice pins                      257.9 to 263.4 (lower row), 293.6 to 297.6 (upper row, 161 um)
  top's registers                 393.7 to 437.1, mean 409.8

The specification's section on the grade sets these beside their derivation.

Project checks (``make check-1200``)
------------------------------------

::

  check-1200-pin-order: PASS (every pin as in handoff/base/pin_order.txt)
  PASS outline of build/rpm_slice_1200/views/rpm_slice.lef:  SIZE 154.548 BY 154.98 ;
  PASS outline of build/handoff/grade_1200/rpm_top.lef:  SIZE 674.192 BY 371.96 ;
  PASS slvt_share: 4.9% SLVT of 25942 logic cells ... limit 32%            (slice)
  PASS slvt_share: 21.2% SLVT of 24079 logic cells ... limit 32%           (top)
  PASS channels: widest 11.880 um of 12 um (11.772, 11.772, 11.772, 11.880)
  check_top_floorplan: PASS
  PASS setup_func_SS: worst slack 0.0 ps ... to u_scan_lockup14/D
  PASS ports_setup_func_SS: worst slack 40.3 ps from lk_req_addr[34] ...
  note setup_func_SS: worst to an edge-triggered register or macro 20.6 ps ...
  PASS hold_func_FF: worst slack 9.5 ps ...
  PASS ports_hold_func_FF: worst slack 35.9 ps ... to lk_rsp_id[16]
  PASS hold_shift_FF: worst slack 9.5 ps ...
  flat_timing: PASS (func and shift)
  four_state: PASS
  scan_shift: PASS (slice, 2 chains; top, 16 chains, 46,532 flops)
  PASS VDD: slice 0.307% + top 1.335% = 1.642% (at most 3.0%)
  PASS VSS: slice 0.575% + top 1.199% = 1.774% (at most 3.0%)

Port margins against the mean clock arrival (``make trace-ports-1200``; the base's by ``make
trace-ports-base`` on its release layout, equal to run corr-01's)::

                       setup SS, grade (base)     hold FF, grade (base)
  lookup inputs        +40.3 ps (+68.1)           +38.9 ps (+30.2)
  lookup outputs       +68.4 ps (+89.1)           +35.9 ps (+37.3)
  channel inputs      +197.4 ps (+80.9)           +36.2 ps (+90.2)
  channel outputs     +110.0 ps (+112.8)          +55.9 ps (+67.8)

Not checked
-----------

- The record check compared nothing in this run; the release run compares.
- One draw of the layout; drc on a fifth of the windows; IR lumped per slice; the sign-off's output
  figures on its derated reference (the 'tool:' row), as for the base.
