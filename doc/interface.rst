=======================================
Quirpon-RTS interface
=======================================

Quirpon-RTS takes TX, ACK and refetch-done events on three valid/ready
streams at its west edge and returns retransmit requests and page
releases on two streams at its east edge, all on ``clk``. An APB3 slave on
``pclk`` holds its configuration and counters. This document gives what
can be seen and checked at these ports. The field layouts, the timer and
chain rules and the register map are those of the Quirpon-RTS block
specification, which is cited below by section.

1. Streams
==========

The five streams are listed below. Each payload is laid out as in the
block specification, section 2.1 (Field layouts).

.. list-table:: Streams
   :header-rows: 1

   * - Stream
     - Ports
     - Data
     - Payload
   * - TX events
     - ``tx_valid``, ``tx_ready``, ``tx_data[73:0]``
     - in
     - ``tx_data`` table
   * - ACK events
     - ``ack_valid``, ``ack_ready``, ``ack_data[44:0]``
     - in
     - ``ack_data`` table
   * - Refetch-done
     - ``rfd_valid``, ``rfd_ready``, ``rfd_page[11:0]``
     - in
     - page number
   * - Retransmit requests
     - ``rtx_valid``, ``rtx_ready``, ``rtx_data[27:0]``
     - out
     - ``rtx_data`` table
   * - Page releases
     - ``rel_valid``, ``rel_ready``, ``rel_page[11:0]``
     - out
     - page number

1.1 Transfer rules
------------------

* A transfer takes place on a rising edge of ``clk`` at which valid and
  ready are both high. The payload on that edge is the one transferred.
  Each stream carries at most one transfer per cycle.
* Every ready and every output valid and payload comes straight from a
  flop, so none of them depends on the other side's signals in the same
  cycle.
* A sender on an input stream may raise or drop valid and change the
  payload in any cycle. Only the edges with both signals high count.
* ``tx_ready`` and ``ack_ready`` can fall when the bank queue that the
  event in the pin register needs is full. They are low while
  ``CTRL.enable`` is clear, and during core reset and initialization.
  ``rfd_ready`` can fall while the page-chain unit cannot take a
  refetch-done, and it is low during core reset and initialization. The
  testbench does not check the cycle at which a ready changes.

2. Events
=========

2.1 TX events
-------------

A TX event acts on the record of ``conn`` as the block specification,
section 3.3 (Timer rules), states. Its effects are summarized below. All
rows but the first apply when ``cancel`` is clear.

.. list-table:: TX event
   :header-rows: 1

   * - Case
     - Effect
   * - ``cancel`` set
     - ``armed`` is cleared, and nothing else changes.
   * - ``rto_ticks`` not 0
     - The stored RTO becomes ``rto_ticks`` rounded up to units of 16 ticks
       and clamped to 64 to 255 units.
   * - Timer disarmed, or ``restart`` set
     - The timer restarts at ``now + 16 * rto``, and ``retry`` is cleared.
   * - ``append`` set
     - ``page`` joins the chain behind the tail with ending sequence
       ``end_seq`` (APPEND). The ``tail`` field is compared with the
       block's tail, and a mismatch is counted in ``ERRORS``.
   * - ``append`` clear
     - The tail page's ending sequence becomes ``end_seq`` (EXTEND).

2.2 ACK events
--------------

An ACK event acts on the record of ``conn`` as summarized below.

.. list-table:: ACK event
   :header-rows: 1

   * - Case
     - Effect
   * - ``rto`` not 0
     - The stored RTO becomes ``rto``, clamped to 64 to 255 units.
   * - Timer armed and ``new_data`` set
     - The timer restarts at ``now + 16 * rto``, and ``retry`` is cleared.
       An ACK without ``new_data`` leaves the timer as it is.
   * - Connection has a chain
     - The chain is walked from its head, and each page whose ``end_seq``
       is covered by ``seq`` leaves the chain. The walk stops at the first
       page that is not covered, or after the tail. A page without a
       refetch in flight is released at once, and a page with one is
       released on its refetch-done.
   * - ``close`` set
     - The walk is a flush, so every page of the chain leaves it, and the
       timer is disarmed.

2.3 Refetch-done
----------------

A refetch-done names a page whose refetch has ended. If the page has a
refetch in flight, the refetch ends, and the page is released at once if
a walk has already taken it out of its chain. If the page has no refetch
in flight, ``ERRORS`` counts the event and nothing else changes.

3. Results
==========

3.1 Retransmit requests
-----------------------

A retransmit request is sent for a real expiry of a connection with a
chain. Its ``page`` is the head of the chain at the time the page-chain
unit serves the request.

* An expiry below the retry limit sets ``retry`` to the count after the
  expiry, with ``abort`` clear. No request is sent while the head page
  still has a refetch in flight from an earlier expiry.
* An expiry at the retry limit sends a request with ``abort`` set and
  flushes the chain. The timer is disarmed, and ``retry`` is cleared.
* A real expiry of a connection without a chain sends nothing.

An expiry check reaches its engine at most 8 ticks after its deadline, as
the block specification, section 10.4 (Lateness and the RTO cap),
derives. The retransmit request follows after the pipeline's own
latency.

3.2 Page releases
-----------------

Pages leave on ``rel_page`` in the order below.

* A walk releases covered pages in chain order, from the head.
* A page held for its refetch is released when its refetch-done is
  served.
* A close or an abort releases the whole chain in the same way.

The testbench checks the following at the release port.

* Every page that was appended is released exactly once, unless a core
  reset comes first.
* A page is released by a walk only when an ACK's ``seq`` covers its
  ``end_seq``, or when a close or an abort flushes its chain.
* A page named by a retransmit request with ``abort`` clear is not
  released before its refetch-done.

3.3 Counters
------------

Each counter counts the events listed below.

.. list-table:: Counted events
   :header-rows: 1

   * - Counter
     - Counted event
   * - ``EVENTS``
     - a transfer on ``tx_*`` or ``ack_*``
   * - ``EXPIRIES``
     - a real expiry, aborts and expiries without a chain included
   * - ``STALE``
     - an expiry check dropped as stale or by lazy cancel
   * - ``SPILLS``
     - a wheel insert placed outside its first bucket
   * - ``ERRORS``
     - a tail mismatch on an append, an EXTEND of a released page, or a
       refetch-done for a page without a refetch in flight
   * - ``RELEASES``
     - a page released

4. Latency and throughput
=========================

The figures that the testbench can measure are listed below.

.. list-table:: Latency and throughput
   :header-rows: 1

   * - Item
     - Figure
   * - ACK acceptance to the commit of its record, without contention
     - 6 cycles (pin register, bank queue, grant and read, read register,
       compare, write)
   * - Events served by one engine
     - one every 2 cycles
   * - Sustained workload of the block specification, section 10.1
     - at least 1.0 TX and ACK events accepted per cycle
   * - Deadline to expiry check at the engine
     - at most 8 ticks, while the outputs keep up
   * - Transfers on each stream
     - at most one per cycle
   * - Initialization after the core reset releases
     - 2 cycles of synchronizer, then 2,048 cycles
   * - Configuration write to the core
     - until ``STATUS`` bit 1 clears
   * - Counter read
     - wait states until the value returns from the core

5. Reset and initialization
===========================

The two clock domains reset on their own. Each reset asserts
asynchronously and releases through a two-stage synchronizer in its
domain.

5.1 Core reset
--------------

A core reset (``rst_n`` low) acts as follows.

* ``tx_ready``, ``ack_ready`` and ``rfd_ready`` fall as ``rst_n``
  asserts, so no input transfer takes place from then on.
* ``rtx_valid`` and ``rel_valid`` fall on the first rising edge of
  ``clk`` after the assertion. A transfer on that edge still completes.
* While ``rst_n`` is low, and then during initialization, every ready
  and every output valid stays low. The scanner stays stopped.
* Every record, wheel entry, page link, walk and counter of the core is
  lost. No request from before the reset appears after it, so pages that
  were in chains are not released by the block.
* The APB side keeps running. ``STATUS`` bit 0 (core ready) is low, and
  counter reads complete with ``pslverr`` until initialization ends.
  Configuration registers keep their values, and writes to them complete
  as usual.
* When initialization ends, the APB side sends every configuration
  register to the core again.

5.2 APB reset
-------------

An APB reset (``presetn`` low) returns ``CTRL``, ``TICK``,
``RETRY_LIMIT`` and ``SCRATCH`` to their reset values and sends the
configuration to the core. The core keeps running, and its streams go on
with the reset configuration once it arrives. The counters sit in the
core, so they keep their counts.

5.3 First cycles
----------------

The cycles around each reset are listed below.

.. list-table:: First cycles
   :header-rows: 1

   * - Moment
     - What is seen
   * - ``rst_n`` asserts
     - Input readies fall at once. Output valids fall on the next rising
       edge of ``clk``.
   * - First ``clk`` cycle after ``rst_n`` releases
     - Readies and output valids low. Initialization starts after the two
       synchronizer stages.
   * - First cycle after initialization
     - ``tx_ready`` and ``ack_ready`` rise if ``CTRL.enable`` is set, and
       ``rfd_ready`` rises. A valid held high from before is accepted on
       the first edge at which its ready is high. ``STATUS`` bit 0 reads 1,
       and every counter reads 0. The scanner starts.
   * - ``presetn`` asserts
     - The access in progress is abandoned. The core goes on.
   * - First ``pclk`` cycle after ``presetn`` releases
     - The configuration at its reset values is sent to the core.

5.4 Scan
--------

A core reset is required after scan mode, because shifting overwrites
the core's state.

6. Registers
============

The register map is that of the block specification, section 8
(Registers). Every access is an APB3 transfer of a setup phase and an
access phase that ends on the ``pclk`` edge at which ``pready`` is high.
The outcomes are listed below.

.. list-table:: Register accesses
   :header-rows: 1

   * - Access
     - Wait states
     - Response
   * - Read or write of ``CTRL``, ``TICK``, ``RETRY_LIMIT`` or ``SCRATCH``,
       read of ``STATUS``
     - none
     - ``pslverr`` low
   * - Read of a counter (``0x010`` to ``0x024``)
     - until the value returns from the core
     - ``pslverr`` low
   * - Read of a counter during core reset or initialization
     - not fixed
     - ``pslverr``
   * - Access with ``paddr[1:0]`` not 0, or to an unmapped address
     - not fixed
     - ``pslverr``

A write to ``CTRL``, ``TICK`` or ``RETRY_LIMIT`` is sent to the core by a
request and acknowledge handshake with held data, and ``STATUS`` bit 1 is
set while it is in flight. A ``TICK`` value below 16 acts as 16.

7. Requests that meet
=====================

All events of one connection pass through one bank queue pair, one
arbiter and one engine, and an engine's page-chain requests pass through
one in-order queue. The tables below give, for each place where requests
can meet, the outcome or a statement that the order is free.

7.1 One connection at the bank arbiter
--------------------------------------

The arbiter serves requests of one connection as listed below. Once a
request is granted, every later request of the same connection, or of
the other connection in the same flow-table word, sees the record it
wrote, through the write-back bypass.

.. list-table:: Requests of one connection at the arbiter
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two TX events, or two ACK events
     - Served in stream order.
   * - A TX and an ACK, both waiting
     - Served in turn, so the order is free. The record ends as after
       one of the two orders.
   * - An expiry check and an ACK, both waiting
     - The check is served first in the base revision. In the ECO
       revision the ACK is served first, and the check waits for the next
       slot and then reads the record that the ACK wrote.
   * - An expiry check and a TX, both waiting
     - The check is served first.
   * - A chain result and any other request, both waiting
     - The chain result is served first.
   * - Two expiry checks of one connection
     - Served in scan order. The second sees the ``gen`` and ``pending``
       left by the first.
   * - A chain result after a TX with ``append`` of the same connection
     - An empty result then carries an old tail, so the record is kept,
       and a further result brings the new head (block specification,
       section 5.4).

7.2 One connection at the page-chain unit
-----------------------------------------

Requests of one connection meet at the page-chain unit only through its
walk-table entry. The outcome for each request and each state of the
entry is listed below.

.. list-table:: Requests against a walk-table entry
   :header-rows: 1

   * - Request
     - Entry walking
     - Entry stopped
     - No entry
   * - WALK
     - Merges. ``seq`` becomes the later one, ``flush`` is ORed, and
       ``tail`` is taken from the request.
     - Merges, then resumes from the entry's head at once if no result is
       open, or sets the resume flag.
     - Allocates one of the engine's two entries and walks.
   * - ABORT
     - Waits until the entry stops.
     - Sends the retransmit request with the entry's head and merges as a
       flush.
     - Sends the retransmit request with its head and walks as a flush.
   * - APPEND
     - Waits until the entry stops.
     - With an empty entry, writes only its own link, becomes the entry's
       head and tail, and sets the resume flag or resumes at once.
       Otherwise links behind ``prev`` and sets the entry's tail.
     - Writes its link and, with ``prev_valid``, links behind ``prev``.
   * - EXTEND
     - Waits until the entry stops.
     - An EXTEND of a page that the walk released is counted in
       ``ERRORS`` and ignored. Otherwise writes the tail's ``end_seq``.
     - Writes the tail's ``end_seq``.
   * - REFETCH
     - Waits until the entry stops.
     - Uses the entry's head. With an empty entry nothing is sent.
     - Reads the head link and sends a retransmit request unless a
       refetch is in flight.
   * - CLOSE
     - Does not occur, because a walking entry has no open result.
     - Clears the open result. The walk then resumes if the resume flag
       is set, or the entry is freed and its walk credit returns.
     - Does not occur.

7.3 One page
------------

Two accesses to one link never overlap, because a page with a
read-modify-write in flight is locked until its write. Requests of the
connection that owns a page reach it in the engine's order, so only a
refetch-done, which carries no connection, meets them in a free order.
The outcomes are listed below.

.. list-table:: Requests on one page
   :header-rows: 1

   * - Requests
     - Outcome
   * - APPEND, EXTEND, REFETCH or ABORT and a walk of the same chain
     - Ordered. The request waits while the walk runs (section 7.2).
   * - Refetch-done and REFETCH
     - Order free. With the refetch-done first, the refetch ends and the
       REFETCH starts a new one and sends a request. With the REFETCH
       first, it finds the refetch in flight and sends nothing, and the
       refetch-done then ends it.
   * - Refetch-done and a walk that covers the page
     - Order free. With the walk first, the page is held and the
       refetch-done releases it. With the refetch-done first, the walk
       releases it. The page is released once in both orders.
   * - Refetch-done and a walk that stops on the page
     - Order free. The walk stops, and the refetch ends.
   * - Refetch-done and an EXTEND of a tail that is the head
     - Order free. The EXTEND reads and writes back the link, so both
       changes are kept.
   * - Refetch-done and an APPEND that links behind the page
     - Order free. The APPEND reads and writes back the link, so both
       changes are kept.
   * - Refetch-done for a page without a refetch in flight
     - Counted in ``ERRORS``, with no other effect.
   * - APPEND of a page that is still in a chain or still held
     - Not allowed. The buffer manager appends a page only after its
       release, and the block does not check this.

7.4 One wheel word
------------------

Inserts, their spill probes and the scan run on one sequencer, so they
never work on one wheel word at once. The order between inserts from
different engines is free. It decides which insert takes the last free
entry of a bucket and which one spills, so ``SPILLS`` depends on it. An
insert never targets a bucket at or before ``scan``.

7.5 One flow-table word
-----------------------

Two connections that differ only in ``conn[2]`` share a flow-table word.
The write-back bypass takes the whole word, so events of the two in
consecutive slots keep both updates.

7.6 Outputs, counters and configuration
---------------------------------------

The remaining meetings are listed below.

.. list-table:: Other meetings
   :header-rows: 1

   * - Requests
     - Outcome
   * - Retransmit requests of one connection
     - In the order of the engine's requests.
   * - Retransmit requests of different connections
     - Order free.
   * - Releases of one walk
     - In chain order.
   * - Releases of different walks and of refetch-done
     - Order free.
   * - A counter read and an event that the counter counts
     - Order free. The value is taken when the request reaches the core.
   * - A configuration write and events in flight
     - Order free as to the first event that sees the new value.
   * - A counter read and a core reset
     - A read that starts during reset or initialization completes with
       ``pslverr``.

8. Points left open
===================

The block specification does not yet settle the points below, so the
testbench leaves them unchecked.

#. Whether an output keeps valid and payload until its transfer.
#. Whether ``CTRL.enable`` clear also holds ``rfd_ready`` low.
#. Whether a non-zero RTO is stored by an event that does not restart
   the timer.
#. What a TX does beyond counting when its ``tail`` does not match, and
   what ``tail`` means on a connection without a chain.
#. The ``retry`` value of a retransmit request with ``abort`` set.
#. When the walk credit of an expiry check, of an ACK without a chain,
   and of a WALK or ABORT that merges into an entry returns.
#. A WALK or ABORT that meets a stopped entry whose chain is empty.
#. An EXTEND that meets a stopped entry whose head is the tail, while
   the record still holds an older head.
#. Whether a re-insert of a check that is not due sets ``pending`` and
   ``entry_time`` again.
#. An ACK that covers the tail page while a TX extending that page is
   still queued.
#. An APPEND that meets an empty stopped entry with ``flush`` set, such
   as a reused connection after a close or an abort.
#. Events accepted between the end of initialization and the arrival of
   the re-sent configuration.
#. A counter read that waits while the core reset asserts.
#. The level of ``pready`` during an APB reset, and the first access
   after it.
#. Whether an APB reset is also required after scan mode.
#. Writes to read-only registers, reserved bits, and counter width and
   wrap.
#. When a new ``TICK`` value takes effect, and a configuration write
   while a transfer is in flight.
#. An insert that waits near the scanner while the scanner waits on the
   engine that holds it.
