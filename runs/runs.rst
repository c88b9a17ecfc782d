Runs
====

Slice
-----

Each row is one run of the slice flow with ``NUM_CORES=6``. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and placement parasitics, 5% derates and 27 ps of
setup uncertainty, from ``reports/.../3_place_timing.rpt``, and from slice-05 on with
propagated clocks and both corners. WNS is the worst setup slack at SS, and hold the worst
hold slack (at FF where marked). Overflow comes from a trial global route of the placed cells
without a clock tree. No run has been routed in detail, so there is no DRC count yet.
Area is the cell and macro area of the placed design.

========  ==========  =====================  ========  ========  ========  ========  =====  ==========  ===============================
Run       RTL         Stage reached          WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)  Record
========  ==========  =====================  ========  ========  ========  ========  =====  ==========  ===============================
slice-01  stub        3_5 failed (DPL-0033)  n/a       n/a       n/a       not run   n/a    n/a         flow bring-up on the stub
slice-01  stub        3_6 placed             met       0         +20.2     not run   n/a    9990 (fp)   flow bring-up on the stub
slice-02  e21faec     3_6 placed             +56.7     0         +17.5     0         n/a    11692       first placement of the RTL
slice-03  e21faec     4_1 trial tree         -186.8    not read  -293.7    not run   n/a    not read    trial of the SRAM branch
slice-04  walker 12   3_6 placed             +49.5     0         +16.6     not run   n/a    12433       walker sized at 12 entries
slice-05  walker 12   5_1 global route       +15.5     0         +12.2 FF  0         n/a    12674       clock tree and SRAM branch
slice-06  walker 12   6 routed (first)       +27.8     0         +9.4 FF   0         4      12674       routed slice, first sign-off
slice-06  walker 12   6 routed, extracted    +32.8     0         +9.7 FF   0         0      12663       routed slice, views, sign-off
slice-07  d583aa9     sign-off PASS          +43.1     0         +9.7 FF   0         0      12663       whole sign-off of the slice
slice-08  327c890     sign-off PASS          +43.1     0         +9.7 FF   0         0      12663       sign-off after the assertion guard
slice-09  327c890     sign-off PASS          +43.1     0         +9.7 FF   0         0      12663       make signoff at 570917a, clean
slice-10  327c890     sign-off PASS          +43.1     0         +9.7 FF   0         0      12663       make signoff at df38bdd, new machine
slice-11  3afc233     sign-off PASS          +43.1     0         +9.7 FF   0         0      12663       rebuilt byte for byte, own run
slice-12  7c9e93d     sign-off PASS          +43.1     0         +9.7 FF   0         0      12663       new cell plan, no pending row
========  ==========  =====================  ========  ========  ========  ========  =====  ==========  ===============================

The stub is a stand-in with the slice's ports and eight macros, used to build the flow
before the RTL landed; it was never committed. Between slice-01 and slice-02 the flow also
ran on the RTL working tree as it was being written (worst setup slack +45.8 to +47.1 ps,
TNS 0); those runs are not recorded because their RTL is not at a commit. slice-03 is a
clock-tree trial without timing repair, run only to place the SRAM clock branch; its slacks
are not a result of the flow.

Top
---

Each row is one run of the top's flow with three threads (four from top-04). Timing is at SS
with ideal clocks and placement parasitics, from ``make top-paths``, and from top-04 on with
propagated clocks in the functional mode, hold at FF. Shift-mode hold of top-04 and top-05
misses (see their records). The hold figure of top-06 is the sign-off's worst, in shift mode
at FF (marked sh). From top-07 on the flow runs with eight threads, and its own figures
after the hold ECO are given, worst of both modes. There the worst setup path at SS is a
lockup latch's input, which borrows time and reads 0.0 ps (marked l). The slices are timed by
their Liberty views. Overflow comes from a trial global route of the placed top. The figures
of top-08 and top-09 are the sign-off's, worst of both modes.

========  ==========================  ==========  ========  ========  ========  ========  =====  ==========  ===============================
Run       RTL                         Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)  Record
========  ==========================  ==========  ========  ========  ========  ========  =====  ==========  ===============================
top-01    e21faec                     3_5 placed  +62.8     0         not run   58,357    n/a    not read    first placement, placed slice views
top-01    e21faec                     3_5 placed  -698.4    -44,475   not run   0         n/a    not read    fence membership by connection
top-02    e21faec                     3_5 placed  +23.2     0         not run   1         n/a    183,513     DRAM-cache fence, placer buffers
top-03    b940aa0                     3_5 placed  +43.4     0         not run   0         n/a    194,415     routed slice views
top-04    b940aa0                     4_cts tree  +28.1     0         +12.5 FF  n/a       n/a    194,786     clock tree and slice balance
top-05    b940aa0                     6 routed    +30.4     0         +17.3 FF  1         0      195,070     routed top, first sign-off
top-06    d583aa9                     sign-off    +30.0     0         -16.2 sh  1         0      195,070     whole sign-off: FAIL (gatesim), open ir, slack
top-07    327c890                     6 + ECO     0.0 l     0         +5.1 sh   6         0      not read    scan chains, 6.4 um straps, hold ECO
top-08    327c890                     sign-off    0.0 l     0         +10.4 FF  16        0      195,396     whole sign-off: OPEN (ir)
top-09    327c890                     sign-off    0.0 l     0         +9.3 sh   6         0      195,403     make signoff at 570917a: PASS
top-10    327c890                     sign-off    0.0 l     0         +9.3 sh   6         0      195,403     make signoff at df38bdd: PASS
top-11    3afc233                     sign-off    0.0 l     0         +6.2 sh   not read  0      not read    R3-1, hold ECO in rounds: PASS
top-12    b7fa612 (flow 7c9e93d)      sign-off    0.0 l     0         +9.3 FF   not read  0      not read    APB snapshot fix, base pins: PASS
========  ==========================  ==========  ========  ========  ========  ========  =====  ==========  ===============================

ECOs
----

Each row is one ECO script on the routed top and the whole sign-off run of its result, with the
change's own configuration. Timing is the sign-off's, worst of both modes; the port figures
(lookup ports for ECO A, the channel's ports for ECO B, marked dc) are the layout timer's, on the
same wires. Changed instances are the sign-off's count of cells added, removed, resized and
moved.

=========  ==========  ==================  ========  ========  ========  ===========  ===============================
Run        Start       Result              WNS (ps)  Hold      Ports     Changed      Record
=========  ==========  ==================  ========  ========  ========  ===========  ===============================
eco-a-01   top-10      sign-off PASS       0.0 l     +5.4 sh   +7.5      1,091        lookup budgets at 65%
eco-a-02   top-11      sign-off PASS       0.0 l     +6.2 sh   +8.2      110          the same script on the new base
eco-b-01   top-11      sign-off PASS       0.0 l     +6.2 sh   +8.9 dc   616          channel pins east at 50%
eco-ab-01  eco-b-01    sign-off PASS       0.0 l     +6.2 sh   +23.2 m   726          ECO A on ECO B, both budgets
eco-a-03   top-12      sign-off PASS       0.0 l     +9.3 FF   +13.4 m   322          ECO A on the corrected base
eco-b-02   top-12      sign-off PASS       0.0 l     +9.3 FF   +23.7 m   637          ECO B on the corrected base
eco-ab-02  eco-b-02    sign-off PASS       0.0 l     +9.3 FF   +13.4 m   959          ECO A on ECO B, corrected base
=========  ==========  ==================  ========  ========  ========  ===========  ===============================

From eco-ab-01 on, the port figure is the worst of the changed ports against the budgets' reference
(the mean clock arrival, marked m; run corr-01), and the changed instances count against the base.

Correlation
-----------

========== ========== ============================================================ ======================
Run        Start      Result                                                       Record
========== ========== ============================================================ ======================
corr-01    top-11,    port paths traced in the layout timer, the sign-off's timer  port budgets'
           eco-a-02,  and the flat check: the sign-off reads outputs 35.5 ps over   reference
           eco-b-01,  their margin (setup, SS); against the mean the project's
           eco-ab-01  timers agree to 0.1 ps and no port path is negative
========== ========== ============================================================ ======================

Hand-off
--------

========== ========== ============================================================ ======================
Run        Start      Result                                                       Record
========== ========== ============================================================ ======================
handoff-01 top-11,    views of the three revisions; nine Liberty views within 0.90  hand-off views
           eco-a-02,  ps of the routed netlists on every port
           eco-b-01
========== ========== ============================================================ ======================

1.2 GHz grade
-------------

Each row is one build of the grade at 833 ps on this machine (slice with six threads, top with
eight) and, where named, its whole sign-off run. Setup is at SS and hold at FF; the insertion is the
mean at the top's registers at SS in the stage report.

================ ========== ================================================================= ====================
Run              Commit     Result                                                            Record
================ ========== ================================================================= ====================
g1200-slice-01   2bd3e91    routed +24.6 / +7.4 ps; sign-off failed electrical (18 SE pins at g1200_slice_01.rst
                            0.345 ns), power and ir (workload at 0.889 ns)
g1200-slice-02   2bd3e91    slew margin, SLVT tree: insertion 182.4 ps; SE slew still over    g1200_slice_01.rst
                            (the nets are untimed under scan_en = 0); stopped
g1200-slice-03   e09bcc2    SE nets repaired on global routes: electrical passed; outline one g1200_slice_01.rst
                            site narrow (154.494 um); stopped
g1200-slice-04   912e028    base outline: SIGNOFF PASS, 29 checks; +20.6 / +10.0 ps;          g1200_slice_04.rst
                            4.9% SLVT
g1200-top-01     2bd3e91    trunk, tree builder's split: insertion 477.5 ps, slice pins at    g1200_top_01.rst
                            346 to 357 ps
g1200-top-02     e09bcc2    balanced split to the slice pins: insertion 396.7 ps              g1200_top_01.rst
g1200-top-03     e09bcc2    on slice-03: insertion 394.8 ps, 1,301 hold buffers; die narrow   g1200_top_01.rst
g1200-top-04     716719e    on slice-04: insertion 409.8 ps (views 406.8); SIGNOFF PASS,      g1200_top_04.rst
                            30 checks (after a port-buffer mend); make check-1200 passed
g1200-top-05     912e028    -apply_ndr full given: the same layout as g1200-top-04            g1200_top_04.rst
g1200-handoff-01 716719e    grade views: view check at most 1.07 ps; reference lines          g1200_handoff_01.rst
                            beside the base's
g1200-slice-05   7c9e93d    slice-04's layout on the new cell plan: SIGNOFF PASS, 29 checks   top_12_signoff.rst
g1200-top-06     7c9e93d    corrected RTL, base pins: insertion 429.1 ps (views 426.3);       top_12_signoff.rst
                            SIGNOFF FAIL (hold, shift, FF: -4.0 ps on 3 APB-to-core paths)
g1200-top-07     0528e90    crossing paths held to 25 ps in the ECO (33 buffers): SIGNOFF     top_12_signoff.rst
                            PASS, 30 checks; make check-1200 passed
================ ========== ================================================================= ====================

Release
-------

=========== ========== ============================================================ ======================
Run         Commit     Result                                                       Record
=========== ========== ============================================================ ======================
release-1.0 aaac0d4    make release in a fresh clone: SIGNOFF PASS with the release  release 1.0
                       bars on the slice (30), the base (31), ECO A (32) and ECO B
                       (32); the project's checks and the view check passed; 4 h 11
release-1.1 63b2b3f    make release in a fresh clone: SIGNOFF PASS with the release  release 1.1
                       bars on the slice (30), the base (31), ECO A (32), ECO B
                       (32) and ECO A on ECO B (32); 97 recorded figures equal to
                       runs/signoff.csv; the project's checks and the view check
                       passed; 2 h 33, at most 24.4 GB of 47 in use
=========== ========== ============================================================ ======================

Function checks
---------------

========  ==========  ====================================================  ===========================
Run       Bench       Result                                                Record
========  ==========  ====================================================  ===========================
bench-01  d583aa9     mutants top 27/30 and 19/20, slice 30/30 and 19/20;   mutants and coverage
                      coverage 100% of lines and branches
========  ==========  ====================================================  ===========================
