========================
Interface specification
========================

``rpm_top`` answers presence lookups on four home-agent lanes, takes fill and evict notifications
from the DRAM-cache controller, sends the controller invalidations, and has an APB register
interface. This document states what is seen at its ports and registers, and at the ports of the
hardened slice ``rpm_slice``. The testbench is written from it. How the block produces this
behaviour is in the Vela-RPM specification, which also gives the address split and the hash that
maps a line to a slice.

The block has three clocks, asynchronous to each other: the core clock ``clk`` (889 ps), the APB
clock ``apb_pclk`` (10 ns) and the shift clock ``scan_clk`` (10 ns). ``apb_pclk`` has a period of
10 ns or more, and may stop while no access is in progress and ``apb_presetn`` is high. Every
``lk_*`` and ``dc_*`` input goes straight into a flop, and every ``lk_*`` and ``dc_*`` output comes
straight from one.

Ports
=====

Lookup lane ``k`` (0 to 3) uses bits ``[46k+45:46k]`` of ``lk_req_addr`` and bits
``[8k+7:8k]`` of ``lk_req_id`` and ``lk_rsp_id``, and bit ``k`` of the 1-bit-per-lane ports.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronised inside
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronised inside
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, word aligned (bits ``[1:0]`` are ignored)
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - access failed
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 puts ``scan_clk`` on both clock trees and holds the synchronised resets inactive
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable and clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, 0 while ``scan_mode`` is 0
   * - ``lk_req_valid``
     - in
     - 4
     - ``clk``
     - lookup request on lane ``k``
   * - ``lk_req_ready``
     - out
     - 4
     - ``clk``
     - lane ``k`` can accept a request, registered
   * - ``lk_req_addr``
     - in
     - 184
     - ``clk``
     - 46-bit line address per lane
   * - ``lk_req_id``
     - in
     - 32
     - ``clk``
     - 8-bit request ID per lane
   * - ``lk_rsp_valid``
     - out
     - 4
     - ``clk``
     - one-cycle response pulse on lane ``k``
   * - ``lk_rsp_id``
     - out
     - 32
     - ``clk``
     - ID of the request answered, per lane
   * - ``lk_rsp_present``
     - out
     - 4
     - ``clk``
     - 1 if the line is present
   * - ``dc_note_valid``
     - in
     - 1
     - ``clk``
     - one notification from the controller
   * - ``dc_note_fill``
     - in
     - 1
     - ``clk``
     - 1 for a fill, 0 for an evict
   * - ``dc_note_addr``
     - in
     - 46
     - ``clk``
     - line address of the notification
   * - ``dc_note_credit``
     - out
     - 1
     - ``clk``
     - one pulse gives the controller one notification credit
   * - ``dc_inv_valid``
     - out
     - 1
     - ``clk``
     - one invalidation command to the controller
   * - ``dc_inv_addr``
     - out
     - 46
     - ``clk``
     - line address of the invalidation
   * - ``dc_inv_credit``
     - in
     - 1
     - ``clk``
     - one pulse returns one invalidation credit to the block

``lk_rsp_id``, ``lk_rsp_present`` and ``dc_inv_addr`` carry meaning only in a cycle in which
their valid bit is 1.

Lookup lanes
============

Handshake
---------

A request on lane ``k`` is accepted in cycle ``n`` when ``lk_req_valid[k]`` and
``lk_req_ready[k]`` are both 1 at the rising edge that ends cycle ``n``. ``lk_req_ready`` is a
registered output and does not depend on ``lk_req_valid`` in the same cycle. The host may raise
or drop ``lk_req_valid`` and change the address and ID in any cycle, since only the accepting
edge counts. No accepted request is dropped.

``lk_req_ready[k]`` is 0 in these cases:

- in every cycle in which the core logic is in reset;
- after a core reset, until every slice has cleared its arrays. It rises at the 263rd ``clk``
  edge, counting the first edge that samples ``rst_n`` high as the first (one edge later if the
  synchroniser resolves late);
- while the lane's skid FIFO could overflow, which happens only when the lane waits for a busy
  slice.

Responses
---------

Each accepted request gets one response, on the lane that sent it, unless a core reset comes
first. The response is a one-cycle pulse on ``lk_rsp_valid[k]``, with the request's ID on lane
``k`` of ``lk_rsp_id`` and the answer on ``lk_rsp_present[k]``. The host must accept it, since the
lanes have no backpressure. The block does not need the IDs to be unique and returns them
unchanged.

Without contention the response to a request accepted in cycle ``n`` is on the pins in cycle
``n+8``. The bound that the home agent schedules on is ``n+9``. A lookup has no contention when,
from its acceptance to its response:

- its lane's skid FIFO is empty when it arrives;
- no other lane sends a request to the same slice;
- the slice has no update waiting or in its pipeline;
- no other slice returns a response on the same lane.

With contention there is no latency bound, but every request is answered. The arbiters are round
robin, so no lane, slice or update source starves.

Each slice completes one lookup a cycle. Four lanes that send one lookup a cycle each, to four
different slices, get four answers a cycle while no request waits for a busy slice and no response
waits for its lane. Under contention no rate is promised, and with every lane kept loaded the rate
can stay below four until the load drops.

Order
-----

Responses on one lane to requests that go to one slice come in request order. Responses on one
lane to requests that go to different slices can come in any order. Responses on different lanes
are independent, and all four lanes can have a response in the same cycle.

DRAM-cache channel
==================

Both directions are credit based. The block holds all 16 invalidation credits from reset. The
controller holds no notification credit after reset until the block sends them.

Notifications
-------------

A notification is accepted in cycle ``c`` when ``dc_note_valid`` is 1 at the edge that ends
``c``. There is no ready signal. The controller sends one only while it holds a notification
credit, and each one uses a credit. ``dc_note_fill`` says whether the line was filled (1) or
evicted (0).

Each ``dc_note_credit`` pulse (one cycle high) gives the controller one credit. A pulse in cycle
``c`` can be used by a notification in cycle ``c+1`` or later. The controller never holds more
than 16.

- After a core reset, once every slice has cleared its arrays, the block sends 16 pulses, one a
  cycle. The first comes at the 264th ``clk`` edge, counting the first edge that samples
  ``rst_n`` high as the first (one edge later if the synchroniser resolves late).
- After that the block sends one pulse for each notification that leaves a slice's update queue.
  Pulses can come in any cycle, at most one a cycle, and may be delayed while a slice holds
  notifications (see Where requests meet).

A notification that arrives while the controller holds no credit, by the block's count, is a
protocol error. It is dropped, no slice sees it, and ``ERROR_LOG`` bit 0 is set.

Invalidations
-------------

The block sends an invalidation command as a one-cycle pulse on ``dc_inv_valid`` with the line
address on ``dc_inv_addr``, at most one a cycle and only while it holds a credit. The block holds
16 credits from reset. The controller sends no start-up grants. It returns one credit, as a
one-cycle pulse on ``dc_inv_credit``, for each command, in command order, once the line has left
its tags. A credit returned in cycle ``c`` can be used by a command in cycle ``c+1`` or later.

``STATUS`` bits 12:8 show the number of credits held. A credit pulse that would take the count
above 16 is a protocol error. It is ignored and ``ERROR_LOG`` bit 1 is set.

The invalidations of one region are sent in ascending line order. Invalidations of different
regions, in one slice or in several, can interleave in any order.

Controller obligations
======================

The controller, and the testbench's controller model, must obey these rules. The block's
answers are correct only under them.

1. It sends a notification only while it holds a notification credit. It holds none after reset
   until the block sends them.
2. It sends a fill only for a line that it does not hold. The fill notification must be accepted
   before the line becomes valid in the DRAM cache, and the controller holds the line from the
   acceptance cycle on.
3. It removes a line first and then sends the evict notification.
4. It sends the notifications of one line in the order of the line's events. A fill of a line is
   not sent while the evict of the line's previous copy is still waiting to be sent.
5. On an invalidation command it removes the line if it holds it, then returns one
   ``dc_inv_credit``. Credits return in command order and never wait for notification credits.
   It sends no notification for a line removed by an invalidation.
6. It sends no ``dc_inv_credit`` except as the return for a command.
7. A core reset resets the controller with it, and the DRAM cache is emptied. The controller
   leaves reset no later than the block's first ``dc_note_credit`` pulse.

Presence answers
================

The testbench checks every response against these rules. A line is *held* from the acceptance
of its fill notification until the controller removes it (rules 2, 3 and 5).

Safety.
   A held line is never answered absent.

Visibility.
   A notification accepted in cycle ``c`` is seen by every lookup accepted in cycle ``c+1`` or
   later. A lookup accepted in cycle ``c`` or earlier may or may not see it. Notifications of one
   line take effect in acceptance order. A lookup accepted in cycle ``n`` with its response in
   cycle ``r`` therefore answers as the map stood after the notifications accepted before some
   cycle ``m``, with ``n`` <= ``m`` <= ``r``. The answer must meet the two rules below for at
   least one such ``m``.

Required present.
   The line's last notification accepted before cycle ``m`` is a fill, and no invalidation of
   the line has been sent since that fill.

Required absent.
   Any of the following holds:

   - no fill of the line has been accepted since reset and before cycle ``m``;
   - the line's last notification accepted before cycle ``m`` is an evict;
   - the line was invalidated by a walk, and all of the following hold:

     - the walk ended at least 8 cycles, plus 4 cycles for each other walk of the same slice
       that ended within 8 x ``WALK_ENTRIES`` cycles of it (before or after), before cycle ``n``,
       or at least 8 x ``WALK_ENTRIES`` cycles before it;
     - no further invalidation of the region followed;
     - no fill of the line was accepted before cycle ``m`` and after the notification that
       started the walk, nor, for a walk that began when another walk ended and installed its
       lines, after the controller last held all 16 notification credits before that other walk
       ended.

   A walk ends with the last credit of its invalidations at the pins, or, if all its lines were
   evicted before any was invalidated, with the acceptance of the last of those evicts.
   ``WALK_ENTRIES`` is the number of walker entries of a slice, 12 in this design, so the walk
   bound is at most 96 cycles (32 with 4 entries).

Allowed either way (conservative).
   A line whose invalidation has been sent, whose own credit may be back, but whose walk has not
   yet completed as above. The map reports such a line present until its walk ends.

Replacement.
   Replacement is deterministic. When no fill targets a region under walk, a reference model that
   replays each slice's notifications in acceptance order, with the replacement rules of the
   specification, predicts which regions are walked. It also predicts which lines of a walked
   region are invalidated, except a line whose evict is accepted during its walk, which may or
   may not be invalidated.

Registers
=========

APB access
----------

The registers follow the AMBA APB protocol with ``apb_pready`` and ``apb_pslverr``. Each access
crosses into the core clock domain and back, so ``apb_pready`` stays low for a variable number
of ``apb_pclk`` cycles. The testbench must not assume a count. A read returns a snapshot of the
register taken in the core clock domain during the access.

- Unmapped address: ``apb_pslverr`` = 1, ``apb_prdata`` = 0, no effect.
- Write to a read-only register: ignored, ``apb_pslverr`` = 0.
- Any access while the core logic is in reset: ``apb_pslverr`` = 1, ``apb_prdata`` = 0, no
  register changes.

Register map
------------

All registers are 32 bits, in the core clock domain, and reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 15 50

   * - Addr
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5250_4D01
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``COUNT_EN``: the event counters count while it is 1. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_1000 during the clear, then 0x0000_1001
     - bit 0 ``INIT_DONE``: every slice has cleared its arrays. Bits 12:8: invalidation
       credits held (0 to 16). A command is counted from the cycle in which it is on
       ``dc_inv_valid``, and a returned credit from the second cycle after its
       ``dc_inv_credit`` pulse. Other bits read 0.
   * - 0x00C
     - ``COUNT_CLEAR``
     - WO
     - none
     - writing 1 to bit 0 clears all five counters. Reads 0.
   * - 0x010
     - ``LOOKUP_COUNT``
     - RO
     - 0
     - lookups accepted at the lookup lanes
   * - 0x014
     - ``PRESENT_COUNT``
     - RO
     - 0
     - responses with ``lk_rsp_present`` = 1
   * - 0x018
     - ``FILL_COUNT``
     - RO
     - 0
     - fill notifications accepted
   * - 0x01C
     - ``EVICT_COUNT``
     - RO
     - 0
     - evict notifications accepted
   * - 0x020
     - ``INV_COUNT``
     - RO
     - 0
     - invalidation commands sent
   * - 0x024
     - ``ERROR_LOG``
     - RW1C
     - 0
     - bit 0: notification without a credit. Bit 1: invalidation credit beyond 16. Writing 1
       to a bit clears it. Other bits read 0.

The counters are 32 bits and wrap. They count events in the core clock domain as they happen,
up to four lookups and four present answers a cycle. A notification dropped as a protocol error
is not counted as accepted.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one line or one resource, or
says that the order is free.

A lookup and a notification of the same line
---------------------------------------------

On every lane, a lookup accepted in cycle ``c+1`` or later sees a notification accepted in cycle
``c``. A lookup accepted in the same cycle as the notification, or earlier, may see it or not.
The same holds for lookups of one line on several lanes in one cycle, so two such lookups can
answer differently when a notification of the line is accepted in that cycle or while they wait.
Notifications have one port, so their order is their acceptance order.

Two lanes to one slice
----------------------

Both requests can be accepted in the same cycle. The slice takes one request a cycle, and the
order between lanes is free (round robin). The answers do not depend on it, since lookups do
not change the map. The waiting request loses the no-contention latency, and its lane can drop
``lk_req_ready`` while it waits.

Responses from several slices for one lane
------------------------------------------

A lane gives out one response a cycle. When several slices have a response for the lane, the
order between slices is free (round robin), and the others wait in their slices' response
FIFOs. Responses from one slice to one lane stay in order.

Fills and evicts to a region under walk
---------------------------------------

A region is under walk from the fill that replaces it until its walk ends. Its lines stay present
as described under Presence answers.

- A fill of a line of the region makes the line present for lookups from the next cycle. The
  line is not invalidated again by this walk, and it is installed in the map when the walk ends.
- An evict of a line of the region makes the line absent for lookups from the next cycle, also
  when its invalidation has already been sent. The walker keeps sending while the evict waits in
  the slice, so an invalidation of the line can still follow the evict's acceptance. Once the
  evict has been applied, the slice sends no invalidation of the line, but one already in the
  top's invalidation buffer still goes out. The controller returns the credit of such an
  invalidation as for any command (rule 5).
- A fill after an evict of the same line during the walk makes it present again, and it is
  installed when the walk ends.
- The walk waits for the credit of every invalidation it has sent, whatever the notifications.

A full walker
-------------

When every walker entry of a slice is in use, a fill waits at the head of that slice's update
queue, whether or not it would replace a region. It is visible to lookups from the next cycle
like any notification. Notifications behind it wait in the queue, and their credits go back to
the controller only when they leave the queue. The controller can run out of credits, and
notifications to every slice then wait. No notification is lost. The walks end as the
invalidation credits return, which never wait for notification credits, and the fill then goes
on. Lookups are not held.

Credits of both DRAM-cache directions
-------------------------------------

- A credit pulse in cycle ``c`` can be used in cycle ``c+1`` or later, in both directions.
- A credit pulse and a transfer in the same cycle are independent events.
- The block sends at most one ``dc_note_credit`` pulse a cycle. Credits freed in the same cycle
  by several slices go out in later cycles, one a cycle, in any order.
- The block has at most 16 invalidation commands without a returned credit. The controller has
  at most 16 notification credits unused or in flight.
- Each returned invalidation credit belongs to the oldest command without a credit.

Reset of the core clock domain alone
------------------------------------

``rst_n`` is asserted asynchronously and synchronised in two stages. ``clk`` must run during
the reset.

- ``lk_req_ready`` is 0 in every cycle in which the logic behind it is in reset, so no lookup is
  accepted then. While the reset passes the synchroniser, the other outputs can still change.
  From the fifth ``clk`` edge after ``rst_n`` falls, counting the first edge that samples it low
  as the first (one edge later if the synchroniser resolves late), every ``lk_*`` and ``dc_*``
  output, data included, is held at 0 until the reset ends.
- Lookups and notifications in flight are dropped, and no response comes for a lookup accepted
  before the reset. Invalidation commands in flight are dropped. The controller is reset with the
  block (rule 7), so no credit is owed in either direction.
- The map is emptied. Every line is answered absent until it is filled again.
- All registers return to their reset values and the counters restart from 0.
- The APB side is not reset. Accesses during the core reset complete with ``apb_pslverr`` = 1 and
  ``apb_prdata`` = 0 and change nothing. An access that was in progress when the reset came
  completes with either outcome, and a write in it may or may not take effect. The core side
  takes no snapshot and applies no write while its logic is in reset, and acknowledges each
  access once, so a read returns the snapshot taken at its acknowledge or the error response.

In the first cycle after the reset ends, the block accepts nothing on the lookup lanes
(``lk_req_ready`` stays 0 through the array clear), and the controller holds no notification
credit. A notification or a ``dc_inv_credit`` at the first two ``clk`` edges that sample
``rst_n`` high is ignored and not logged. From the third edge on, a notification is dropped and
logged in ``ERROR_LOG`` bit 0, and a ``dc_inv_credit`` is ignored and logged in bit 1 (one edge
later if the synchroniser resolves late). The first lookup is accepted in the first cycle with
``lk_req_ready`` = 1, and the first notification in the cycle after the first ``dc_note_credit``
pulse. APB accesses can get the error response for a few ``apb_pclk`` cycles after the reset
ends, until the APB side sees it through its synchroniser. After that they work, also during the
array clear, and ``STATUS.INIT_DONE`` reads 0 until the clear is done.

Reset of the APB domain alone
-----------------------------

``apb_presetn`` resets only the APB front end. ``apb_pclk`` must run during the reset.

- The lookup lanes and the DRAM-cache channel are not affected. The registers keep their values
  and the counters keep counting.
- The handshake returns to idle on both sides. An access that was in progress may or may not
  take effect.
- An access can start in the first cycle after the reset ends. ``apb_pready`` stays low until
  the core side has dropped its acknowledge of any earlier access, then the access proceeds.

An APB access while the core is in reset
----------------------------------------

It completes with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and no register changes. This
holds from the APB side's view of the reset, which lags ``rst_n`` by its synchroniser in both
directions.

Register accesses against events
--------------------------------

The counters keep counting during a read, and the read returns their value in one core cycle
of the access. Events in the cycles while a ``COUNT_CLEAR`` write crosses may or may not be
counted. An error that occurs while an ``ERROR_LOG`` clear crosses may or may not stay logged.
An event or error after the access completes is counted or logged.

Slice ports
===========

``rpm_slice`` is a hardened partition with its own sign-off. All its ports are on ``clk`` (the
muxed core clock). All its outputs are registered. Every input goes into a flop before use,
including the credit and acknowledge pulses. Data inputs have 50% of the period as input delay
and outputs 50% as output delay.

.. list-table::
   :header-rows: 1
   :widths: 15 6 7 9 63

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock (``scan_clk`` in shift mode)
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, synchronous, already synchronised by the top
   * - ``scan_en``
     - in
     - 1
     - north
     - clock-gate test enable. The chains are stitched in layout.
   * - ``scan_in``
     - in
     - 2
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - north
     - chain outputs, tied to 0 in the RTL
   * - ``req_valid``
     - in
     - 1
     - north
     - lookup from the top's dispatch register, sent only with a credit
   * - ``req_set``
     - in
     - 8
     - north
     - set
   * - ``req_tag``
     - in
     - 29
     - north
     - tag
   * - ``req_line``
     - in
     - 6
     - north
     - line
   * - ``req_port``
     - in
     - 2
     - north
     - lane number, returned with the response
   * - ``req_id``
     - in
     - 8
     - north
     - request ID, returned with the response
   * - ``req_credit``
     - out
     - 1
     - north
     - pulse: one request-queue entry freed
   * - ``rsp_valid``
     - out
     - 1
     - north
     - response pulse
   * - ``rsp_port``
     - out
     - 2
     - north
     - lane of the response
   * - ``rsp_id``
     - out
     - 8
     - north
     - request ID
   * - ``rsp_present``
     - out
     - 1
     - north
     - answer
   * - ``rsp_credit``
     - in
     - 1
     - north
     - pulse: one entry of this slice's response FIFO in the top freed
   * - ``upd_valid``
     - in
     - 1
     - south
     - notification from the top's dispatch register, sent only with a credit
   * - ``upd_fill``
     - in
     - 1
     - south
     - 1 for a fill, 0 for an evict
   * - ``upd_set``
     - in
     - 8
     - south
     - set
   * - ``upd_tag``
     - in
     - 29
     - south
     - tag
   * - ``upd_line``
     - in
     - 6
     - south
     - line
   * - ``upd_credit``
     - out
     - 1
     - south
     - pulse: one update-queue entry freed. The top forwards it to the controller.
   * - ``inv_valid``
     - out
     - 1
     - south
     - invalidation, sent only with a buffer credit
   * - ``inv_set``
     - out
     - 8
     - south
     - set
   * - ``inv_tag``
     - out
     - 29
     - south
     - tag
   * - ``inv_line``
     - out
     - 6
     - south
     - line
   * - ``inv_credit``
     - in
     - 1
     - south
     - pulse: one entry of this slice's 2-entry invalidation buffer in the top freed
   * - ``inv_ack``
     - in
     - 1
     - south
     - pulse: the controller's credit for this slice's oldest unacknowledged invalidation is
       back
   * - ``init_done``
     - out
     - 1
     - north
     - 0 during reset and the 256-cycle array clear, 1 after

Slice rules
-----------

- Requests. The top holds 6 credits per slice from reset and sends ``req_valid`` only with one.
  The slice has no ready and must take every request. It pulses ``req_credit`` once for each
  entry that leaves its request queue.
- Responses. The slice holds 8 credits from reset, one per entry of its response FIFO in the top,
  and takes one when it issues a lookup to its macros. The top pulses ``rsp_credit`` once for
  each pop of that FIFO.
- Updates. The top sends ``upd_valid`` only under the controller's notification credits, so the
  16-entry update queue cannot overflow. The slice pulses ``upd_credit`` once for each entry that
  leaves the queue.
- Invalidations. The slice holds 2 credits from reset and sends ``inv_valid`` only with one. The
  top pulses ``inv_credit`` when it takes the entry from its buffer. The top pulses ``inv_ack``
  once for each returned controller credit that belongs to this slice, in the slice's send
  order.
- Reset. After ``rst_n`` the slice clears its tag macros, one set a cycle, and then raises
  ``init_done``. The top sends no request or update before every slice reports ``init_done``.
- A pulse is one cycle high. Pulses can come in consecutive cycles, one credit each.
