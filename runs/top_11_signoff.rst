top-11: the base top on the mended reset synchroniser (R3-1)
============================================================

Review finding R3-1 showed that the first flop of the core reset synchroniser also drove the
synchronous clear of the four lookup ready registers, so a metastable first stage could reach
five flops through different paths. The RTL now has one two-flop synchroniser whose first stage
feeds only the second, and the second stage clears the ready registers and feeds the reset
registers (commit 3afc233; specification, Resets, clock muxes and wrappers). The top was rebuilt
from synthesis to GDS on that RTL; the slices did not change.

Checks of the fix
-----------------

- The crossing of ``rst_n`` is listed under the reset scheme, which the sign-off's crossings check
  verifies. On the top-10 layout, with the old structure, the same entry fails::

    FAIL  crossings    7 of 8 items passed, 55 s
        fail reset/rst_n: rst_n to u_reset.u_core_sync_first.stage: stage 1 of 2 (u_reset.u_core_sync_first.stage)
        must feed one flip-flop of its own clock and nothing else, and feeds u_lookup_ingress0.ready_q,
        u_lookup_ingress1.ready_q, u_lookup_ingress2.ready_q and 2 more

  On top-11 it passes (``PASS crossings 8 of 8``).
- The ready registers now clear at the third clock edge after ``rst_n`` falls, the edge at which
  the reset registers fall, one edge later than before. The bench's bound for quiet ready moved
  from the second to the third edge (``LOGIC_RESET_CYCLES``). With the old bound the new RTL
  failed four runs (``test=replace``, ``test=core_reset``, ``test=credits`` and random seed 2,
  each with ``lk_req_ready 1111 while the block is in reset or clearing``); with the new bound all
  15 runs pass, and the handshake assertion of DR-6 still checks that no lookup is accepted while
  the logic behind the ports is in reset.
- The rebuilt slice is byte for byte the slice of slice-10: its DEF, GDS, netlist, database, LEF,
  Liberty views and SPEF equal those of the clean clone that made slice-10.

Layout
------

The top's flow ran from synthesis on the new RTL. One hold path moved: the reset state's path into
the APB domain's synchroniser (``u_reset.top_reset_q`` to ``u_apb.u_core_active_sync.stage[0]``)
missed hold by 57.2 ps in shift mode at SS, where both trees run on the scan clock and the APB
tree's leaves sit later than the core's. The routed-top ECO gave each endpoint one buffer, which
left it at -32.0 ps, so it now times again after each round and gives an endpoint that still
misses another buffer (commit c80637e). Three rounds (16 buffers in all) closed it.

The slice was signed off again in its own run (slice-11), which the levels check and the slices'
power at the top need: ``SIGNOFF PASS rpm_slice: 29 passed``, with its figures within 2% of the
recorded ones (``PASS record 20 of 20``). A first whole run of the top, made before it, failed
levels (``no run of its own has judged this GDS``) and counted no slice power (12.9 mW), and is
not a result. The whole run after slice-11 (``signoff run signoff/rpm_top.toml --record``)::

  PASS  crossings    8 of 8 items passed, 651 s
  PASS  power        4 of 4 items passed, 1005 s
        note: each rpm_slice counts with the 60.29 mW of its own run
  PASS  ir           2 of 2 items passed, 2102 s
  PASS  mutants      2 of 2 items passed, 3883 s
  PASS  drc          3 of 3 items passed, 7179 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS rpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ===========  ===========
Figure                   top-10       top-11
=======================  ===========  ===========
cells at synthesis       14,743       14,539
setup, worst (SS)        0.0 ps l     0.0 ps l
hold, worst              +9.3 ps sh   +6.2 ps sh
hold, functional (FF)    +9.7 ps      +9.6 ps
port-register skew       17.5 ps      16.6 ps
static drop (VDD, VSS)   1.29, 1.16%  1.29, 1.16%
power                    495.38 mW    495.26 mW
wire length              507,230 um   509,496 um
cell area                3,421.4 um2  3,384.0 um2
die (goal 250,773 um2)   250,772 um2  250,772 um2
=======================  ===========  ===========

The worst hold is now ``lk_req_addr[156]`` into ``u_lookup_ingress3.addr_q[18]`` in shift mode at
FF (+6.2 ps); in shift mode at SS the worst is +12.3 ps. The mutants check drew the same four
survivors at the top as bench-01. ``make checks`` passed on the same layout: flat timing in both
modes (edge-triggered setup +40.5 ps, hold +5.2 ps in shift at SS), the four-state reset run,
the scan shift of the slice's 2 chains and the top's 16 (46,532 flops), 0% SLVT, and the
floorplan (channels 11.772 to 11.880 um). The run wrote its figures to ``runs/signoff.csv``.

.. image:: img/top_11_routed.png
   :width: 600

What was not checked
--------------------

- The top's setup figure is still the lockup latch's input, which borrows time; shift-mode hold
  is the smallest margin.
- One layout draw, as before.
