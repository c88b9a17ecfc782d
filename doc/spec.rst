======================
Vela-RPM specification
======================

Vela-RPM is the region presence map of a memory-side DRAM-cache controller. For each tracked
4 KB region it records which of the 64 lines the DRAM cache holds, so that a lookup that misses
the map can skip the DRAM tag probe. The block answers lookups from four home-agent lanes, takes
fill and evict notifications from the controller, and sends the controller an invalidation for
each present line of a region that it replaces.

The block is built in ASAP7 for a core clock of 1.125 GHz (889 ps at SS, 0.63 V, 100 C). The
top, ``rpm_top``, holds eight identical hardened partitions of ``rpm_slice`` (``u_slice0`` to
``u_slice7``). Each slice has eight SRAM macros, 64 in all. The ports and registers are
specified in the Interface specification, and the chip-level view is in the Integration notes.

Address split and hash
======================

A lookup or notification carries a 46-bit line address ``A``. We split it as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Field
     - Bits
     - Width
     - Use
   * - line
     - ``A[5:0]``
     - 6
     - bit of the region's presence vector
   * - region ``R``
     - ``A[45:6]``
     - 40
     - region number
   * - set
     - ``R[10:3]`` = ``A[16:9]``
     - 8
     - one of 256 sets in a slice
   * - tag
     - ``R[39:11]`` = ``A[45:17]``
     - 29
     - region tag
   * - slice
     - ``A[8:6] ^ fold(tag)``
     - 3
     - one of eight slices

The fold XORs the tag in 3-bit groups::

   fold(tag) = tag[2:0]   ^ tag[5:3]   ^ tag[8:6]   ^ tag[11:9]  ^ tag[14:12]
             ^ tag[17:15] ^ tag[20:18] ^ tag[23:21] ^ tag[26:24] ^ {1'b0, tag[28:27]}

``R[2:0]`` spreads neighbouring regions over the slices. The fold keeps regions that share
``R[10:0]`` from all landing in one slice. A slice does not know its own number, so the eight
slices stay identical. The top rebuilds the address of each invalidation as ``A[8:6] = slice ^
fold(tag)``, ``A[16:9] = set``, ``A[45:17] = tag`` and ``A[5:0] = line``.

State and macros
================

Each slice has 256 sets of eight ways. A way holds a 29-bit tag, a valid bit, a 2-bit
re-reference prediction value (RRPV) and a 64-bit presence vector. Bank ``b`` (0 to 3) holds
ways ``2b`` and ``2b+1`` in one tag macro and one vector macro.

.. list-table::
   :header-rows: 1
   :widths: 20 16 8 56

   * - Macro
     - Wrapper
     - Count
     - Word
   * - ``fakeram_256x64``
     - ``rpm_sram_tag``
     - 4
     - ``[31:0]`` way ``2b``, ``[63:32]`` way ``2b+1``. Each half is ``{rrpv[1:0], valid,
       tag[28:0]}`` (tag in ``[28:0]``, valid in ``[29]``, RRPV in ``[31:30]``).
   * - ``fakeram_256x128``
     - ``rpm_sram_vec``
     - 4
     - ``[63:0]`` vector of way ``2b``, ``[127:64]`` vector of way ``2b+1``

The macros are single-ported and have no bit mask, so every write is a full word. Their pins are
``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in`` and ``rd_out``. The platform's
behavioural model ORs each write into the stored word and so never clears a bit. We use our own
model of both macros instead, with the same module names and ports, in every simulation and as
the macro model at sign-off. It behaves as follows:

- a write stores the full word, and ``rd_out`` gives the old word in that cycle;
- ``rd_out`` changes only after a cycle with ``ce_in`` high;
- after a cycle with ``ce_in`` low, ``rd_out`` is X.

Two rules follow. Read data is valid for one cycle only, so anything needed later is registered.
Vector words are never cleared, not even by reset, so a vector bit counts only under a known hit
(valid and equal tag).

Slice
=====

Queues
------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Queue
     - Depth
     - Notes
   * - request queue
     - 6
     - Lookups from the top (set, tag, line, lane, ID), in order. The top holds its credits.
   * - update queue
     - 16
     - Fill and evict notifications (type, set, tag, line), in order. Sixteen is the whole
       notification credit pool, so one slice can hold every notification in flight and the top
       needs no notification buffer.
   * - ack FIFO
     - 18
     - Walker entry number of each invalidation sent and not yet acknowledged, oldest first.

The slice pulses ``req_credit`` when a request leaves the queue for the macros, and
``upd_credit`` when an update leaves the queue for the update pipeline.

Macro arbiter
-------------

The arbiter gives all eight macros to one access a cycle. An update holds them in its read cycle
``t`` and its write cycle ``t+2``. Cycle ``t+1`` is open to a lookup, and the next update reads
no earlier than ``t+3``. With no update waiting, a lookup goes to the macros every cycle. When
lookups and updates both wait, the arbiter alternates, so neither starves. Of the two update
sources, a walker install request goes before the update-queue head.

Lookup pipeline
---------------

The queue head drives the address and enable of all eight macros, which sample them at the end of
the cycle. In the next cycle each bank compares its two tags and selects the line bit of each of
its ways from the vector word. The centre merges these results with the held updates and the
walker (see Lookup merge) and loads the response register. Lookups never write, so they do not
change an RRPV.

The bank logic (tag compare, 64:1 line select, write-word build) sits beside its two macros. Only
a few bits per way (hit, line bit, valid and RRPV) travel to the central control, which keeps
the 768-bit convergence off the long wires. Only the walker capture moves a whole way (93 bits)
to the centre.

The slice reserves a response credit when it issues a lookup to the macros. It holds 8 credits,
one per entry of its response FIFO in the top, and waits while it has none.

Update pipeline
---------------

An update reads its set in cycle ``t``. In ``t+1`` it computes hit, victim and the new words from
the read data, and registers the eight write words and the victim way at the end of the cycle.
In ``t+2`` it writes all eight macros with full words. The pipeline holds one update at a time.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Action
   * - fill, region in the array
     - Set the line bit. The way's RRPV becomes 0.
   * - fill, region in the walker
     - Set the entry's pending-fill bit for the line. The array is not changed.
   * - fill miss, an invalid way
     - The lowest-numbered invalid way gets the tag, valid, RRPV 2 and a vector with only this
       line set. No way is aged.
   * - fill miss, set full
     - Age the set by adding the same amount to every RRPV so that the largest becomes 3. The
       victim is the lowest way with RRPV 3. The new region goes there with RRPV 2 and a vector
       with only this line. The other ways keep their aged RRPV. The victim's tag, set and
       vector move into a free walker entry in ``t+2``.
   * - evict, region in the array
     - Clear the line bit. If the vector becomes zero, clear valid too (RRPV unchanged).
   * - evict, region in the walker
     - Clear the line's present, unsent and pending-fill bits.
   * - evict, no match
     - No change.
   * - install
     - See Eviction walker.

A fill leaves the queue head only while the walker has a free entry, whether or not it will
allocate. Evicts and installs are not held by this rule. Since the pipeline holds one update at a
time, the entry seen free at issue is still free in ``t+2``. A fill held at the queue head stays
visible to lookups, and the queue keeps accepting notifications behind it.

Eviction walker
---------------

The walker has ``WALK_ENTRIES`` entries, and 4 to 12 is allowed. The plan started at 8. The
first synthesis gave 18,266 cells a slice at 8, 20,606 at 10 and 22,347 at 12, against the
estimate of 22,000, so the design uses 12 (run record slice-04).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - entry in use
   * - set, tag
     - 8, 29
     - the walked region
   * - present
     - 64
     - lines that a lookup sees as present
   * - unsent
     - 64
     - lines still to be invalidated
   * - pend
     - 64
     - pending fills, installed when the walk ends
   * - outstanding
     - 5
     - invalidations sent whose credit has not come back (0 to 18)

Capture.
   In the victim's write cycle the entry takes the victim's set and tag, with ``present = unsent
   = vector``, ``pend = 0`` and ``outstanding = 0``.

Send.
   At most one invalidation a cycle per slice. The walker picks one entry (round robin or lowest
   index, either is allowed) and sends its lowest unsent line on ``inv_*``. A send needs one of
   the slice's two buffer credits in the top. It clears the unsent bit, increments outstanding
   and pushes the entry number into the ack FIFO. The present bit stays set.

   The ack FIFO must also have a free place. One slice can have 16 invalidations at the
   controller and 2 in its buffer in the top, so the FIFO has 18 places, and an acknowledgement
   still in transit when the top has already reused its credit could need one more. The send
   therefore also waits while the FIFO is full.

Acknowledge.
   Each ``inv_ack`` pulse pops the ack FIFO and decrements outstanding of the entry popped.

Walk end.
   The walk has ended when ``unsent`` and ``outstanding`` are both zero. The entry then requests
   an install. It stays valid and visible to lookups until the install's write cycle.

Install.
   The install is an update and uses the pipeline like one, so it is spaced from every other
   update. It reads the set. If ``pend`` is zero, it frees the entry in ``t+2`` and writes
   nothing. Otherwise it allocates the region as a fill miss does, with vector ``pend`` and
   RRPV 2. If that takes a victim, the victim is loaded into the same entry in ``t+2``, so an
   install never needs a second free entry. Install requests go ahead of the queue head.

An evict always clears the line's present and pending-fill bits, also after the line's
invalidation has been sent. Outstanding credits are counted apart, so the walk still waits for
them.

Lookup merge
------------

The answer is the youngest matching held update, else the walker, else the array:

1. update-queue entries with equal set, tag and line: the youngest one's type (fill is present,
   evict is absent);
2. else the update in the pipeline (any of ``t`` to ``t+2``) with equal set, tag and line: its
   type. Installs are not matched here, because their entry covers them until ``t+2``;
3. else a valid walker entry with equal set and tag: ``present[line] | pend[line]``;
4. else the array: a way that is valid, has an equal tag, and has the vector bit set.

A region is held in at most one place. A fill to a walked region goes to ``pend`` and never to the
array, and an install moves ``pend`` into the array in the same cycle as it frees or reloads the
entry.

Top
===

Lookup ingress
--------------

Each lane has a port register at the pins, a 4-entry skid FIFO and the hash. ``lk_req_ready`` is
a registered output. It is computed from the FIFO occupancy and the requests already accepted but
not yet in the FIFO, so no accepted request can find the FIFO full. An empty FIFO is bypassed.
Each slice has a round-robin arbiter over the lane heads that hash to it, a 6-credit counter for
its request queue and a dispatch register that drives ``req_*``. A lane's requests leave its FIFO
in order.

Response collection
-------------------

Each slice has an 8-entry response FIFO. Each lane has an 8:1 round-robin arbiter over the FIFO
heads whose lane field equals the lane, and an output register that drives ``lk_rsp_*``.
Several FIFOs can pop in one cycle when they serve different lanes. A pop pulses that slice's
``rsp_credit`` from a register.

The skid FIFOs, the per-slice arbiters and credit counters, the response FIFOs and the per-lane
arbiters sit together at the middle of the north strip beside the lookup pins. Every loop that
closes in one cycle is therefore local, and the wires to the slices carry one-way transport
only.

Notification ingress
--------------------

A notification goes from the port register through a dispatch register to the update queue of
its slice. The top holds no notification buffer. The top counts the credits that the controller
holds. After a core reset, once every slice reports ``init_done``, it sends 16
``dc_note_credit`` pulses, one a cycle. After that each ``upd_credit`` pulse becomes one
``dc_note_credit`` pulse. A small counter holds the credits waiting to go out, since several
slices can pulse in one cycle and the pin sends one a cycle. A notification that arrives while the
controller holds no credit (by the block's count) is dropped and logged in ``ERROR_LOG`` bit 0.

Invalidation merge
------------------

Each slice has a 2-entry invalidation buffer in the top, and the slice holds its 2 credits. A
round-robin arbiter over the slices picks one buffer head a cycle. The address is rebuilt and
the output register drives ``dc_inv_*``. The credit counter resets to 16, because the block owns
all 16 invalidation credits from reset. A 16-deep FIFO of slice numbers routes each returning
``dc_inv_credit`` to its slice as ``inv_ack``. A credit that would take the count above 16 is
ignored and logged in ``ERROR_LOG`` bit 1.

Registers and APB
-----------------

The APB front end runs on ``apb_pclk``. The registers are in the ``clk`` domain, since events
arrive at core rate (up to four lookups and four present answers a cycle). Each access crosses by
a 4-phase request and acknowledge handshake through ``rpm_sync`` two-flop synchronisers. The
address and write data are held stable while the request is up, and a read returns a snapshot
taken in the ``clk`` domain. The core side takes a request only while its logic is out of reset,
and it keeps the acknowledge up, through a core reset too, until the request has fallen. The
snapshot therefore holds from the acknowledge until the request falls, and each request is
acknowledged once. The register map is in the Interface specification.

Resets, clock muxes and wrappers
--------------------------------

``rst_n`` is synchronised by ``rpm_sync`` (two flops) in the core clock domain and
``apb_presetn`` in the APB domain. The core reset reaches each slice through a register of its
own. The synchroniser's first stage feeds its second stage and nothing else, so that a first
stage that goes metastable as ``rst_n`` changes near a clock edge is sampled by one flop alone.
The second stage feeds the reset registers of the top logic and of each slice, and the
synchronous clear of the lookup ready registers. The ready registers therefore clear at the same
clock edge as the reset registers fall, the third edge after ``rst_n`` falls, and
``lk_req_ready`` is low in every cycle in which the logic behind it is in reset, with no cycle to
spare. This form was chosen over ready registers cleared asynchronously by ``rst_n``, because no
ASAP7 scan flop has an asynchronous clear, and it keeps the entry into reset three cycles long.
A lookup accepted in the cycle before the reset registers fall is in flight and dropped with the
others. In shift mode the synchronised resets are held inactive.

``rpm_clock_mux`` selects the core clock (``scan_mode ? scan_clk : clk``) and the APB clock
(``scan_mode ? scan_clk : apb_pclk``). The slices get the muxed core clock. The other wrappers
are ``rpm_clock_gate`` (latch-based ICG with a test enable), ``rpm_sync`` (parameter
``STAGES``, default 2), ``rpm_sram_tag`` and ``rpm_sram_vec``. Flops have synchronous resets
only, since no ASAP7 scan flop has an asynchronous one.

Lookup latency
==============

A request accepted in cycle ``n`` is in the following stages. Without contention the response is
on ``lk_rsp_valid`` in cycle ``n+8``, one cycle inside the bound of ``n+9``.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Place
   * - n
     - request on the pins, accepted at the end of the cycle
     - north pins
   * - n+1
     - port register. Skid FIFO head or bypass, hash and per-slice round robin.
     - top, north strip
   * - n+2
     - dispatch register, transport to the slice
     - top, north strip
   * - n+3
     - request queue entry
     - slice, north edge
   * - n+4
     - queue head drives the macro address and enable
     - slice
   * - n+5
     - macro data, compare, line select, merge, response register loaded
     - slice
   * - n+6
     - slice response register, transport to the top
     - slice, north edge
   * - n+7
     - response FIFO entry, per-lane round robin
     - top, north strip
   * - n+8
     - port output register drives ``lk_rsp_*``
     - north pins

Each slice completes one lookup a cycle. With each lane sending one lookup a cycle to a slice of
its own and no notification in flight, the block must answer at least 3.96 lookups a cycle over
2,000 cycles or more. The workload run measures this as the figure ``lookup_rate``, once on the
upper row (slices 0 to 3) and once on the lower row (slices 4 to 7).

Visibility and presence
=======================

The port-level rules are given in the Interface specification, section Presence answers. This
section explains how the slice meets them.

A notification accepted in cycle ``c`` reaches its update queue in ``c+3``. A lookup accepted in
``c+1`` merges in ``c+6`` (stage ``n+5``). By then the update is in the queue, in the pipeline or
in the array. If it is written to the array, the write cannot share a cycle with the lookup's
read, so the lookup either reads the new word or finds the update in the queue or pipeline. The
lookup takes the youngest match, so it sees the update.

A walked line stays present until its invalidation's credit has come back, because the controller
may hold the line until then. Credits return in command order, so the top can route each one to
its slice as an acknowledgement.

The map is conservative (answers present for a line that the DRAM cache does not hold) in these
cases only:

- A walked line whose own credit has come back stays present until the last credit of its walk
  is back and the install has written. The walker counts credits per entry, not per line.
- Between a fill's acceptance and the moment the line becomes valid in the DRAM cache, the line
  is answered present. The controller counts as holding the line from acceptance on.

The safety invariant is that a line that the DRAM cache holds is never answered absent.

Resets
======

Each clock domain can be reset alone. The port-level effects, and what the first cycle after each
reset accepts, are in the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core clock domain (top logic, registers, slices)
     - APB domain (front end)
   * - ``rst_n`` alone
     - ``lk_req_ready`` falls at the third clock edge after ``rst_n`` falls, the edge at which
       the reset registers behind the two-flop synchroniser fall, so the top logic and each slice
       are in reset from the next cycle on. Queues, FIFOs, walkers, credit counters and
       registers return to their reset values, and lookups and notifications in flight are
       dropped. The invalidation counter is 16 and the controller holds no notification credit.
       After the reset each slice clears its tag macros, one set a cycle (256 cycles), and
       raises ``init_done``. Once all eight report it, the top raises ``lk_req_ready`` and sends
       the 16 notification credits.
     - Keeps running. It sees the core reset through a synchroniser and answers every access
       with an error until the core is out of reset. An access in progress completes, and a
       write in it may or may not take effect.
   * - ``apb_presetn`` alone
     - Not reset. Registers keep their values and counters keep counting. The core side of the
       handshake sees the request fall and returns to idle.
     - The handshake returns to idle. After the reset the front end waits for the core's
       acknowledge to be low before it starts the next access.

The slice takes ``rst_n`` synchronously, already synchronised by the top. During the clear it
takes no request or update, and the top sends none.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Port
     - Period
     - Modes
   * - ``clk``
     - ``clk``
     - 0.889 ns
     - functional
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns
     - functional
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - shift (on both trees, through the clock muxes)

The three clocks are asynchronous to each other. The modes are functional (``scan_mode`` = 0,
``scan_en`` = 0) and shift (``scan_mode`` = 1, ``scan_en`` = 1). Uncertainty is 27 ps for setup
and 8 ps for hold on every clock, with 5% OCV. Setup is checked at SS (0.63 V, 100 C) and hold
at SS and FF.

The only crossings are the two reset synchronisers, the APB request and acknowledge (each into an
``rpm_sync``), the core-reset state into the APB domain (an ``rpm_sync``), and the address, write
data and read snapshot, which are held stable while the handshake is open (the snapshot from the
acknowledge until the request falls, across a core reset too).

Port budgets are input and output delays against the mean clock arrival at the block's registers,
as Port budget reference defines it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - Ports
     - Base
     - ECO A
     - ECO B
     - ECO A on ECO B
   * - ``lk_*``
     - 58% of 889 ps
     - 65%
     - 58%
     - 65%
   * - ``dc_*``
     - 42% of 889 ps
     - 42%
     - 50%
     - 50%
   * - ``apb_*``
     - 45% of 10 ns
     - 45%
     - 45%
     - 45%
   * - every port, shift mode
     - 45% of 10 ns
     - 45%
     - 45%
     - 45%
   * - slice data inputs and outputs
     - 50% of 889 ps
     - 50%
     - 50%
     - 50%

The lookup port paths are laid out for the ECO A budget from the first floorplan.

Port budget reference
---------------------

Every port budget of a clock counts from one instant at each corner: the clock's edge at the
block's clock pin, delayed by the mean insertion delay of the block's own edge-triggered registers
on that clock. Each register's insertion delay is taken midway between its early and its late
arrival at that corner, and the instant itself carries no derate and no common path pessimism
removal. At the top the registers are the top's own flops (3,774 on ``clk``, 54 on ``apb_pclk``);
the slices' registers and the SRAMs do not count, since each slice is a hard block with a clock
pin of its own. In the slice they are the slice's flops. An input's budget runs from that instant
to its data at the pin, and an output's from its data at the pin to the next such instant: that is
the chip's share, for its launch or capture, wires and logic. Setup and hold count from the same
instant. The derates, the uncertainty and the skew of the block's side are inside the block's
share.

Reasons. A chip integrator needs one number at each corner from which the block's budget counts,
to which the chip balances the clock of the flops that face the block's pins, and from which the
chip times its own share with its own derates. The block's registers are where its budget begins
or ends, and their mean is the number that their spread (the port-register skew, held to 5% of
the period) is counted around. A reference that is itself derated, such as one register's late
arrival for setup and its early arrival for hold, moves by about 35 ps at SS with the kind of
check, so the chip's share would change with the check and with the timer that reads it, and the
block's on-chip variation would be charged once more to the chip's side. The hand-off Liberty views
state the instant for their corner in their first line (``make handoff``), and the integration
notes describe the same.

How the constraints give it. An SDC delay can't take another number at each corner, so the
constraints name the register nearest the mean (``at_mean_arrival``) as each delay's reference
pin, and a timer then times that register's clock pin as a clock path. That moves the instant off
the mean by the register's own variation: the sign-off's timer takes its late arrival for setup
(at SS about 35 ps after the mean, so inputs read that much short of their margin and outputs that
much over it) and its early arrival for hold; the layout timer takes the late arrival for an
input's setup, and the early arrival with common path pessimism removal for an output's. The
project's own readings, the ECO scripts' reports and the flat check, set each port delay against
the mean itself (``scripts/port_reference.tcl``), and the README gives the port margins from
them. Run corr-01 traces the difference path by path in all three timers.

Floorplan
=========

Slice floorplan
---------------

The slice is about 150 x 150 um at 53% utilization (macros and standard cells over the core).
Its outline is set from the first synthesis (see Sizes and margins). It is routed on M1 to M6.

Each bank is a column of its vector macro over its tag macro, 16.72 x 126 um. Two columns stand
against the west edge and two against the east edge, with their pins facing the central logic.
The fakeram pins are all on one side edge on M4, so the west columns are mirrored and the east
columns are not. The inner column of each pair stands a few microns off the outer one, so that
the outer column's pins can escape on M5 and M6 over the inner one. Lookups flow from the north
edge through the centre, and notifications and invalidations from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Slice pins
     - Edge
   * - ``req_*``, ``req_credit``, ``rsp_*``, ``rsp_credit``
     - north
   * - ``upd_*``, ``upd_credit``, ``inv_*``, ``inv_credit``, ``inv_ack``
     - south
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``, ``init_done``
     - near the centre of the north edge

Top floorplan
-------------

The slices stand in four columns and two rows, all in R0, with channels of at most 12 um.
Slices 0 to 3 form the upper (north) row and 4 to 7 the lower row, west to east. The channels
carry only repeaters, the clock trunk and the rails.

The top's logic is in strips outside the array:

- north strip: lookup ingress, arbitration, credit counters and response FIFOs at the middle,
  beside the lookup pins;
- south strip: notification dispatch and invalidation logic. The port registers, the credit
  logic and the invalidation output register sit in the east half beside the pins. The per-slice
  dispatch registers and invalidation buffers sit toward the middle of the strip, so that no
  slice is much further from them than from the north strip;
- west strip: APB, reset synchronisers, clock muxes and the top's scan logic.

The top routes signals on M1 to M7. Wires to the lower row and from the upper row cross the
slices on M7, which runs north to south. M8 and M9 carry power.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Interface
     - Pins
     - Edge
   * - lookup
     - 264 (``lk_*``)
     - north, at the middle
   * - DRAM-cache channel
     - 97 (``dc_*``)
     - south, east half (east edge after ECO B)
   * - APB
     - 83 (``apb_*``)
     - west
   * - scan and test
     - 35
     - west
   * - core clock and reset
     - 2
     - west

First die estimate: 4 x 150 + 3 x 12 = 636 um of array width plus a 20 um west strip, and
2 x 150 + 12 = 312 um of array height plus 25 um strips north and south, about 656 x 362 um.

Power
=====

Slices have M1 and M2 rails and M5 and M6 straps, with straps over the macros, and their power
pins on M6. The top adds M7 straps that land on those pins, and M8 and M9 straps over the die,
fed from a bump grid on M9. The bumps are taken at 50 um for each rail, each a 16 um pad. The M7
pitch is a sixteenth of the slice pitch (10.395 um), so that every slice has a supply and a ground
strap 0.51 um either side of its middle, where sign-off takes the slice's current.

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - IR-drop share, inside a slice
     - 1.0%
   * - IR-drop share, top
     - 2.0%
   * - ``fakeram_256x128`` at full load
     - 5 mW
   * - ``fakeram_256x64`` at full load
     - 3 mW
   * - macros per slice
     - 4 x 5 + 4 x 3 = 32 mW
   * - macros in the block
     - 256 mW

The standard-cell power comes from the workload run's activity.

Test
====

Every flop is a scan flop. Each slice has two chains (``scan_in[1:0]``, ``scan_out[1:0]``),
stitched in layout. The top joins the sixteen slice chains with its own flops into 16 chains,
each holding one slice chain followed by the top's flops nearest that slice. The flops on the
APB tree close chain 0. A lockup latch is placed wherever a chain changes clock tree (out of each
slice into the top's flops, and from the core tree to the APB tree). Shift runs at
100 MHz on ``scan_clk``. In shift mode the clock muxes put ``scan_clk`` on both trees and the
synchronised resets are held inactive. Each scan output is gated with ``scan_mode`` beside its
pin, so it is 0 while ``scan_mode`` is 0.

Clock gates, synchronisers, clock muxes and SRAMs sit behind wrappers, so that test control and
layout can find them. ``scan_en`` is also the test enable of every clock gate. The SRAM clock
pins take a branch that arrives ahead of the register leaves. The macros' 50 ps hold on their
inputs then costs few buffers, and the read path gains the time.

The macros are outside the chains, and the block has no memory BIST. Only the functional and
shift modes are timed. A capture cycle (``scan_mode`` = 1, ``scan_en`` = 0) is not a separate
timing mode.

Sizes and margins
=================

The figures below are estimates derived from the macro LEFs, the cell estimates and the latency
table. Measured figures replace them in the run records.

Slice area
----------

The outline follows from the macro area and the synthesized cell area at 53%. With a 150 um
square the standard cells may take about 3,500 um², or 0.16 um² a cell at 22,000 cells. A
143 um square leaves 2,400 um².

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - 4 tag macros, 4 x 16.72 x 42 um
     - 2,809 um²
   * - 4 vector macros, 4 x 16.72 x 84 um
     - 5,618 um²
   * - macros, 8 macros in all
     - 8,427 um²
   * - core, 150 x 150 um
     - 22,500 um²
   * - macros and cells at 53%
     - 11,925 um²
   * - left for standard cells
     - 3,498 um²
   * - macro share of the core
     - 37%
   * - bank columns across the width, 4 x 16.72 um plus two gaps of a few microns
     - about 73 um
   * - width left for the central logic
     - about 77 um
   * - height left beside the 126 um columns
     - about 24 um

The outer column's 406 signal pins need as many M6 tracks over the inner column, which has
about 1,970 tracks at the 64 nm pitch over its 126 um height, before the straps.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - width, 20 + 4 x 150 + 3 x 12 um
     - 656 um
   * - height, 25 + 2 x 150 + 12 + 25 um
     - 362 um
   * - die area
     - about 0.24 mm²
   * - longest dispatch-to-slice wire (north strip middle to a corner slice of the lower row)
     - about 420 to 450 um
   * - cells, 8 x 22,000 + 13,000
     - about 189,000

Credit loops
------------

A loop is the number of cycles from the cycle in which a credit is taken to the first cycle in
which it can be used again. Each pool must be at least as large as its loop for full rate.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Pool
     - Size
     - Loop
     - Margin
   * - request queue, per slice
     - 6
     - 4 to 5 cycles: grant, dispatch register, queue entry, pop to the macros, ``req_credit``
       pulse. It is 4 when the arbiter counts the arriving pulse, 5 when the counter takes it a
       cycle later.
     - 1 to 2 cycles, room for one register stage to a lower-row slice
   * - response FIFO, per slice
     - 8
     - about 6 cycles: issue to the macros, response register, FIFO entry, pop, ``rsp_credit``
       pulse, the slice's input flop
     - about 2 cycles
   * - notification pool, whole block
     - 16
     - about 7 cycles (pins, port register, dispatch register, queue entry, pop, ``upd_credit``,
       ``dc_note_credit``), about 9 with a channel register stage
     - about 7 cycles with the stage
   * - invalidation pool, whole block
     - 16
     - the controller's return time plus about 3 cycles, about 5 with a channel register stage
     - full rate while the controller returns a credit within about 11 cycles with the stage

A slice that is slow to take updates (a fill held by a full walker) can hold the whole
notification pool, and notifications to the other slices then wait until it pops. The walker
still progresses, because invalidation credits never wait for notification credits.

Lookup latency and visibility
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Base and ECO B as built
     - With a channel register stage
   * - lookup latency without contention
     - n+8 against n+9
     - n+8 (no change)
   * - notification in the update queue, for acceptance in ``c``
     - ``c+3``
     - ``c+4``
   * - merge cycle of a lookup accepted in ``c+1``
     - ``c+6``
     - ``c+6``
   * - visibility margin
     - 3 cycles
     - 2 cycles
   * - install written after the walk's last credit at the pins in ``c`` (worst case), with
       ``k`` installs of other walks of the slice ahead of it
     - ``c+10+4k``
     - ``c+11+4k``
   * - margin against the walk bound of 8 cycles plus 4 for each other walk (a lookup accepted
       in ``c+8+4k`` merges in ``c+13+4k``)
     - 2 cycles
     - 1 cycle

The install estimate takes the credit through the port register, the acknowledgement register,
the slice's input flop, the outstanding count and the registered install request, so the install
can read from ``c+5``. In the worst case it waits behind an update that read in ``c+4`` and one
alternating lookup, reads in ``c+8`` and writes in ``c+10``.

The installs of one slice share its pipeline. They go ahead of the update queue, lowest entry
first, so each install ahead adds 3 cycles, or 4 when a lookup waits and the arbiter alternates,
and a walk of a lower entry that ends later can also go ahead. While an install waits, no update
leaves the queue, so another entry installs at most twice: once loading a victim for its pending
fills, and again when that victim's walk ends. When no install loads a victim, ``k`` is at most
``WALK_ENTRIES`` - 1 and the walk bound at most 52 cycles at 12 entries and 20 at 4. With such
loads the bound stays within 8 x ``WALK_ENTRIES`` cycles, 96 and 32. Every install ahead belongs
to a walk that ended within 8 x ``WALK_ENTRIES`` cycles of the waiting one, the window that the
bound in the Interface specification (Presence answers) counts.

The margin rests on the RTL's exact stages. The walk run checks the bound of 8, but the
testbench's model has no term for other walks of the slice, so no run checks that term.

Port budgets
------------

Slice data inputs have 50% of the period as input delay and outputs 50% as output delay. Every
slice input goes into a flop at its edge, and every output comes from one, so the slice side has
ample margin. The top keeps the other half cycle for the transport from the dispatch register to
the slice and from the slice to the response FIFO, across up to about 450 um.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Top half cycle, dispatch register to slice pin
     - Estimate
   * - half period
     - 444 ps
   * - setup uncertainty
     - 27 ps
   * - clock to output of the dispatch register
     - about 50 ps
   * - left for wire and repeaters
     - about 367 ps
   * - 450 um on M7 in three repeated segments of 150 um (80 to 95 ps each unrepeated) and three
       repeaters
     - about 300 to 345 ps
   * - margin
     - about 20 to 65 ps

The margin is small. Skew between the top's clock at the dispatch register and the slice's
clock at its input flop comes out of it, and the flat timing across the hierarchy checks it. If it
misses, the slice's input delay can be raised above 50% to give the top more of the cycle, since
the slice's inputs go straight into flops.

The south-strip transport to the upper row is the same length only while the dispatch registers
and invalidation buffers sit toward the middle of the strip. From the east end it would reach
about 500 to 580 um.

At the top's pins the port registers sit next to their pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Budget
     - Left inside
     - Estimate used
   * - ``lk_*`` base
     - 58%
     - 373 ps
     - about 100 ps
   * - ``lk_*`` ECO A
     - 65%
     - 311 ps
     - about 100 ps
   * - ``dc_*`` base
     - 42%
     - 516 ps
     - about 100 ps
   * - ``dc_*`` ECO B
     - 50%
     - 444 ps
     - about 100 ps

The estimate used covers the pin-to-flop wire and buffer, setup or clock to output, uncertainty
and the skew among port registers.

Internal paths
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Estimate
   * - SRAM read, compare and merge into the response register
     - about 610 ps of 862 ps
   * - update compute in ``t+1``
     - about 760 ps of 862 ps
   * - unrepeated M7 across a slice
     - 80 to 95 ps

ECO A and ECO B
---------------

Both ECOs are scripts on the routed top. The slices and the top's clock tree are frozen, and up
to 6% of the top's instances (about 780 at 13,000) may be added, resized or moved. New flops
join existing clock leaves and scan chains.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - ECO
     - Change
     - Estimate against 780
   * - A
     - ``lk_*`` budgets to 65%. The port registers already sit by their pins, so the change is
       sizing and moving port cells.
     - about 530 instances
   * - B
     - ``dc_*`` pins to the east edge at 50%. The plan allowed one register stage each way near
       the south-east corner (97 new flops); as built, ECO B is a pin move with repeaters and path
       repair, and adds no stage (below).
     - about 350 to 450 instances with the stage

After ECO B the 97 channel pins must fit where no slice covers the east edge, since the top cannot
route M4 or M6 over a slice. The south strip gives 25 um of edge there, about 0.26 um a pin over
M4 and M6, and the channel between the rows another 12 um. We place them on M4 alone, 0.24 um
apart from y = 1.02 um to 24.06 um, outputs from the south and then inputs, each bus in ascending
bit order (``eco/eco_b/pin_order.txt``).

The register stage was decided from the timing of the moved pins on the routed base at 50%, both
directions and both corners. The port registers stay in the south strip about 160 um west of the
new pins, and the stage would only be needed if buffering, sizing and moving the port cells could
not close that distance within the ECO limits. They can:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``dc_*`` paths at 50% (base of run top-11)
     - inputs, SS setup
     - outputs, SS setup
     - inputs, FF hold
     - outputs, FF hold
   * - pins where they were, extracted wires
     - -25.6 ps
     - +27.7 ps
     - +68.7 ps
     - +58.5 ps
   * - pins moved, no repeaters, placement estimate
     - -176.3 ps
     - -235.6 ps
     - +45.5 ps
     - +191.9 ps
   * - pins moved, 257 repeaters, extracted wires
     - -182.5 ps (worst of both directions)
     -
     - +120.4 ps (worst of both)
     -
   * - after the path repair (run eco-b-01)
     - +8.9 ps
     - +9.2 ps
     - +60.4 ps
     - +120.7 ps

The path that decides it on the input side is a pin through about 160 um of wire and the chain of
hold buffers that the base needed ahead of its port register (up to seven, about 235 ps at SS).
With the longer wire those buffers are no longer needed for hold, and taking them out pays for the
wire. On the output side the registers' clock arrives about 70 ps after the tree's mean arrival,
so an output path has about 440 ps for the register, its inverter, the existing port buffers and
the repeaters; swapping these to LVT and sizing them closes it. The whole change is 616 instances
by the sign-off's count against 1,473, with no new flop, so the credit loops, the lookup latency
and the visibility margins of the base hold unchanged after ECO B. The figures for a register
stage in Credit loops and in Lookup latency and visibility stay as the plan's margin analysis, in
case a later floorplan moves the controller further.

A chip that takes the home agent's next revision and the moved controller together needs one
database with both changes: ECO A on ECO B. It is ECO A's script run on ECO B's routed database,
with both changes' constraints (``lk_*`` at 65%, ``dc_*`` at 50%). The frozen limits count against
the base, which was signed off: the slices and the top's clock tree untouched, both changes
together within the same 6% of the top's instances, no clock cell added, removed, resized or
moved, and the pins as ECO B leaves them. ECO A's repair finds its endpoints from the lookup ports
and its cells from each endpoint's worst path, so it needs no list from the ECO A run; ECO B
changed only the channel's paths, and the repair finds the same cells on the lookup paths.

Speed grade at 1.2 GHz
======================

The processor's faster part runs the map at 1.2 GHz: ``clk`` at 833 ps at SS, 0.63 V, 100 C. The
grade is the same design closed again by implementation alone, in configurations of its own
(``rpm_slice_1200``, ``rpm_top_1200``) with their own build folders and make targets (``make
slice-1200-final``, ``top-1200-final``, ``signoff-1200``, ``check-1200``, ``handoff-1200``).

What is the same
----------------

- The RTL (frozen, with R3-1; ``WALK_ENTRIES`` is 12), the bench and the reference model, the 64
  macros, the modes and the port names. The grade's top instantiates the grade's slice and reads
  its views.
- The slice outline, 154.548 x 154.980 um (23,952 um2), and the die, 674.192 x 371.960 um. The
  grade's slice takes its outline from the base's committed abstract (``SLICE_OUTLINE_LEF``); taken
  from its own synthesized area, as the base's was, it came out one site narrower (run
  g1200-slice-03), and the top's die with it.
- The pins: edges, layers, positions, shapes and order. The grade's floorplan places every signal
  pin from the base's committed pin order and abstract (``flow/rpm_top/base_pins.tcl``) and the
  flow's pin placer stays out. ``make check-1200`` compares the routed top's pin order with the
  base's and both outlines with the base's abstracts.
- The constraints' files. The period is a variable of the functional constraints
  (``RPM_CLK_PERIOD_PS``, 889 when unset), which the grade's make targets and its sign-off
  configurations set to 833; every port budget is written as its share of the period, and the
  bounds of the reset and the APB crossings as one period. The shift constraints do not change.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Share
     - Base (889 ps)
     - Grade (833 ps)
   * - ``lk_*`` each way, from the mean clock arrival
     - 58% of ``clk``
     - 515.6 ps
     - 483.1 ps
   * - ``dc_*`` each way
     - 42% of ``clk``
     - 373.4 ps
     - 349.9 ps
   * - ``apb_*`` each way
     - 45% of ``apb_pclk`` (10 ns)
     - 4,500 ps
     - 4,500 ps
   * - every port in shift mode
     - 45% of ``scan_clk`` (10 ns)
     - 4,500 ps
     - 4,500 ps
   * - slice ports each way
     - 50% of ``clk``
     - 444.5 ps
     - 416.5 ps
   * - ``rst_n`` and the APB crossings, at most
     - one period
     - 889 ps
     - 833 ps
   * - uncertainty, setup and hold; OCV
     - as the base
     - 27 ps, 8 ps; 5%
     - 27 ps, 8 ps; 5%

Threshold plan
--------------

Synthesis maps to LVT and RVT, as for the base, so that the grade's cell count can be read against
the base's. Layout may take SLVT cells beside them (``ASAP7_USE_VT`` with SLVT), in sizing and in
the tree; the flow's repairs pick them on the paths that need them, and ``make check-1200``
holds each level under 32% of its logic cells. The slice's tree is built of SLVT buffers, which
took its insertion delay at SS from 203.5 to 182.4 ps (runs g1200-slice-01 and -02). The grade's
slice came out at 4.9% SLVT and the top at 21.2% (run g1200-top-04). Fill and decap cells come in
each flavour used, since a gap beside an SLVT cell takes an SLVT filler.

The slice's scan-enable nets: the functional constraints hold ``scan_en`` at 0, which leaves these
nets untimed, so no repair saw their slew, and the first grade slices left 18 scan-enable pins at
0.345 ns on extracted wires against the slow library's 0.32 ns. The grade's slice repairs them on
the global routes with the case analysis lifted (``flow/rpm_slice/scan_enable_slew.tcl``).

Clock trunk
-----------

The base's tree ran from the clock mux beside the ``clk`` pin to all 3,789 registers of ``clk`` and
the eight slice pins at once, and reaches the slice pins 333 to 374 ps after the ``clk`` pin at SS
and the top's registers at 490.1 ps on average (the base's view at SS, run top-12). The grade gives the slices'
clock a path of its own, derived from the distances:

- The ``clk`` pin is on the west edge at y = 184.0 um; the clock mux stands beside it (as in the
  base). The slice clock pins are at each slice's north edge, 76.6 um from its west side: the lower
  row's at y = 180.1 um, 6 um below the row channel's middle, and the upper row's at y = 347.0 um,
  161 um above it. The four columns' pins are at x = 96.5, 262.8, 429.1 and 595.5 um. The farthest
  slice pin (``u_slice3``) is 595.5 + 163.0 = 758 um from the ``clk`` pin along x and y.
- Trunk: from the mux along the row channel (y = 186 um) to the centre of the array (x = 346.6 um),
  343 um. One repeated stage of a BUFx12f (SLVT) with a wire of twice the width and spacing on M5 to
  M7 is fastest at about 170 um per stage (``scripts/clock_trunk.py``: 2 stages take 109.9 ps, 1
  takes 128.2 ps and 3 take 114.2 ps at SS), so the trunk has a buffer beside the mux and two
  segments of 171.5 um, each ending in a BUFx12f. The last one, at the centre, is the tree
  builder's root for the top's registers.
- Split: at the centre a second buffer takes the eight slice pins off the tree's net. It drives one
  buffer in the row channel over each half of the array (166 um away), which drives one buffer in
  the row channel at each column's pins (83 um), which drives the column's two pins: the lower
  one 6 um away and the upper one 161 um away, over the upper slice on M7. The split's cells and
  wires are kept from the tree builder and the repairs (``flow/rpm_top/trunk.tcl``).

Stage by stage at SS, derivation (``scripts/clock_trunk.py``, Elmore delay on the platform's layer
values and the library's tables, M6 at twice the width) against the routed delays (run
g1200-top-07, ``make top-1200-clock-paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Distance
     - Derived
     - Routed
   * - ``clk`` pin to the mux's output
     - 3.5 um
     - (not derived)
     - 23.1 ps
   * - mux to the first trunk buffer's output
     - 1 um
     - (in the next row)
     - 18.5 ps
   * - trunk, two segments to the centre buffer's input
     - 343 um
     - 109.9 ps (two stages)
     - 74.9 ps
   * - centre buffer and split buffer
     - 15 um
     - (in the next row)
     - 54.7 ps
   * - split, first level (wire and buffer)
     - 166 um (165 to 170 routed)
     - 53.3 ps
     - 54.6 to 55.4 ps
   * - split, second level
     - 83 um (82 to 87 routed)
     - 30.3 ps
     - 35.0 to 35.9 ps
   * - split, third level to the lower and upper pins
     - 6 and 161 um
     - 51.5 ps (upper)
     - 4.5 to 5.1 and 38.7 to 40.4 ps
   * - ``clk`` pin to the slice pins
     - 607 to 758 um
     - 245 ps (upper, mux excluded)
     - 266.2 to 303.5 ps

The derivation counts each stage as a buffer plus its wire; the routed column splits the same path
at other points, so only its sums compare: from the first trunk buffer's input to the upper slice
pins the derivation gives 245 ps and the routed top 278.7 ps (``u_slice3``). The derivation prices
the wires as M6 at twice the width; the router also used M5 and M7 and narrower tapers at the pins.

Insertion delay
---------------

Aim: at most 400 ps mean insertion at the top's registers at SS. The grade's top reaches 429.1 ps
in its stage report and 426.3 ps in its views' reference (run g1200-top-07), against the base's
490.1 ps, so the aim is missed by 26 to 29 ps. The stage that holds it is the top's own tree from the
trunk's end to its registers: about 285 ps of the 429.1, balanced to the registers farthest from
the centre, at the ends of the strips some 510 um away, so that the nearer registers, the lookup
cluster's among them, are delayed to match. The trunk to the centre takes 144 ps. Layouts of the
same scripts moved this tree by tens of picoseconds: a run on a slice one site narrower met the aim
at 394.8 ps (run g1200-top-03), and the layout before the APB crossing's correction reached 406.8 ps
(run g1200-top-04). Runs g1200-top-06 and g1200-top-07 share their clock tree; g1200-top-07 only adds
hold buffers on the crossing paths.

The slices are not balanced against the top's registers: their registers clock 12 to 49 ps after
the top's mean at SS (the lower row 12 to 14 ps, the upper row 47 to 49 ps, its pins being 161 um
further). The paths from the top into the slices gain that much, and those from the slices into the
top lose it; both close with margin (Paths between the top and the slices, below, and the flat
check).

For integration (R5-1), each hand-off view of the grade gives its reference instant in its first
line beside the base's, and Integration notes give the rule:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Base
     - Grade
     - Difference
   * - SS
     - clk pin + 490.1 ps
     - clk pin + 426.3 ps
     - 63.8 ps earlier
   * - TT
     - clk pin + 370.8 ps
     - clk pin + 341.8 ps
     - 29.0 ps earlier
   * - FF
     - clk pin + 303.1 ps
     - clk pin + 297.6 ps
     - 5.5 ps earlier

Paths between the top and the slices
------------------------------------

Delay removed ahead of the split is common to both ends of a path between a top register and a
slice, so CRPR already cancels its derate there (R5-3). The grade shortens the common part (the
trunk's end is the last common point), and the CRPR of these paths is 18.5 to 23.5 ps in the base
and 18.9 ps in the grade. They close by the skew between the top's registers and the slices and
by SLVT and sizing; the worst at SS, through the slices' views (``make top-1200-clock-paths``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths
     - Base, worst slack (889 ps)
     - Base, CRPR
     - Grade, worst slack (833 ps)
     - Grade, CRPR
   * - top registers into the slices
     - +96.6 ps (``upd_set[1]`` of ``u_slice0``)
     - 18.5 ps
     - +122.2 ps (``upd_line[1]`` of ``u_slice3``)
     - 18.9 ps
   * - slices into the top's registers
     - +54.8 ps (``inv_tag[23]`` of ``u_slice3``)
     - 23.5 ps
     - +85.5 ps (``rsp_present`` of ``u_slice0``)
     - 18.9 ps

Both lists of ten are in the reports of runs top-12 (``make top-clock-paths``) and g1200-top-07. The flat check, which times these paths
register to register through the slices' netlists, passes; its worst path between flops at SS,
+20.6 ps (g1200-top-07), lies inside a slice's walker. The flat check reports only the worst path of each item, so it
gives no figure for the paths across the slice ports alone.

Hold buffers and the input ports
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - At the top
     - Base (top-12)
     - Grade (g1200-top-07)
   * - hold buffers (``scripts/hold_buffers.py``)
     - 1,893
     - 1,446
   * - of them behind input ports
     - 1,481
     - 988
   * - lookup inputs' hold against the mean, FF
     - +35.6 ps
     - +27.9 ps
   * - channel inputs' hold against the mean, FF
     - +73.4 ps
     - +43.3 ps
   * - APB inputs' hold against the mean, FF
     - +46.1 ps
     - +50.2 ps

The hold margins are those of the port traces against the mean clock arrival (``make
trace-ports-base``, ``make trace-ports-1200``). A shorter insertion takes only its own 5% off an
input's hold requirement (some 3 ps at FF here), and the repairs add hold buffers until each input
meets its margin, so the count behind inputs follows each layout's placement more than its
insertion: the layout before the APB crossing's correction had 1,351 in the grade against 1,331 in
the released base.

Protocol models
===============

The notification and invalidation protocol and the slice's update pipeline have Murphi models
(``make model``): the message model and the pipeline model. They check ownership, order, safety
and deadlock at the smallest size at which requests collide. Their rules, results and what they
leave out are in Protocol models. Each counterexample that they find becomes a testbench case.

Measured figures
================

Measured figures (cell counts, area, utilization, slack, IR drop and the lookup rate) are in the
run records, each under the run that made it.
