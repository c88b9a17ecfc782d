=============
Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone.
Concrete cases were worked through it, and only faults shown with a failing case were reported.
A second review of the plan added five more cases (R2-1 to R2-5). Each fault below held for the
plan, and the specification was changed as shown. R3-1 was found in a review of the RTL after the
base was signed off, and fixed in the RTL. R4-1 and R4-2 were found by reading the release 1.0
records: R4-1 was fixed in the specification and the project's timers, and R4-2 in the 1.2 GHz grade
(the base stays frozen). R5-1 to R5-3 come from a review of the grade's plan.

The column Covered by names the testbench run, model or layout run that covers each row. Testbench
runs are named by their test (``test=walk`` and so on). The two Murphi models (``make model``) are
the message model and the pipeline model. A row marked passes was run and passed: the bench runs
on the RTL at the commit that last changed the bench, in the sign-off's bench check, and the
models by ``make model``. DR-7 is shown by the placed timing in run record top-03.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 29 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A fill misses a full set and sends region V into the walker. A later fill of a line of V
       waits at the head of the update queue for the whole walk. A lookup of that line answers
       absent while the DRAM cache holds it, and the top's shared notification buffer then
       blocks every slice.
     - high
     - A fill to a walked region sets the entry's pending-fill bit and is installed when the
       walk ends. Each slice has a 16-entry update queue and the top has no notification buffer.
       Lookups merge every held update. Invalidation credits never wait for notification
       credits.
     - ``test=walk``, with notifications to other slices flowing. Message model (safety and
       deadlock).
     - passes
   * - DR-2
     - Fills of two lines of one region arrive in consecutive cycles. A lookup of the second line
       one cycle later reads the array between the two updates and answers absent.
     - high
     - The visibility rule is stated at the ports (seen from the next cycle). The notification
       path is no longer than the lookup path, and a lookup takes the youngest matching update
       that its slice holds.
     - ``test=visibility`` on each lane, fill and evict, with older updates queued. Every answer
       of ``test=random`` against the reference model. Pipeline model.
     - passes
   * - DR-3
     - Event counters in the APB domain step once per handshake and see about 1 lookup in 200.
     - medium
     - The registers are in the core clock domain, and a read returns a snapshot.
     - ``test=workload`` reads every counter and compares it with the testbench's counts.
       ``test=registers``.
     - passes
   * - DR-4
     - The platform's SRAM model ORs each write into the word. The reset clear leaves X, a
       retagged way holds a mix of both tags, and an evict cannot clear a bit.
     - high
     - Our own macro model with full-word writes, named as the macro model at both levels. The
       victim's words are registered in the read-data cycle. A vector bit counts only under a
       known hit.
     - ``test=replace`` (retagging, evict clears a line). ``test=core_reset`` (empty map after
       reset). The four-state reset simulation (``make check-four-state``).
     - passes
   * - DR-5
     - The block leaves reset after the controller, so the first fill is dropped and its credit
       is lost. Fills accepted during the array clear are applied after lookups resume.
     - high
     - The block grants its 16 notification credits only after every slice has cleared its
       arrays. (The invalidation direction was changed again by R2-3.)
     - ``test=credits`` with the controller released one cycle before the block.
       ``test=core_reset`` in mid-traffic, with a request in the first cycle after the reset.
       Message model.
     - passes
   * - DR-6
     - ``lk_req_ready`` is still high in the first cycle of a core reset, so a request taken in
       that cycle is lost.
     - medium
     - Ready is cleared at the edge at which the reset registers fall. First made by clearing
       it from the synchroniser's first stage; R3-1 moved the clear to the second stage.
     - Testbench assertion that no handshake completes while the logic behind the port is in
       reset, in ``test=core_reset`` with ``lk_req_valid`` held high through reset entry.
     - passes
   * - DR-7
     - With each slice's arbiter above its column, the grant that pops a lane's skid FIFO
       crosses about 411 um each way in one cycle, about 987 ps against 889 ps. The response
       side has the same loop.
     - medium
     - Skid FIFOs, per-slice arbiters, credit counters, response FIFOs and per-lane arbiters
       sit together at the middle of the north strip. The wires to the columns carry one-way
       transport only.
     - Placed timing at SS of the lookup ingress and response paths, in the first placement's
       run record.
     - passes
   * - DR-8
     - The request credit loop is four cycles against four queue entries. One more register to a
       lower-row slice cuts its rate to 0.8 lookups a cycle.
     - low
     - Six queue entries.
     - ``test=workload``, figure ``lookup_rate`` with each lane streaming to its own slice,
       once on the upper row and once on the lower row.
     - passes
   * - R2-1
     - Every walker entry of a slice holds a region with pending fills. Each install must
       replace a region in a full set and needs a free entry for its victim, but none is free.
       The update queue fills with the whole credit pool and every slice stops.
     - high
     - An install loads its victim into its own entry in its write cycle. Install requests go
       ahead of the queue head.
     - ``test=walk``: all twelve entries in use and eleven with a pending fill (the twelfth
       region's fill waits at the queue head, so it cannot gain one), then all credits back.
       Message model (deadlock), also run with the old rule, which must fail.
     - passes
   * - R2-2
     - A fill of a walked region matches the entry in ``t+1``. The last credit then comes back,
       the walk ends and the entry is freed. The fill writes its pending bit into a freed entry
       and the line is lost.
     - high
     - The end of a walk is an install that goes through the update pipeline like any update.
       The pipeline holds one update at a time, and the entry stays valid until the install's
       write cycle.
     - Pipeline model. Message model with the old rule, which must fail. ``test=walk`` with the
       last credit returned while a fill of the region is in flight. ``test=random``.
     - passes
   * - R2-3
     - The controller leaves reset a few cycles before the block and grants its invalidation
       credits at once. The block's counter is still in reset and loses them, and with all 16
       lost the walker and then every slice stop.
     - high
     - The block's invalidation counter resets to 16 and the controller sends no grants. The
       controller must be out of reset before the block's first notification credit.
     - ``test=credits`` with the controller released before and after the block.
       ``test=registers`` reads the credit count after reset. Message model with the old rule,
       which must fail.
     - passes
   * - R2-4
     - No rule orders a fill notification against the line becoming valid. With the credits
       used up, the controller makes a line valid and dirty first, and a lookup answers absent.
     - high
     - Controller obligations: the fill is accepted before the line becomes valid, and a line is
       removed before its evict is sent. The block cannot see this rule, so the testbench's
       controller model obeys it.
     - The safety check of every testbench run, against the controller model's own view of the
       lines it holds. Message model with the old rule, which must fail.
     - passes
   * - R2-5
     - A walked line's invalidation is sent and an evict of the line follows. Lookups answer
       absent while the evict is queued, present once it has left the queue, and absent again
       when the credit returns.
     - medium
     - An evict always clears the line's present and pending-fill bits. Outstanding credits are
       counted apart, so the walk still waits for them.
     - ``test=walk`` with an evict just after the send and lookups before and after the credit.
       Message model with the old rule, which must fail.
     - passes

   * - R3-1
     - ``rst_n`` is asynchronous at the pin. The first flop that samples it also drove
       ``lookup_allow``, the synchronous clear of the four ready registers. When ``rst_n`` changes
       near a clock edge the first stage may go metastable, and five flops then sample it through
       different paths: the second stage can take the new value while a ready register takes the
       old one, so ``lk_req_ready`` can stay high in a cycle in which the logic behind it is in
       reset.
     - medium
     - A plain two-flop synchroniser (``u_core_sync``) whose first stage feeds only the second.
       The second stage clears the ready registers and feeds the reset registers, so ready falls
       at the same edge as the reset registers (specification, Resets, clock muxes and
       wrappers).
     - The sign-off's crossings check, which now takes ``rst_n`` under the reset scheme and
       verifies that the pin reaches only a synchroniser chain whose first stage feeds nothing
       but the second. ``test=core_reset`` and the other reset runs with the bench's bound moved
       to the third edge.
     - passes

   * - R4-1
     - On ECO B's layout the channel's worst output read +9.2 ps in the layout timer and +59.4 ps at
       sign-off, and the flat check read the channel inputs at -36.5 ps and ECO A's lookup inputs
       at -37.3 ps without judging them. The ECO repairs were sized against one timer and the
       notes quoted another, so integration could not tell which margin holds.
     - medium
     - The specification defines where a port budget counts from: the clock pin plus the mean
       insertion delay of the block's own registers, with no derate on it (specification, Clocks
       and modes, Port budget reference). The ECO scripts' reports and the flat check read port
       paths against that mean (``scripts/port_reference.tcl``), and the flat check judges them.
       The sign-off's timing step reads outputs against a derated reference, about 35 ps better
       than against the mean at SS, and judges them so.
     - Run corr-01: the listed paths line by line in the layout timer, the sign-off's timer and
       the flat check, each reading. ``make test-flat-timing-ports``: the flat check fails on a
       channel budget 50 ps tighter.
     - passes
   * - R4-2
     - The top's registers see about 470 ps of clock insertion at SS, and most hold buffers stand
       behind input ports (1,598 of 1,945 in top-05), up to seven on one channel input. ECO B
       had to remove 238 of them to meet 50%.
     - low
     - None in the base, which is frozen under the ECOs. The 1.2 GHz grade runs a repeated trunk
       from the clock mux to the centre of the array and a balanced split to the slice pins,
       derived from the distances (specification, Speed grade at 1.2 GHz, Clock trunk): its top's
       registers clock at 426.3 ps at SS against 490.1 ps. The hold buffers are 1,446 against
       1,893 (988 and 1,481 of them behind input ports).
     - Runs g1200-top-01 to g1200-top-07 (clock path and stage reports, the views' reference
       lines); the grade's aim of 400 ps is missed by 26 to 29 ps (g1200-top-07).
     - grade: insertion cut, aim missed; base: open

   * - R5-1
     - The grade's port registers clock some 64 ps earlier at SS than the base's (426.3 against
       490.1 ps). A chip that keeps the base's clock arrival at the block pin clocks the block's
       port registers that much before its own, so inputs and outputs read off their budgets by
       the difference. The block's own sign-off still passes, since it judges ports against its
       own mean.
     - medium
     - Each hand-off view of the grade gives its reference instant in its first line beside the
       base's at the same corner, and Integration notes, The 1.2 GHz grade, give the three
       differences (SS, TT, FF) and the rule that the chip moves its clock to the block by them.
     - Run g1200-handoff-01: the views' first lines against the base's committed views.
     - passes

   * - R5-2
     - The plan's slice section says 8 walker entries, the grade 12. No fault: the frozen RTL has
       ``WALK_ENTRIES`` = 12 (set at run slice-04), and the grade keeps it.
     - none
     - Plan wording only.
     - The grade's synthesis: 22,186 cells by the sign-off's count, against the base's 22,339 (runs
       g1200-slice-04 and release-1.1).
     - passes

   * - R5-3
     - Delay taken off ahead of the split is common to both ends of a path between a top register
       and a slice, so CRPR already cancels its derate and those paths gain nothing from a shorter
       trunk.
     - low
     - The plan does not count on the trunk for these paths; they close by the skew between the
       top's registers and the slices and by SLVT and sizing. The grade's CRPR on them is 18.5 ps
       against the base's 21.5 to 30.2 ps, and they pass with at least +93.1 ps (top to slice) and
       +64.0 ps (slice to top) at SS through the slices' views.
     - Runs g1200-top-04 (``make top-1200-clock-paths``: the ten worst each way with CRPR, and the
       base's on its release layout) and the grade's flat check.
     - passes

Checked and found to hold
=========================

These were also recomputed in the review and held. They are derived again in the
specification, section Sizes and margins.

- The lookup latency of ``n+8`` against the bound of ``n+9``.
- The response FIFO credits (a loop of about 6 cycles against 8 entries) and the notification
  credits with ECO B's extra stages (about 9 cycles against 16).
- The slice outline at 53% (about 143 to 150 um square), the bank columns, the die of about
  656 x 362 um and the pin counts per edge.
- The SRAM read path (about 610 ps), the update compute (about 760 ps) and unrepeated M7 across a
  slice (80 to 95 ps).
- The ECO sizes, about 530 instances for ECO A and 350 to 450 for ECO B, against 6% of the top.
  ECO A came out larger, at 1,091 changed instances against 1,473 (6% of the top's 24,563 cells
  and slices, run eco-a-01), because its hold buffers had to be traded path by path. ECO B, built
  without its register stage, changed 616 instances (run eco-b-01).

The IR-drop split was not shown to fail in review. At sign-off the top reads 2.11% on VSS against
its 2.0% share (run top-08), and the slice 0.51% against 1.0%, so the levels add to 2.62%.
