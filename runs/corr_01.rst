=====================================================
corr-01: port paths in three timers, on one reference
=====================================================

Review finding R4-1: the three timers read the same port paths far apart (ECO B's channel outputs
+9.2 ps in the layout timer and +59.4 ps at sign-off; the flat check's port paths negative and not
judged). This run traces the paths line by line in each timer, finds where they part, and records
the correction.

Run
===

- Commit: a641aaf for the traces (2c4a7a2 for all but ``lk_req_ready[1]``, whose rows a641aaf
  added; the other rows came out the same), and 638f7ea for ``runs/corr_01_paths.rst``, which added
  the clock edges to the same traces. The layouts are this machine's
  build from an empty build folder: slice, base, ECO A and ECO B, whose DEFs and netlists equal
  those of release 1.0 (the hand-off views compared equal but for their first line), and ECO A on
  ECO B (run eco-ab-01).
- Layout timer: ``make trace-ports-REVISION`` (``flow/rpm_top/port_trace.tcl``), the ECO scripts'
  session: routed database, wires extracted in the session, both corners loaded, the revision's
  functional constraints read after extraction.
- Sign-off's timer: ``signoff run signoff/NAME.toml --only timing`` (its own extraction and
  layout export), then ``make trace-ports-sta-REVISION TRACE_SIGNOFF_RUN=...``
  (``flow/rpm_top/port_trace_sta.tcl``) in the same timer on those files, one corner a session.
  Its slacks equal those that the sign-off wrote to its own report for the same paths (ECO B at
  SS: ``dc_inv_addr[4]`` 59.4 ps, ``dc_inv_addr[2]`` 63.6 ps, ``dc_note_addr[3]`` 13.6 ps; its
  reference register ``u_response.g_fifo[0].entry_port[7]`` and mean 483.1 ps), so the
  reproduction is taken as the sign-off's reading.
- Flat check: ``make trace-ports-flat-REVISION`` (``scripts/flat_timing.tcl``), the slices'
  netlists linked in place with their own parasitics.
- Each timer reads each path twice where it can: with the port delays as the constraints give
  them (against the reference register that ``at_mean_arrival`` names), and with each delay set
  against the mean clock arrival of the top's registers (``scripts/port_reference.tcl``).
- ``make corr-tables`` writes every traced path of the four revisions side by side:
  ``runs/corr_01_paths.rst``. The excerpts below come from it.

Where the timers part
=====================

In every timer and reading the clock edges are the same (launch at 0 ps and capture at 889 ps for
setup, both at 0 ps for hold), and so are the derates, 0.95 early and 1.05 late on cells and nets,
as the constraints set them; ``runs/corr_01_paths.rst`` lists the edges with each path.

ECO B, SS, ``dc_inv_addr[4]``, the sign-off's worst channel output (all figures in ps; the
reference is the time after the clock edge from which the budget counts in that reading)::

  timer and reading                    reference  CRPR  data arrival  required  slack
  layout timer, reference register       438.4    21.5     863.1        877.4    14.3
  sign-off's timer, reference register   518.6     0.0     876.7        936.1    59.4
  layout timer, mean                     473.9     0.0     863.1        891.4    28.3
  sign-off's timer, mean                 483.0     0.0     876.7        900.5    23.8
  flat check, mean                       473.9     0.0     863.1        891.4    28.3

Both timers place the budget on the clock pin of one register near the mean, and then time that
pin as a clock path with the 5% derates, so the instant moves off the mean by that register's own
variation: about 35 ps at SS (arrivals 438.4 to 509.3 ps in the layout timer, 447.7 to 518.6 ps
in the sign-off's) and about 21 ps at FF. They part in which arrival each check takes:

===========================  ==================================  ==================================
Check                        layout timer                        sign-off's timer
===========================  ==================================  ==================================
input, setup                 late arrival, no CRPR               late arrival, no CRPR
output, setup                early arrival, with CRPR against    late arrival, no CRPR
                             the launching register
input, hold                  early arrival, no CRPR              early arrival, no CRPR
output, hold                 late arrival, less CRPR             early arrival, no CRPR
===========================  ==================================  ==================================

The layout timer treats the reference register as the far side's launching or capturing clock,
with on-chip variation against the block, and removes the pessimism of the clock path that the
reference register shares with the block's own register. Its input checks lie on the safe side of
the mean. Its output checks do so only where the two registers share little of the tree:
for ``lk_req_ready[1]`` in ECO A, whose register shares the tree with the reference register down
to its last branches, CRPR is 63.3 ps and the output reads 54.7 ps against 26.8 ps on the mean
(``runs/corr_01_paths.rst``). Every one of its readings lies on the safe side of the sign-off's,
since CRPR never exceeds the late less the early arrival. The sign-off's timer gives the reference register the same early or late side as the data path, so
its outputs read the register's variation over their margin (setup +35.5 ps at SS on ECO B, hold
+21.0 ps at FF) and its inputs under it. That is the gap between the two on ECO B's outputs: on
``dc_inv_addr[4]`` they read 14.3 ps and 59.4 ps, of which 35.5 ps is the sign-off's side, 14.0 ps
the layout timer's (the mean less the early arrival less CRPR), and -4.5 ps the two timers' delays.
The review's 50 ps compared the worst output of each, ``dc_inv_addr[5]`` at 9.2 ps and
``dc_inv_addr[4]`` at 59.4 ps.

ECO B, SS, ``dc_note_addr[3]`` (input)::

  layout timer, reference register       509.3     0.0    1276.0       1284.9     8.9
  sign-off's timer, reference register   518.6     0.0    1282.6       1296.1    13.6
  layout timer, mean                     473.9     0.0    1240.6       1284.9    44.2
  sign-off's timer, mean                 483.0     0.0    1247.0       1296.1    49.2
  flat check, mean                       473.9     0.0    1240.6       1284.9    44.2

ECO A, SS, the worst lookup input (``lk_req_addr[54]`` in the layout timer and the flat check,
``lk_req_addr[48]`` in the sign-off's timer)::

  layout timer, reference register       509.3     0.0    1276.6       1284.8     8.2
  sign-off's timer, reference register   517.0     0.0    1278.2       1287.7     9.5
  layout timer, mean                     473.9     0.0    1241.2       1284.8    43.6
  sign-off's timer, mean                 483.0     0.0    1244.2       1287.7    43.5
  flat check, mean                       473.9     0.0    1241.2       1284.8    43.6

ECO A, SS, ``lk_req_ready[1]``, the tightest lookup output against the mean, whose register shares
the clock tree with the reference register down to its last branches::

  layout timer, reference register       438.4    63.3     731.1        785.9    54.7
  sign-off's timer, reference register   517.0     0.0     738.0        801.1    63.1
  layout timer, mean                     473.9     0.0     731.1        758.0    26.8
  sign-off's timer, mean                 483.0     0.0     738.0        767.1    29.1
  flat check, mean                       473.9     0.0     731.1        758.0    26.8

ECO B, FF, the worst input hold (``lk_req_addr[156]``), and ``dc_inv_addr[4]``'s hold::

  layout timer, reference register       286.5     0.0     346.9        338.2     8.7
  sign-off's timer, reference register   295.5     0.0     355.6        345.7     9.9
  layout timer, mean                     308.0     0.0     368.4        338.2    30.2
  sign-off's timer, mean                 316.5     0.0     376.7        345.7    30.9
  flat check, mean                       308.0     0.0     368.4        338.2    30.2

  dc_inv_addr[4], layout timer, register 329.6   -12.4     446.0        325.2   120.7
  sign-off's timer, reference register   295.5     0.0     458.8        303.5   155.3
  layout timer, mean                     308.0     0.0     446.0        316.0   130.0
  sign-off's timer, mean                 316.5     0.0     458.8        324.5   134.3

The flat check's old readings had two more causes. Its mean took in the slices' 42,704 flops,
whose clock arrives later, so its reference register sat far later than the top's mean (the lookup
inputs read -12.7 ps in the base). And it looked for port paths among the worst 20,000 endpoints of
the whole design, where the lookup inputs' hold paths (30.2 ps) lie beyond the cut: it named the
APB inputs' 49.7 ps as the worst port hold.

The two timers' means differ by 9.1 ps at SS (473.9 and 483.0 ps) and 8.5 ps at FF (308.0 and
316.5 ps). The same clock buffers read about 2% slower in the sign-off's timer
(``clkbuf_3_0_0`` reaches 166.3 ps against 162.2 ps), and the two sessions extract the wires each
on their own. This is a difference of the timers' delays, not of the reference.

The reference
=============

The specification now defines it (Vela-RPM specification, Clocks and modes, Port budget
reference): every budget of a clock counts from the clock's edge at the block's pin plus the mean
insertion delay of the block's own registers, each register midway between its early and late
arrival, with no derate and no CRPR on the instant. Setup and hold count from the same instant.
The reasons are there: the chip needs one number at each corner to balance its facing flops to
and to time its own share with its own derates, and a derated reference moves by 35 ps with the
kind of check and charges the block's variation to the chip. Each hand-off Liberty view's first
line now names the instant for its corner (base, slow: ``clk pin + 470.6 ps, apb_pclk pin +
550.9 ps``; the views are built without the input driving cell, whose 3.3 ps is then in the
chip's part).

Fix
===

- ``scripts/port_reference.tcl`` reads the session's port delays (``write_sdc``) and sets each
  again against its clock's ideal edge plus the mean at the corner being timed. The mean is taken
  over the top's edge-triggered registers (3,774 on ``clk``); the constraints' helper also counts
  the 15 lockup latches, which moves it by 0.1 ps.
- The flat check sets the delays at each corner with the slices' registers left out of the mean,
  searches port paths on their own, and judges them (``ports_setup_func_SS`` and so on). ``make
  test-flat-timing-ports`` runs it on ECO B with the channel's budget 50 ps tighter: ``FAIL
  ports_setup_func_SS: worst slack -26.8 ps ... to dc_inv_addr[5]``, with every other item
  passing.
- The ECO scripts keep their repair as it was: its reading lies on the safe side of the sign-off's,
  and against the mean no port path of either ECO is negative. After the repair they print their
  ports against the mean (FLW 756 and 766), which is the figure to judge: it is the lower one
  wherever CRPR is large, as on ``lk_req_ready[1]``. Run again, they wrote the same layouts: ECO A ``lookup ports after the ECO against the
  mean clock arrival: setup 26.8 ps (SS), hold 30.2 ps (FF)``, ECO B ``channel after the ECO
  against the mean clock arrival: setup 23.2 ps (SS), hold 81.9 ps (FF)``.
- On every traced path of the four revisions the ECO scripts' timer and the flat check read the
  same slack against the mean, to 0.1 ps (``runs/corr_01_paths.rst``), and the ECO scripts' new
  lines equal the flat check's ports items (ECO A 26.8 ps, ECO B 23.2 ps). The sign-off's timer
  against the mean is within 5.0 ps of them on every traced path but ``dc_note_credit`` in the
  base and ECO A, 11.1 ps: its required time carries the 9.1 ps between the two timers' means,
  and it reads the data path 2.1 ps faster.
- The sign-off's timing step reads outputs over their margin against the specification's
  definition. It is not edited or worked round: ``signoff/pending`` holds the row
  ``rpm_top*:slack:output_*`` with a reason that starts with 'tool:' and this run as its evidence,
  and the flat check's ports items stand in for the output figures.

Figures before and after
========================

Worst slack of each port group in the layout timer, setup at SS and hold at FF, first as the
constraints give the delays (the ECO scripts' repair reading) and then against the mean (the
specification's reference, the project's figures); in brackets the sign-off's timer in the same
two readings.

===================  ======================  =======================  =======================
Revision, group      setup, register         setup, mean              hold, mean
===================  ======================  =======================  =======================
base, lookup in      32.7 (34.4)             68.1 (68.4)              30.2 (30.9)
base, lookup out     104.1 (125.4)           89.1 (91.4)              37.3 (35.1)
base, channel in     45.5 (52.2)             80.9 (86.2)              90.2 (87.5)
base, channel out    98.8 (158.0)            112.8 (123.9)            67.8 (70.2)
ECO A, lookup in     8.2 (9.5)               43.6 (43.5)              30.2 (30.9)
ECO A, lookup out    41.8 (63.1)             26.8 (29.1)              37.3 (35.1)
ECO B, channel in    8.9 (12.5)              44.2 (48.1)              81.9 (77.6)
ECO B, channel out   9.2 (59.4)              23.2 (23.8)              129.9 (125.4)
ECO A on B, lk in    8.2 (7.9)               43.6 (43.5)              30.2 (30.9)
ECO A on B, lk out   41.8 (64.7)             26.9 (29.1)              37.3 (35.1)
ECO A on B, dc in    8.9 (12.5)              44.2 (48.1)              81.9 (77.6)
ECO A on B, dc out   9.2 (59.4)              23.2 (23.8)              129.9 (125.4)
===================  ======================  =======================  =======================

No port path of any revision reads negative against the mean, so neither ECO script had to run
again (no eco-a-03 or eco-b-02) and no revision was signed off again for this change. The base
was not rebuilt; against the mean its lookup inputs gain 35.4 ps (32.7 to 68.1 ps), its lookup
outputs read 89.1 ps where the sign-off reads 125.4 ps, and its channel outputs 112.8 ps against
the sign-off's 158.0 ps. The tightest port paths of the block are ECO A's lookup outputs
(``lk_req_ready[1]``, 26.8 ps) and ECO B's channel outputs (``dc_inv_addr[5]``, 23.2 ps), which the
sign-off reads at 63.1 ps and 59.4 ps.

Not checked
===========

- The slice's own port budgets (50%) go through the same step of the sign-off, so its outputs read
  over their margin in the same way; this was found by reasoning and not traced. The paths across
  the slice's ports are timed whole, register to register, by the flat check.
- Shift-mode port paths (45% of 10 ns, over 4 ns of margin) and the TT corner were not traced.
- Only the listed paths and the worst of each port group were read line by line; the other port
  paths are judged by the flat check's ports items.
- The sign-off's timer against the mean is a reading of our own session on the sign-off's files
  (constraints read before the tree is marked built, then each delay set against the mean); the
  sign-off itself has no such reading.
