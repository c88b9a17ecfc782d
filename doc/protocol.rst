Protocol models
===============

The map must stay exact while fills, evicts, replacements, walks, invalidation credits and
lookups overlap. We check this with two small Murphi models, run by the rumur checker through
``make model``. The message model covers the controller, the credits on both DRAM-cache
directions, the map and the walker, with one update in flight at a time. The pipeline model
runs one slice cycle by cycle, with the top's port and dispatch registers in front of it. Both
are built at the smallest size at which requests collide, which is one set with one way. Each
model has a ``VARIANT`` constant. Variant 0 holds the rules of the specification, and every
other variant puts back one rule of the earlier plan, so that each property is seen to fail on
a known bad design. ``make model`` expects variant 0 to pass and each other variant to fail on
its named property.

Message model
-------------

The controller holds a set of lines and moves each one through fill, removal and evict under
the rules of the specification. It sends a notification only with a credit, makes a line valid
only as its fill is accepted, removes a line before its evict is sent, and takes invalidation
commands in order, removing the line if it holds it and returning one credit each. The slice
takes notifications into its update queue, reads and computes an update in one step and writes
it in a later one. Credit returns, invalidation sends and controller actions can fall between the
two steps. Installs go through the same pipeline. The top's invalidation buffer, its credit
counter and the controller's command FIFO are modelled as separate queues. Both sides leave
reset in either order.

Lookups are not rules. Every state is checked for every line, using the merge order of the
specification (youngest queued update, then the update in flight, then the walker, then the
array).

.. list-table:: Message model sizes
   :header-rows: 1

   * - SIZE
     - regions x lines
     - walker entries
     - update queue
     - used for
   * - 0
     - 2 x 2
     - 1
     - 2
     - specification rules, variants 3 to 7
   * - 1
     - 3 x 1
     - 2
     - 2
     - specification rules, variant 2
   * - 2
     - 4 x 1
     - 2
     - 1
     - specification rules, variant 1

The controller's invalidation pool is 2 credits (1 at SIZE 2 and in variant 6), and the top's
buffer holds 1 command per slice. Every size has one set of one way. The smallest collision
needs two regions in that set, the lost fill needs a second walker entry, and the install
deadlock needs a fourth region so that an allocating fill can wait at the queue head.

Properties:

- a line that the controller holds is answered present (safety)
- a line whose last accepted notification is an evict is answered absent
- a line whose last accepted notification is a fill, with no invalidation sent since, is
  answered present
- a walked line is answered absent once its region has left the walker
- a valid way has at least one line, and a region is in one place only
- notification and invalidation credits are conserved once both sides are out of reset
- the update queue, the ack FIFO and the outstanding counts never overflow
- from every state the slice can drain (liveness), and no state is stuck

Pipeline model
--------------

Every rule firing is one clock cycle. The environment chooses in each cycle a notification
(fill or evict, by the controller's rules), a lookup, and whether the controller takes an
invalidation and returns a credit. Notifications pass the port register and the dispatch register
into the update queue. Lookups pass the port register and the dispatch register into the request
queue, take the macros in their address cycle and merge in the next one. The macro arbiter gives
one access a cycle. An update reads in cycle t, computes in t+1 and writes in t+2, t+1 is open to
a lookup, and the next update reads no earlier than t+3. When lookups and updates both wait the
arbiter alternates, and installs come before the queue head. A fill leaves the queue head only
while a walker entry is free. The walker sends one invalidation per cycle with a credit, and
inv_ack passes a flop before it counts.

Only one lookup at a time (the probe) carries an address. The other lookups only occupy their
stages, because lookups write nothing and their addresses change no state. At acceptance the
probe records what it must answer from the notifications accepted in earlier cycles. A
notification or an invalidation of its line while it is in flight leaves the answer free.

The pipeline model has 2 regions of 1 line, 1 way, 1 walker entry, a 2-entry update queue, a
2-entry request queue and 1 invalidation credit.

Properties:

- a line that the controller holds through the lookup is answered present
- a notification accepted in cycle c is seen by a lookup accepted in c+1 or later (filled line
  present, evicted line absent)
- a valid way has a line, a region is in one place, one update at a time
- from every state the slice can drain (liveness)

Results
-------

All figures are from one run of ``make model`` (2 threads). With two threads the first
counterexample that a failing variant finds, and its state count, can change from run to run,
so the target checks only that the named kind of property fails.

.. list-table:: Runs
   :header-rows: 1

   * - model, variant, size
     - expected
     - result
     - states
     - time (s)
   * - messages 0, size 0
     - pass
     - no error, liveness proved
     - 1,583,254
     - 50
   * - messages 0, size 1
     - pass
     - no error, liveness proved
     - 2,505,552
     - 73
   * - messages 0, size 2
     - pass
     - no error, liveness proved
     - 6,948,055
     - 235
   * - messages 1, size 2
     - fail
     - deadlock
     - 333,232
     - 6
   * - messages 2, size 1
     - fail
     - held line answered absent
     - 2,753
     - 0
   * - messages 3, size 0
     - fail
     - invalidation credits not conserved
     - 7
     - 0
   * - messages 4, size 0
     - fail
     - held line answered absent
     - 4
     - 0
   * - messages 5, size 0
     - fail
     - evicted line answered present
     - 2,488
     - 0
   * - messages 6, size 0
     - fail
     - outstanding count overflow
     - 4,578
     - 0
   * - messages 7, size 0
     - fail
     - held line answered absent
     - 127
     - 0
   * - pipeline 0, size 0
     - pass
     - no error, liveness proved
     - 528,825
     - 57
   * - pipeline 8, size 0
     - fail
     - held line answered absent
     - 6,396
     - 0

The whole target took 8 min 50 s, most of it in the three passing message runs and in
compiling the generated checkers. The message run at SIZE 2 is the closest to the five-minute
limit.

Counterexamples
---------------

The testbench replays each of these as a directed protocol case: items 1 to 7 are CE-1 to CE-7,
item 8 is CE-10, and the two conservative cases under the next heading are CE-8 and CE-9.

1. Install deadlock (variant 1, SIZE 2). Both walker entries gain a pending fill, the set is
   full, and a fill of a fourth region waits at the queue head with the evicts behind it. Each
   install needs a second free entry for its victim, so neither runs, the controller runs out of
   credits and no rule is enabled. With the install loading its victim into its own entry, the
   same size passes.
2. Fill lost at the end of a walk (variant 2). A fill of a walked region matches the walker
   entry in its compute cycle, the last credit of the walk comes back in the same cycle and the
   entry is freed. The fill then writes its pending bit into a free entry, and the controller
   holds a line that the map answers absent. Routing the walk end through the update pipeline
   as an install removes the race, because the pipeline holds one update at a time.
3. Start-up invalidation credits (variant 3). The controller leaves reset first and grants a
   credit while the block is still in reset. The block then runs with one credit fewer for good.
4. Fill notified late (variant 4). The controller makes a line valid before its fill is
   accepted, and the map answers absent in between.
5. Evict after the send (variant 5). A walked line's invalidation is sent, its evict is accepted
   and applied as a no-operation, and the walker still shows the line present until its credit
   returns. The answer goes absent, present, absent.
6. Ack FIFO overflow (variant 6). A slice can have its top buffer's commands outstanding on top
   of the controller's whole pool. With the FIFO only as deep as the pool, the count overflows.
7. Refill before the evict (variant 7). The controller removes a line, fills it again and then
   sends the evict of the first copy. The youngest notification is the evict, so the map answers
   absent for a held line.
8. Lookup merge without the pipeline and walker (variant 8). A fill accepted in cycle c is in
   its write cycle when a lookup accepted in c+1 merges, and the array read in the open cycle is
   still old, so a held line is answered absent. An earlier run found the same gap for an
   evict, with an evicted line answered present.

What we had to decide
---------------------

These points are stated in the specification.

- A fill leaves the queue head only while a walker entry is free. As a result a fill reaches a
  pending vector only while some entry is free, and the last entry to fill the walker always
  ends with no pending fill.
- The slice's ack FIFO and each entry's outstanding count must cover the controller's pool plus
  the slice's buffer credits (18 at full size), or the slice must stop sending while its FIFO
  is full.
- The controller must send the evict of a removed line before it fills that line again.
  Notifications of one line are sent in the order of the events.
- Two cases are conservative and allowed. An invalidation can cross an evict and refill of the
  same line (the evict is queued when the walker sends), and then removes the controller's new
  copy while the refill is installed. A fill can also reach the pending vector of a walked line
  that is still unsent, and its copy is then removed by that invalidation. In both cases the
  line stays present after the walk, until the region is walked again or the line is evicted.
  A fill that waits in the update queue while an install goes ahead of it also reaches the
  pending vector of the walk that the install starts. A walked line is therefore only required
  absent after the walk when no fill of it was accepted after the notification that started the
  walk, nor, for a walk started by the install that ended an earlier walk, after the controller
  last held all 16 notification credits before that earlier walk ended.

What the models leave out
-------------------------

- One slice, one set and one way. Replacement order across several ways, the RRPV ageing with
  more than one way, and the round-robin between slices are not covered.
- The pipeline model has one walker entry, so the install deadlock and the lost fill are shown
  by the message model only. Pipeline runs of variant 1 and variant 2 at SIZE 1 were stopped
  after about 1 and 3 minutes with no result, and are not part of ``make model``. Variant 1
  cannot fail at that size anyway, since it has no fourth region.
- The pipeline model checks the visibility rule and safety for each lookup, but not the
  required absent answer after a completed walk.
- The pipeline model merges the request-queue entry and the macro address stage into one cycle.
  Its lookups reach the merge one cycle sooner than the plan's, which makes the visibility
  check stricter, not weaker.
- The skid FIFOs, the response path (stages 5 to 7, response credits and FIFOs), the request
  credit loop and the top's round-robin over lanes are not modelled. The lookup port takes a
  request only while the port register can move on.
- The time bound after a completed walk (K cycles) is not checked by either model.
- Core reset in the middle of traffic, the array clear and the APB side are not modelled.
- Controller credits are returned at once when the queue pops, without the top's one-per-cycle
  counter.
