============================================
eco-ab-01: ECO A on ECO B, both late changes
============================================

The chip takes the home agent's next revision and the moved DRAM-cache controller together, so it
needs one database with both changes. This run builds it as ECO A applied on ECO B's routed
database and signs it off.

Run
===

- Commit: ee255d2 built the layout (``make eco-ab``) and holds ``signoff/rpm_top_eco_ab.toml``;
  the whole sign-off run with ``--record`` ran on the files of commit 188d82b, whose commits since
  ee255d2 change only reports, traces, checks and their tests, documents, a hand-off rule, one
  view's first line and ``signoff/pending``. The layout was built on this machine from an empty
  build folder, at 8 threads for the top's flow and scripts, as every top layout of the project.
- Start database: ECO B's routed top (``results/.../eco_b/6_final.odb``, run eco-b-01's layout,
  whose DEF and netlist this build reproduced exactly).
- Script: ``flow/rpm_top/eco_ab.tcl``, which runs ECO A's script (``flow/rpm_top/eco_a.tcl`` with
  ``eco_paths.tcl``) unchanged. It finds each endpoint from the lookup ports and each cell from
  that endpoint's worst path in this database, never from a list of the ECO A run.
- Constraints: ``constraints/rpm_top_func.sdc`` with ``eco/eco_a/lookup_budget.patch`` and then
  ``eco/eco_b/channel_budget.patch`` applied to a copy (``lk_*`` at 65%, ``dc_*`` at 50%).
- Sign-off: ``signoff/rpm_top_eco_ab.toml``, the same includes as the other revisions, both
  patched constraints, ``lk_*`` at 65% and ``dc_*`` at 50% in the functional mode, ``[frozen]``
  against the base's DEF with ``dc_*`` excepted, the ``eco_changes`` goal at 1,473 and
  ``[[rebuilt]]`` entries for its views.

The script
==========

ECO B changed only the channel's paths, so the lookup paths reach the script as the base left
them, and it made the same edits as on the base (the two edit lists are equal, line for line)::

  [INFO FLW-0754] lookup ports before the ECO: setup -29.6 ps, hold 8.7 ps (functional, FF)
  [INFO FLW-0751] 110 cells swapped to LVT, 0 hold buffers removed, 0 buffers resized; 0 endpoints under the setup target
  [INFO FLW-0753] 0 nets to route again
  [INFO FLW-0755] lookup ports after the ECO: setup 8.2 ps, hold 8.7 ps (functional, FF)
  [INFO FLW-0756] lookup ports after the ECO against the mean clock arrival: setup 26.9 ps (SS), hold 30.2 ps (FF)

A threshold swap keeps the cell's footprint and pins, so no net was routed again and no cell
moved.

.. image:: img/eco_ab_01_routed.png
   :width: 600

The routed top: the lookup pins on the north edge, the channel's 97 pins on the east edge at the
south-east corner, as ECO B left them.

Sign-off
========

The first whole run (05:15 to 05:57, 13 threads) passed every check but ``record``, which has no
row for a new configuration::

  PASS  frozen       7 of 7 items passed, 206 s
  PASS  slack        36 of 36 items passed, 150 s
  PASS  ir           2 of 2 items passed, 1068 s
  PASS  drc          3 of 3 items passed, 2272 s
  PASS  goals        3 of 3 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rpm_top_eco_ab: run once with --record, and commit it
  figures: ... cells_added=257 cells_removed=238 cells_resized=213 cells_moved=18 eco_changes=726
  SIGNOFF FAIL rpm_top_eco_ab (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The second, with ``--record`` (11 threads), wrote the row into ``runs/signoff.csv``:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  slack        36 of 36 items passed, 114 s
          note: nothing fails under the pending row rpm_top*:slack:output_* in signoff 1.6d: remove the row if its fault is mended
  PASS  frozen       7 of 7 items passed, 154 s
  PASS  equiv        6 of 6 items passed, 199 s
  PASS  gatesim      20 of 20 items passed, 370 s
  PASS  power        4 of 4 items passed, 491 s
  PASS  clocks       13 of 13 items passed, 601 s
  PASS  sdc          22 of 22 items passed, 603 s
  PASS  lvs          7 of 7 items passed, 878 s
  PASS  ir           2 of 2 items passed, 1038 s
  PASS  drc          3 of 3 items passed, 2630 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=495.29 setup_slack_ns=0 hold_slack_ns=0.006209 eco_changes=726
  SIGNOFF PASS rpm_top_eco_ab: 31 passed; not applicable: antenna, faults, record

It ran from 05:57 to 06:46 (49 minutes) and took up to 21.8 GB of the machine's 47 GB, at a mean
load of 10 threads. The slack check's note is the 'tool:' row of run corr-01: every output passes
the sign-off, and against the mean too.

- Frozen against the base: the slices, the clock tree, the ports, the logic, the outline and every
  pin but the channel's are unchanged.
- Changed instances against the base: 726 of 1,473 (49%): 257 added (ECO B's repeaters), 238
  removed (ECO B's hold buffers), 213 resized (ECO B's 103 and ECO A's 110 swaps), 18 moved
  (ECO B's legalisation). No clock cell was added, removed, resized or moved.
- Static drop 1.29% on VDD and 1.16% on VSS (limit 2%), as after ECO B; power on the workload
  495.29 mW; port-register skew 17.5 ps at SS.

The project's checks
====================

``make check-eco-ab`` on the same layout passed every item:

- pin order: the committed ``eco/eco_b/pin_order.txt`` matches the layout below its header line
  (and ``make test-check-eco-ab-pin-order`` fails on a south-edge layout);
- SLVT share: 0.0% of 23,925 logic cells (LVT 8,593, RVT 15,332);
- floorplan: channels 11.772 and 11.880 um of 12 um; 264 lookup pins north; ``channel_pins: 97
  pins on the east edge, clear of the slices, y 1.0 to 24.1``; the channel's order, outputs then
  inputs, each bus ascending;
- flat timing in both modes, with port paths judged against the mean clock arrival: functional
  ports +23.2 ps setup at SS (``dc_inv_addr[5]``) and +30.2 ps hold at FF (``lk_req_addr[156]``);
  between registers 0.0 ps at a lockup latch that borrows, +40.5 ps to edge-triggered registers;
  shift hold +5.2 ps at SS;
- scan shift through all 16 chains, 46,532 flops, with the chains' lengths unchanged;
- the four-state reset run on the unchanged RTL.

The static drop per rail and the count of changed instances against the base are the sign-off's
``ir`` and ``goals`` checks above.

Port margins
============

Against the mean clock arrival (the specification's reference, run corr-01), in the layout timer;
the sign-off's own reading in brackets:

==================  ==================  ==================
Ports               setup (SS)          hold (FF)
==================  ==================  ==================
lookup inputs       +43.6 ps (+7.9)     +30.2 ps
lookup outputs      +26.9 ps (+64.7)    +37.3 ps
channel inputs      +44.2 ps (+12.5)    +81.9 ps
channel outputs     +23.2 ps (+59.4)    +129.9 ps
==================  ==================  ==================

The sign-off reads outputs about 35 ps over their margin (run corr-01, ``signoff/pending``).

Hand-off
========

``make handoff`` builds ``build/handoff/eco_ab``; its pin order, abstract and three Liberty views
are committed in ``handoff/eco_ab``, and the sign-off's ``rebuilt`` check found them equal to the
built ones. ``make check-handoff-views`` timed its three views against the routed netlist with
its SPEF, port by port, as for the other revisions: largest difference 0.87 ps (slow: setup
-0.87 ps at ``dc_inv_addr[45]``, hold -0.75 ps at ``dc_inv_addr[8]``), within the 2 ps limit. The
other nine views read as in handoff-01 (largest 0.90 ps).

Not checked
===========

- ECO A on ECO B was signed off in the working build, not from a fresh clone; the release run of
  1.1 will be the first from a clone.
- The layout is one draw; the edits are the same as on the base, so no other order of the two
  changes (ECO B on ECO A) was built.
