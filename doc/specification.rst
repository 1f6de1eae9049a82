=======================================
Quirpon-RTS block specification
=======================================

Quirpon-RTS is the retransmission timer and buffer-release scheduler of a
400 GbE TCP offload NIC. One block tracks 2,048 connections. It keeps a
timer record for each connection, a 1,024-bucket timing wheel, and a chain
of transmit pages for each connection. It issues retransmit requests when
a timer expires and returns fully acknowledged pages to the buffer manager.
The NIC carries eight instances for 16,384 connections.

The block is one flat level, ``quirpon_rts``, in ASAP7 at 900 MHz. It
contains four flow-table engines with one 256x128 macro each, four 256x64
timing-wheel macros and two 2048x39 page-link macros.

1. Data flow
============

Events enter on the west edge and results leave on the east edge.

1. Ingress registers the TX, ACK and refetch-done streams at the pins. TX
   and ACK events go to the queue of bank ``conn[1:0]``. Refetch-done goes
   to the page-chain unit.
2. Each bank arbiter grants one request per engine slot from the bank's TX
   queue, ACK queue, expiry check and chain result.
3. Each flow-table engine runs a read-modify-write of the record and sends
   wheel inserts and page-chain requests.
4. The wheel unit inserts entries and, once per tick, scans one bucket and
   sends due entries to the bank arbiters as expiry checks.
5. The page-chain unit appends pages, walks chains on ACK, marks refetches
   and issues retransmit requests and page releases.
6. Egress registers retransmit requests and page releases at the east pins.

2. Ports
========

Every input is registered in the first flop after its pin, and every
output, ready included, is driven straight from a flop. A transfer takes
place on a rising edge of ``clk`` at which valid and ready are both high.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``tx_valid``, ``tx_ready``, ``tx_data``
     - in, out, in
     - 1, 1, 74
     - clk
     - TX arm events
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 45
     - clk
     - ACK events
   * - ``rfd_valid``, ``rfd_ready``, ``rfd_page``
     - in, out, in
     - 1, 1, 12
     - clk
     - refetch-done returns
   * - ``rtx_valid``, ``rtx_ready``, ``rtx_data``
     - out, in, out
     - 1, 1, 28
     - clk
     - retransmit requests
   * - ``rel_valid``, ``rel_ready``, ``rel_page``
     - out, in, out
     - 1, 1, 12
     - clk
     - page releases to the buffer manager
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - APB3 request
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 response
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk, pclk
     - scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

2.1 Field layouts
-----------------

The tables below give each data bus from bit 0 upward.

.. list-table:: ``tx_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``conn``
     - connection
   * - 22:11
     - ``page``
     - page that holds the data sent
   * - 46:23
     - ``end_seq``
     - sequence number after the last byte sent in ``page``
   * - 58:47
     - ``rto_ticks``
     - retransmission timeout in ticks, 0 keeps the stored value
   * - 59
     - ``append``
     - ``page`` is a new page at the tail of the chain
   * - 60
     - ``cancel``
     - disarm the timer, nothing else
   * - 72:61
     - ``tail``
     - tail page as the sender sees it, checked on every append
   * - 73
     - ``restart``
     - restart the timer even if it is armed

.. list-table:: ``ack_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``conn``
     - connection
   * - 34:11
     - ``seq``
     - cumulative acknowledged sequence
   * - 42:35
     - ``rto``
     - retransmission timeout in units of 16 ticks, 0 keeps the stored value
   * - 43
     - ``new_data``
     - the ACK acknowledges new data, so it restarts the timer
   * - 44
     - ``close``
     - the connection is closed, so every page is released and the timer disarmed

.. list-table:: ``rtx_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``conn``
     - connection
   * - 22:11
     - ``page``
     - head page, to be fetched again and retransmitted
   * - 26:23
     - ``retry``
     - retry count after this expiry
   * - 27
     - ``abort``
     - the retry limit was reached and the connection is aborted

3. Timers
=========

3.1 Ticks and deadlines
-----------------------

A free-running tick counter ``now`` (13 bits) advances once every
``TICK_PERIOD`` core cycles. Every deadline is a 13-bit tick. A deadline
``d`` is due at tick ``now`` when ``(now - d) mod 8192 < 4096``. Tick ``a``
is before tick ``b`` when ``(a - b) mod 8192 >= 4096``.

RTO is kept in units of 16 ticks in 8 bits. A TX event's ``rto_ticks`` is
rounded up to whole units. Every RTO is clamped to at least 64 units (1,024
ticks, the smallest RTO) and at most 255 units (4,080 ticks, the cap). A
stored RTO of 0 (after initialization) is read as 64. A restart at tick
``now`` sets the deadline ``now + 16 * rto``.

3.2 Timer record
----------------

Each flow-table bank holds the 512 connections with ``conn[1:0]`` equal to
its number. The word address is ``conn[10:3]``, and ``conn[2]`` selects the
low (0) or high (1) 64-bit half of the 128-bit word.

.. list-table:: Timer record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``armed``
     - the timer runs
   * - 3:1
     - ``gen``
     - generation of the current wheel entry, never 0 once used
   * - 16:4
     - ``deadline``
     - deadline tick
   * - 17
     - ``pending``
     - a current wheel entry exists
   * - 25:18
     - ``entry_time``
     - tick of the current entry in units of 32 ticks, rounded up
   * - 33:26
     - ``rto``
     - RTO in units of 16 ticks
   * - 37:34
     - ``retry``
     - retry count
   * - 49:38
     - ``head``
     - head page of the chain
   * - 61:50
     - ``tail``
     - tail page of the chain
   * - 62
     - ``chain_valid``
     - the chain holds at least one page
   * - 63
     - reserved
     - written 0

3.3 Timer rules
---------------

At most one current wheel entry exists for each connection, tracked by
``pending``. An entry is current when its generation equals the record's
``gen`` and ``pending`` is set. The generation increments skip 0, because
0 marks an empty wheel entry.

* A *restart* at deadline ``D`` sets ``armed``, ``deadline = D`` and
  ``retry = 0``. It inserts a new entry only if ``pending`` is clear or
  ``D`` is before ``32 * entry_time``. An insert increments ``gen``, sets
  ``pending`` and sets ``entry_time = ceil(D / 32) mod 256``.
* A TX event restarts the timer if the timer is disarmed or ``restart`` is
  set. An ACK event restarts it if the timer is armed and ``new_data`` is
  set. A TX event with ``cancel`` set only clears ``armed``.
* An expiry check of generation ``g``:

  - is *stale* and dropped when ``g`` differs from ``gen`` or ``pending``
    is clear;
  - otherwise clears ``pending``, and is dropped (lazy cancel) if
    ``armed`` is clear;
  - otherwise, if ``deadline`` is not due, re-inserts an entry at
    ``deadline`` with the same generation;
  - otherwise is a *real expiry*.

* A real expiry with ``chain_valid`` clear disarms the timer and issues
  nothing.
* A real expiry with ``retry`` equal to the retry limit is an *abort*. The
  timer is disarmed, ``retry`` is cleared, and the page-chain unit issues a
  retransmit request with ``abort`` set and flushes the chain.
* Any other real expiry increments ``retry``, doubles ``rto`` up to the
  cap, sets ``deadline = now + 16 * rto``, inserts an entry with an
  incremented generation, and sends a refetch of the head page.

4. Timing wheel
===============

Bucket ``b`` is word ``b[9:2]`` of wheel bank ``b[1:0]``, so consecutive
buckets lie in different banks. A word holds four 16-bit entries.

.. list-table:: Wheel entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``conn``
     - connection
   * - 13:11
     - ``gen``
     - generation, 0 for an empty entry
   * - 15:14
     - ``rounds``
     - full wheel turns left before the entry is due

The wheel unit holds one sequencer for inserts and the scan, so the
scanner and an insert never work on one word at once, and no insert
needs a bypass. The scanner keeps ``scan``, the last tick it has scanned.
When ``scan`` differs from ``now`` and its output buffer is empty, it
scans bucket ``(scan + 1) mod 1024``. Entries with ``rounds`` of 0 are
removed and sent as expiry checks, the others have ``rounds``
decremented, and the word is written back. Then ``scan`` increments.

An insert for deadline ``D`` targets tick ``T = D``, or ``scan + 1`` when
``D`` is not after ``scan``. Its bucket is ``T mod 1024`` and its rounds
are ``min(3, (T - scan - 1) >> 10)``. If the bucket is full, the insert
spills forward to ``T + 1`` up to ``T + 4`` (S = 4). If those are full it
spills backward to ``T - 1``, ``T - 2`` and so on while the target is
after ``scan``. An entry placed early fires early and is re-inserted by
its engine. When no bucket is free the insert waits for the next scan.

The lateness bound is 8 ticks: 4 ticks of forward spill and up to 4 ticks
of scanner and arbiter delay, which the wheel-rate budget of section 9
keeps. The RTO cap of 4,080 ticks plus this bound stays below 4,096.

5. Page chains
==============

Pages 0 to 2,047 lie in link bank 0 and pages 2,048 to 4,095 in link bank
1, at address ``page[10:0]``.

.. list-table:: Page link
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``next``
     - next page of the chain, valid unless the page is the tail
   * - 35:12
     - ``end_seq``
     - sequence after the page's last byte sent
   * - 36
     - ``refetch``
     - a refetch of the page is in flight
   * - 37
     - ``held``
     - the page has left its chain and waits for refetch-done
   * - 38
     - reserved
     - written 0

A sequence ``a`` covers ``b`` when ``(a - b) mod 2^24 < 2^23``.

5.1 Requests
------------

Each engine sends its page-chain requests through its own in-order queue.

.. list-table:: Page-chain requests
   :header-rows: 1

   * - Request
     - Sent for
     - Fields used
   * - APPEND
     - TX with ``append``
     - ``conn``, ``page``, ``prev`` (old tail), ``prev_valid``, ``seq`` (end)
   * - EXTEND
     - TX without ``append`` on the tail page
     - ``conn``, ``page`` (tail), ``seq`` (end), ``flag`` (tail is head)
   * - WALK
     - ACK with a chain, or ``close``
     - ``conn``, ``page`` (head), ``prev`` (tail), ``seq``, ``flag`` (flush)
   * - CLOSE
     - every chain result
     - ``conn``
   * - REFETCH
     - real expiry
     - ``conn``, ``page`` (head), ``retry``
   * - ABORT
     - abort
     - ``conn``, ``page`` (head), ``prev`` (tail), ``retry``, ``flag`` (chain valid)

5.2 Walk table
--------------

The walk table has eight entries, two reserved for each engine. An entry
holds ``conn``, ``head``, ``tail``, ``seq``, ``flush``, ``empty``, a state
(WALKING or STOPPED), the count of chain results not yet closed (0 or 1),
and a resume flag.

* A WALK or ABORT whose connection has an entry merges into it: ``seq``
  becomes the later of the two, ``flush`` is ORed, and ``tail`` is taken
  from the request. A STOPPED entry resumes from its ``head`` at once if
  no result is open, else it sets the resume flag.
* Otherwise the request allocates one of its engine's entries.
* A walk step reads the head link. The page is covered if ``flush`` is
  set or ``seq`` covers its ``end_seq``. A covered page with ``refetch``
  clear is released. A covered page with ``refetch`` set gets ``held`` set
  and stays out until its refetch-done. If the covered page is the tail,
  the chain is empty and the walk stops. Otherwise ``head`` becomes
  ``next`` and the walk continues. An uncovered page stops the walk.
* A stopped walk sends one chain result (``conn``, ``head``, ``tail``,
  ``empty``) to the arbiter of bank ``conn[1:0]``.
* CLOSE clears the open result. If the resume flag is set, the walk
  resumes, else the entry is freed and its engine's walk credit returns.

An APPEND, EXTEND, REFETCH or ABORT whose connection has a WALKING entry
waits until the entry stops. Against a stopped entry:

* APPEND with an empty entry writes only its own link, makes the page the
  entry's head and tail, and sets the resume flag (or resumes at once).
  APPEND with a non-empty entry links behind ``prev`` as usual and sets
  the entry's tail.
* EXTEND of a page that the walk released is an error and is ignored.
* REFETCH and ABORT use the entry's head. REFETCH with an empty entry
  issues nothing.

5.3 Operations on links
-----------------------

* APPEND writes the new link (``end_seq``, all flags clear). With
  ``prev_valid`` it then reads ``prev`` and writes it back with ``next``
  set to the new page.
* EXTEND writes ``end_seq`` of the tail. A tail that is not the head has
  no refetch, so it is written blind; a tail that is the head is read and
  written back.
* REFETCH reads the head link. If ``refetch`` is clear it sets it and
  issues the retransmit request. If it is set, nothing is issued.
* ABORT issues the retransmit request with ``abort`` set, sets no
  ``refetch``, and flushes the chain as a WALK with ``flush``.
* Refetch-done reads the page link. If ``refetch`` is clear it counts an
  error and does nothing else. Otherwise it clears ``refetch`` and, if
  ``held`` is set, releases the page.
* Two accesses to one link never overlap: a page with a read-modify-write
  in flight is locked until its write.

5.4 Chain results at the engine
-------------------------------

On a chain result the engine sends CLOSE and then:

* with ``empty`` clear, sets ``head`` to the result's head;
* with ``empty`` set and the result's tail equal to the record's tail,
  clears ``chain_valid`` and ``armed``;
* with ``empty`` set and another tail, changes nothing, because an append
  arrived after the walk and a further result will carry the new head.

6. Engines and arbiters
=======================

6.1 Engine pipeline
-------------------

Each engine runs a read-modify-write of one 128-bit word per event.

.. list-table:: Engine stages
   :header-rows: 1

   * - Stage
     - Work
   * - R
     - grant, and read of the word at the macro
   * - D
     - read data registered
   * - C
     - bypass merge, compare and next state, registered in the write-back register
   * - W
     - write of the word on the next edge

The next event's read is issued on the edge that fills the write-back
register, one edge before the write. Reads fall on one phase and writes on
the other, so an engine takes one event every two cycles. The write-back
register still holds the last word written when the next event is in C.
If the word addresses match, the whole 128-bit word is taken from it,
because the other record of the word may also have changed. A read is
issued on any edge that carries no write.

An uncontended ACK commits its record six cycles after it is accepted at
the pin: pin register, bank queue, grant and read, read register, compare,
write. The RTL asserts this bound.

6.2 Bank arbiter
----------------

Each arbiter sees four sources: the chain-result FIFO, the expiry check,
the ACK queue and the TX queue of its bank. It grants at most one per
engine slot, and only when the engine has room for the request's outputs
and, for an ACK or an abort, a walk credit.

* In the base revision a chain result wins, then an expiry check, then ACK
  and TX in turn.
* An expiry check and an ACK of the same connection are ordered the same
  way in the base revision: the check is served first.

7. Initialization and reset
===========================

``rst_n`` and ``presetn`` assert asynchronously and release through a
two-stage synchronizer in their own domain. Every other register resets
synchronously. The three input ready flops are cleared asynchronously by
the raw ``rst_n`` and are not scanned.

After the core reset releases, the initialization sequence writes zero to
every word of all ten macros, the banks in parallel, in 2,048 cycles.
Every input ready stays low and the scanner stays stopped until it ends.

* A core reset alone clears the core and its counters, and the APB side
  keeps running. Accesses to core-side state complete with ``pslverr``
  until initialization ends, and then the APB side sends every
  configuration register again.
* An APB reset alone returns the configuration registers to their reset
  values and sends them to the core. The core keeps running.
* A core reset is required after scan mode.

8. Registers
============

The registers sit in the ``pclk`` domain. ``paddr[1:0]`` must be 0.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``: events are accepted and the scanner runs
   * - 0x004
     - ``TICK``
     - RW
     - 0x80
     - bits 15:0 tick period in core cycles, values below 16 act as 16
   * - 0x008
     - ``RETRY_LIMIT``
     - RW
     - 0x7
     - bits 3:0 retry limit
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 core ready, bit 1 configuration transfer in flight
   * - 0x010
     - ``EVENTS``
     - RO
     - 0
     - TX and ACK events accepted
   * - 0x014
     - ``EXPIRIES``
     - RO
     - 0
     - real expiries, aborts included
   * - 0x018
     - ``STALE``
     - RO
     - 0
     - expiry checks dropped as stale or cancelled
   * - 0x01C
     - ``SPILLS``
     - RO
     - 0
     - wheel inserts placed outside their first bucket
   * - 0x020
     - ``ERRORS``
     - RO
     - 0
     - tail mismatches, bad extends and refetch-done without refetch
   * - 0x024
     - ``RELEASES``
     - RO
     - 0
     - pages released
   * - 0x028
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits for bus checks

Configuration crosses to ``clk`` by a request and acknowledge handshake
with held data. A counter read asks the core for the counter by the same
handshake, and ``pready`` stays low until it returns. An unmapped or
misaligned address completes with ``pslverr``.

9. Clock gating
===============

Six coarse clock gates sit near the clock root: one for each engine with
its flow-table macro, one for the page-chain unit and one for the wheel
unit. The tick counter, ingress, egress, the arbiters and the registers
are not gated. Each gate's enable flop sits beside its gate. Its input is
the OR of every request source of its unit, each taken one cycle before
the request reaches the unit, and of the unit's busy state, which covers
its pipeline, its pending writes and its output registers.

* An engine's sources are its bank queues and the ingress registers that
  feed them, its expiry check and its chain results.
* The page-chain unit's sources are the engines' requests and
  refetch-done.
* The wheel unit's sources are the engines' inserts and the tick.

A gated unit presents ready only while its gate is open. Every gate is
forced open during reset and initialization and while ``scan_mode`` is
set.
