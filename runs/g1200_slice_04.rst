g1200-slice-04: the grade's slice, signed off
=============================================

The 1.2 GHz grade's slice with the base's outline (commit 912e028, built on this machine with six
threads: ``make slice-1200-final slice-1200-views``), and its whole sign-off run:
``signoff run signoff/rpm_slice_1200.toml -j 7 --record`` (the first run of this configuration, so it
wrote its 18 figures to ``runs/signoff.csv`` and did not compare them).

Verdict::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 52 of the die's 256 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
        note: survivor 95 (control): rtl/rpm_slice_lookup.sv:81: u_lookup.data_valid stuck at 1 ...
  PASS  rebuilt      4 of 4 items passed
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rpm_slice_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path at SS runs in the walker's credit counters (``u_walker.ack_read[4]`` to
``u_walker.g_entry[7].outstanding_q[4]``), as the base's does; the worst hold at FF is a bank's held
vector into the walker.

.. image:: img/g1200_slice_04_routed.png
   :width: 400

Against the base slice
----------------------

The base's figures are those of its sign-off (slice-11, repeated by release-1.1) and, for the
counts and the tree, of the same layout rebuilt on this machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (889 ps)
     - Grade (833 ps)
   * - setup, worst at SS (sign-off)
     - +43.1 ps
     - +20.6 ps
   * - hold, worst at FF (sign-off)
     - +9.7 ps
     - +10.0 ps
   * - hold buffers (of them behind input ports; ``scripts/hold_buffers.py``)
     - 1,779 (315)
     - 1,569 (238)
   * - SLVT share of the logic cells (``make check-1200``)
     - 0%
     - 4.9% (1,260 of 25,942)
   * - cells at synthesis (sign-off's count)
     - 22,339
     - 22,186
   * - cell area without macros (sign-off)
     - 4,181.4 um2
     - 4,145.9 um2
   * - utilization of the core, cells and macros (23,287.9 um2)
     - 54.1%
     - 54.0%
   * - outline
     - 154.548 x 154.980 um
     - the same
   * - insertion delay at SS, mean of the registers (stage report)
     - 205.7 ps
     - 181.5 ps
   * - insertion in the view (``max_clock_tree_path``, SS, smallest slew)
     - 196.5 ps
     - 174.6 ps
   * - power (workload at the period, sign-off)
     - 60.29 mW
     - 62.25 mW (macros 59.08 mW)
   * - static IR drop, worst rail (limit 1.0%)
     - 0.51% (VSS, slice-08)
     - 0.575% (VSS), 0.307% (VDD)

The power rises by 3.3%, less than the plan's 7%, since the macros' fixed figures (``power.macro_mw``)
take 95% of it and do not scale with the period.

Not checked
-----------

- The record check compared nothing in this run; a run without ``--record`` (the release run) compares
  the figures.
- One draw of the layout; the SRAMs are timed from one typical view with a 10% derate, as in the base.
