g1200-slice-01 to -03: the slice at 833 ps, first trials
========================================================

The 1.2 GHz grade's slice (``make slice-1200-final``, configuration ``rpm_slice_1200``), built on
this machine from the frozen RTL at 833 ps, six threads. Three trials decided the flow's settings;
the fourth, with the base's outline, is g1200-slice-04. Each trial's figures are the flow's stage
report after routing (SS setup and FF hold on extracted wires) unless a sign-off run is named.

g1200-slice-01 (commit 2bd3e91): SLVT allowed in layout
-------------------------------------------------------

- Synthesis at 833 ps, LVT and RVT as for the base: 22,194 cells by the synthesis step's count
  (22,347 for the base), the clock met by its own estimate with 2 ps.
- The placed slice, with scan flops, clock gates, OCV and uncertainty, met setup at SS on the
  flow's estimate (the worst endpoint +67 ps with ideal clocks), so no Vt plan beyond letting
  layout pick SLVT was needed: the repairs took 6.5% SLVT at placement and 1.4% after routing.
- Routed: setup +24.6 ps at SS, hold +7.4 ps at FF; register insertion 203.5 ps mean at SS.
- Sign-off (whole run): timing passed (setup +31.0 ps, hold +7.8 ps) and the run failed on
  ``electrical`` (18 scan-enable pins at 0.345 ns against the slow library's 0.32 ns, behind
  ``rebuffer527``), ``power`` and ``ir`` (the workload ran at 0.889 ns; the configuration now gives
  it ``+period_ns=0.833``) and ``record`` (no row yet).

g1200-slice-02 (same commit, settings of commit e09bcc2 in part): slew margin and SLVT tree
--------------------------------------------------------------------------------------------

- The repairs keep 20% in hand on slew, and the tree is built of SLVT buffers.
- Routed: setup +32.1 ps, hold +10.5 ps; register insertion 182.4 ps mean at SS (from 203.5), the
  view's ``max_clock_tree_path`` 172.4 ps (from 197.2).
- The sign-off still read 18 scan-enable pins over the limit (0.363 ns). A session on the global
  routes showed why: ``net521`` (an INVx1 from the global placement's buffering, 17 loads, 24 fF)
  drives scan-enable pins, and with ``scan_en`` held at 0 by the functional constraints no timing
  path runs through it, so ``repair_design`` had nothing to repair there (report_checks found no
  path through ``rebuffer527/A``). The run was stopped before its end.

g1200-slice-03 (commit e09bcc2): scan-enable slew repaired on the global routes
--------------------------------------------------------------------------------

- ``flow/rpm_slice/scan_enable_slew.tcl`` lifts the case analysis on ``scan_en`` at the end of
  global routing, repairs slew, capacitance and fanout, and routes the changed nets again.
- Routed: setup +32.2 ps, hold +10.7 ps, 2.2% SLVT. Sign-off: ``electrical`` passed (13 of 13)
  with every other check run by then; the run was stopped when the outline was found wrong.
- Its outline was 154.494 x 154.980 um, one site narrower than the base's 154.548 um, since the
  slice's outline follows its synthesized area and the grade's synthesis is smaller. The top's die
  came out 673.976 um wide with it. The grade must keep the base's outline, so the slice now takes
  it from the base's committed abstract (g1200-slice-04), and ``make check-1200`` compares both
  outlines with the base's.

Not checked
-----------

The trials' sign-off runs were not completed; only g1200-slice-04's is a whole run.
