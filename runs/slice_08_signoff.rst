slice-08: whole sign-off of the slice after the assertion guard
================================================================

Commit 327c890 holds the slice's RTL assertions off until the slice has seen its first reset.
From the all-ones start of the top's gate-level runs, the slices' RTL ran a few cycles on
arbitrary state before the core reset reached them, and the update queue's assertion fired
(run top-06). The flag that guards the assertions is read only by assertions, so synthesis
keeps no register for it. The slice's netlist came out byte for byte the same as before, so
the layout of slice-06 stands and only the sign-off was run again::

  signoff run signoff/rpm_slice.toml -j 6 --record --out build/signoff/rpm_slice

It took 25 minutes and ended::

  SIGNOFF PASS rpm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals that of slice-07, since layout, netlist and bench did not change:

===========================  ==================
Figure                       Value
===========================  ==================
Setup slack, worst mode      +43.1 ps (func, SS)
Hold slack, worst mode       +9.7 ps (func, FF)
Static drop                  0.51% (VSS), against 1.0%
Power, workload              60.3 mW
Mutants caught               30 of 30, 19 of 20 in control logic
Coverage                     100% of 390 lines and 172 branches
gatesim                      20 of 20 runs, from three random starts and all ones
===========================  ==================

The notes of slice-07 on the SRAM views, drc windows, lvs and the functional-mode
equivalence apply unchanged.
