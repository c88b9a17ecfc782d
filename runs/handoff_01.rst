handoff-01: hand-off views of the three revisions, and the check of the top's Liberty views
===========================================================================================

``make handoff`` (commit 5e159f9) built the hand-off folders of the base, ECO A and ECO B in the
working build, from the routed databases of top-11, eco-a-02 and eco-b-01 and the slice views of
slice-11. It took 26 s with three jobs of four threads. Each corner's SPEF and Liberty view came
from a session of its own. The committed views in ``handoff/`` are copies of these, and
``signoff run ... --only rebuilt`` passed on all four configurations against them (4 items for
the slice, 5 for each top revision).

Folders
-------

Each folder holds 18 files; the manifests (``build/handoff/REVISION/MANIFEST``) give each file's
size and SHA-256. The largest files are the database (146 MB), the GDS (115 MB), the DEF (72 MB)
and each corner's SPEF (54 MB). The Liberty views of the top are 1.15 MB each, its abstract
0.2 MB, and the slice's views 0.45 MB each.

======== ===== ============== ===========================================================
Revision Files Bytes          Differs from the base in
======== ===== ============== ===========================================================
base     18    502,421,360
eco_a    18    502,418,348    the 110 swapped cells: database, DEF, GDS, netlist, SPEF and
                              Liberty views; the abstract only in its header line
eco_b    18    506,815,830    the channel's pins and the repair on its paths: every file of
                              the top but the shift constraints
======== ===== ============== ===========================================================

Check of the top's Liberty views
--------------------------------

``make check-handoff-views`` timed every port of each view inside a wrapper, and the same ports
of the routed netlist with its SPEF, at the view's corner, with the same constraints (both clocks
propagated, functional mode, zero port delays, 5 fF loads and 5% derates). It took 9 s::

  view_compare base/fast: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.75 ps at lk_rsp_valid[2], hold -0.40 ps at dc_note_credit
  view_compare base/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.86 ps at apb_prdata[28], hold -0.80 ps at dc_inv_valid
  view_compare base/typical: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.90 ps at dc_inv_addr[38], hold -0.55 ps at dc_inv_addr[45]
  view_compare eco_a/fast: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.75 ps at lk_rsp_valid[2], hold -0.40 ps at dc_note_credit
  view_compare eco_a/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.86 ps at apb_prdata[28], hold -0.80 ps at dc_inv_valid
  view_compare eco_a/typical: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.90 ps at dc_inv_addr[38], hold -0.55 ps at dc_inv_addr[45]
  view_compare eco_b/fast: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.84 ps at dc_inv_addr[24], hold -0.43 ps at dc_inv_addr[41]
  view_compare eco_b/slow: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.87 ps at dc_inv_addr[45], hold -0.75 ps at dc_inv_addr[8]
  view_compare eco_b/typical: PASS, 822 slacks compared; largest difference (view - netlist): setup -0.83 ps at dc_inv_addr[15], hold -0.57 ps at dc_inv_addr[9]

The largest difference of all is 0.90 ps (base and ECO A, typical, setup at ``dc_inv_addr[38]``).
In ECO A, 51 lookup ports read other slacks than in the base, in the netlist and the view alike.
The limit of the comparison is 2 ps; on a bad input (one port's slack set 5 ps off by hand,
``make test-view-compare``) it fails.

Findings
--------

Three first attempts of the check gave large differences, each with its cause:

- With the clocks ideal in the view's session, every port was about 540 ps off (setup -577 ps on
  ``apb_paddr[10]`` at SS). The model holds the block's clock trees as clock-tree arcs, which the
  timer read as a negative ideal latency (``clock network delay (ideal) -538.27``). With the
  clocks propagated, as a chip times them, the difference vanished.
- With no derates in either session, the inputs differed by up to 52 ps (``apb_penable``, setup)
  and the outputs matched; with the derates in the netlist's session only, the outputs differed by
  up to 43 ps (``apb_prdata[15]``) and the inputs matched. The model's setup and hold checks hold
  the derates of the constraints it was written from, and its clock-to-output arcs do not. The
  check reads the sign-off's derates in both sessions, as a chip's constraints would.
- ``rst_n`` and ``apb_presetn`` have no hold check in the view: the block's constraints take hold
  from them out. The comparison allows only these two to lack a hold check in the view.

The check times port paths against zero port delays, not against the revision's port budgets,
which count from the mean clock arrival at the port registers and need the netlist; the budgets
are the sign-off's to judge. ``scan_out`` and the mode and scan inputs have no functional paths
and are not compared (144 of 966 slacks).
