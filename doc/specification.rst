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
   and ACK events go to the queue of bank ``conn[1:0]``, which holds four
   events. An event moves from its pin register to the queue only while
   the queue holds fewer than four. Refetch-done goes to the page-chain
   unit.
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
An output holds its valid and data until the transfer. While
``CTRL.enable`` is clear, all three input readies are low. The ports are
listed below.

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
``TICK_PERIOD`` core cycles. ``TICK_PERIOD`` is the value of the ``TICK``
register raised to the least period of the revision, which is 16 cycles
in the base and ECO revisions and 32 cycles in the metal revision
(section 6.3). Every deadline is a 13-bit tick. A deadline
``d`` is due at tick ``now`` when ``(now - d) mod 8192 < 4096``. Tick ``a``
is before tick ``b`` when ``(a - b) mod 8192 >= 4096``.

RTO is kept in units of 16 ticks in 8 bits. A TX event's ``rto_ticks`` is
rounded up to whole units. Every RTO is clamped to at least 64 units (1,024
ticks, the smallest RTO) and at most 255 units (4,080 ticks, the cap). A
stored RTO of 0 (after initialization) is read as 64. A non-zero RTO
field of any TX or ACK event is stored, whether or not the event restarts
the timer, and the restart uses the new value. A restart at tick ``now``
sets the deadline ``now + 16 * rto``. Every rule of an event uses the
value of ``now`` at the edge that grants the event to its engine. The ``tail`` field of a TX event is
ignored when the chain is not valid.

3.2 Timer record
----------------

Each flow-table bank holds the 512 connections with ``conn[1:0]`` equal to
its number. The word address is ``conn[10:3]``, and ``conn[2]`` selects the
low (0) or high (1) 64-bit half of the 128-bit word. Each record has the
layout below.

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
   * - 24:18
     - ``entry_time``
     - tick of the current entry in units of 64 ticks, rounded up
   * - 25
     - ``head_refetch``
     - a refetch of the head page may be in flight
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
     - ``acked``
     - the chain holds one page, and every byte sent in it has been
       acknowledged

3.3 Timer rules
---------------

At most one current wheel entry exists for each connection, tracked by
``pending``. An entry is current when its generation equals the record's
``gen`` and ``pending`` is set. The generation increments skip 0, because
0 marks an empty wheel entry.

* A *restart* at deadline ``D`` sets ``armed``, ``deadline = D`` and
  ``retry = 0``. It inserts a new entry only if ``pending`` is clear, or
  ``(entry_time - ceil(D / 64)) mod 128`` lies between 1 and 63. An
  insert increments ``gen``, sets ``pending`` and sets ``entry_time =
  ceil(D / 64) mod 128``. Units are compared because the record holds the
  entry's tick only to within 64 ticks: a finer compare inserts again
  whenever a deadline returns into the unit of the current entry, and two
  alternating RTO values then fill the wheel. A restart that moves the
  deadline earlier inside the entry's unit therefore inserts nothing, and
  its expiry can come up to 63 ticks late.
* A TX event restarts the timer if the timer is disarmed or ``restart`` is
  set. An ACK event restarts it if the timer is armed and ``new_data`` is
  set. A TX event with ``cancel`` set only clears ``armed``.
* A TX event with ``append`` sets ``tail`` to ``page``, and with
  ``chain_valid`` clear it also sets ``head`` and ``chain_valid``. Its
  APPEND carries ``prev = tail`` and ``prev_valid = chain_valid``. A
  ``tail`` field that differs from the record's tail of a valid chain is
  counted as an error, and the event is still applied. A TX event without
  ``append`` sends EXTEND only if the chain is valid and ``page`` equals
  the tail; otherwise it is counted as an error and sends nothing.
* ``acked`` is set by a chain result with ``covered`` set, and cleared by
  every TX event that sends APPEND or EXTEND. A TX event with ``append``
  while ``acked`` is set replaces the chain: its APPEND carries ``flag``
  set, ``head`` and ``tail`` both become ``page``, and the page-chain unit
  retires the old page. Without this rule the record's head would stay on
  an acknowledged page, and an expiry would retransmit it.
* An ACK event sends a WALK only if ``chain_valid`` is set and either
  ``acked`` is clear or ``close`` is set. ``flush`` is set by ``close``. An ACK with ``close`` disarms the timer and clears
  ``retry``, and ``close`` wins over ``new_data``.
* An expiry check of generation ``g``:

  - is *stale* and dropped when ``g`` differs from ``gen`` or ``pending``
    is clear.
  - otherwise clears ``pending``, and is dropped (lazy cancel) if
    ``armed`` is clear.
  - otherwise, if ``deadline`` is not due, re-inserts an entry at
    ``deadline`` with the same generation, and sets ``pending`` and
    ``entry_time = ceil(deadline / 64) mod 128`` again.
  - otherwise is a *real expiry*.

* A real expiry with ``chain_valid`` clear disarms the timer and issues
  nothing, and is never an abort.
* A real expiry with ``retry`` equal to or above the retry limit is an
  *abort*. The timer is disarmed, ``retry`` is cleared, and the page-chain
  unit issues a retransmit request with ``abort`` set, carrying the retry
  count at the expiry, and flushes the chain.
* Any other real expiry increments ``retry``, doubles ``rto`` up to the
  cap, sets ``deadline = now + 16 * rto``, inserts an entry with an
  incremented generation, and sends a refetch of the head page.
* ``head_refetch`` is set by every REFETCH that the engine sends, and
  cleared whenever ``head`` changes or the chain becomes empty. Refetch-done
  does not reach the engine, so the bit may stay set after the refetch has
  ended, which only costs an extra read. An EXTEND carries ``flag`` set, and
  is then a read-modify-write, only when the tail is the head and
  ``head_refetch`` is set. Every other EXTEND is a blind write, because no
  other page of a chain can have ``refetch`` set. This keeps the common
  EXTEND at one link access.

4. Timing wheel
===============

Bucket ``b`` is word ``b[9:2]`` of wheel bank ``b[1:0]``, so consecutive
buckets lie in different banks. A word holds four 16-bit entries, each
laid out as below.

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
needs a bypass. The sequencer holds one insert, taken from the engines'
insert queues in round robin. A scan goes before the held insert, and an
insert that has started runs to its placement.

The scanner keeps ``scan``, the last tick it has scanned. Its output
buffer is four due slots and one check register for each bank. A due
slot moves to the check register of its bank when that register is
empty, and the check register is offered to the bank arbiter. When
``scan`` differs from ``now`` and every due slot and check register is
empty, the scanner scans bucket ``(scan + 1) mod 1024``. Entries with
``rounds`` of 0 are removed and placed in the due slots, the others have
``rounds`` decremented, and the word is written back. Then ``scan``
increments.

An insert for deadline ``D`` targets tick ``T = D``, or ``scan + 1`` when
``D`` is not after ``scan``. An entry placed at tick ``t`` goes to bucket
``t mod 1024`` with ``rounds`` of ``min(3, (t - scan - 1) >> 10)``. One
read of the four banks gives four consecutive buckets. The insert takes
the first free entry in the order below, and only ticks after ``scan``
are used.

#. ``T`` to ``T + 3``, upward.
#. ``T + 4``, then ``T - 1`` to ``T - 3``, downward.
#. ``T - 4`` downward to the later of ``scan + 1`` and ``T - 1023``.
#. ``T + 5`` upward to ``scan + 1024``.

The insert spills forward up to ``T + 4`` (S = 4) before it spills
backward. An entry placed early fires early and is re-inserted by its
engine. The order covers every bucket, so an insert waits only when all
4,096 entries are in use, which the stale-entry bound of section 13.1
rules out. An insert that finds no free entry stays in the sequencer and
tries again after ``scan`` has changed. An insert beyond ``T + 4`` lies
outside the lateness bound, which therefore holds only while the
wheel-rate budget holds.

The lateness bound is 8 ticks: 4 ticks of forward spill and up to 4 ticks
of scanner and arbiter delay, which the wheel-rate budget of section 10
keeps. A restart that moves the deadline earlier inside the 64-tick unit
of the current entry adds up to 63 ticks (section 3.3), and one while the
wheel is crowded more (section 13.1). A check that comes up to 4,095
ticks late still reads as due, and one that comes early by up to the RTO
cap of 4,080 ticks reads as not due, so neither aliases.

4.1 Zone search
---------------

Groups 3 and 4 are searched by zone, not bucket by bucket. A zone is 16
consecutive buckets (``bucket[9:4]``), and the sequencer keeps the number
of free entries in each of the 64 zones, 64 after initialization. A
placement takes 1 from its zone's count, and a scan adds the entries
that it removes. The zone of ``scan`` holds both the nearest ticks of
group 3, after ``scan``, and the farthest of group 4, up to ``scan``, so
the sequencer also keeps the count of this far part. Each count changes
on the edge after the placement or scan.

When the first two groups hold no free entry, the sequencer picks a zone
in one cycle and reads its aligned groups of four buckets, each one word address
in all four banks, in the search direction.

* Group 3 takes the zone of ``T - 4``, read downward from the group of
  ``T - 4``, and then the nearest lower zone with free entries, read
  downward from its top, down to the zone of its last tick.
* Group 4 takes the zone of ``T + 5``, read upward from the group of
  ``T + 5``, and then the nearest higher zone with free entries, read
  upward from its bottom, up to the zone of ``scan + 1024``.
* In the zone of ``scan`` only the part that the group reaches there
  counts: the part after ``scan`` for group 3, the part up to ``scan`` for
  the end of group 4.

A zone so picked holds a free entry of its group, with one exception.
The zone of ``T - 4`` may have free entries only above ``T + 4``, which
belong to the other end of the order. It is then read down to its bottom,
at most two groups, found full, and the pick goes on below it. The
placement therefore follows the bucket order above exactly. The first
group is not read when the zones that hold ``T`` to ``T + 3`` have no
free entry, and the second is not read either when those of ``T - 3`` to
``T + 4`` have none.

The sequencer's operations take the cycles below, counted from the cycle
in which it starts them. The RTL asserts the longest insert.

====================================================  ==========
Operation                                             Cycles
====================================================  ==========
Scan of one bucket                                    4
Insert placed in ``T`` to ``T + 3``                   4
Insert placed in the second group                     5 or 7
Insert placed after a zone pick, by groups read       6 to 20
Longest insert                                        28
====================================================  ==========

5. Page chains
==============

Pages 0 to 2,047 lie in link bank 0 and pages 2,048 to 4,095 in link bank
1, at address ``page[10:0]``. Each link has the layout below.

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
The requests are listed below.

.. list-table:: Page-chain requests
   :header-rows: 1

   * - Request
     - Sent for
     - Fields used
   * - APPEND
     - TX with ``append``
     - ``conn``, ``page``, ``prev`` (old tail), ``prev_valid``, ``seq`` (end), ``flag`` (retire ``prev``)
   * - EXTEND
     - TX without ``append`` on the tail page
     - ``conn``, ``page`` (tail), ``seq`` (end), ``flag`` (read-modify-write)
   * - WALK
     - ACK with a chain, with ``flush`` set by ``close``
     - ``conn``, ``page`` (head), ``prev`` (tail), ``seq``, ``flag`` (flush)
   * - CLOSE
     - every chain result
     - ``conn``
   * - REFETCH
     - real expiry
     - ``conn``, ``page`` (head), ``retry``
   * - ABORT
     - abort
     - ``conn``, ``page`` (head), ``prev`` (tail), ``retry``

5.2 Walk table
--------------

The walk table has twelve entries, three for each engine. Entry ``s`` of
engine ``e`` is the engine's walk slot ``s``, so both sides name a walk
the same way. An entry holds ``conn``, ``head``, ``tail``, ``seq``, ``flush``, ``empty``, a state
(WALKING or STOPPED), the count of chain results not yet closed (0 or 1),
and a resume flag.

* A WALK or ABORT whose connection has an entry merges into it: ``seq``
  becomes the later of the two (an entry without a sequence takes the
  request's), ``flush`` is ORed, and ``tail`` is taken from the request.
  A STOPPED entry that is not empty resumes from its ``head`` at once if
  no result is open, else it sets the resume flag. A STOPPED entry that is
  empty does not resume, because its head has been released. A merge
  that lands while a walk step is in flight takes effect after that step.
  If the step stops the walk and leaves the entry not empty, the entry
  sets the resume flag, which can send one extra chain result.
* Otherwise the request allocates the entry of the slot that it names.
* Each engine keeps its three walk slots, each with a valid bit and a
  connection. A WALK or ABORT of a connection that holds a slot names that
  slot and merges. Any other WALK or ABORT takes a free slot. The arbiter
  grants an ACK or an expiry check only while the engine has a free slot.
  A slot is freed when the page-chain unit frees its entry, which it
  signals to the engine with the slot's number.
* A walk step reads the head link. The page is covered if ``flush`` is
  set or ``seq`` covers its ``end_seq``. A page that is not covered stops
  the walk. A covered tail with ``flush`` clear also stops the walk, with
  ``covered`` set in the result, and stays in the chain, because a TX
  event may still add data to it. Any other covered page leaves the chain.
  It is released if its ``refetch`` is clear, and otherwise gets ``held``
  set and waits for its refetch-done. If it was the tail, the chain is
  empty and the walk stops. Otherwise ``head`` becomes ``next`` and the
  walk continues.
* A stopped walk sends one chain result (``conn``, ``head``, ``tail``,
  ``empty``, ``covered``) to the arbiter of bank ``conn[1:0]``.
* CLOSE clears the open result. If the resume flag is set, the walk
  resumes, else the entry is freed and the unit pulses ``slot_free`` for
  the slot one cycle later.
* The engine frees its slot on that pulse, unless it has sent a WALK or
  ABORT to the slot since its last CLOSE to it. Such a request reaches the
  unit after the CLOSE and takes the entry again, so the slot stays in use
  until the next result is closed.

An APPEND, EXTEND, REFETCH or ABORT whose connection has a WALKING entry
waits until the entry stops. Against a stopped entry:

* APPEND with an empty entry writes only its own link, makes the page the
  entry's head and tail, and clears ``empty`` and ``flush``. The entry
  then sends a chain result with the new head without a walk step, at once
  if no result is open and otherwise after the CLOSE. The next merge takes
  its ``seq`` from the request. APPEND with an entry that is not empty
  links behind ``prev`` as usual and sets the entry's tail.
* EXTEND of the entry's head reads and writes back the link, because the
  head may carry ``refetch`` while the record still shows an older head.
  EXTEND of a page that a flush released or holds is an error and is
  ignored.
* REFETCH uses the entry's head, and issues nothing if the entry is
  empty. ABORT uses the entry's head. Against an empty entry, whose head
  has been released, it reports the request's page in its retransmit
  request with ``abort`` set and reads no link.

5.3 Operations on links
-----------------------

* APPEND writes the new link (``end_seq``, all flags clear). With
  ``prev_valid`` it then reads ``prev`` and writes it back with ``next``
  set to the new page. With ``flag`` set it reads ``prev`` instead and
  retires it: the page is released if its ``refetch`` is clear, and
  otherwise gets ``held`` set and waits for its refetch-done.
* EXTEND writes ``end_seq`` of the tail. With ``flag`` clear the link is
  written blind with ``next`` and the flags clear. With ``flag`` set it is
  read and written back, so that ``refetch`` is kept.
* REFETCH reads the head link. If ``refetch`` is clear it sets it and
  issues the retransmit request. If it is set, nothing is issued.
* ABORT issues the retransmit request with ``abort`` set, sets no
  ``refetch``, and flushes the chain as a WALK with ``flush``.
* Refetch-done reads the page link. If ``refetch`` is clear it counts an
  error and does nothing else. Otherwise it clears ``refetch`` and, if
  ``held`` is set, releases the page.
* Two accesses to one link never overlap: a page with a read-modify-write
  in flight is locked until its write.
* Each link bank grants one access per cycle. The executors and
  refetch-done go ahead of the walkers on two cycles of three, and each
  group is served in turn, so no requester waits for ever. The order of
  accesses to different pages is otherwise free.

5.4 Chain results at the engine
-------------------------------

While a connection holds a walk slot, its bank arbiter does not grant
its TX events or its expiry checks, except a check that the second ECO
revision grants from its holding register, which cannot expire and
sends no REFETCH or ABORT (section 6.4). The arbiter also grants an ACK
only after every TX event of its connection that was accepted before it
(section 6.2). A walk therefore covers only data whose TX event has been
served, a chain result reflects every APPEND and EXTEND of the
connection, ``covered`` means that every byte sent has been acknowledged,
and a REFETCH or ABORT never meets a walk entry, so it always names the
record's head. On a chain result the engine sends CLOSE and then:

* with ``empty`` clear, sets ``head`` to the result's head, and with
  ``covered`` set also clears ``armed``, because every byte sent has been
  acknowledged.
* with ``empty`` set and the result's tail equal to the record's tail,
  clears ``chain_valid``, ``armed`` and ``acked``.
* with ``empty`` set and another tail, changes nothing. This cannot occur
  while TX events wait for the walk slot, and the rule is kept so that the
  page-chain unit's append rules of section 5.2 stay complete.

6. Engines and arbiters
=======================

6.1 Engine pipeline
-------------------

Each engine runs a read-modify-write of one 128-bit word per event, in the
four stages below.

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
because the other record of the word may also have changed. The
write-back register cannot change on the edge that ends D, so the address
match is made in D and the merged word is registered at the end of D. The
loop that must close in one cycle is then the C registers, the next-state
logic and the write-back register. A grant falls at least two edges after
the previous grant of its engine, and never on an edge that carries a
write. The engine's ``request_ready`` is low while an event is in D and
while a write is pending, which gives both rules.

An uncontended ACK commits its record six cycles after it is presented at
the pin: pin register, bank queue, grant and read, read register, compare,
write. Counted in edges, an ACK accepted on edge ``t`` is written into the
flow-table macro on edge ``t + 5``. The RTL asserts this bound.

6.2 Bank arbiter
----------------

Each arbiter sees four sources: the chain-result FIFO, the expiry check,
the ACK queue and the TX queue of its bank. It grants at most one per
engine slot, and only when the engine has room for the request's outputs
and, for an ACK or an expiry check, a free walk slot. Room means that
the engine's insert queue (two entries) and page-chain request queue (four
entries) can each take one entry for the event in C and one for the new
event. It holds back a TX event or an expiry check whose connection
holds a walk slot of its engine. An ACK or an expiry check in C counts as
holding a slot for its connection, and it takes the slot as it leaves C
if it sends a WALK or an ABORT.

In every revision a TX event and an ACK of one connection are served in
the order in which the pins accepted them. An ACK is granted only after
every TX event of its connection accepted before it, or on the same
edge, has been granted, and a TX event only after every ACK of its
connection accepted on an earlier edge. Events of different connections
keep their turns. An event that waits in this way holds back the events
behind it in its bank queue, as an ACK at the head that waits for a walk
slot does. Every wait is for an event that comes earlier in the pin
order, in which a TX event comes before an ACK of the same edge, so no
two events wait for each other. Later ACKs of a walking connection therefore wait behind
its held TX event and cannot renew the walk, and the TX event waits only
for the walk in progress and the walks of the ACKs of its connection
accepted before it (interface, section 7.1).

The TX events of a bank leave the ingress in acceptance order, through
the shared TX pin register and skid entry and then the bank's TX queue.
Each ACK slot of the ingress therefore carries a 3-bit TX-ahead count,
the number of TX grants of its bank still due before the youngest TX
event of its connection accepted up to the ACK's edge. This is the
event's position in the bank's TX order, counted from 1 at the queue's
read pointer and followed by the TX pin register and then the skid entry
when they hold an event of the bank. It is 0 when there is no such
event, and it reaches at most 6, for four queue entries, the pin register
and the skid entry.

The count is computed from registers in the first cycle after the ACK's
acceptance edge, and at most one ACK is new in a cycle. The ACK skid
entry loads every accepted ACK, whichever slot the ACK enters, so the
compares read the skid entry and no logic is added behind the input pins.
They take ``conn[10:2]`` against the four TX queue entries of the ACK's
bank and the whole ``conn`` against the TX pin register and skid entry. A
TX event accepted on the ACK's own edge is in the TX pin register or skid
entry by then and counts as earlier, and one accepted later does not. The
count moves with its ACK from the skid entry to the pin register and into
the bank queue. It falls by one on every TX grant of its bank, including
a grant in the ACK's first cycle and one on the edge on which the ACK
enters the queue, and it stays at 0 once there. The registers of the count
are listed below.

==================  =======  ====  =========================================
Register            Copies   Bits  Holds
==================  =======  ====  =========================================
``head_ahead_q``    1        3     count of the ACK in the pin register
``skid_ahead_q``    1        3     count of the ACK in the skid entry
``queue_ahead``     16       3     count of each entry of the four ACK queues
``ack_fresh``       1        1     an ACK was accepted on the last edge
==================  =======  ====  =========================================

The counts have no reset, because each is read only while its slot holds
an ACK. The arbiter sees ``ack_wait``, which is set while the count
of the ACK at its queue head is not zero. It is read from the count
registers through the queue's head mux and enters ``ack_ok`` beside
``walk_credit``:

.. code-block:: text

   ack_ok = ack_valid && walk_credit && !ack_wait

The count adds no cycle to the ACK path, so an uncontended ACK still
commits six cycles after its pin (section 6.1). The RTL asserts that no ACK leaves its queue
with a non-zero count, and that a non-zero count names a TX event of the
ACK's connection.

A TX event needs no count of its own. The TX at the head of a bank queue
is the oldest TX of its bank, so every TX that an ACK of its connection
accepted on an earlier edge counted has been granted, and that ACK's
TX-ahead count is zero. An ACK accepted on the TX's edge or later counts
at least this TX until it is granted. The head TX therefore waits while
an ACK of its connection with a zero count is in the bank's ACK queue,
the ACK pin register or the skid entry. The ACK accepted on the last
edge (``ack_fresh``) is younger than every queued TX and is left out, so
the test reads only the count registers. It compares ``conn[10:2]`` of
the head TX with the four ACK queue entries of the bank, and with the
ACK pin register and skid entry through the head of their own bank. The
arbiter sees the result as ``tx_wait``:

.. code-block:: text

   tx_ok = tx_valid && !tx_held && !tx_wait

The RTL asserts that no TX leaves its queue while ``tx_wait`` is set.

The base and ECO revisions differ only in the grant order of this
arbiter, and the metal revision keeps the ECO revision's order (section
6.3). The second ECO revision replaces the ECO revision's order with a
count of queued ACKs and a holding register (section 6.4). The order of
each is listed below, highest first. An ACK takes its rank only while its
TX-ahead count is zero, and a TX event only while ``tx_wait`` is clear.

=====  ===================  =================================  ==================================
Rank   Base revision        ECO and metal revisions            Second ECO revision
=====  ===================  =================================  ==================================
1      chain result         chain result                       chain result
2      expiry check         ACK at the queue head that         expiry check in the holding
                            restarts or closes the check's     register whose count has loaded
                            connection, once for each check    and is zero, without walk credit
                                                               once it has waited for ACKs
3      ACK and TX in turn   expiry check                       ACK and TX in turn
4                           ACK and TX in turn
=====  ===================  =================================  ==================================

The ranks of the expiry check hold until the bank has granted four
checks in a row. Each arbiter counts its consecutive check grants in a
3-bit register, ``check_streak``, which rises on every check grant up to
4, is cleared by every TX or ACK grant of the bank and does not change on
a chain result. While the count is 4 and a TX or ACK event of the bank
could be granted in the cycle before, the check is masked, and the
event takes the slot, ACK and TX in their turn. The next check then
regains its rank. A bank with events waiting therefore gives at least
one grant in five to an event, however many checks the scanner has to
send (section 13.2). The mask is applied after ``check_ok`` as follows,
with ``event_ok_q`` the register of ``event_ok``.

.. code-block:: text

   event_ok = ack_ok || tx_ok
   check_go = check_ok && !(check_streak == 4 && event_ok_q)

The mask takes the registered term so that the walk-slot compares of
the TX and the ACK at the queue heads do not reach the check's grant,
which selects the engine's request and its SRAM address. If an event grantable in the cycle
before is no longer grantable, because its connection started a walk,
an earlier TX arrived or walk credit ran out, neither it nor the check
is granted in that cycle, and the check goes in the next.

``check_go`` takes the place of ``check_ok`` in the picks of every
revision, so the second ECO revision masks the grant of the check in its
holding register, and a move from ``C`` into ``H`` is not a grant. The
RTL asserts that no check is granted while the count is 4 and an event
could be granted in the cycle before.

In the base revision an expiry check and an ACK of one connection that
wait together are served check first. The check can then find its
deadline due and retransmit the head page, although the ACK behind it
acknowledges new data and restarts the timer one slot later, on the
doubled RTO. The ECO revision removes this spurious retransmission when
the ACK is at the head of the bank's ACK queue.

In the ECO revision the arbiter compares ``check.conn[10:2]`` with
``conn[10:2]`` of the ACK at the head of the bank's ACK queue. The bank
bits need no compare, because the queue and the check register of a bank
carry the same ``conn[1:0]``. If the two are equal, the ACK carries
``new_data`` or ``close``, and the check could be granted, the ACK is
granted in the check's place, whatever the turn between ACK and TX. Both
need a free walk slot, so the ACK can be granted whenever the check
could, unless it waits for an earlier TX event of its connection
(``ack_wait``). The check then waits with it and is not granted, and the
bank's TX events are granted meanwhile, so the order becomes TX, ACK,
check. The TX events ahead of the ACK stay grantable, so the check cannot
deadlock, and it waits for them and for any walks that hold them, while
the scanner waits as it does behind any check. A flop in each arbiter
(``check_yielded``) is set when an ACK is granted in this way and cleared
when the check is granted. While it is set, the check keeps its base
rank, so a check yields to one ACK at most and a stream of ACKs to its
connection cannot hold it back. After its
yield the check goes ahead of every ACK of its bank, because an ACK needs
the same walk credit, and only a TX event can pass it while no credit is
left. The flop is
not cleared when ``check_valid`` falls while the wheel's clock gate is
closed, because the check register keeps its check until the grant.

The rule has two limits, and both revisions behave alike outside them.

* A check meets an ACK only when the ACK is at the head of the bank's
  ACK queue on an edge on which the check could be granted. An ACK that
  waits behind another ACK, or is still in the pin register, does not
  stop the expiry. For example, with an ACK of connection Y at the head
  and a ``new_data`` ACK of X second in a full queue, the check of X is
  granted first, and the spurious retransmission remains.
* A duplicate ACK, with neither ``new_data`` nor ``close``, does not take
  the check's place. It would not stop the expiry anyway. The check is
  granted first and expires, and the duplicate's ``rto`` field and the
  pages that it covers are applied after the expiry. A ``new_data`` ACK
  behind the duplicate is then second in the queue.

A check that has yielded can no longer expire. A ``new_data`` ACK
restarts an armed timer at least 1,024 ticks ahead or finds it disarmed,
and a ``close`` disarms it. Such a check sends no REFETCH or ABORT, so
the arbiter does not hold it for a walk of its connection, and it still
needs walk credit:
``check_ok = check_valid && walk_credit && (!check_held || check_yielded)``.
A REFETCH or ABORT therefore still never meets a walk entry (section
5.4).

The check can be granted in the next engine slot, two cycles after the
ACK. The ACK granted on edge ``t`` loads the write-back register on
``t + 2`` and is written into the macro on ``t + 3``. A check granted on
``t + 2`` reads the old word, and in its D stage the address match takes
the ACK's word from the write-back register (section 6.1). A check
granted later reads the ACK's word from the macro, or from the
write-back register when an event of the same word was granted in
between. The check always reads the record that the ACK left, and the
ECO adds no bypass path. What the check then finds is listed below.

====================================  ============================  ==========================
ACK                                   Record after the ACK          Expiry check
====================================  ============================  ==========================
``close`` set                         disarmed                      dropped (``STALE``)
``new_data`` set, timer armed         deadline ``now + 16 * rto``,  not due, re-inserted at
                                      ``retry`` cleared             the new deadline
``new_data`` set, timer disarmed      disarmed                      dropped (``STALE``)
====================================  ============================  ==========================

A walk that covers every byte sent disarms the timer only with its chain
result. A check granted before that result re-inserts its entry, which
is dropped when it comes due, and a check granted after it is dropped.
The restart normally inserts no entry, because the new deadline lies
after the unit of the pending entry, so the check stays current and
re-inserts it. A late check with an RTO near the cap can put the new
unit more than 64 units ahead, and the restart inserts a new entry, so
the check is stale and dropped. None of these cases sends a retransmit
request.

A yield costs the check one engine slot when walk credit remains after
the ACK. Otherwise the check waits for credit, as any check does. It
never waits for the ACK's walk. The select is arranged so that the
compare adds no gate level to the check paths. ``same_conn`` is computed
from the queue head and the check register beside the walk-slot compare
of ``check_held``, and ``check_go`` enters each pick as its last input:

.. code-block:: text

   yield_check = same_conn && (ack.new_data || ack.close) && !check_yielded
   check_waits = yield_check && ack_wait
   pick_check  = !pick_chain && check_go && !yield_check
   pick_ack    = !pick_chain && (check_go ? (yield_check && !ack_wait) : (ack_ok && (ack_turn || !tx_ok)))
   pick_tx     = !pick_chain && (!check_go || check_waits) && tx_ok && (!ack_turn || !ack_ok)

An ACK granted in the check's place is an event grant and clears
``check_streak``. While the check is masked, the ACK at the head is
granted in its turn, and it sets ``check_yielded`` only if it restarts
or closes the check's connection, as a yield would.

The new paths start at the ACK queue heads, which lie in the west
channel, so the compare of arbiters 2 and 3 crosses flow-table columns A
and B. Their timing is read on the routed ECO database.

The ECO revision is made by a script on the routed base database. The
ECO stage counts the instances that it adds, removes, resizes and moves,
taken from the routed database, and stops with an error when more than
500 are added or moved. Each ``check_yielded`` flop is clocked from the
leaf of its arbiter's ``ack_turn`` flop and joins the scan chain of its
arbiter. The arbiters are ungated units (section 12.2), so no clock gate
lies between the root and the flop, and the flop sees the edge of every
grant that must clear it.

6.3 Metal revision
------------------

The metal revision is the ECO revision with a larger least tick period.
``TICK`` values below 32 act as 32, where the base and ECO revisions
raise values below 16 to 16 (section 8). At a tick of 16 cycles the scan
and the three inserts of the wheel-rate budget fill the tick, and a spill
beyond ``T + 3`` has no room left (section 10.3). In every other respect
the metal revision behaves as the ECO revision, and each rule that this
specification states for the ECO revision holds for it too. Its sign-off
configuration is named ``quirpon_rts-metal``.

In the RTL the change is one constant of the tick counter (``qr_tick``),
whose ``PERIOD_MIN`` becomes 32. The patch applies on top of the ECO
revision's arbiter patch.

The base layers of the ECO revision are committed, so the metal revision
is made by a script on the ECO revision's routed database that changes
only signal wires and their vias. No cell is added, removed, moved or
resized, and the script stops with an error if its edit would do so. The
new logic is taken from the spare cells of section 11.5. The clock tree,
the power grid, the scan chains and every flop stay as they are.

The tick counter ends a tick when the cycle count reaches
``period - 1``, where ``period`` is ``tick_period`` raised to the least
period. ``tick_period`` is held in the flops
``u_config_crossing.destination_data[16:1]``, which drive only their
inverted outputs (QN), and synthesis builds ``period - 1`` from those
outputs in the cone of the flop ``u_tick.last_cycle``. The detect of
``tick_period < 16`` is an AND tree over the inverted bits 4 to 15, and
its output forces the low bits of ``period - 1`` to ones. Bit 4 of
``period - 1`` is a gate of the inverted bit 4, the borrow into bit 4
and a term of the lower bits.

The change is found by synthesizing the metal RTL and editing the ECO
revision's routed netlist until every register, macro and port sees the
new netlist's function. Only ``u_tick.last_cycle`` changes its next
state, and the edit asks for the gates listed below.

=================================  ================================================  =========================
Change                             Function                                          Cells
=================================  ================================================  =========================
Detect input of inverted bit 4     tied high, so the tree detects                    none, a spare tie is
                                   ``tick_period < 32``                              shared
Bit 4 of ``period - 1``            the net that an OA21 of the ECO netlist drove     8 spare gates: 3 NAND2,
                                   gets a new driver, an AO32 into an AO221 and an   2 NAND3 and 3 inverters
                                   inverter; the OA21 stays in place without a load
=================================  ================================================  =========================

No spare gives an AND-OR or OR-AND gate, so the stage writes each gate
of the difference whose function no spare has as gates that spares
give: an AND-OR gate (AO, and AOI with an inverter after it) becomes
NAND gates of its input groups into a NAND, an OR-AND gate (OA, OAI)
becomes NOR gates into a NOR, a group of one input takes an inverter,
and an input that a group names twice is taken once. A net that the
difference gives another driver first loses its old driver's output pin;
the old cell keeps its place and its input wires. The stage stops on a
function that it cannot write so, on a group of more than three inputs
and on a new flop. The change uses 8 spare gates and a shared tie; 25
pins move and 19 nets are routed again, with no router violation. The
metal stage writes the spares that it uses and the nets
that it changes to its change list, and the spare report reads the
list.

The loads that leave the inverted bit 4 make its remaining loads switch
earlier, the scan input of the next chain flop among them, so every path
from and through the changed nets is timed in both modes at SS and FF
before and after the stage. Because no hold buffer can be added in
metal, the sign-off run of the metal revision judges those paths as it
judges the rest.

The register changes only when a configuration transfer arrives, but
these paths keep the single-cycle check without exception. The metal
revision's routed netlist is proved equivalent to the RTL with both
patches, and is signed off at the same limits as the other revisions.

6.4 Second ECO revision
-----------------------

The second ECO revision, ``quirpon_rts-eco2``, makes an expiry check
yield to every ACK of its connection that its bank's ACK queue holds
when the check arrives, wherever the ACK stands in the queue. In the ECO
and metal revisions only the ACK at the head takes the check's place, so
an ACK of X behind an ACK of Y loses to the check of X, which expires and
sends a spurious retransmit request (design review, row E1). In every
other respect the revision is the metal revision, ``TICK`` minimum of 32
included.

Each bank has, beside its arbiter, a one-entry holding register ``H``
for a check (connection and generation, with a valid bit) and a 3-bit
count ``N``. The check register of the wheel is called ``C`` below. An
ACK of the bank's queue matches a check when its connection equals the
check's and it has ``new_data`` or ``close`` set.

* A check moves from ``C`` into ``H`` on the first edge on which ``H``
  is empty, and the wheel then loads the bank's next check into ``C``.
  A check that waits in ``H``, for its ACKs, for walk credit or for a
  walk of its connection, therefore does not stop the scanner.
* The count loads on the first edge after the check moves into ``H``,
  and again on every later edge while it is zero and the check has not
  been granted. It takes the position, counted from 1 at the head, of
  the last matching ACK in the bank's ACK queue as the queue stands
  after that edge, or 0 when no ACK matches. An ACK popped on that edge
  is no longer counted, and an ACK pushed on it is. A check that waits
  with a zero count therefore counts an ACK of its connection that
  reaches the queue meanwhile, as the metal revision's yield at the
  queue head would.
* Once the count is not zero, it falls by one on each ACK grant of the
  bank and is not loaded again. It never wraps and never exceeds the
  number of ACKs in the queue, and the RTL asserts this.
* The check in ``H`` is granted at rank 2 once its count has loaded and
  is zero. A check whose count was never above zero is granted as in
  the base revision, with walk credit and held while its connection
  holds a walk slot. A check whose count was above zero has waited for
  a restart or a close of its connection, needs no walk credit and is
  not held by a walk of its connection (``held_free``). The RTL asserts
  that a check is never granted while its count is not zero.
* A check that reaches ``C`` while ``H`` is full waits there, and the
  scanner stops meanwhile, as it does behind any waiting check.
* ACK and TX events keep their turn and their queue order, and chain
  results keep rank 1. The ECO revision's ``check_yielded`` flop is
  removed, because an ACK at the head is the case of a count of 1.
* An ACK still waits for the earlier TX events of its connection
  (section 6.2). A counted ACK that waits so keeps the check in ``H``,
  and the TX events ahead of it are granted meanwhile, because the check
  is not granted while its count is not zero.
* A core reset clears ``H`` and the count.

An ACK that is still in the pin register when the check is granted
does not hold the check back, so the check can still expire ahead of it
and send a retransmit request. An ACK of the connection that reaches
the queue after the count has become non-zero is granted after the
check, which by then cannot expire. A duplicate ACK, with neither
``new_data`` nor ``close``, does not hold the check back. These are the
stated scope of the revision.

A check whose count was above zero cannot expire. Once the count is
zero again, every counted ACK has been granted, and the last matching
one restarted or closed the check's connection. A ``close`` disarms the
timer. A ``new_data`` ACK restarts an armed timer at least 1,024 ticks
ahead or finds it disarmed. A TX event or a chain result granted
between that ACK and the check leaves the check stale, dropped or not
due. The check therefore sends no REFETCH or ABORT, so it needs neither
walk credit nor the end of its connection's walk, only room in the
engine's insert queue. It reads the record that the ACKs left through
the engine's bypass, as the ECO revision's yielded check does (section
6.2, table of outcomes). Its request carries ``held_free`` in payload
bit 14, and the engine asserts that such a check neither expires nor
walks.

The revision's grant equations are listed below. ``count_clear`` is a
flop that is set while the count has loaded and is zero.

.. code-block:: text

   check_ready = check_valid && !held_valid
   check_ok    = held_valid && (held_free || (walk_credit && !check_held)) && count_clear
   pick_check  = !pick_chain && check_ok
   pick_ack    = !pick_chain && !check_ok && ack_ok && (ack_turn || !tx_ok)
   pick_tx     = !pick_chain && !check_ok && tx_ok && (!ack_turn || !ack_ok)

The four compares of a bank sit beside the bank's ACK queue in the
ingress channel, and one more compare takes the ACK that enters a queue
on the edge. They read the connection bits of the holding register
(``conn[10:2]``, the bank bits being equal by construction) and the
queue before the edge's pop, which the arbiter takes off. Only those 9
bits cross from each arbiter to the ingress channel and a 3-bit
position comes back, so no queue entry crosses the flow-table columns.
``count_clear``, a flop output, enters ``check_ok`` last.

The new flops are the holding register with its valid bit, the count,
``count_clear``, ``count_owner`` and ``held_free`` of each arbiter, 21
per bank and 84 in all. The arbiters are ungated, and each new flop
joins the least loaded ungated ``clk`` leaf within 25 um of its
placement, where its clock arrives close to that of the cells that it
feeds. The flops join the scan chain of their arbiter, grouped by leaf
with a buffer on each link between leaves, and the last new flop of a
chain stays on the arbiter's own leaf, so the link back to the base
flops keeps the metal revision's skew. The leaves taken are listed in
the run record of the revision's trial. The engine's clock gate opens
for a check in ``H`` as it does for a check in ``C``.

The revision is made by a script on the metal revision's routed
database. It may add at most 1,000 instances and move none, and it
stops with an error past either limit. The new cells go into free sites
beside the bank queues and the arbiters. Spare cells are kept for later
metal changes, and any that the stage uses are counted (section 11.5).
The routed database keeps every target of the 900 MHz part.

7. Initialization and reset
===========================

``rst_n`` and ``presetn`` assert asynchronously and release through a
two-stage synchronizer in their own domain. Every other register resets
synchronously. The three input ready flops are cleared asynchronously by
the raw ``rst_n`` and are not scanned.

After the core reset releases, the initialization sequence writes zero to
every word of all ten macros, the banks in parallel, in 2,048 cycles.
Every input ready stays low and the scanner stays stopped until it ends.
Initialization also waits until the configuration has arrived from the
APB side, so that no event is accepted under default values. While
``STATUS.core_ready`` reads 0, the APB side sends the configuration again
after every transfer, so a transfer always arrives while initialization
waits for it. The configuration held in the core resets to the reset
values of ``CTRL``, ``TICK`` and ``RETRY_LIMIT``.

* A core reset alone clears the core and its counters, and the APB side
  keeps running. It learns of the reset through a synchronizer and sends
  every configuration register again. Counter reads complete with
  ``pslverr`` until initialization ends. A counter read that is waiting
  when the core reset asserts completes with ``pslverr``, or with the
  count that it took from the core before the reset.
* An APB reset alone returns the configuration registers to their reset
  values and sends them to the core. The core keeps running. ``pready``
  is low while ``presetn`` is asserted, and a counter value that returns
  after an APB reset is dropped. An access that is in progress while the
  release of ``presetn`` passes its synchronizer is held with ``pready``
  low and completes after it, so an access may start in the first
  ``pclk`` cycle after ``presetn`` rises.
* A transfer at an output on the edge where the core reset takes effect
  completes, because valid was high before the edge.
* A core reset and an APB reset are both required after scan mode.

The held data of the two handshakes has no reset, so a reset of one side
alone never changes data that the other side may still be capturing. The
configuration word and the counter index load only in the idle state
with the acknowledge low, and the counter value loads only on the
capture in the core and never in reset. An APB reset drops the request
and keeps the word, and the next word loads once the reset has passed
its synchronizer, at least two ``pclk`` edges after the request fell.
The core needs three ``clk`` edges to take the old request (two
synchronizer stages and the capture), so this holds while two ``pclk``
periods exceed three ``clk`` periods (10 ns against 3.3 ns at 900 MHz
and 3.0 ns at 1 GHz). The core then takes either the old word or the
reset word whole. After a core reset the counter handshake takes no
request until initialization ends, microseconds after an old
acknowledge has left the two ``pclk`` synchronizer stages. The
configuration handshake goes on taking requests during initialization,
which waits for it.

8. Registers
============

The registers sit in the ``pclk`` domain. ``paddr[1:0]`` must be 0. The
register map is given below.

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
       in the base and ECO revisions and values below 32 act as 32 in the
       metal and second ECO revisions
   * - 0x008
     - ``RETRY_LIMIT``
     - RW
     - 0x7
     - bits 3:0 retry limit
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x2
     - bit 0 ``core_ready``: initialization has ended, bit 1 a
       configuration write is unsent or in flight
   * - 0x010
     - ``EVENTS``
     - RO
     - 0
     - TX and ACK events accepted at the pins, up to two per cycle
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

Writes to read-only registers and to reserved bits are ignored, and
reserved bits read 0. The counters are 32 bits wide and wrap. A new
``TICK`` value takes effect when it reaches the core: a period that has
already run for the new period or longer ends at once. The new period is
the value raised to the revision's least period, so with 25 cycles run a
``TICK`` of 20 ends the tick at once in the base and ECO revisions and at
the 32nd cycle in the metal revision.

``CTRL``, ``TICK`` and ``RETRY_LIMIT`` cross to ``clk`` together as one
word, by a request and acknowledge handshake with held data. A write
during a transfer is sent when that transfer completes, with the latest
values. ``STATUS`` bit 1 is set while a write is unsent or a transfer is
in flight.

Registers other than the counters answer without wait states. A counter
read asks the core for the counter by the same kind of handshake, and
``pready`` stays low until the value returns, for five or six wait
states. An unmapped or misaligned address completes with ``pslverr``.

9. Clock gating
===============

Six coarse clock gates sit near the clock root: one for each engine with
its flow-table macro, one for the page-chain unit and one for the wheel
unit. The tick counter, ingress, egress, the arbiters and the registers
are not gated. Each gate's enable flop sits beside its gate. Its input is
the OR of the request sources of its unit and of the unit's busy state,
which covers its pipeline, its pending writes and its output registers.
The sources are listed below.

* An engine's sources are the pin registers that hold an event of its
  bank, its TX and ACK queue heads, the wheel's check register and due
  slots of its bank, and its chain result. The pin registers are the
  early source for the queues, and the due slots of the bank are the
  wheel's early source for the check register. In the second ECO
  revision the bank's holding register is a source too.
* The page-chain unit's sources are the engines' page-chain request
  queues and the refetch-done pin register.
* The wheel unit's sources are the engines' insert queues and the tick,
  taken in the last cycle before ``now`` advances.

An early source opens the gate by the cycle in which its request reaches
the unit. Where the source is the request itself, an idle unit takes the
request one cycle later. The refetch-done source is the pin register, so
an idle page-chain unit takes refetch-done one cycle later, and the same
holds for the engines' inserts, page-chain requests and chain results.

The wheel unit's busy state also covers a scanner that is behind
(``scan`` differs from ``now``), checks waiting in its output buffer and
an insert held in the sequencer. An engine's busy state also covers its
walk slots in use, so that it sees every ``slot_free`` pulse.

A valid or a pulse from a gated unit counts only while its gate is open,
and a transfer between two gated units needs both gates open. A gated
unit presents ready only while its gate is open. Every gate is forced
open during reset and initialization and while ``scan_mode`` is set.

10. Budgets
===========

The budgets below are derived for the sustained workload and for the
slow and fast corners. Figures marked as estimates rest on typical-only
SRAM timing or on planning cell counts, and are replaced by measured
figures as the flow reaches each stage. The budgets are those of the
900 MHz part, and section 14 gives the figures that differ for the 1 GHz
speed grade.

10.1 Engine slots
-----------------

Four engines each take one event every two cycles, which gives 2.0 engine
slots per cycle. TX events, ACK events, chain results and expiry checks
share them.

The sustained workload is the testbench's run ``workload``. Its sources
offer TX and ACK events at a fixed mix, each to a connection drawn
uniformly from the 2,048, and the block must accept at least 1.0 event
per cycle at a TX:ACK mix of 1:1 (bench figure ``events_per_cycle``). A
source offers a new event only while its accepted count stays within one
of its share of the other's, so a stream that stalls holds the other back,
and the block cannot pick its own mix. The run fails if the accepted
counts of a window differ from the mix by more than 1%. The events are as
follows.

* A TX event appends a page when its connection has no chain, and on one
  TX in four otherwise. The other TX events extend the tail page, each
  by 64 to 1,460 sequence numbers.
* Every ACK carries ``new_data`` and covers only data whose TX event has
  been served. One ACK in eight covers every byte sent, and the others
  stop 1 to 32 sequence numbers short of the end, so they leave the tail
  page in the chain. An ACK to a connection whose last TX event is still
  in flight repeats the sequence it last acknowledged.
* Each connection keeps one RTO, drawn once from 1,024 to 4,095 ticks
  and sent with every TX event, so a restart never moves a deadline
  earlier.

The run arms every connection with one TX event and then measures three
windows in turn: the 1:1 mix (8,000 cycles to settle, 40,000 measured),
a 2:1 mix of one ACK for every two TX events, as with delayed ACKs
(16,000 and 30,000), and saturation, where both sources offer an event
in every cycle (16,000 and 30,000). The walk-slot holds and the ACK
commit latency are read by a probe that is bound to the testbench from
outside it (``make check-ack-commit``). The results of the run at
9508615 are listed below.

=============================  ============  ============  ============
Figure                         1:1           2:1           Saturation
=============================  ============  ============  ============
Events accepted per cycle      1.027         1.078         1.110
TX events in the window        20,534        21,563        25,109
ACK events in the window       20,534        10,781        8,194
Walk-slot hold, mean (cycles)  16.0          22.5          29.9
Walk-slot hold, 99th           38            73            110
percentile (cycles)
Link accesses per cycle        1.35          1.60          1.73
(bench estimate)
=============================  ============  ============  ============

Rates over 2,000-cycle slices of a window vary by 3 to 5%, so each
window figure is good to about 1%. Saturation has no steady state,
because the free-page pool drains during the window, and it reads 1.131
from a fresh start (run at d6561cb). At saturation the accepted events
split about 75% TX and 25% ACK. The arbiter serves ACK and TX in turn,
but it grants an ACK only while its engine has a free walk slot. A
waiting ACK fills its bank queue, and the full queue then holds back the
whole ACK stream at the pin, so the walk slots limit the ACKs.

At the 1:1 mix each bank takes 0.128 ACKs per cycle. With the measured
mean hold of 16.0 cycles an engine holds 2.05 of its three walk slots on
average, so the slots carry the 1:1 mix with a third in reserve. A
99th-percentile hold of 38 cycles on every walk would need 4.9 slots,
which is why ACKs still wait at times and the 1:1 figure lies only 2.7%
above the goal.

At the 1:1 mix the engines use 0.51 slots per cycle for TX events, 0.51
for ACK events, at most 0.51 for chain results and 0.03 to 0.25 for
expiry checks, 1.57 to 1.79 of the 2.00 available. The saturation mix is
the case below.

The slots used at the 1.129 events per cycle of the saturation run at
ad23273 are listed below.

=====================  ================  ====================================
Source                 Slots per cycle   Basis
=====================  ================  ====================================
TX events              0.84              74% of the accepted events
ACK events             0.29              26% of the accepted events
Chain results          0.29 at most      one for each ACK, fewer on merges
Expiry checks          0.03 to 0.25      4 per tick at most, over 128 to 16
                                         cycles per tick (32 in the metal
                                         revision, 0.13 at most)
Total                  1.45 to 1.67
Available              2.00
=====================  ================  ====================================

At this mix an accepted event costs about 1.26 slots, because only an
ACK brings a chain result. The engines could therefore carry about
(2.0 - 0.03) / 1.26 = 1.56 events per cycle at the reset tick period of
128 cycles, and they do not limit the workload. Part of this margin is
taken by queueing, because a TX or ACK that waits for a full bank queue
holds back its whole stream. A TX event held back because its connection
holds a walk slot also holds back the TX events behind it in its bank
queue.

Each walk holds one of its engine's three walk slots from the grant of
its ACK until ``slot_free``. At 0.29 ACKs per cycle each bank takes about
0.072 ACKs per cycle, so three slots allow an average hold of at most 41
cycles.

10.2 Page-link accesses
-----------------------

The two single-port link macros give one access per cycle each, 2.0 in
all. The cost of each operation is given below.

=====================================  ==========  ============================
Operation                              Accesses    Accesses made
=====================================  ==========  ============================
APPEND to a non-empty chain            3           new link, read and write of
                                                   ``prev``
APPEND that retires ``prev``           2           new link, read of ``prev``
APPEND to an empty chain               1           new link
EXTEND with ``flag`` clear             1           blind write
EXTEND with ``flag`` set               2           read and write
Each released page                     1           read
Each page held for its refetch         2           read, write of ``held``
Walk stop on an uncovered page or a    1           read
covered tail
REFETCH                                2           read, write of ``refetch``
Refetch-done                           2           read, write
=====================================  ==========  ============================

An EXTEND carries ``flag`` only when the tail is the head and
``head_refetch`` is set (section 3.3), that is, only while a refetch of
that page may be in flight. The common EXTEND is therefore one blind
write. Before ``head_refetch``, every EXTEND of a tail that was also the
head was a read-modify-write. A walk leaves the chain at its tail page
whenever an ACK covers all but the last bytes sent, so many EXTENDs then
cost 2 accesses. At 0.963 events per cycle the bench estimated 1.78
accesses per cycle, close to the 2.0 of the macros.

At the 1.129 events per cycle of the run at ad23273 the workload makes
the accesses below. In steady state a page is released for every page
appended. Every ACK of a connection with a chain walks unless the chain
is already acknowledged (``acked``), and a walk keeps the tail in the
chain. Expiries are rare in the workload, because every
connection is acknowledged well within its RTO. Each one adds 4 accesses
(REFETCH and its refetch-done).

==============================  ===========  ==================
Operation                       Per cycle    Accesses per cycle
==============================  ===========  ==================
APPEND, most to a non-empty     0.21         0.63 at most
chain
EXTEND, blind                   0.63         0.63
Released pages                  0.21         0.21
Walk stops                      0.29         0.29
Total                                        about 1.76
==============================  ===========  ==================

A probe at the macros counted 1.72 accesses per cycle in the same run,
which leaves about 0.28 of the 2.0. At this mix an event costs about 1.56
accesses, so the link macros would limit the block near 2.0 / 1.56 =
1.28 events per cycle, above the 1.129 that the walk slots allow. The
load splits between the two macros by ``page[11]``, and the workload
hands out pages from both halves. The bench prints the link load. At
the 1:1 mix of the run at 9508615 it estimates 1.35 accesses per cycle,
and 1.60 at the 2:1 mix, so the link macros do not limit either.

10.3 Wheel rate
---------------

The scanner scans one bucket per tick, so it drains at most 4 entries per
tick. Inserts must average fewer than this, and the budget is about 3 per
tick.

* Re-inserts and the inserts of real expiries come from current entries.
  A connection has at most one, and it fires at most about once per RTO,
  which gives at most 2,048 / RTO per tick. The smallest RTO of 1,024
  ticks gives 2 per tick.
* Arms with ``pending`` clear and restarts that move a deadline earlier
  take the remaining 1 per tick. The block counts them against its
  restart credit (section 13.1).

The budget applies to every stretch of ticks, not only to the average. A
stretch of W ticks can take about 3 x W deadlines, so the workload spreads its RTOs
over at least 512 buckets. The bench prints inserts, spills and the
lateness seen.

The insert sequencer serves the inserts and the scan one at a time.
Because consecutive buckets lie in different banks, one read of the four
banks covers a group of four consecutive buckets, so a spill within
``T`` to ``T + 3`` needs no further read. A simple insert or a scan takes
4 cycles, and a spill into the second group 7 (section 4.1). At a tick
period of 16 cycles, the least in the base and ECO revisions, the scan
and the 3 inserts of the budget fill the 16 cycles, so spills beyond
``T + 3`` have no margin. The least period of the metal revision, 32
cycles, leaves 16 cycles after the same operations. That is room for
each of the 3 inserts to search the second group (``T + 4`` and
``T - 1`` to ``T - 3``) in 4 + 3 x 7 = 25 cycles with 7 to spare, or for
(32 - 4) / 4 = 7 simple inserts in the tick. At the reset period of 128
cycles the same operations leave room for about 31 inserts per tick.

Whatever the wheel holds, an insert is placed at most 28 cycles after it
starts, and a scan that falls due meanwhile waits for at most the 27
cycles left of it. Once its output buffer is empty, the scanner catches
up with one scan after another, and after four scans in a row a held
insert goes first. It catches up k ticks in at most 27 + 11 x k cycles,
four scans of 4 cycles and one insert of 28 for every four ticks. Apart
from waits for the bank arbiters, the scanner
therefore trails ``now`` by at most 31 / P ticks, rounded up, at a tick
period of P cycles. With the scanner caught up, a scan takes 4 cycles of
each tick and the rest is left for inserts, so the sequencer places at
least (P - 4) / 28 inserts per tick on average. The figures for three
periods are given below.

=============  ====================  ==================  ================
Tick period    Scanner behind        Inserts per tick,   Simple inserts
(cycles)       ``now``, besides      whatever the        per tick
               arbiter waits         wheel holds
               (ticks)
=============  ====================  ==================  ================
16             2                     0.43 at least       3
32             1                     1.0 at least        7
128            1                     4.4 at least        31
=============  ====================  ==================  ================

Each TX or ACK event makes at most one insert, and so does each expiry
check. The checks go first at the arbiter (section 6.2), so the rates
above are shared by the checks and the events. At 128 cycles a tick they
leave at least 0.4 inserts per tick beyond the 4 checks of a scanned
bucket. At 16 or 32 cycles a tick, 4 checks whose re-inserts all search
a crowded wheel can take the whole tick (section 13.2).

10.4 Lateness and the RTO cap
-----------------------------

An entry fires at most 8 ticks after its deadline.

* Forward spill places an entry at most S = 4 ticks late.
* The scanner and the bank arbiters add at most 4 ticks. At the smallest
  tick period these 4 ticks are 64 cycles, or 32 slots of each engine
  (128 cycles and 64 slots in the metal revision).
  They cover the scan of a bucket once its tick has come, the slots of
  its checks (four checks of one bank take 8 cycles) and the chain
  results that rank ahead of them. In the ECO revision a yield adds one
  engine slot to a check. The event share of section 6.2 delays a fifth
  check of one bank in a row by one engine slot, and only while TX or
  ACK events of the bank wait.

The share does not cover a check that waits for walk credit or for a
walk of its own connection, in either revision. A waiting check stays in
its bank's check register, and the scanner does not scan while a check
waits (section 4), so the wait delays the checks of every bank. A walk
holds its slot for one link read per page it passes, so a close or an
abort of a 64-page chain holds it for at least 64 cycles, which is 4
ticks at the smallest period. At the 1:1 mix of the sustained workload
an engine holds 2.05 of its three walk slots on average, and the 99th
percentile of a hold is 38 to 110 cycles over the three mixes (section
10.1), so such waits are common.

In the second ECO revision every check leaves the check path for its
bank's holding register as soon as that register is empty, so a check
that waits there, for its ACKs, for walk credit or for its
connection's walk, does not stop the scanner, and the checks of the
other banks keep the 4-tick share. A check that waits for ACKs waits
for at most four ACK grants of its bank. ACK and TX events take turns,
every counted ACK that walks returns a chain result at rank 1, and each
grant uses an engine slot of two cycles. Four ACKs, four TX events,
four chain results and the check's own grant take 13 slots, 26 cycles,
when no ACK waits for walk credit. Each ACK still needs walk credit,
and with four counted ACKs that walk at least one of them waits for a
walk release, because the engine has three walk slots.

A second check of the bank that reaches ``C`` while the holding
register is full waits there, and the scanner stops meanwhile. The stop
lasts until the first check is granted, which can include a walk
release for each of its counted ACKs or, for a check that waits for
walk credit, one release. With every walk slot held by a ``close`` of a
64-page chain this is more than the 4-tick share, and the checks of
every bank come late by it, as they do behind any check that waits for
walk credit in the other revisions. A check that has waited for ACKs
cannot expire, so its own wait sends no retransmit request late.

The RTO cap of 4,080 ticks plus the 8-tick bound is 4,088 ticks, below
4,096. A check that arrives up to 8 ticks late still finds its deadline
due, and a new deadline at most 4,080 ticks ahead never reads as due. With
the scanner up to 4 ticks behind ``now`` and 4 ticks of spill, a new
entry lies at most 4,088 ticks after ``scan``, inside the 4,096 ticks that
1,024 buckets and 2 bits of ``rounds`` span. When the scanner falls more
than 12 ticks behind, an entry at the RTO cap lies more than 4,096 ticks
after ``scan``, fires one wheel turn early and is re-inserted by its
check. No false expiry results.

The bound holds while ``rtx_ready`` and ``rel_ready`` keep up, while
``CTRL.enable`` is set, while the wheel-rate budget of section 10.3
holds, and while no check waits long for walk credit or for a walk of
its own connection (section 13.7). A restart that moves a deadline
earlier while section 13.1 stops it from inserting keeps its later entry
and expires within 8 ticks of that entry's deadline. It is late by as
much as it moved the deadline, at most 4,080 - 1,024 + 8 = 3,064 ticks,
since the RTO lies between 1,024 and 4,080 ticks, and its check still
reads the deadline as due. Inside the wheel-rate budget this happens
only while 2,040 or more stale entries are counted. Outside the budget
it also happens from 1,024 stale entries on, while the restart credit
is spent and the engine's insert queue holds an insert. Outside the
conditions above the lateness has no bound.

10.5 Initialization
-------------------

The largest macros, the page-link banks, have 2,048 words. The
initialization sequence writes one word per cycle into every macro at
once, so it takes 2,048 cycles (2.28 us at 900 MHz). The 256-word macros
are done after 256 cycles. The two-stage reset synchronizer adds 2 cycles
ahead of it.

10.6 Setup timing
-----------------

Setup is timed at SS, 0.63 V and 100 C with 5% OCV. The logic budget of a
flop-to-flop path is derived below. Flop setup and clock-to-output are
estimates for the slow corner.

===============================  ===========
Item                             ps
===============================  ===========
Clock period                     1,111
Setup uncertainty                -30
Flop setup                       -35
Flop clock-to-output             -85
Remaining                        961
5% derate                        -48
Logic and wire                   about 900
===============================  ===========

The macros have a typical-only timing view, which is timed with 10%
derate. A read gives data 218 ps x 1.1 = 240 ps after the clock, and
with the read bus and the read register's setup the D stage uses about
300 ps. This figure is an estimate.

The bypass loop of each engine closes in the C stage. It holds the 8-bit
word-address match, the select fan-out to 128 merge multiplexers, the
24-bit sequence compare and the next-state logic, about 20 logic levels
and 40 um of wire along the macro edge. It is planned on LVT cells and
placed beside its macro. At about 35 ps a level the gates take about
700 ps, which leaves about 200 ps for the fan-out and the wire (estimate).

Each port's budget inside the block is the clock period less the external
delay and the 30 ps uncertainty. The budgets are listed below.

=======================================  ==========  ==============
Ports                                    External    Inside (ps)
=======================================  ==========  ==============
``tx_valid``, ``tx_data``, ``tx_ready``  445         636
``ack_valid``, ``ack_data``,             555         526
``ack_ready``
``rfd_valid``, ``rfd_page``,             445         636
``rfd_ready``
``rtx_valid``, ``rtx_data``,             500         581
``rtx_ready``
``rel_valid``, ``rel_page``,             445         636
``rel_ready``
APB ports (``pclk``, 5.0 ns)             2,250       2,720
=======================================  ==========  ==============

Inputs therefore have 526 to 636 ps inside the block and outputs 581 to
636 ps (526 ps for ``ack_ready``). The budgets count from the mean clock
arrival at the registers, so the clock insertion delay to a port flop
(330 ps measured by sign-off at SS on the routed layout at cae70ae) does
not come out of them. Only the port flop's offset from that mean does,
and sign-off holds it within 5% of the period. Every port flop is
placed beside its pin, and no logic sits between a pin and its flop.

The coarse clock gates sit near the clock root, so the clock reaches
their enable flops about 250 ps before it reaches the leaf flops that
launch the enable sources. The enable paths lose this insertion delay,
which leaves about 650 ps for the OR of the sources and the route to the
gate column in the engine channel (section 12.2).

10.7 Hold timing
----------------

Hold is timed at FF with 5% OCV. Each macro input needs 50 ps of hold
plus the 8 ps hold uncertainty, 58 ps in all. The 10% derate of the
typical-only macro views applies to the macros' own delays and not to
their hold checks. Repair pads every hold path by a further 15 ps at FF,
which covers the difference between estimated and extracted wires. The
macro inputs are counted below.

=====================  =====  =======================================  ======
Macro                  Count  Inputs each                              Total
=====================  =====  =======================================  ======
``fakeram_256x128``    4      8 address, 128 data, enable, write       552
``fakeram_256x64``     4      8 address, 64 data, enable, write        296
``fakeram7_2048x39``   2      11 address, 39 data, enable, write       104
Total                                                                  952
=====================  =====  =======================================  ======

The registers that write a macro sit under fine clock gates inside the
coarse gate of their unit. Each macro clock pin is driven by a tap buffer
of its own, fed from the tree of the same coarse gate two levels above
the register leaves and placed beside that net's driver (section 12.2). The macro clock then arrives no later than those
registers. A tap at the register depth arrives about 45 ps after them
at FF, because the large clock pin slows the tap buffer, and it took
about two hold buffers on every macro input. The earlier tap costs setup
margin on the address paths into the macros, which repair after the
tree recovers.

The scan chains are stitched by location after global placement, before
the clock tree exists. After the tree each chain is reordered with its
first and last flops kept. The flops between them are grouped by clock
leaf, and the leaves by bands of 10 ps of clock arrival at SS. The bands
run from the latest arrival to the earliest, so a shift step between
bands launches no earlier than it captures. Inside a band the leaves
follow their mean height, and inside a leaf each flop is followed by the
nearest one. Chain lengths, ends and clock domains do not change.

Hold buffers are counted by class on the routed database by a project
script. A buffer belongs to scan shift when it feeds a scan input or a
scan output, and to the macro inputs when it feeds a macro pin. The
others are classed by the worst early path through them. The counts of
the routed base at d6561cb and after these two changes are listed below.

=====================================  ========  ========
Class                                  Before    After
=====================================  ========  ========
Scan shift paths                       3,323     508
SRAM macro inputs                      1,774     251
Flop to flop across clock gates        88        75
From ports and resets                  770       729
Total                                  5,955     1,563
Share of cells and macros              12.5%     3.6%
=====================================  ========  ========

The input ports are timed from the mean clock arrival with no minimum
delay outside the block, so a port register clocked after the mean needs
hold buffers on its input. These buffers follow from the port budgets of
section 10.6 and are kept.

10.8 IR drop
------------

The static IR-drop limit is 3% per rail at TT, 21 mV of the 0.70 V supply
on VDD and on VSS alike. The SRAMs are counted at the power given below.

======================  =====  ============  ==========
Macro                   Count  Each (mW)     Total (mW)
======================  =====  ============  ==========
``fakeram_256x128``     4      4             16
``fakeram_256x64``      4      3             12
``fakeram7_2048x39``    2      5             10
Total                                        38
======================  =====  ============  ==========

The 38 mW draw about 54 mA from each rail. Each macro takes its current
from the M5 straps that cross it (section 11.4). The standard-cell power
is taken from the workload run's activity.

10.9 Threshold voltage mix
--------------------------

RVT cells are the base. The bypass loops are planned on LVT cells, and
LVT and SLVT cells are used for timing repair. SLVT cells are at most 28%
of the cell count, which a project script measures on the routed netlist.

10.10 Idle power
----------------

With no events and the wheel ticking every 128 cycles, the standard-cell
power must be at most 15% of the power at full load, which the NIC's
standby budget sets. At idle the engines and the page-chain unit have
their gates closed, because no check falls due. The wheel gate opens
once a tick for the scan of one bucket. What stays clocked is the clock
trunk and the ungated units (tick counter, ingress, egress, arbiters and
registers). Synthesis adds fine-grained gates to enabled register banks
such as the bank queues, so the ungated units draw mainly clock-tree and
leakage power. The SLVT limit of section 10.9 also bounds leakage.

A project script computes the ratio from activity of the routed netlist
at the typical corner. Full load is the saturated window of the workload
run. The idle run gives two windows of 20,000 cycles at the 128-cycle
tick, and the larger of their two figures is held to the limit.

* The first window starts 1,000 cycles after initialization, before any
  event has arrived.
* The parked window stands for a NIC whose hosts have parked their
  connections. One connection of each bank first expires at a 16-cycle
  tick and gets its refetch-done. Then every connection is armed with an
  RTO of 1,056 to 4,080 ticks, and events arrive at a 1:1 mix for 4,000
  cycles. The window opens once the queues have drained and 2,000 cycles
  have passed without an event. About 1,900 timers are armed in it and
  none falls due, and the scanner decrements the rounds of about two
  entries in each bucket that it scans.

The netlist is simulated from unknown register contents, and a net that
stays unknown shows no toggles to the power analysis. Most datapath
registers are written only by events, so in the first window 60% of the
nets are unknown for more than half of it. The check, retransmit and
refetch registers are written only by an expiry and its refetch-done,
which is why the parked window follows expiries. At most 0.1% of the
nets may be unknown for more than half of the parked window.

Release 1.1's recorded run at 74c459c gave the figures below on the
routed base revision. The ECO revision gave 12.4% and 12.6%.

======================  ========  ==============  ==========  ==============
Window                  Cycles    Nets unknown    Cell power  Share of full
                                                  (mW)        load
======================  ========  ==============  ==========  ==============
First idle              20,018    60.5%           1.712       12.4%
Parked                  20,018    0.0%            1.736       12.5%
Saturated workload      30,027    0.9%            13.841      100%
======================  ========  ==============  ==========  ==============

11. Floorplan
=============

11.1 Outline
------------

The outline is a portrait rectangle with a height over width of 1.2. It
was computed at RTL freeze and is now fixed, so a later netlist raises or
lowers the utilization and never moves the outline. The layout settings
hold the core and die below, and the floorplan stops if the macro
columns no longer fit them.

Utilization is the standard-cell area over the core area less the macros
and their halos. At RTL freeze the core was sized for 52% with the cell
area of the synthesized netlist once every flop is swapped to a scan
flop and the ``scan_en`` tree is counted. The core area is this cell area
divided by 0.52, plus the ten macros and their halos (17,365 um2). Its
width and height follow from the ratio of 1.2, rounded up to the site
(0.054 um) and row (0.27 um) grid. The core must also be wider than the
five macro columns, the least widths of the three channels of section
11.2 and the halos (148.1 um), and taller than the 168.6 um wheel stack
with its halos and 6.48 um of rows above and below. Neither least size
binds.

Placement accepts 50% to 60% against the fixed core, which leaves room
for the port buffers and repair cells. The project's floorplan check
measures the figure on the placed design, and fails when the placed die
or the rows differ from the fixed outline by more than 0.5 nm. The die
area is held to the specification's goal of 31,195 to 31,207 um2.
Sign-off's utilization counts the macros as used area, as the last row
of the table below does.

The outline and the figures of the synthesized netlist at RTL freeze are
listed below.

=====================================  ========================================
Item                                   Value
=====================================  ========================================
Height over width                      1.2 (1.200 on the row and site grid)
Core                                   157.302 x 188.730 um (29,688 um2)
Die                                    161.622 x 193.050 um (31,201 um2),
                                       2.16 um margin
Macros and halos                       17,365 um2
Cell area, netlist                     5,651 um2
Cell area with scan flops and tree     6,405 um2 (10,198 flops)
Utilization at the floorplan           52.0% of 12,323 um2
Utilization after placement            54.8%
Cells, taps and macros over the core   74.4%
=====================================  ========================================

11.2 Macros and channels
------------------------

The macros form vertical columns with logic channels between them. Their
pins lie on one long edge in M4, which runs horizontally, so every macro
keeps orientation N, FN, S or FS and its pin edge stays vertical. In
orientation N the pins face west. Each macro keeps a halo of 2.16 um at
its sides and 1.08 um at its ends, which holds no rows. Columns that stand
back to back keep 0.216 um apart and stacked macros 0.192 um, because a
macro's end pins lie too near a neighbour's obstruction for the router
otherwise. The columns and channels from west to east, as placed at
2246199, are listed below.

=====================  ===============================================  ======  ===========
Region                 Contents                                         Width   Pins face
                                                                        (um)
=====================  ===============================================  ======  ===========
West channel           pin registers, bank queues, engines and          18.0
                       arbiters 0 and 1
Flow-table column A    FT0 above FT1                                    16.7    west (N)
Flow-table column B    FT2 above FT3, back to back with column A        16.7    east (FN)
Engine channel         engines and arbiters 2 and 3, wheel unit,        13.8
                       coarse clock gates
Wheel column           W0 to W3 stacked, 168.6 um                       16.7    west (N)
Page-link strip 0      link bank 0, back to back with the wheel column  20.3    east (FN)
Page-chain channel     executors, walk table, link bank pipelines       23.4
Page-link strip 1      link bank 1, against the east edge               20.3    west (N)
=====================  ===============================================  ======  ===========

The rest of the width is halos and gaps. The channel widths follow the
cell area that each channel holds once placed, about 2,100 um2 in the west
channel, 1,600 um2 in the engine channel and 2,700 um2 in the page-chain
channel. Their least widths are 15.0, 11.5 and 19.5 um, and the width
that the outline leaves over is shared in proportion to them. The wheel
column faces west into the engine channel and stands back to back with
page-link strip 0, so the plan has no wheel channel and the page-chain
channel takes its width. The two page-link strips enclose the page-chain
channel that serves both.

The earlier plan had equal 12 um channels, and the page-chain logic had a
7.9 um channel. It spilled into the neighbouring channels, and its
bank-address paths ran through 24 logic levels over up to 574 um. The
timing of the same netlist on the two plans is compared below. Slack is
the worst setup slack at the slow corner after placement.

=====================  ===============  ===============
Plan                   Before repair    After repair
=====================  ===============  ===============
Equal 12 um channels   -420.6 ps        +55.7 ps
Channels by cell area  -168 ps          +103.6 ps
=====================  ===============  ===============

The placement run at 2246199, with the scan-output gates of section 12.3,
gives -201.2 ps before repair and +102.2 ps after it. Its worst path ends
at the address input of link bank 0.

Rows 6.48 um deep are kept above and below the macro columns for egress
and the ends of the channels. Placement density in the last 8.64 um of
each channel is capped at 50%, so that the routes that leave a channel do
not overflow at its mouth. Egress sits in the north-east and south-east
corners, above and below strip 1, beside the east pins and next to the
page-chain unit that drives both outputs. The APB registers and the
synchronizers sit along the south edge beside the APB pins.

11.3 Pins
---------

Pins are placed by edge as listed below. Pins on the west and east edges
are on M4, and pins on the south edge are on M5.

=====  ===================================================  ====
Edge   Ports                                                Pins
=====  ===================================================  ====
West   ``tx_*``, ``ack_*``, ``rfd_*``                        137
East   ``rtx_*``, ``rel_*``                                  44
South  APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``,       105
       ``scan_*``
North  none                                                 0
=====  ===================================================  ====

The ``clk`` pin sits under the engine channel, where the coarse gates and
the root of the clock tree are. Each ``clk`` scan chain has its two pins
under its own eighth of the core width, from chain 0 in the west to chain
7 in the east. ``rtx_*`` lies above strip 1 and ``rel_*`` below it.

11.4 Routing and power grid
---------------------------

Signals route on M2 to M7, and M1 is left to cell pins and rails. Clocks
route on M4 to M7. The macros block M1 to M4, so the west-to-east buses
cross the macro columns on M6, and north-south routes use M5 and M7. The
power grid is built from the layers below.

* M1 rails along the standard-cell rows.
* M5 and M6 straps. The M5 straps also cross every macro and connect to
  its M4 supply stripes.
* M8 top straps, which carry the block's supply pins.

11.5 Spare cells
----------------

Spare cells are placed in the base layout so that a later change can be
made in the metal layers alone. They stand in clusters of 23 cells, and
each cluster has its own tie-high and tie-low cell, which hold every input
of the cluster. Outputs are left open. The clusters are inserted after
placement and before the clock tree, on legal sites, and are fixed there.
The spare gates, the tie cells and the tie nets are marked dont_touch, so
no later repair resizes a spare or buffers a tie net. The spare flops are
left free, because the tree builder stops on a dont_touch flop. Their
clock pin is tied low, which keeps them off the clock tree, and they
belong to no scan chain.

Every spare is an LVT cell. A metal-only change keeps the implant layers,
so the threshold flavour of a spare can never be swapped later. LVT is one
step faster than the RVT base, which pays for the wire to the cluster, and
the leakage of 552 LVT cells is small beside the 43,000 cells of the
block.

One cluster holds 16 gates and three inverters or buffers. The AND2, OR2,
NAND3 and NOR3 cells let a change build a wide AND or OR and pass a
positive-unate term without an inverter after every gate, in fewer levels
than NAND2, NOR2 and inverters alone take. A change of 15 to 30 gates fits in two
neighbouring clusters. The scan flops are of the type that scan insertion
uses, so a new register can be stitched into a chain. The tie levels share
the inputs out as 18 on the tie-high cell and 29 on the tie-low cell,
under the fanout limit of 32, and the spare stage stops when a mix would
exceed it. The mix of one cluster is listed below.

==========  ========================  =====  ===========
Type        Cell                      Count  Inputs tied
==========  ========================  =====  ===========
Inverter    ``INVx2_ASAP7_75t_L``     2      low
Buffer      ``BUFx2_ASAP7_75t_L``     1      low
NAND2       ``NAND2x1_ASAP7_75t_L``   3      high
NOR2        ``NOR2x1_ASAP7_75t_L``    3      low
NAND3       ``NAND3x1_ASAP7_75t_L``   1      high
NOR3        ``NOR3x1_ASAP7_75t_L``    1      low
AND2        ``AND2x2_ASAP7_75t_L``    2      high
OR2         ``OR2x2_ASAP7_75t_L``     2      low
AOI21       ``AOI21x1_ASAP7_75t_L``   1      high
OAI21       ``OAI21x1_ASAP7_75t_L``   1      low
XOR2        ``XOR2x1_ASAP7_75t_L``    1      high
XNOR2       ``XNOR2x1_ASAP7_75t_L``   1      low
Scan flop   ``SDFHx1_ASAP7_75t_L``    2      low
Tie-high    ``TIEHIx1_ASAP7_75t_L``   1
Tie-low     ``TIELOx1_ASAP7_75t_L``   1
Total                                 23
==========  ========================  =====  ===========

The core of 157.3 by 188.7 um is cut into a grid of six by five windows,
each 26.25 um wide and 37.8 um high. Every window that holds at least 400
placed logic cells receives exactly one cluster, and no window receives
more. The six windows in the middle three rows of the two macro columns
hold no cells and receive none. The other 24 windows hold 449 to 3,330
cells each in release 1.1's recorded run at 74c459c, so the floor of 400
leaves out only the empty ones. The grid therefore gives 24 clusters: five down each of the
three channels, four in the rows above and below the macro columns and
five in the east column. That is 552 cells, or 1.55% of the 35,710
synthesized logic cells. Each cluster
goes to the centroid of the cells of its window and then to the nearest
free sites clear of the tap cells, the channel mouths and the coarse gate
column (section 12.2).

Every register of a unit must lie within 30 um of the centre of a
cluster, measured along x plus y. A corner of a window lies 32 um from its
centre, so the grid alone does not ensure this. Where a unit still has
registers farther away after the grid, a cluster is added at their
centroid, and the stage fails when eight such clusters do not bring the
unit within 30 um. Release 1.1's recorded run needed none. A spare
that joins a path adds its own delay and a detour of twice the distance.
The platform's wires carry 0.173 fF/um, and an LVT cell of drive 1 or 2
adds about 5 ps/fF at SS, so the 60 um detour costs about 53 ps. With the
spare's own delay of about 20 ps the change adds about 75 ps, which fits a
path that has a tenth of the period (111 ps) free.

A spare flop has its clock pin tied low. A change that uses one moves that
pin to a leaf net of the frozen clock tree, which adds about 5.2 fF of
wire for 30 um and the pin load to that leaf, and the skew that follows
can't be repaired in metal. Such a change must time every path of the
leaf that it joins, for setup at SS and for hold at FF.

Spares are named ``spare_c<k>_<type>_<n>`` (``spare_c4_nand2_1``), the
tie cells ``spare_c<k>_tiehi`` and ``spare_c<k>_tielo``, and the tie nets
``spare_c<k>_high`` and ``spare_c<k>_low``. A project report reads the
routed layout against the layout written when the spares were placed. It
fails when a spare is missing, moved or resized, when a spare input is not
driven by the tie cells of its own cluster, when a spare output has a
load, and when a unit is farther than 30 um from a cluster.

A revision that uses spares gives the report the list of the spares that
its change used, one name to a line, written by its ECO stage. A listed
spare must still be present, unmoved and unresized, and none of its inputs
may stay on the tie net of another cluster. Its output may have loads, and
a listed tie cell may drive cells outside its cluster. Every spare that is
not listed is checked as above, so the unused spares and the 30 um rule
are still checked on that revision.

The units are named by the prefixes of their cell names. Their largest
distances on the routed base of release 1.1's recorded run at 74c459c
are listed below.

======================================  ==========================  =========  ==========
Unit                                    Cell prefixes               Registers  Distance
                                                                               (um)
======================================  ==========================  =========  ==========
Ingress                                 ``u_ingress``               2,233      27.8
Engine and arbiter 0                    ``g_bank[0]``               869        26.5
Engine and arbiter 1                    ``g_bank[1]``               869        26.8
Engine and arbiter 2                    ``g_bank[2]``               869        27.1
Engine and arbiter 3                    ``g_bank[3]``               869        26.6
Wheel, tick and initialization          ``u_wheel``, ``u_tick``,    508        27.6
                                        ``u_init``
Page-chain unit                         ``u_page_chain``            3,459      28.3
Egress                                  ``u_egress``                84         25.5
Counters                                ``u_counters``              209        25.4
APB registers and crossings             ``u_apb_regs``,             228        25.0
                                        ``u_config_crossing``,
                                        ``u_counter_crossing``,
                                        ``u_apb_reset_sync``
Clock control and core reset            ``u_clock_control``,        8          21.1
                                        ``u_core_reset_sync``
======================================  ==========================  =========  ==========

12. Clocking and scan
=====================

12.1 Clocks and modes
---------------------

The block has two clocks and two modes, listed below. Uncertainty is
30 ps for setup and 8 ps for hold in every mode, with 5% OCV.

=============  ==========  ======================================================
Name           Kind        Value
=============  ==========  ======================================================
``clk``        clock       1.111 ns (900 MHz), setup at SS 0.63 V 100 C, hold
                           also at FF
``pclk``       clock       5.0 ns (200 MHz), asynchronous to ``clk``
``func``       mode        functional, the main mode
``scan``       mode        scan shift, both clocks at 10 ns, ``scan_mode`` = 1,
                           ``scan_en`` = 1
=============  ==========  ======================================================

12.2 Clock distribution
-----------------------

``clk`` enters on the south edge under the engine channel and runs as a
trunk north to the core's mid-height. The six coarse gates of section 9
stand there in a column at the centre of the engine channel, midway
between flow-table column B and the wheel column, 1.08 um apart and three
above and three below the mid-height. Each gate has its enable flop,
and any buffer or inverter between that flop and the gate, beside it. The
gated trees fan out from the column, and the ungated units take their
clock from the same root. Each macro's clock pin is driven by a tap
buffer of its own, hung on the register tree of the same gate two levels
above the register leaves (section 10.7). The tap is of the root
buffer's size and stands beside the driver of the net that feeds it, so
the wire to the macro loads the tap and not that net. Taps placed at the
macros put 106 um of wire on the wheel gate's first net, which clocked
every wheel register about 10 ps later and set the port skew (29.1 ps in
release 1.0, 21.3 ps in release 1.1's recorded run at 74c459c with the
taps at their drivers).
``pclk`` enters on the south edge and clocks only the APB
registers and the ``pclk`` side of the crossings, all placed near the
south edge. Every clock gate, coarse or inserted by synthesis, is forced
open while ``scan_mode`` is set.

12.3 Scan chains
----------------

Every flop is scanned except the synchronizer stages, the three input
ready flops and the spare flops (section 11.5). A spare flop belongs to no
chain until a change uses it, and the scan shift check counts the flops
named ``spare_*`` apart from the design's own. The chains are listed
below.

=============  =========  ========================================
Chain          Clock      Ports
=============  =========  ========================================
0 to 7         ``clk``    ``scan_in[7:0]``, ``scan_out[7:0]``
8              ``pclk``   ``scan_in[8]``, ``scan_out[8]``
=============  =========  ========================================

* The eight ``clk`` chains are balanced within 10% of each other.
* A chain never mixes the two clock domains.
* No chain ends on a synchronizer.
* ``scan_mode`` forces every clock gate open and bypasses both reset
  synchronizers, so the raw resets reach the flops in test.
* ``scan_en`` is driven through a buffer tree. ``scan_mode`` has a tree of
  its own to every clock gate's test pin and every scan output gate,
  with a fanout of 8, because design repair leaves a net under case
  analysis alone.
* Each scan output leaves through an AND2 with ``scan_mode``. The last
  flop of a chain may have no reset, and in functional mode, with
  ``scan_mode`` low, the gate holds the output at 0, so it shows no
  unknown value after reset. ``scan_mode`` is held by case analysis in
  both modes, so the gate adds no timing path.

The flops are swapped to scan flops after the floorplan and are stitched
by placement after the first global placement. After the clock tree each
chain is reordered by clock leaf with its ends kept (section 10.7). In
the base revision the eight ``clk`` chains hold 1,254 flops each and chain
8 holds 156. The ECO revision splices its four new flops into chains 0,
1, 3 and 4 behind the ``ack_turn`` flop of each arbiter, which then hold
1,255 flops (release run at 34d352b). The second ECO revision splices its 84 new flops into
chains 0, 1, 3 and 4 by leaf, which then hold 1,276 flops, 1.8% above
the other four (run record of the second ECO revision's sign-off).

12.4 Clock-domain crossings
---------------------------

The crossings are the configuration handshake from ``pclk`` to ``clk``,
the counter-read handshake in both directions, and the core-ready state
read by ``STATUS``. Each carries held data beside a request or an
acknowledge that passes through a two-stage synchronizer. The reset
inputs pass through their own synchronizers. Every crossing path is
bounded by ``set_max_delay`` of at most 1.1 ns, and its hold check is cut.
The held data is stable for at least two cycles of the receiving clock
before the synchronized request samples it, so one core period on the
data path keeps the data ahead of its request.

13. Limits of the design
========================

13.1 Wheel occupancy
--------------------

The wheel holds 4,096 entries. Every connection has at most one current
entry, so the count can pass 2,048 only through stale entries, which are
left each time a restart moves a pending deadline earlier. A stale entry
stays until it is scanned with ``rounds`` of 0 and its check is dropped.

The block therefore counts the stale entries and stops making them at a
limit. Each engine pulses once for every restart that inserts while
``pending`` is set, and once for every expiry check that it drops because
the generation differs or ``pending`` is clear. Lazy cancels consume the
current entry and are not counted. The count runs on the ungated clock,
takes each pulse in a cycle where the engine's clock arrives, saturates
at 0 and 4,095, and is cleared by a core reset. Every entry is either
current or stale, so the count equals the entries in the wheel and on
their way to a check less the records with ``pending`` set, even when a
generation aliases (section 13.8). The RTL asserts that it never
saturates. Two registers follow the count, as listed below.

======================  =====================  ================================
Register                Set while the count    Constant
                        is at least
======================  =====================  ================================
``crowded``             2,040                  ``STALE_LIMIT``
``stale_high``          1,024                  ``STALE_BUSY_LIMIT``
======================  =====================  ================================

A restart that moves a pending deadline earlier sets ``armed``, the
deadline and ``retry`` as usual and inserts nothing, an exception to the
restart rule of section 3.3, in two cases:

* while ``crowded`` is set, and
* while ``stale_high`` is set, the restart credit is spent and the
  insert queue of its engine holds an insert.

The restart credit holds the arms and restarts that move a deadline
earlier to the one a tick that the wheel-rate budget of section 10.3
gives them. It gains one with each tick, up to 7 (``CREDIT_MAX``), and
loses one for each arm, a restart with ``pending`` clear, and for each
restart that moves a pending deadline earlier, whether that restart
inserts or not. Each engine pulses once for each such event, and the
pulses are taken as the stale pulses are. The credit starts full after
a core reset. It is spent from the edge on which it falls to zero until
it is back at 7, so it is spent only after the engines have taken at
least W + 7 such events over a stretch in which the tick advanced W
times. Inside the budget they take at most one a tick, and the 7
absorb events that the queues and arbiters bunch by up to 6 ticks, so
the credit is never spent and every restart inserts while fewer than
2,040 stale entries are counted. Once spent, the credit stays spent
until the events have fallen 7 behind the ticks.

Its current entry, which lies later, stays, and the expiry comes when
that entry is scanned and finds the deadline due (section 10.4). Every
other insert is unchanged. The first case keeps room in the wheel. The
second keeps the sequencer's time for the events when arms and restarts
come faster than the budget and the engine's inserts wait for the
sequencer, as when many connections are restarted at once or deadlines
crowd (section 13.2).

``crowded`` reaches the engines 4 cycles after the event that fills the
count, and an engine takes one event every 2 cycles, so the four engines
add at most 7 stale entries beyond the limit. The wheel then holds at
most 2,048 + 2,047 = 4,095 entries, and at least one stays free. Since
the search order covers every bucket, no insert waits for a scan, and
the RTL asserts this.

The bound keeps the block free of deadlock. An insert held on a full
wheel would wait for a scan while the other engines' insert queues fill
and their arbiters stop granting, so a check in the scanner's output
buffer would never leave it and the scanner would never scan. With the
bound every insert is placed within 28 cycles (section 4.1), so the
insert queues drain, the checks are granted as walk credit allows, and
the scanner runs. The bench's wheel run reaches 2,040 stale entries in
the base revision, 1,892 in the metal revision and 2,038 in the second
ECO revision, in its full-wheel case. The message model checks deadlock freedom on a scaled-down wheel
with a search bucket by bucket and without the stale bound, so this
argument is not model-checked.

13.2 Deadline density
---------------------

The scanner takes at most 4 due entries per tick. Deadlines that crowd a
stretch of ticks beyond this spill backward and fire early, and their
re-inserts crowd the same stretch again as the scanner nears it. Once the
buckets before the target are full too, entries are placed after
``T + 4`` and fire late. The lateness bound of 8 ticks then no longer
holds for them, for example when many connections are armed at once with
the same RTO.

Such a wheel makes inserts slow but never stops them. Whatever the wheel
holds, an insert takes at most 28 cycles, the scanner trails ``now`` by
at most 2 ticks at 16 cycles a tick and 1 tick at 32 cycles or more
besides waits for the arbiters, and the sequencer places at least
(P - 4) / 28 inserts per tick (section 10.3). At the least tick periods
a crowded wheel can make the insert demand of the checks exceed this,
and the scanner falls behind with checks still to send. An expiry check
goes ahead of TX and ACK events at the arbiter, and every grant needs
room in the engine's insert queue (section 6.2), so the events of a bank
get only the share of section 6.2, at least one grant in every five
grants of a bank that has events waiting.

The sequencer takes the engines' inserts in round robin, so an engine
whose insert queue always holds an insert gets at least a quarter of the
placements, (P - 4) / 112 per tick. Each grant needs one place and one
grant in five goes to an event, so each bank accepts at least
(P - 4) / 560 events per tick and the block (P - 4) / 140. The figures
for the least periods are given below.

=============  ====================  ====================  ====================
Tick period    Events per tick,      Events per tick,      Longest wait of an
(cycles)       each bank             block                 event (cycles)
=============  ====================  ====================  ====================
16             0.021                 0.086                 747
32             0.050                 0.20                  640
=============  ====================  ====================  ====================

An event at the head of its bank queue waits for at most five
placements of its engine, one before each of four checks and one before
the event. In round robin these are 20 inserts of the sequencer, which
take 20 x 28 cycles, or 20 x 28 x P / (P - 4) cycles with the scans of
the ticks that pass. This is the longest wait given above, and an input
whose pin register holds an event of that bank is not ready for as long.

The figures assume that the scanner has caught up. A backlog of checks
stops the scanner, so in a crowded wheel it can trail ``now`` by
hundreds of ticks, and it then catches up with one scan after another.
After four scans in a row a held insert goes first (section 10.3), so
an insert is placed at least every 4 x 4 + 28 = 44 cycles, and the
longest wait of an event is 20 x 44 = 880 cycles at any tick period.

13.3 Back-pressure and pauses
-----------------------------

The lateness bound assumes that ``rtx_ready`` and ``rel_ready`` keep up.
When either output is held off, the page-chain unit stops, the engines'
request queues fill, the arbiters stop granting, and the scanner stops
once a check waits in its output buffer. The input readies then fall.
The scanner also stops while ``CTRL.enable`` is clear. The tick counter
runs on in both cases. A check that reaches its engine 4,096 or more ticks after its
deadline finds the deadline not due and is re-inserted instead of
expiring.

13.4 RTO range
--------------

RTO runs from 1,024 to 4,080 ticks, a ratio of about 4, so a timer
doubles at most twice before it reaches the cap. The range in time
follows from ``TICK`` at 1.111 ns a cycle as listed below.

==================  ============  =============  ==========  ===============
``TICK`` (cycles)   Tick          Smallest RTO   RTO cap     Revisions
==================  ============  =============  ==========  ===============
16                  17.8 ns       18.2 us        72.5 us     base, ECO
32                  35.6 ns       36.4 us        145 us      all
128 (reset)         142 ns        146 us         580 us      all
65,535              72.8 us       74.6 ms        297 ms      all
==================  ============  =============  ==========  ===============

The 1 GHz grade counts ``TICK`` in cycles of 1.000 ns, so its longest
tick is 65.5 us and its RTO cap 267 ms. A NIC that needs a tick above
58,987 cycles at 1.111 ns (65.5 us) has no equivalent setting on the
grade (section 14.1).

13.5 Sequence window
--------------------

A sequence covers another only within half of the 24-bit space. The data
outstanding on one connection, from its oldest unacknowledged byte to its
newest ``end_seq``, must therefore stay below 2^23 sequence numbers.

13.6 Pages
----------

The block holds links for 4,096 pages. It relies on the buffer manager
to put a page into one chain at a time and to append it again only after
its release. It does not check either. The link load splits between the
two link macros by ``page[11]``, so a buffer manager that hands out pages
from one half only halves the link budget of section 10.2.

13.7 Walk table
---------------

The walk table has three entries for each engine, one for each of its
named walk slots (sections 5.2 and 6.2). A bank therefore has at most
three walks or aborts open at a time, and its further ACKs and expiry
checks wait for a free slot. While a connection holds a slot, its TX
events and expiry checks wait at the arbiter, and the TX events behind
them in the bank queue wait too. A held expiry check stays in its bank's
check register, and the scanner does not scan while a check waits
(section 4), so in both revisions the walk also delays the expiries of
every other connection of the block. In the ECO and metal revisions a
check that has yielded to an ACK of its connection does not wait for
that ACK's walk (section 6.2), and in the second ECO revision neither
does a check in the holding register (section 6.4). A walk reads one link for each page it passes, so a
close or an abort of a long chain holds its slot for as many link reads
as the chain has pages.

13.8 Generations and retries
----------------------------

The generation takes 7 values, because 0 is skipped. A stale entry looks
current again once seven further inserts have brought the generation
back to its value. Its check then compares the record's own deadline, so
it re-inserts or expires at or after the deadline. The alias costs a wheel entry and never causes an early
retransmission. The retry limit is 0 to 15.

14. 1 GHz speed grade
=====================

The speed grade ``quirpon_rts_1ghz`` runs ``clk`` at 1.000 ns (1 GHz). It
is a drop-in for the 900 MHz part in the NIC floorplan, so it keeps the
ports, their order and pin positions, the die of 161.622 x 193.05 um, the
ten macros, the clocks ``clk`` and ``pclk``, the modes ``func`` and
``scan``, the port prefixes and the nine scan chains. Its function is that
of the metal revision (section 6.3), and it runs that revision's testbench
unchanged.

The grade is built in full from the RTL at its own period and is not an
ECO. Synthesis, floorplan, power grid, placement, spare cells, clock tree
and routing all run again from the plan of section 11. An RTL change that
timing needs is a further patch on the metal revision's sources, and it
must keep the ACK commit within 6 cycles and pass the unchanged testbench.
The 900 MHz revisions stay as released.

14.1 Targets
------------

The targets of the grade are set against those of the 900 MHz part below.

==================================  ======================  ======================
Item                                900 MHz part            1 GHz grade
==================================  ======================  ======================
``clk`` period                      1.111 ns                1.000 ns
Crossing bound (``set_max_delay``)  1.1 ns                  1.0 ns
Port budgets outside the block      section 10.6            unchanged in ps
Port flop offset from the mean      at most 55.6 ps         at most 50 ps
clock arrival (section 10.6)
SRAM power, 256x128, 256x64 and     4, 3 and 5 mW           4.45, 3.34 and 5.56 mW
2048x39 macros
Idle power                          15% of full load        15% of full load, and
                                                            at most 2.085 mW
ACK commit, uncontended             6 cycles (6.67 ns)      6 cycles (6.00 ns)
Sustained workload at 1:1           1.0 event per cycle     1.0 event per cycle
Scan shift                          100 MHz                 100 MHz
Uncertainty, setup and hold         30 and 8 ps             30 and 8 ps
Hold corner                         FF                      FF
OCV, cells and SRAM views           5% and 10%              5% and 10%
Static IR drop per rail             3%                      3%
Signal layers                       M1 to M7                M1 to M7
SLVT share of cells                 28%                     28%
Utilization after placement         50% to 60%              50% to 60%
Spare cells                         section 11.5            section 11.5
==================================  ======================  ======================

The port budgets keep their 900 MHz figures in picoseconds, because the
grade sits in the same place in the NIC and the wires to its pins do not
shorten with the clock. The ACK budget of 555 ps is mostly the route from
the RX parser across the die. The crossing bound stays at one ``clk``
period for the reason given in section 12.4. SRAM power scales with the
clock and is rounded up. The idle limit gains a bound in milliwatts,
because the NIC's standby budget that sets it does not grow with the
clock (section 14.5). Initialization keeps its 2,048 cycles of section
10.5 and takes 2.05 us.

The drop-in does not extend to the clock insertion delay. The port
budgets count from the mean clock arrival at the registers (section
10.6), so the delay from the ``clk`` pin to that mean, about 330 ps at SS
on the part, lies outside what sign-off checks. The grade's tree is built
anew, so its delay can differ. The integrator takes the insertion delay
from the grade's hand-off views, with the rest of its timing models, and
the NIC's tree must be balanced to the figure of the part that is
placed. The grade's run record compares its insertion delay at SS and
FF with the metal revision's.

``TICK`` counts core cycles, so a value written for the 900 MHz part
gives ticks and timers 10% shorter on the grade. Software keeps their
real time by writing 1.111 times its 900 MHz value, rounded to a whole
cycle (142 in place of the reset value of 128). The 16-bit field reaches
a tick of 65.5 us on the grade against 72.8 us on the part, and a
900 MHz setting above 58,987 cycles has no equivalent (section 13.4).
The tick and the RTO range of 1,024 to 4,080 ticks are listed below at
both periods for the least, the reset and the largest value.

=================  ========  ========  ==============  ==============
``TICK`` (cycles)  Tick      Tick      RTO at          RTO at
                   900 MHz   1 GHz     900 MHz         1 GHz
=================  ========  ========  ==============  ==============
32 (least)         35.6 ns   32.0 ns   36.4 to 145 us  32.8 to 131 us
128 (reset)        142 ns    128 ns    146 to 580 us   131 to 522 us
65,535             72.8 us   65.5 us   74.6 to 297 ms  67.1 to 267 ms
=================  ========  ========  ==============  ==============

14.2 Setup budget
-----------------

Setup is timed at SS, 0.63 V and 100 C with 5% OCV. The flop-to-flop
budget at 1.000 ns is derived below beside that of section 10.6, with the
same estimates of flop setup and clock-to-output.

===============================  ===========  ===========
Item                             900 MHz      1 GHz
                                 (ps)         (ps)
===============================  ===========  ===========
Clock period                     1,111        1,000
Setup uncertainty                -30          -30
Flop setup                       -35          -35
Flop clock-to-output             -85          -85
Remaining                        961          850
5% derate                        -48          -43
Logic and wire                   about 900    about 800
===============================  ===========  ===========

The fixed items keep their picoseconds, so logic and wire lose 12% where
the period loses 10%. The engine bypass loop of about 20 levels at 35 ps
leaves about 100 ps for its fan-out and wire, half of the 900 MHz figure.
The clock-gate enable paths still lose about 250 ps of insertion delay,
which leaves about 550 ps for the OR of the sources and the route to the
gate column.

In release 1.1's recorded run at 74c459c the ECO and metal revisions met
setup with +23.1 ps at 1.111 ns, on the path from
``u_ingress.ack_read_pointer[3][0]`` to the address of the SRAM of engine
3, so the same netlist would miss by about 88 ps at 1.000 ns. The worst
classes are the ACK read pointer into an engine's SRAM address, the
wheel's check into the bank arbiters and the engine bypass compare. Each
class is read after placement and fixed at its cause. Placement and
floorplan changes inside the fixed outline come first, threshold swaps
within the limits of section 14.5 next, and RTL retiming last, where a
path holds more logic than a cycle. Section 14.6 gives what a floorplan
change may touch. No register may be added between the head of an ACK
queue and the address of an engine's SRAM, because the ACK commit of 6
cycles has no cycle to spare.

14.3 Port budgets
-----------------

Each port's time inside the block is the clock period less the external
delay and the 30 ps uncertainty. The figures at both periods are listed
below.

=============================  ==========  ============  ============
Ports                          External    Inside at     Inside at
                               (ps)        900 MHz (ps)  1 GHz (ps)
=============================  ==========  ============  ============
``tx_*``                       445         636           525
``ack_*``                      555         526           415
``rfd_*``                      445         636           525
``rtx_*``                      500         581           470
``rel_*``                      445         636           525
APB ports (``pclk``, 5.0 ns)   2,250       2,720         2,720
=============================  ==========  ============  ============

Every port is a register beside its pin with no logic between them. On
``ack_ready``, the tightest, the 415 ps hold a clock-to-output of about
85 ps and an offset of up to 50 ps from the mean clock arrival, and leave
about 280 ps for the wire to the pin.

14.4 SRAM paths
---------------

The SRAM views are characterized at the typical corner alone (0.7 V,
25 C) and are timed with a 10% derate in place of a slow view, so the
figures in this section are estimates. Each of the three views gives a
read access time of 218 ps and a setup and hold of 50 ps on every input,
whatever the slew and load. The read data is therefore taken
218 x 1.1 = 240 ps after the macro clock. A path from a read to the next
register has 1,000 - 30 - 240 - 35 = 695 ps of logic and wire, or about
660 ps after the 5% derate, against about 765 ps at 900 MHz. The D stage
of an engine only registers the read word, so its 300 ps of section 10.6
fit as before. A path into a macro input has 1,000 - 30 - 85 - 50 =
835 ps, or about 790 ps after the derate, less the lead of the macro's
clock tap (section 10.7).

14.5 Idle power and threshold mix
---------------------------------

Idle power is measured as in section 10.10, with the same windows counted
in cycles. Every run of the check drives ``clk`` at 1.000 ns on the grade
and at 1.111 ns on the metal revision, because switching power follows
the clock. The larger of the first and the parked window must be at most
15% of the grade's own full load, and at most 15% of the metal revision's
full-load power from the same check. In release 1.1's recorded run at
74c459c the metal revision drew 13.900 mW of standard-cell power at full
load and 1.752 mW in the parked window, so the second bound is 2.085 mW.

The switching power of each window rises with the clock and its leakage
does not. The metal revision's figures scaled to 1.000 ns give the
estimates below.

===================================  ==========  ==========  ============
Window or bound                      900 MHz     Leakage     1 GHz
                                     (mW)        (mW)        estimate (mW)
===================================  ==========  ==========  ============
Parked window                        1.752       0.047       1.94
Saturated workload                   13.900      0.036       15.44
15% of the grade's full load                                 2.32
15% of the metal revision's full                             2.085
load
===================================  ==========  ==========  ============

The bound in milliwatts is the tighter by about 0.23 mW. Before any
threshold swap it leaves about 0.14 mW, or 7%, and that margin must also
take the cells that repair adds at the shorter period.

With the part's clock gating, which gates groups of 16 flops or more,
the grade's parked window exceeds the bound in milliwatts (2.321 against
2.104 mW), mostly in the clock buffers of the ingress and the top. The
grade's synthesis therefore gates groups of 8 to 64 flops, which takes the parked window to about
1.88 mW (power split of the grade).

Leakage rises about tenfold with each threshold step. Averaged over its
input states at the typical corner, a ``NAND2x1`` of the kit leaks 46 pW
as RVT, 426 pW as LVT and 4,270 pW as SLVT, and a ``DFFHQNx1`` 115, 1,111
and 11,270 pW. SLVT may take 28% of the cells, about 12,600 of some
45,000. The SLVT cells of the metal revision average about 7 nW each in
the same Liberty, so the whole share taken from RVT would add about
0.1 mW, most of the margin. The idle check counts the leakage of every cell,
gated or not. A swap is therefore made only on a cell of a failing path
and by its slack, never across a unit or a class of cells, since a swap
on a path that already meets timing costs idle power and gains nothing.

14.6 Floorplan
--------------

The grade keeps the outline, die and core of section 11, the position
and orientation of every macro, and the pins with their order, all fixed
at RTL freeze. The channel widths between the macro columns follow from
the macro positions, so they stay too. Inside the core the grade may
change the placement of logic, including the channel that holds a unit,
the placement density and the density caps at the channel mouths, and
its repair and threshold choices. The pins are not placed again. The
grade's floorplan stage copies every pin box of the part from the pin
list that the part's floorplan stage writes, because the pin placer
would move them with the grade's netlist.

The grade's netlist is larger, so utilization rises in the same core,
which holds 12,323 um2 of cells once the macros and their halos are taken
out. In release 1.1's recorded run the base placed at 54.8% from 35,710
synthesized cells, about 0.19 um2 of placed area for each synthesized
cell. The grade is estimated at 38,000 cells, the 36,005 of the metal
revision's synthesis plus timing repair, which gives about 7,190 um2 or
58% after placement. The top of the band, 7,394 um2, is reached near
39,100 cells.

The floorplan check holds the grade to the band of 50% to 60% after
placement and to the fixed die, and the die area is held to the
specification's goal of 31,195 to 31,207 um2. A netlist that overfills
the band gets no larger outline, because the part must stay a drop-in.
The specification's ceiling of 76,000 cells, twice the estimate, never
binds before the core is full, so the band is the measure that does. A
spare that joins a path adds about 75 ps (section 11.5), which still fits
a path with a tenth of the period (100 ps) free.

14.7 Build and sign-off
-----------------------

The grade is built into ``build/1ghz/`` by ``make grade-TARGET``, which
makes the block's TARGET with the grade's sources, constraints and
settings (``make grade-synth``, ``grade-place``, ``grade-final`` and
``grade-checks``). Its sources are those of the metal revision with the
clock of the design description set to 1.000 ns. The sign-off
configuration ``signoff/quirpon_rts_1ghz.toml`` includes the
specification's limits in ``signoff/quirpon_rts_1ghz.limits.toml``. The
constraints are ``constraints/quirpon_rts_1ghz_func.sdc`` and
``constraints/quirpon_rts_1ghz_scan.sdc``. The part's functional
constraints take the ``clk`` period and the crossing bound from the
variables ``clk_period`` and ``crossing_bound``, which get the 900 MHz
values of 1,111 ps and 1,100 ps only where no value has been set. The
grade's functional file sets both to 1,000 ps before it reads the part's
file, so the grade's values hold and every port budget and exception is
shared. The part's scan constraints take ``crossing_bound`` in the
same way, and the grade's scan file sets it to 1,000 ps. The grade
runs the part's layout settings with one change, in
``flow/settings_grade.tcl``: placement's setup repair may bring cells,
taps and macros to at most 76.5% of the core, 59.7% of the free core,
since at 1,000 ps it otherwise filled the band past its top (section
14.6). Measured figures of the grade are kept in the run records and
the README.

15. Compact derivative
======================

The compact derivative ``quirpon_rts_compact`` fills the NIC's narrower
slot, whose rows of blocks keep the height of 193.05 um and give each
block a width of 151.77 um. It has the function of the metal revision
(section 6.3) and runs that revision's testbench unchanged. It is built
in full from the RTL in its own outline, with the part's constraints,
and is not an ECO. The released revisions and the 1 GHz grade stay as
they are.

The compact keeps the ports and their order, the west and east pins at
the part's heights with their layers and shapes, the die height, the ten
macros with their pins on M4, the clocks ``clk`` and ``pclk``, the modes
``func`` and ``scan``, the port prefixes, the nine scan chains, the mix
and count of spare cells, and every 900 MHz timing, power and test
target of section 14.1's first column, except the utilization band and
the spare grid, which sections 15.3 and 15.5 set for the compact's
outline. The idle limit also keeps the grade's bound of 2.085 mW, 15%
of the metal revision's full load.

15.1 Outline
------------

The outline targets of the compact are set against the part's below.

==========================  =====================  =========================
Item                        Part                   Compact
==========================  =====================  =========================
Die width                   161.622 um             151.60 to 151.77 um
Die height                  193.05 um              193.045 to 193.055 um
Die area                    31,201 um2             at most 29,300 um2
West and east core margins  2.16 um                1.08 um
South and north margins     2.16 um                2.16 um
==========================  =====================  =========================

The die is 151.740 by 193.050 um (29,293 um2, 6.1% less than the part).
The core is 2,770 sites of 0.054 um wide (149.580 um) and keeps the
part's 188.730 um of height. The die's width is the core plus two
margins of 1.08 um, the largest that lies on the site grid inside the
slot.

15.2 Width budget
-----------------

The width is taken first from space that holds no logic, then from the
channels. The part's west and east margins (2.16 um) hold only the pins'
landing, so they are halved. The five halos that face a channel hold no
logic either, but they lie on the SRAM pin faces, because every column
turns its pins towards its channel (section 11.2), and the routes into
those pins pass through them. Three floorplans were compared at
placement and global route (run record of the compact's trial). With the
halos halved, global routing was tightest on the face of a 256x128
column, at 120% of what detailed routing can fill, and the worst setup
slack on global routes was +34.1 ps. With the halos kept and the
channels narrowed, the tightest window was 114%, away from any SRAM
face, and the worst slack +85.0 ps, with 4% less wire. That floorplan was
taken, and its widths follow in the table below.

=================================  =========  ===============  ===========  ========
Item (um)                          Part       Compact          Halos and    Channels
                                              (taken)          margins      alone
                                                               halved
=================================  =========  ===============  ===========  ========
Die width                          161.622    151.740          151.740      151.740
Core width                         157.302    149.580          149.580      147.420
West and east margins              2.16       1.08             1.08         2.16
Macro columns with their gaps      91.25      91.25            91.25        91.25
Halos on the five channel faces    10.80      10.80            5.40         10.80
West channel                       18.04      15.61            17.28        14.90
Engine channel                     13.81      11.86            13.23        11.34
Page-chain channel                 23.42      20.10            22.44        19.17
Free core (um2)                    12,323     10,865           11,784       10,458
Starting utilization, trial        52.0%      59.1%            54.5%        61.5%
=================================  =========  ===============  ===========  ========

The least channel widths in the compact's settings (15.5, 11.8 and
20.0 um) are the 47.5 um left for channels, shared in the proportion of
the cell area that each channel held in the part's placement (2,100,
1,600 and 2,700 um2 of 6,400 um2) and rounded down. The rest is shared
in proportion to them, as in section 11.2, and the table gives the
widths that the floorplan stage placed on the site and macro grids. The
starting utilization is the synthesized scan netlist with the
``scan_en`` tree (6,427 um2 in the compact's first synthesis) over the
core free of macros and halos. Over the height of the macro columns the
placed cells fill 64%, 59% and 59% of the three channels, against 57%,
53% and 54% in the part. The floorplan check reports these figures
without a bound, since the global routes judge them.

15.3 Utilization band
---------------------

The compact's synthesized scan netlist with the ``scan_en`` tree starts
at 64.3% of the 10,865 um2 core free of macros and halos. The floorplan
check holds it to a band of 62% to 72% after placement: two points under
the start, for a netlist that repair shrinks, and eight over it, for the
repair and spare cells (2.8 points in the part's placement) and a larger
netlist. The part's band of 50% to 60% belongs to its own outline, in
which the same netlist starts at 56.6%. The NIC's slot fixes the
compact's outline, so whether the fuller core routes is judged at global
route and by the router's violations, as in section 15.2.

15.4 Pins
---------

The west pins keep the part's boxes, and the east pins keep their
heights and move 9.882 um west with the east edge. The south pins keep
their order west to east. Each is mapped from the part's core span
(2.160 to 159.462 um) to the compact's (1.080 to 150.660 um), a scale of
0.951, and goes to the nearest M5 track at least two tracks (96 nm) east
of the pin before it, which is the spacing that the pin placer kept in
the part, and at least 1.08 um from the die's corners. The mapping
keeps each core chain's ``scan_in`` and ``scan_out`` pins below its
eighth of the core, which the floorplan check checks, since a scan pin
whose nearest track lies past its eighth's east end takes the track
before it, and ``clk`` under
the engine channel (61.644 um, against the channel's 54.68 to
66.54 um). The floorplan stage derives all of this from the part's pin
list, so no pin is placed by the pin placer. A pin check compares the
compact's abstract with the part's: the same pin names, layers and
shapes, the west pins in place, the east pins at the part's heights,
the south pins in the part's order, the die height equal and the width
inside the slot. Supply straps are compared by layer and height alone,
since they span the narrower core.

15.5 Spare cells and hold cells
-------------------------------

The spare grid is cut into six by six windows, each a sixth of the
compact's core wide (24.93 um) and high (31.46 um), with the floor of 400
placed logic cells for a cluster (section 11.5). Across the narrower core
the windows' columns fall alternately on a channel and on a macro column,
and the east page-link column reaches the core's east edge. Six lines of
windows give the three channels six clusters each, and each macro column
one in the rows above it and one below, which keeps the part's 24
clusters of 552 cells. Six by five windows, as in the part, give 21
clusters. Every register must lie within 30 um (Manhattan) of a
cluster's centre, as in the part, and the spare report fails any layout
that keeps other than 24 clusters.

The hold cells of the part lie on ports, scan shift steps, SRAM inputs
and paths between clock gates. The port and reset class is set by the
minimum input delay of 0 and the 5% OCV on the mean clock arrival, so a
smaller tree shrinks it by about 1 ps for every 10 ps of insertion
delay. The SRAM input class is set by the macro's hold time of 50 ps and
the skew from the writing register to the macro clock pin, which the
macro clock taps hold down (section 10.7). The compact's hold repair
keeps the part's settings, and its cells are reported by class and
cause against the metal revision's.

15.6 Figures against the metal revision
---------------------------------------

The compact's results are reported beside the metal revision's: die and
cell area, wire length, total and standard-cell power at full load, idle
power in mW, hold buffers by class, setup and hold slack, and the
insertion delay from the ``clk`` pin to the mean register clock at SS
and FF. The port budgets count from that mean (section 10.6), so a top
that holds the compact must take the insertion delay and port timing
from the compact's own timing models, not from the part's. The trial
floorplans are judged on the placed utilization of the free core, the
global route's overflow and tightest window, the worst setup paths by
class and the wire length. Detailed routing starts only with no overflow
and setup at or above zero on global routes.

15.7 Build and sign-off
-----------------------

The compact is built into ``build/compact/`` by ``make compact-TARGET``,
which makes the block's TARGET with the compact's sources, settings and
build folder (``make compact-synth``, ``compact-place``,
``compact-final`` and ``compact-checks``). Its sources are those of the
metal revision. Its constraints are the part's. The layout settings in
``flow/settings_compact.tcl`` are read after the part's and set the
outline, the channels, the band and the spare grid. The sign-off
configuration ``signoff/quirpon_rts_compact.toml`` includes the
specification's limits in ``signoff/quirpon_rts_compact.limits.toml``.
The hand-off views are made as for the part by ``make compact-views``
into ``build/compact/views/``: GDS, abstract, netlists, Liberty models
and parasitics at the three corners, and the mode constraints, with the
pin-order check. The pin check runs as ``make check-slot-pins`` on that
abstract against the metal revision's.

16. Low-power revision
======================

The low-power revision ``quirpon_rts_lp`` lowers the standard-cell power
of the 900 MHz part for the NIC's next power budget, which asks each of
its eight blocks for at least 12% less at full load and 20% less while
connections are parked. It has the function of the metal revision
(section 6.3), runs that revision's testbench unchanged, and is built in
full from a patched copy of the metal revision's RTL in the part's
outline. It is a drop-in for the part: ports, pin order, pin shapes and
places, die, macros and their orientations, the clocks ``clk`` and
``pclk``, the modes ``func`` and ``scan``, the port prefixes, the nine
scan chains and the base's spare mix and count. In functional mode
every output port carries the metal revision's value in every cycle, so
the NIC needs no new qualification of retransmission behaviour. The
scan chains are stitched again in the rebuild, so the chain order and
the test patterns are the revision's own. The released
configurations stay as they are.

16.1 Targets
------------

The power targets are set against the metal revision's figures in
release 2.1's recorded run, on the same workload window, corner and
extraction.

==============================  ==================  ========================  ===================
Figure                          Metal revision      Low-power target          Judged by
==============================  ==================  ========================  ===================
Standard cells (clock,          12.62 mW            at most 11.10 mW          sign-off power
sequential and combinational    (3.90, 4.95, 3.77)                            groups
groups)
Idle, parked and first idle     1.752 and 1.726 mW  at most 1.40 mW each,     idle-power check
windows, standard cells                             and 15% of the
                                                    revision's full load
Mean ``clk`` insertion delay    327.0, 239.7 and    within 10 ps of each      sign-off clock
at SS, TT and FF                189.7 ps                                      arrivals
SRAM figure                     54.36 mW            reported, no target       sign-off power
Total power (``power_mw``)      66.98 mW            at most 65.50 mW          sign-off goals
==============================  ==================  ========================  ===================

Every other 900 MHz target of section 14.1's first column holds
unchanged, the part's utilization band and spare grid included. The
locked total of 65.50 mW is 11.10 mW of standard cells beside the SRAM
figure with 0.04 mW for its spread between builds, and is a backstop. A
lower SRAM figure counts toward no target. The standard-cell and
insertion-delay targets are judged by ``make lp-check-power-targets`` on
both sign-off reports, and the idle bound by the idle-power check.

16.2 Power measurements
-----------------------

Sign-off's power and the idle-power check measure the same netlist at
the typical corner (0.70 V, 25 C) and differ in what they cover.

==================  ===============================  ===============================
Item                Sign-off power                   Idle-power check
==================  ===============================  ===============================
Window              whole workload run, 0 to         steady workload window, 138.6
                    175.7 us, reset, initialization  to 172.0 us (30,027 cycles),
                    and arming included              and the idle windows
Activity            two-state simulation, every pin  simulator's activity of nets,
                                                     given to their pins
Clocks              propagated through the tree      ideal
Parasitics          sign-off's own extraction        the router's extraction
Cells               standard cells and SRAMs         standard cells only
Metal revision      12.62 mW, leakage 1.33 mW        13.900 mW, leakage 0.036 mW
==================  ===============================  ===============================

Of sign-off's 1.33 mW of leakage, 1.289 mW is the ten SRAMs' and
0.037 mW the standard cells', which the idle check's 0.036 mW matches.
Threshold is therefore no lever: the standard cells together leak 0.29%
of their power. Of the 1.28 mW between the two full-load figures, the
window makes 1.01 mW, ideal clocks 0.15 mW and parasitics 0.15 mW, and
the simulators differ by 0.03 mW the other way (run record of the power
split). Each
target is predicted with the analysis that judges it: the standard-cell
bound with sign-off's window, the idle bound with the parked and first
idle windows.

16.3 Where the power is
-----------------------

``make report-power-split`` gives every instance's power by unit and
class. The metal revision's split on sign-off's window is summarized
below (run record of the power split).

=====================================  =========  ==============  ==========
Class                                  Sign-off   Steady          Parked
                                       window     workload        window
=====================================  =========  ==============  ==========
Clock buffers                          3.618      3.797           0.890
Clock gates                            0.370      0.391           0.065
Flops under a synthesis gate           2.596      2.909           0.172
Flops under a coarse gate only         1.901      1.983           0.011
Ungated flops                          0.571      0.575           0.562
Hold buffers                           0.191      0.218           0.001
Data-path logic                        3.644      4.026           0.052
Total (mW)                             12.890     13.900          1.752
=====================================  =========  ==============  ==========

At full load the coarse gates of the engines and the page-chain unit
are open 92% to 100% of the time, so 1,891 flops that have no fine gate
are clocked on nearly every edge. Synthesis had left 864 register bits
ungated in sets under 16 bits, 884 of the flops under the page-chain
gate alone belong to the walk table, and 655 bits keep a late enable
(the engines' request registers and the walk table's chain outputs).
While parked, the ingress head registers reload from the pins on every
edge because an empty head loads, and the six event counters add their
increment, mostly zero, on every edge.

16.4 Changes
------------

Each change is listed with the registers it covers, their power in the
metal revision's split on sign-off's window and the saving predicted
before the layout. The predictions take each register's clocked share
from the enables in the workload run.

=====================================  =====  ========  ==========  ==========
Change                                 Flops  Metal     Predicted   Predicted
                                              (mW)      full load   parked
=====================================  =====  ========  ==========  ==========
Synthesis gates enables of 8 bits or   828    0.65      -0.55       0
more (walk-table entries, retired
and released pages, skid entries)
Fine gates on the event counters       192    0.218     -0.18       -0.21
Fine gates on the engines' request     368    0.449     -0.30       0
registers
Fine gates on the walk table's chain   148    0.159     -0.13       0
outputs
Ingress heads load only with an event  131    0.162     -0.02       -0.15
=====================================  =====  ========  ==========  ==========

The predicted total is about 1.2 mW on sign-off's window, to about
11.4 mW, and 0.36 mW in the parked window, to about 1.39 mW. A gated
flop still draws internal power when its data input moves, so the
predictions keep 0.05 to 0.1 uW of each closed flop. Each new clock gate
adds about 0.6 uW at full load.

Measured by sign-off's power on routed layouts, the patch with gates of
at most 16 bits gave 11.47 mW, and closing the request gates unless a
source is pending gave 11.19 mW. The 189 distinct enables of synthesis
then came as 607 gates, since a set wider than the bound is cut into
gates that share one enable, each a clock sink with its own feed and
leaf. With up to 64 bits behind a gate there are 259 gates, and the full
pass gives 10.61 mW (clock 2.83, sequential 3.84, combinational
3.95 mW), 1.003 mW parked and 0.982 mW in the first idle window (run
record of the low-power revision).

No change adds isolation or logic on a data path. The engines' request
registers are endpoints of the worst setup class (an ingress read
pointer to engine 3's request payload and SRAM address, which the
wheel's check shares), and their new gate moves their clock, so that
class is judged at placement, on global routes and at sign-off with
slack at or above zero. The ready flops and the queue loads keep their
clocking. The ingress head registers, which capture from the pins, sit
under synthesis gates whose enable is the push of the same cycle, the
pin's valid with the ready flop, as hazard X4 of the design review
allows, so the pins' valids now reach those gates' enables. The egress
output registers keep reloading while empty, because their value is
seen at the ports in every cycle.

The new fine gates are listed below with their enables. A register
behind a gate loads only in cycles in which the gate is open, so each
enable covers every cycle in which its registers load. Every gate is
open in reset, during initialization and while ``scan_mode`` is set,
and none has an enable flop of its own, so the scan chains keep their
flops and their balance.

==========================================  ==========================  ==============================
Gate                                        Registers                   Enable
==========================================  ==========================  ==============================
``u_counters.g_count[i].u_gate``            event counter i (32 bits)   the counter's increment is
                                                                        not zero, from the registered
                                                                        pulses
``g_bank[b].u_engine.u_request_gate``       request kind, payload,      the request stage is empty and
                                            connection and time         one of the bank's TX queue,
                                            (92 bits)                   ACK queue, check or chain
                                                                        valids is set
``u_page_chain.u_walk_table.``              chain output of engine e    a chain result of engine e is
``g_chain_gate[e].u_gate``                  (37 bits)                   pending
==========================================  ==========================  ==============================

An engine's request registers load on the grant, which the arbiter
derives from the queue heads' contents and arrives late. The gate's
enable takes only its early terms, an empty stage (``d_valid`` low) and
the valids that the arbiter picks from, which come from registers or
from the queues' counts. A grant needs both. The chain outputs load
when their engine takes them, which also comes from the arbiter, and
the gate opens on the pending result that every such load needs. The
counters' increments are sums of pulses registered in the counters, so
each gate opens in the cycle in which its counter moves.

16.5 Clock tree
---------------

The NIC's top is balanced on the metal revision's insertion delay, so
the mean ``clk`` arrival at the registers must stay within 10 ps of
the metal revision's at SS, TT and FF. The trunk, the tree's
buffers, clusters and slew aim are the part's. The macro clock taps hang
three levels above the register leaves, for the macro clocks of three
engine SRAMs and of wheel SRAM 0 that arrived 2 to 56 ps after their
writing registers at FF, which took the SRAM-input hold buffers from
1,064 to 326. At that level the wheel's four taps land on its coarse
gate's output, an ICGx1, and loaded it after the tree was balanced, which
made the wheel's registers about 50 ps late. Every tap on a clock gate's
output is therefore fed through one ``BUFx4_ASAP7_75t_L`` beside the gate
(``macro_tap_feed``). The part's taps and leaves aimed at a slower edge
(55 and 42 ps) raised the mean at SS and are not used (run record of the
low-power revision).

A synthesis gate holds at most 32 register bits. A wider group spreads
over more than 40 um, so the tree gives it a driver and several leaves
below the gate, 66 to 74 ps against 32 to 38 ps for a group of up to 20
bits, and the builder pads the other branches to that depth. With
groups of up to 64 bits, the netlist of the pin-order and stale-entry
repairs put the mean at SS 18.3 ps over the metal revision's. With 32
bits the mean is within 2.2 ps at each corner and standard cells draw
10.91 mW, where groups of up to 20 bits meet the insertion target but
draw 11.57 mW (run record of the second pass on the repairs). A top that
holds the revision takes its insertion delay and port timing from the
revision's own models.

16.6 Figures against the metal revision
---------------------------------------

The revision's results are reported beside the metal revision's:
standard-cell power by group, the SRAM figure, idle power in both
windows, clock-tree cells and insertion delay at each corner, flops
under a gate, hold buffers by class, setup and hold slack and the SLVT
share. Each step is judged at placement and after the tree, with power
estimated from the workload's activity on that netlist, and set
predicted against measured. Detailed routing starts only with no
overflow and setup at or above zero on global routes.

16.7 Build and sign-off
-----------------------

The revision is built into ``build/lp/`` by ``make lp-TARGET``, which
makes the block's TARGET with the revision's sources, synthesis
settings, layout settings and build folder (``make lp-synth``,
``lp-place``, ``lp-final`` and ``lp-checks``). Its sources are the metal
revision's with the power patch ``eco/0006-low-power-gating.patch``, and
its constraints are the part's. Synthesis gates enables of 8 bits or
more, with up to 32 bits behind one gate. The layout settings in
``flow/settings_lp.tcl`` are read after the part's and hold the macro
taps three levels above the register leaves and the trial variants of
section 16.5, selected by ``LP_VARIANT``. The sign-off configuration
``signoff/quirpon_rts_lp.toml`` includes the specification's limits in
``signoff/quirpon_rts_lp.limits.toml``. ``make lp-all-checks`` runs the
block's project checks on the revision, the hold causes, the power
split and the port trace compare against the metal revision, and
``make lp-check-power-targets`` judges the power targets once both
sign-off reports exist. The hand-off views are made by ``make lp-views``
into ``build/lp/views/``, with the drop-in check ``make
lp-check-drop-in`` against the metal revision's abstract.
