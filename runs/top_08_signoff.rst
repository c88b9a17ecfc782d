top-08: wider supply straps, slew ECO and whole sign-off of the top
=====================================================================

top-08 is top-07 with M8 and M9 straps of 1.95 um every 6.0 um (1.6 um every 6.4 um in
top-07), taken through the whole flow again with eight threads, and the routed-database ECO
extended to slew. The layout comes from commit f9a44c8, with the slice of slice-08. The
sign-off command ran every check on it::

  signoff run signoff/rpm_top.toml -j 8 --record --out build/signoff/rpm_top

It took 79 minutes, most of it in drc, and ended::

  SIGNOFF OPEN rpm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
  rebuilt, faults, record

The top is not signed off. The static drop on VSS is the one miss, and it stands in
``signoff/pending``.

A first whole run on the same placement, before the slew repair, was stopped after
ten minutes. It had failed three checks: electrical (47 scan-enable pins at 335 ps of slew at
SS, against 320 ps), slack (a pending row for the shift-mode hold of top-06, under which
nothing failed any more) and crossings (an entry for the reset pins in shift mode, which
sign-off no longer searches). The ECO now repairs slew with ``scan_en`` freed, since both
modes hold it by case analysis and no repair had seen its tree, and the stale row and entry
are gone.

Figures
-------

============================  ==============================================================
Figure                        Value
============================  ==============================================================
Setup slack, func SS          0 ps, a lockup latch's input (``u_slice0/scan_out[1]`` to
                              ``u_scan_lockup1``), which borrows time; ports +62.0 ps
Hold slack                    +10.4 ps, func and shift at FF; shift at SS +13.9 ps
Static drop                   VDD 1.99%, VSS 2.11% (at ``u_slice2``), against 2.0%
Power, workload               495.2 mW at TT
Mutants caught                27 of 30, 19 of 20 in control logic
Coverage                      100% of 722 lines and 294 branches
gatesim                       20 of 20 runs, from three random starts and all ones
drc, lvs                      pass (517 of 2,584 windows; metal traced to the cells' pins)
Wire length                   505,588 um
Routing                       16 tracks of overflow at global route; 0 violations after
                              detailed routing and after the ECO's routing
ECO cells                     11 hold buffers, 27 slew buffers, 29 cells resized
============================  ==============================================================

The setup figure that sign-off records is the lockup latch's input. The slice's chain output
arrives after the latch opens, so the latch borrows time and the path reads 0 ps, and the
borrowed time is carried by the latch's path to the next flop. This matters only in shift
mode, which has 10 ns. Sign-off gives no separate figure for paths between flops, so the
worst of those was not read.

Static drop
-----------

================  ==========  ==========  ================================
Run               VDD         VSS         M8 and M9 straps
================  ==========  ==========  ================================
top-06            4.94%       4.43%       1.6 um every 20 um
top-07            2.23%       2.48%       1.6 um every 6.4 um
top-08            1.99%       2.11%       1.95 um every 6.0 um
================  ==========  ==========  ================================

Sign-off takes each slice's current where its supply pins cross its middle. The current then
runs along M8 from the bump columns, which lie up to 30 um from that line, and M8 is now at the
deck's width and spacing limits. The drop is worst at the slices of column 2 on VSS, and at
column 0 on VDD, the columns farthest from a bump column of that rail. A trial with the same
layout and bumps 40 um apart (``--only ir``, with a bump file that the project does not use)
read 1.90% on VDD and 1.80% on VSS. The bump pitch is a package assumption of the
specification (50 um for each rail), and it was not changed to meet the limit. The slice's
own drop is 0.51%, so the two levels add to 2.62% against the 3% of the requirement.

Project checks on this layout
-----------------------------

* Scan shift: all 16 chains shift and trace, with lengths of 2,669 to 3,300 flops::

    PASS lengths: chains of 2822 and 2801 and 3177 and 3300 and 3267 and 3235 and 2810 and
    2669 and 2787 and 2671 and 2670 and 3051 and 2978 and 2944 and 2681 and 2669 flops
    against 46532 flops in the netlist

  Both bad inputs (a top chain cut between two flops, and the APB lockup latch held open)
  were caught.
* Four-state reset run: pass.
* SLVT share: 0% at both levels. The top's floorplan check: pass.
* Flat timing: fails. The check had read every SPEF into a parasitic set that no corner
  timed with, so its earlier results had no wire parasitics at all, neither on the top nor
  inside the slices (top-06 and top-07 included). With the reads fixed, every slack item
  passes, and the check fails on its new parasitics item: 40 nets at the slice boundaries
  come out up to 2.1 fF short of the slice's extraction::

    PASS setup_func_SS: worst slack 0.0 ps from u_slice6/u_walker.inv_set[0]$_DFFE_PP_/QN to u_scan_lockup13/D
    PASS hold_func_FF: worst slack 9.7 ps from u_slice0/u_walker.g_entry[8].valid_q$_SDFFE_PP0P_/QN to u_slice0/u_walker.capture_target[9]$_DFFE_PP_/SI
    PASS hold_shift_SS: worst slack 4.1 ps from u_regs.access_rdata[23]$_DFFE_PP_/QN to u_apb.apb_prdata[23]$_DFFE_PP_/D
    FAIL parasitics: ... 40 of 485434 SPEF nets short of their wire cap or not found, first u_slice0/inv_line[1] 7.20 fF of 8.92 fF at SS min

  Port paths are shown but not judged there; flat, their budgets count from a mean arrival
  that includes the slices' registers (worst -29.5 ps at SS), and sign-off judges them at the
  top (+62.0 ps). A functional run with the wire parasitics took 39 minutes, so the flat
  run now has a limit of 90 minutes instead of the checks' 40.
  The bad input of the check, a core clock far faster than the design meets, still fails it
  with the fixed reads (``make test-flat-timing``: ``tight_clock: caught by flat_timing``).
