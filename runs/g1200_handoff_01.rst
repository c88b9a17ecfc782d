g1200-handoff-01: the grade's hand-off views
============================================

``make handoff-1200`` (also run by ``make handoff``) on the grade's routed top of run g1200-top-04
(commit 716719e, this machine). It writes ``build/handoff/grade_1200`` (the routed database, DEF,
GDS with the grade's slice merged, netlist, SPEF and Liberty view of each corner, abstract, pin
order, constraints and manifest) and ``build/handoff/rpm_slice_1200`` (the grade's slice views).
``make handoff-commit-1200`` copied the views into ``handoff/grade_1200`` and
``handoff/rpm_slice_1200``; the sign-off's ``rebuilt`` items compare them with the built ones.

Reference lines (R5-1)
----------------------

Each view's first line names the instant from which its port budgets count, and, for the grade,
the base's at the same corner, read from the base's committed view::

  slow:    whose port budgets count from clk pin + 406.8 ps, apb_pclk pin + 448.7 ps (the mean
           insertion delay of the top's registers), against clk pin + 470.6 ps in the base
  typical: ... from clk pin + 327.1 ps, apb_pclk pin + 324.8 ps ..., against clk pin + 365.8 ps in the base
  fast:    ... from clk pin + 285.1 ps, apb_pclk pin + 252.1 ps ..., against clk pin + 306.5 ps in the base

These lines were read against the base's committed views (``handoff/base/rpm_top_*.lib``), whose
first lines give 470.6, 365.8 and 306.5 ps: the grade is 63.8, 38.7 and 21.4 ps earlier. Integration
notes, The 1.2 GHz grade, give the rule that follows.

The views' reference comes from sessions without a driving cell on ``clk``, as for the base: at SS
it reads 406.8 ps where the stage report, with the driving cell, reads 409.8 ps.

Views against the routed netlist
--------------------------------

``make check-handoff-views-1200``: each corner's view timed in a wrapper against the full routed
netlist with its SPEF, with the same constraints at 833 ps (``constraints/rpm_top_view_check.sdc``)::

  view_compare grade_1200/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -1.07 ps at apb_prdata[13], hold -0.69 ps at dc_inv_addr[39]
  view_compare grade_1200/typical: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.68 ps at dc_inv_addr[22], hold -0.47 ps at dc_note_credit
  view_compare grade_1200/fast: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.47 ps at dc_inv_addr[19], hold -0.38 ps at dc_note_credit

The pins
--------

``make check-1200`` compares the routed top's pin order with ``handoff/base/pin_order.txt`` (equal
but for the generated-by line) and the grade's abstracts' outlines with the base's (154.548 x 154.980
um for the slice, 674.192 x 371.960 um for the top): both pass.

The functional constraints in the hand-off folder begin with ``set ::env(RPM_CLK_PERIOD_PS) 833``,
so that they read at the grade's period in any session.

Not checked
-----------

The views were not read by a chip-level flow; the check above times them as a user would, alone.
