=======================================
Quirpon-RTS design review
=======================================

The plan of Quirpon-RTS was checked against its requirements before design
work began. Concrete cases were worked through it step by step, and its
budgets were computed again. Each row below gives a failing case that the
plan allowed, its severity, the fix that the block specification now
carries, and the test or run that covers it. Rows R1 to R14 come from that
check. Rows S1 to S6 come from a second reading of the plan, rows S7 to
S13 from a review of the specification itself, and rows S14 to S19 from
the project's own runs. The specification fixes them as well. Rows E1 to
E8 come from the review of the ECO revision, and rows C1 to C5 from a
reading of the routed base before hand-off. Section numbers refer to the
block specification, and runs are named as the testbench names them.

1. Findings of the plan check
=============================

The findings are listed below.

.. list-table:: Findings of the plan check
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Connection 5 is armed with a short RTO and no later event arrives.
       The clock-gate enables came only from the ingress queues, so the
       wheel and engine 1 stay gated, the expiry is never scanned or
       served, and no retransmit request leaves. A chain result for an
       idle engine, a walk still running and the last write of a pipeline
       stall in the same way. In reset no gated register sees its
       synchronous reset.
     - Serious
     - Each enable is the OR of every request source of its unit, taken
       one cycle early, and of the unit's busy state. The wheel gate opens
       on the tick. Every gate is forced open in reset, initialization and
       scan mode (section 9).
     - Run ``timers`` (expiry on an idle bank, chain result to an idle
       engine). Run ``idle``. Four-state reset in run ``resets``.
   * - R2
     - 2,048 connections armed with an RTO of 200 ticks aim about ten
       entries at each bucket, and the scanner drains four per tick.
       Request and response traffic re-armed from idle on every round trip
       and left a stale entry each time. Once spill reached its bound, an
       insert waited and stalled its engine, the scanner could not hand
       its checks to that engine, and the wheel never drained.
     - Serious
     - One current entry per connection, tracked by ``pending``. A restart
       to a later deadline inserts nothing. The smallest RTO is 1,024
       ticks, inside the wheel-rate budget. An insert whose forward spill
       range is full spills backward. Generation increments skip 0
       (sections 3.3, 4 and 10.3).
     - Message model. Run ``wheel`` (same-RTO arming burst, then request
       and response re-arm churn, with spills and lateness printed).
   * - R3
     - Bucket b is full, so a fifth entry spills to b + 1. At tick b + 1
       the deadline b, compared modulo 4,096, reads as 4,095 ticks ahead.
       The entry is re-inserted and the retransmission comes 4,096 ticks
       late. A check held in an arbiter across a tick boundary fails the
       same way.
     - Serious
     - Ticks and deadlines have 13 bits, and a deadline ``d`` is due when
       ``(now - d) mod 8192 < 4096``. The lateness bound is 8 ticks and
       the RTO cap 4,080 ticks (sections 3.1, 4 and 10.4).
     - Runs ``wheel`` (spilled entries), ``registers`` (scanner stopped
       while ``CTRL.enable`` is clear) and ``timers`` (expiry against an
       ACK near a tick boundary), in both revisions.
   * - R4
     - A chain holds P1, P2 and P3, ending at 1,000, 2,000 and 3,000. ACK1
       (1,500) releases P1, and its walk entry is freed. ACK2 (3,000)
       reaches its compare before the chain result is written, so it walks
       from P1 again. Its walk is lost, which leaves P2 and P3 in the
       chain, or P1 is released twice.
     - Serious
     - A walk-table entry lives until the engine's CLOSE of its latest
       chain result, which comes through the same in-order queue. Later
       walks of the connection merge into it and resume from its head
       (section 5.2).
     - Message model. Run ``chains`` (two ACKs of one connection inside the
       chain-result round trip).
   * - R5
     - An append to a non-empty chain costs 3 link accesses and every ACK
       walk at least 1. With every TX appending, 1.0 event per cycle needs
       2.5 accesses per cycle against the 2.0 of two single-port macros,
       so the throughput settles near 0.8.
     - Serious
     - TX events carry ``append``, and a TX that continues the tail page
       extends it. The cost of each operation is budgeted. The workload
       appends on one TX in four, about 1.75 accesses per cycle (section
       10.2).
     - Run ``workload`` (``events_per_cycle``, with the link load printed).
   * - R6
     - The engine sent the retransmit request straight out and the refetch
       mark through the page-chain queue. A refetch-done could overtake the
       mark, which then stayed set, and the page leaked. Two expiries
       before the first refetch-done shared one bit, so the page was
       released while the second refetch still read it.
     - Serious
     - The page-chain unit sets ``refetch`` before it sends the retransmit
       request, sends none while a refetch is in flight, and counts a
       refetch-done without a refetch as an error (section 5.3).
     - Run ``chains`` (refetch-done against each page state). Run
       ``retry`` (second expiry during a refetch).
   * - R7
     - A core reset cleared no macro. At power-up random wheel words looked
       occupied and random records armed, so spurious retransmit requests
       left, and the four-state run showed X. A core reset in mid-traffic
       left entries that retransmitted old pages. The core's configuration
       went back to its defaults while APB still read the programmed
       values.
     - Serious
     - After a core reset, initialization writes every word of the ten
       macros in 2,048 cycles, with the readies low and the scanner
       stopped. The APB side then sends the configuration again. A core
       reset and an APB reset are required after scan mode (section 7).
     - Run ``resets`` (core reset in mid-traffic, with no old request seen
       after it, and four-state reset). Runs ``resets`` and ``registers``
       (access in the first cycle after initialization).
   * - R8
     - TX events, ACK events, chain results and expiry checks need about
       1.5 engine slots per cycle at 1.0 event per cycle, and two engines
       give 1.0.
     - Serious
     - The engine-slot budget is derived, and four engines are planned
       (section 10.1).
     - Cell count of the first synthesis. Run ``workload``.
   * - R9
     - Two inserts to one wheel word in consecutive cycles, or an insert
       during the scanner's write-back, lost an entry.
     - Minor
     - One sequencer serves the inserts and the scan, so no two of them
       work on one word at once and no bypass is needed (section 4).
     - Pipeline model. Run ``wheel`` (inserts to one bucket in
       consecutive cycles).
   * - R10
     - With a retry limit of 15 the count wrapped before it matched, so
       the connection never aborted.
     - Minor
     - An expiry aborts when ``retry`` before the increment equals the
       limit (section 3.3).
     - Runs ``chains`` (retry limit 0) and ``retry`` (retry limit 15).
   * - R11
     - A ready was still high on the edge at which reset took effect, so
       an event was accepted into a block in reset.
     - Minor
     - The three input ready flops are cleared asynchronously by the raw
       ``rst_n`` and are not scanned (section 7).
     - Run ``resets`` (reset asserted while valid is high).
   * - R12
     - The hold budget into the macros left out the 8 ps hold
       uncertainty.
     - Minor
     - 63 ps plus OCV, with about 2,500 hold cells counted in the cell
       estimate and in the channels (section 10.7).
     - Hold at the fast corner after clock tree synthesis.
   * - R13
     - The data-path budget left out the clock-to-output delay of the
       launching flop.
     - Minor
     - About 900 ps of logic and wire, with the bypass loop planned on LVT
       (section 10.6).
     - Placed timing at the slow corner.
   * - R14
     - Utilization and the aspect ratio could each be read in two ways.
     - Minor
     - Utilization is the cell area over the core less macros and halos,
       52%, and is reported beside sign-off's figure. The aspect ratio is
       height over width (section 11.1).
     - Floorplan check.

2. Cases from the second reading
================================

The six cases below were found by a second reading of the plan. The
specification already fixes each of them.

.. list-table:: Cases from the second reading
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A TX that continued the tail page left the page's ending sequence
       at its old value. An ACK that covered that value released the page
       with unacknowledged data in it.
     - Serious
     - A TX without ``append`` sends EXTEND, which writes the tail's
       ``end_seq`` (sections 5.1 and 5.3).
     - Run ``chains`` (ACK between two TX events on one page).
   * - S2
     - ACKs that acknowledged nothing new restarted the timer, so the
       retransmission was put off for as long as the peer kept sending.
     - Serious
     - ``ack_data`` carries ``new_data``, and only an ACK with it set
       restarts the timer (section 3.3).
     - Run ``timers`` (ACK without ``new_data`` before the deadline).
   * - S3
     - An append that arrived while a walk emptied the chain linked behind
       a released page, and the record lost the new head.
     - Serious
     - An APPEND against an empty stopped entry writes only its own link
       and becomes the entry's head and tail. The engine keeps its record
       when an empty result carries another tail (sections 5.2 and 5.4).
     - Message model. Run ``chains`` (append inside the round trip of a
       walk).
   * - S4
     - With the walk table full, a WALK at the head of an in-order queue
       waited for an entry that only the CLOSEs queued behind it could
       free.
     - Serious
     - Walk slots reserve an entry, three for each engine, and the arbiter
       grants an ACK or an expiry check only while its engine has a free
       slot (sections 5.2 and 6.2).
     - Message model. Run ``chains`` (three connections of each bank with
       three-page chains walked at once).
   * - S5
     - The record could not hold the time of its pending entry, so a
       restart could not tell an earlier deadline from a later one, and
       inserting on every restart overflowed the wheel.
     - Serious
     - The record holds ``entry_time`` in units of 64 ticks. RTO kept in
       units of 16 ticks frees the bits (sections 3.1 to 3.3).
     - Message model. Runs ``timers`` and ``wheel``.
   * - S6
     - An aborted connection kept its chain, so its pages never returned
       and the connection could not be reused.
     - Serious
     - ABORT sends the abort request and flushes the chain as a WALK with
       ``flush`` (section 5.3).
     - Run ``chains`` (abort of a chain, then reuse of the connection).

3. Cases from the review of the specification
=============================================

The seven cases below were found by a review of the specification
itself. Each fix is now part of the specification.

.. list-table:: Cases from the review of the specification
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S7
     - An ACK covers every byte sent, and its walk stops on the covered
       tail. A TX that continues the tail is served before the engine
       handles the covered result, which then disarms the timer. The
       connection is left with unacknowledged data and no timer.
     - Serious
     - The bank arbiter holds back TX events of a connection that holds a
       walk slot, so a covered result reflects every byte sent (sections
       5.4 and 6.2).
     - Run ``chains`` (continuing TX extends the tail page). Run
       ``workload``, with the bench's timer sweep.
   * - S8
     - An ACK covers the old end of the tail page, and a TX that extends
       the same page is served just after it. The walk releases the page,
       and the EXTEND then finds a released page, so the new data in it is
       never retransmitted.
     - Serious
     - A covered tail stays in the chain until a flush or a later page
       takes it (section 5.2).
     - Message model. Run ``chains`` (ACK of a page's old end after an
       extend).
   * - S9
     - A close flushes a chain, and its entry stops empty with its result
       open. A WALK of the connection merges into the entry, resumes from
       the released head and releases that page a second time.
     - Serious
     - A stopped entry that is empty does not resume on a merge (section
       5.2).
     - Message model. Run ``chains`` (close of a three-page chain, abort
       and reuse), with every release checked once.
   * - S10
     - A refetch sets ``refetch`` on the entry's head while the record
       still holds an older head, so the engine sends a blind EXTEND for
       the page. The write clears the mark, and the page is released
       while its refetch is in flight.
     - Serious
     - An EXTEND of the entry's head is a read-modify-write (sections 5.2
       and 5.3).
     - Message model. Run ``retry`` (extends of a head page with its
       refetch in flight).
   * - S11
     - Once every ACK of a chain walks, two walk credits per engine held
       the sustained workload at 0.96 events per cycle, below the goal of
       1.0.
     - Serious
     - Three named walk slots per engine (sections 5.2 and 10.1).
     - Run ``workload`` (``events_per_cycle``).
   * - S12
     - The page-chain unit frees an entry on a CLOSE, and the engine
       sends a WALK to the same slot before it sees ``slot_free``. The
       slot is then freed and given to another connection while its
       entry is live again.
     - Serious
     - The engine keeps the slot on that ``slot_free`` when it has sent a
       WALK or ABORT to the slot since its last CLOSE (section 5.2).
     - Run ``chains`` (two ACKs of one connection inside the chain-result
       round trip), with the slot ownership assertions of the RTL.
   * - S13
     - A re-insert near the scanner finds its buckets up to ``T + 4`` and
       back to ``scan + 1`` full and waits for a scan. The inserts of the
       other engines queue behind it until their arbiters stop granting.
       A check for one of those engines then waits in the scanner's
       output buffer, so the scanner never scans again, although the
       wheel has free entries elsewhere.
     - Serious
     - The insert searches past ``T + 4`` up to ``scan + 1024`` and waits
       only when all 4,096 entries are in use (sections 4 and 13.1).
     - Run ``wheel`` (same-RTO arming burst and re-arm churn). Run
       ``stress``.

4. Cases from the project's runs
================================

The six cases below were found by the project's own runs of the RTL and
the placed netlist. Each fix is now part of the design.

.. list-table:: Cases from the project's runs
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S14
     - The four-state run of the placed netlist left ``scan_out[7:2]``
       unknown after reset, because the last flop of a chain had no
       reset. The first fix gated each scan output with ``scan_en``,
       which is free in functional mode, and so made a path from
       ``scan_en`` on ``clk`` to ``scan_out[8]`` on ``pclk``, which the
       placement run with that gate reported at -1,478.8 ps.
     - Minor
     - Each scan output leaves through an AND2 with ``scan_mode``, which
       holds it at 0 in functional mode. ``scan_mode`` is held by case
       analysis in both modes, so the gate adds no timing path (section
       12.3).
     - Four-state check and scan shift check on the placed netlist. The
       floorplan check traces each scan output to its gate. The placement
       run at 2246199 meets setup with +102.2 ps.
   * - S15
     - The sustained workload stalled at 0.963 events per cycle, with the
       link macros near saturation (1.78 accesses per cycle by the bench's
       estimate). Every EXTEND of a tail that was also the head was a
       read-modify-write.
     - Serious
     - The record's ``head_refetch`` bit marks a head that may have a
       refetch in flight. Only an EXTEND of such a head is a
       read-modify-write, and the common EXTEND is one blind write
       (sections 3.2, 3.3 and 10.2).
     - Run ``workload`` (``events_per_cycle`` 1.129 at ad23273, with 1.72
       link accesses per cycle counted at the macros).
   * - S16
     - An expiry check was served while a walk of its connection had
       moved the head. Its REFETCH marked ``refetch`` on the walk entry's
       head, while the record still held the old head, so
       ``head_refetch`` did not follow the mark.
     - Serious
     - The bank arbiter holds back an expiry check while its connection
       holds a walk slot, so a REFETCH or ABORT always names the record's
       head (sections 5.4 and 6.2).
     - Run ``timers`` (the sweep of ACKs against expiries of the same
       connections). Run ``retry`` (extends of a head page with its
       refetch in flight).
   * - S17
     - A restart to the deadline that the record already holds inserted a
       new wheel entry, because the deadline lies before its own rounded-up
       entry time. Repeated restarts (TX events with ``restart``) flooded
       the wheel and wrapped the generation. Found by the message model.
       Rounding the first entry down instead put every entry on a 64-tick
       grid, which broke the wheel-rate budget in runs ``wheel`` and
       ``stress``.
     - Serious
     - A restart inserts only if its deadline is also before the stored
       deadline, which never lies before the current entry (section 3.3).
     - Message model. Runs ``wheel``, ``stress`` and ``timers``.
   * - S18
     - The mutation check's base run lost every expiry. The reading of the
       RTL that the check uses took the wheel's variable part-select write
       of a free slot wrongly, so one slot was overwritten and the
       simulator and that reading disagreed.
     - Minor
     - The slot is written through a constant-index loop, and unit ports
       carry packed arrays. A cycle-by-cycle comparison of the two
       readings of the wheel then matched.
     - The mutation check's base run.
   * - S19
     - With the stored-deadline condition of S17, a restart whose deadline
       returned to the tick of the current entry, after a restart with a
       longer RTO had moved the stored deadline later, inserted again.
       Alternating two RTO values filled the wheel. Found by the message
       model with the RTO free in each event.
     - Serious
     - A restart compares 64-tick units, ``ceil(D / 64)`` against
       ``entry_time``. A deadline moved earlier inside the entry's unit
       inserts nothing and may expire up to 63 ticks late, which the
       lateness bound now states (sections 3.3 and 4).
     - Message model, timer scope with the RTO free. Runs ``timers`` and
       ``wheel``.

5. Review of the ECO revision
=============================

The plan of the ECO revision, which grants an ACK ahead of an expiry
check of its connection, was reviewed by a reviewer who had only the
requirements, the specification and the plan. ``t`` is the edge on which
the yielding ACK is granted, and X is the connection of the check. The
findings and what became of them are listed below. Model targets are
named as ``make`` names them.

.. list-table:: Findings of the ECO review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - All walk slots of bank 0 are busy. The ACK queue holds an ACK of
       Y at the head and a ``new_data`` ACK of X behind it, and the check
       of X is due. When a slot frees, the head is not X, so the check is
       granted first, expires and sends REFETCH, and the ACK then restarts
       the timer on the doubled RTO. The plan's usual case keeps the
       spurious retransmission.
     - Serious
     - No change to the rule. The scope is stated: the ECO revision acts
       only on the ACK at the head of the bank's ACK queue on an edge on
       which the check could be granted, and an ACK behind another ACK or
       in the pin register does not stop the expiry in either revision
       (section 6.2).
     - Run ``ordering``, ACK of X second in the queue (a retransmit
       request in both revisions). Self-test ``ack_meets_expiry``.
   * - E2
     - A duplicate ACK of X at the head and a ``new_data`` ACK of X
       behind it. The check yields to the duplicate, which uses up its
       one yield, and is then granted ahead of the ``new_data`` ACK and
       expires.
     - Moderate
     - Only an ACK with ``new_data`` or ``close`` takes the check's
       place. A duplicate ACK retransmits in both revisions, and its
       ``rto`` field and covered pages are applied after the expiry
       (section 6.2).
     - Run ``ordering``, duplicate ACK then ``new_data`` ACK (a
       retransmit request in both revisions). That case does not tell a
       yield to the duplicate from the rule as built, because both
       retransmit. Model target ``model-pipeline-eco``, in which a yield
       to a duplicate ACK sends a REFETCH beside its walk. Self-test
       ``ack_meets_expiry``.
   * - E3
     - A yielded check waited for the ACK's whole walk, and the scanner
       stops while a check waits. A ``close`` on a 64-page chain at a
       tick period of 16 cycles holds every bank's checks for at least 4
       ticks, and four yields in one bucket hold them for 60 to 164
       cycles. The 4-tick share of the lateness bound was said to cover
       this.
     - Moderate
     - A yielded check cannot expire, so it sends no REFETCH or ABORT
       and is no longer held by the walk of its connection. It can be
       granted on ``t + 2`` through the D-stage bypass, and a yield costs
       one engine slot. Section 10.4 now states that its share covers no
       wait for walk credit or for a walk of the check's connection, in
       either revision.
     - Run ``ordering``, ``close`` of a 64-page chain, in which an
       expiry of another bank comes 23 cycles late in the base revision
       and 33 in the ECO revision, against a bound of 80 (a yielded check
       that still waited for the walk gave 291). Several yields in one
       bucket are not tested. Self-test ``ack_meets_expiry``. Model
       target ``model-pipeline-eco``. The base revision's wait for walk
       credit is a stated condition of the bound and is not measured.
   * - E4
     - The plan's equations add one gate level to ``pick_check`` and two
       to ``pick_ack`` on select paths with 47 to 56 ps of slack. The
       200 ps quoted for the ``ack.conn`` compare belongs to the ACK
       payload path, not to the new path from the queue head into the
       selects.
     - Moderate
     - The compare covers ``conn[10:2]`` and is made beside the
       walk-slot compare, and ``check_ok`` enters each pick as its last
       input (section 6.2).
     - Setup timing of the routed ECO database, not run yet.
   * - E5
     - A resynthesized arbiter adds about 149 instances, 596 for four,
       over the limit of 500. The plan's count left out scan hold
       buffers, repair and cells moved by legalization.
     - Minor
     - The ECO is a script of cell insertions on the routed base. Its
       stage counts added, removed, resized and moved instances from the
       routed database and fails when more than 500 are added or moved
       (section 6.2).
     - The ECO stage's count and the ECO revision's sign-off, not run
       yet.
   * - E6
     - The new flop taken from a leaf behind a fine clock gate whose
       enable is an ACK pop. The check's grant gives no edge, the flag
       stays set, and the next check goes ahead of the ACK of its
       connection.
     - Minor
     - The flop is clocked from the leaf of its arbiter's ``ack_turn``
       flop. The arbiters are ungated units, so no clock gate lies
       between the root and the flop (sections 6.2 and 12.2).
     - Not covered by a test. The ECO revision's sign-off checks the
       clock tree against the routed base, and has not run yet.
   * - E7
     - Section 6.1 allowed a grant on ``t + 1`` after an idle engine. A
       yielded check granted there reads the word before the ACK's write
       and misses it in the bypass, and its write on ``t + 4``
       overwrites the ACK's restart.
     - Minor
     - Section 6.1 now states that a grant falls at least two edges after
       the previous grant of its engine and never on a write edge. The
       engine's ``request_ready`` already gave this.
     - Model targets ``model-pipeline`` and ``model-pipeline-eco``,
       which grant with this spacing and check every write. No RTL
       assertion checks the spacing itself.
   * - E8
     - Nothing that the plan ran exercised E1 to E3. The ten bench runs
       produced three yields, the ECO order was not model-checked, and no
       test covered a core reset while ``check_yielded`` is set.
     - Minor
     - The reference model and the pipeline model follow the new rule,
       with each ECO term shown to matter. The bench cases are listed in
       the rows above.
     - Self-test ``ack_meets_expiry``. Model target
       ``model-pipeline-eco``. Run ``ordering``: the same slot (a
       retransmit request in the base revision only), a core reset after
       a yield, and the TX hold-back of each walk slot. Run ``timers``:
       its sweep of ACK leads asserts the crossover of each revision (14
       and 13 cycles before the retransmit edge), which covers the
       adjacent slots. Room low in the yield slot and a chain result
       between ACK and check are not tested, and ``check_yielded`` is not
       visible at the pins, so the reset case is judged by its outputs.

6. Findings of the closure review
=================================

The routed base was read once more before hand-off, against the
specification's sections 10.1, 10.7 and 11.1, its floorplan script, its
constraints and its testbench. Each finding was first shown by a run or
a test, and the fix was then judged by another run. The findings are
listed below.

.. list-table:: Findings of the closure review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan derived the core from the netlist's cell area on
       every run, so any change to the RTL or to synthesis moved the
       outline that the specification fixes at RTL freeze.
     - Moderate
     - The layout settings hold the frozen core (157.302 x 188.730 um)
       and die. The floorplan check measures utilization against them and
       fails when the placed die or rows differ (section 11.1).
     - Floorplan check and its tests (a wrong die fails ``outline``).
       The specification's die-area goal.
   * - C2
     - The workload offered a TX and an ACK in every cycle and counted
       what was accepted, so the block chose the mix (74% TX). The figure
       of 1.131 events per cycle did not show the rate for an even mix.
     - Moderate
     - The sources are held to a fixed mix. At 1:1 the block accepts
       1.027 events per cycle, at 2:1 1.078 and at saturation 1.110
       (section 10.1). The walk slots carry the 1:1 mix, so the RTL is
       unchanged.
     - Run ``workload``, which fails if a window's counts leave the mix
       by more than 1%.
   * - C3
     - The bound of 6 cycles on an ACK's record commit was printed by a
       sweep and not checked.
     - Minor
     - A probe bound to the testbench from outside measures a lone ACK of
       every bank and record half, and fails above 6 cycles. All eight
       took 6. The same run with a bound of 5 must fail.
     - ``make check-ack-commit``.
   * - C4
     - The routed base carried 5,955 hold buffers, 12.5% of the cells and
       macros. The chains were stitched before the clock tree, so most
       shift steps crossed a clock gate (3,323 buffers), and the macro
       clock taps arrived about 45 ps after the registers that write the
       macros (1,774 buffers).
     - Moderate
     - Each chain is reordered after the tree by clock leaf and arrival
       band, with its ends kept, and the macro taps hang two levels above
       the register leaves. 1,563 hold buffers remain, 3.6% (section
       10.7). The macro hold requirement is 58 ps, not 63 ps.
     - ``make report-hold-cells``. Sign-off slack in both modes. Scan
       shift check.
   * - C5
     - The message model's timer scope ran 584 s, over the five minutes
       allowed for a model.
     - Minor
     - The timer scope counts ticks relative to ``now``, keeps relative
       generations and no stored RTO, and clears flags once a timer has
       no current entry. Sizes, depth and invariants are unchanged, and
       the run takes 45 s. A seeded N4 fault still fails it.
     - ``make model``.

7. Review of the spare cells and the metal revision
===================================================

The spare-cell plan (specification, section 11.5) and the plan of the
metal revision (sections 6.3, 8, 10.3 and 13.4) were read against the
requirements, the specification and the interface alone, before the RTL
patch of the metal revision was written. Short gate chains were timed with
the kit's slow and fast libraries to check the delay estimates. The
findings are listed below, each with its failing case.

.. list-table:: Findings of the review of the spare cells and the metal revision
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clamp change of section 6.3 was costed with NAND4, NOR3 and
       OR2 cells that no cluster held. Built from inverting two-input
       spares it needs six levels, about 176 ps at SS, and with the detour
       to the cluster about 240 ps against the 239 ps of slack on those
       paths. No cell can be resized in metal to recover it.
     - Major
     - The cluster mix takes LVT AND2, OR2, NAND3 and NOR3 cells, so the
       change needs four levels (section 11.5).
     - Setup slack through the change, read before and after the metal
       stage at SS and FF. Sign-off of the metal revision.
   * - P2
     - The cell table of section 6.3 could not be built from the spares,
       and its net counts left out the tie nets of the clusters used.
     - Moderate
     - Section 6.3 lists the spares that the metal stage uses and the
       nets that it changes, tie nets included, from the stage's change
       list.
     - The metal stage's change list and its check that no cell is
       added, removed, moved or resized.
   * - P3
     - The spare report fails every used spare, since a used spare has a
       loaded output and driven inputs, so it could not run on the metal
       revision.
     - Moderate
     - The report takes the list of used spares that the metal stage
       writes. Used spares must be present and unmoved, and every other
       spare must stay tied with its output open.
     - ``make report-spares`` on each revision, and its tests.
   * - P4
     - The inverted outputs of ``tick_period`` bits 0 to 5 lose their
       loads in the cone, so their remaining loads (the next scan input
       among them) switch up to about 30 ps earlier at FF, more than the
       hold uncertainty, and no hold buffer can be added in metal.
     - Moderate
     - Every path from and through the edited nets is timed in both modes
       at SS and FF before and after the stage, and the sign-off run of
       the metal revision judges hold in both modes.
     - Timing report of the metal stage. Sign-off of the metal revision.
   * - P5
     - The spares change the base below the clock tree, so the release
       1.0 layouts and the figures taken from them no longer describe the
       layout that the flow builds.
     - Moderate
     - Release 1.1 freezes the base with its spares, and the base and ECO
       revisions are rebuilt and signed off on it. The figures of the
       specification are taken again from the release run.
     - Recorded ``make signoff`` of release 1.1.
   * - P6
     - Section 12.3 stated that every flop except the synchronizer stages
       and the three ready flops is scanned, while the spare flops are
       not.
     - Minor
     - Section 12.3 names the spare flops as unscanned until used, and a
       change that uses one must time the leaf that it joins.
     - Scan shift check on every revision.
   * - P7
     - The written placement rule of the clusters (one per 1,600 cells)
       gave 22 clusters where the layout held 27.
     - Minor
     - Section 11.5 states the rule that the stage applies and derives the
       count from it.
     - ``make report-spares``.
   * - P8
     - Section 8 said that a tick which has already run for the new
       ``TICK`` value ends at once. With ``TICK`` at 128, 25 cycles run
       and 20 written, the metal revision ends the tick at 32, not at
       once, since the value is first raised to the least period. The
       base and ECO revisions do the same below 16.
     - Minor
     - Sections 8 and the interface compare the count with the period
       after the raise to the least period.
     - Reference model scenario ``tick_minimum``, which writes a smaller
       value in the middle of a tick.

8. Review of the 1 GHz speed grade
==================================

The plan of the 1 GHz speed grade (specification, section 14) was read
against the specification's limits for the grade, with its port budgets,
idle bound and cell ceiling worked through at the new period. The
findings are listed below, each with its failing case.

.. list-table:: Findings of the review of the 1 GHz speed grade
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan scaled every port budget with the period, so the ACK
       inputs would have 500 ps outside the block in place of 555 ps.
       The grade takes the place of the 900 MHz part in the same NIC
       floorplan, and the route from the RX parser across the die is no
       shorter. A block that uses the inside time left by the scaled
       budgets passes sign-off and then misses by up to 55 ps on the ACK
       ports, and by 45 to 50 ps on the other streams, once it sits in
       the NIC.
     - Serious
     - The limits keep every port budget at its 900 MHz figure in
       picoseconds. The ACK ports then have 1,000 - 555 - 30 = 415 ps
       inside the block, which is enough for a register beside its pin
       (section 14.3).
     - Sign-off ``sdc`` and ``slack`` on ``quirpon_rts_1ghz``.
   * - V2
     - The idle limit was a share of full load alone. Full load rises
       with the clock to about 15.4 mW, so 15% of it lets idle power
       reach about 2.32 mW, 11% above the 2.085 mW that the metal
       revision may draw at 900 MHz. The NIC's standby budget, which set
       the limit, does not rise with the clock.
     - Minor
     - The grade's idle power must also stay within 15% of the metal
       revision's full-load power from the same check, in milliwatts.
       With the clock alone the parked window is estimated at 1.94 mW, so
       threshold swaps are made only on failing paths (section 14.5).
     - Idle-power check on the grade, first and parked windows, against
       both bounds.
   * - V3
     - The ceiling of 76,000 cells is twice the estimate of 38,000, and
       the fixed core reaches the 60% top of the placement band near
       39,100 cells. The ceiling therefore never binds, and a netlist
       grown by repair could overfill the core while every limit passes.
       At the estimate the grade places at about 58%.
     - Moderate
     - Not adopted as a limit. The ceiling stays at twice the estimate,
       as for every level, and utilization stays the project's measure.
       The floorplan check holds the grade to the band of 50% to 60%
       after placement, and a miss is recorded with its cause (section
       14.6).
     - Floorplan check on the grade.
   * - V4
     - The bench drives ``clk`` from ``+period_ns`` and falls back to
       1.111 ns without it. Idle and workload runs of the grade at that
       period would read its switching power 10% low, and a grade that
       draws 2.20 mW in the parked window at 1.000 ns would read about
       1.99 mW and pass the bound of 2.085 mW.
     - Serious
     - The idle check runs every simulation of the grade with
       ``+period_ns=1.0`` and prints the period that it used. The metal
       revision's runs stay at its own 1.111 ns. The bound comes from the
       result file that the same check writes for the metal revision
       earlier in the same ``make signoff``, which records its period and
       its parasitics. A reference that is not a result of the check, or
       whose parasitics were found another way, fails the check. The
       sign-off command's bench runs and its activity for power and IR
       drop take ``+period_ns`` from the design description, which gives
       1.0 for the grade (section 14.5).
     - Idle-power check on the grade and on the metal revision. The
       script test that ``+period_ns`` reaches every simulation of the
       check, in ``make test-scripts``. The period recorded in the
       reference is not compared with 1.111 ns.
   * - V5
     - The port budgets count from the mean clock arrival at the
       registers, so the clock insertion delay, about 330 ps at SS on the
       part, lies outside what sign-off checks. The NIC balances its tree
       against that delay. If the grade's mean arrival were 25 ps later,
       its RTX outputs would leave 25 ps later in a NIC balanced for the
       part.
     - Moderate
     - No limit is added. The insertion delay is a stated figure, and
       balancing to it is an integration rule. Section 3 of the
       integration notes and the hand-off timing models carry the clock
       latency of each revision, and the grade's run record compares its
       insertion delay at SS and FF with the metal revision's. The NIC
       must balance its tree to the figure of the part that it places,
       and the insertion delay is among the figures that the integrator
       takes from the grade's own views (section 14.1).
     - Latency reported by the clock-tree check on the grade and on the
       metal revision. The comparison table of the grade's run record.
   * - V6
     - Section 14.6 kept the channels of section 11 fixed, while section
       14.2 named floorplan changes as the first fix for a failing path.
       An implementer could not tell whether a unit may move.
     - Moderate
     - Section 14.6 lists what stays fixed. These are the outline, the
       die, the position and orientation of every macro, with the channel
       widths that follow from them, and the pins with their order. What
       may change for the grade is the placement of logic inside the
       core, a unit's channel included, the density settings and the
       repair and threshold choices. Section
       14.2 adds that no register may be added between the head of an ACK
       queue and the address of an engine's SRAM, because the ACK commit
       has no cycle to spare.
     - Floorplan check and drop-in check on the grade.
       ``make check-ack-commit`` on the grade. No check compares the
       macro positions with the part's.
   * - V7
     - Section 14.7 said that the grade's functional constraints set the
       period and the crossing bound and then read the part's. Read
       alone, this suggests that the part's 1.111 ns and 1.1 ns are set
       last and win.
     - Minor
     - Section 14.7 states that the part's constraints take
       ``clk_period`` and ``crossing_bound`` from variables that get
       their 900 MHz values only where none is set, and that the grade's
       file sets both first.
     - Sign-off ``sdc`` and the clock limits of ``quirpon_rts_1ghz``
       (``clk`` at 1.000 ns). The flow's own timing reports of the grade.
   * - V8
     - ``TICK`` counts core cycles in 16 bits, so the longest tick falls
       from 72.8 us at 900 MHz to 65.5 us on the grade, and the RTO cap
       at that tick from 297 ms to 267 ms. Software that keeps its
       ``TICK`` values gets timers 10% shorter in real time. At the reset
       value of 128 cycles the smallest RTO falls from 146 us to 131 us,
       and at the least tick of 32 cycles from 36.4 us to 32.8 us.
     - Minor
     - Section 14.1 and the interface state that ``TICK`` counts core
       cycles, that software keeps real time by writing 1.111 times its
       900 MHz value, and the grade's range. A setting above 58,987
       cycles at 1.111 ns (65.5 us) has no equivalent on the grade, which
       section 13.4 lists as a limit. The RTL is unchanged.
     - Reference model and bench run ``tick``, which count cycles. The
       text of sections 13.4 and 14.1.

The recorded run of release 2.0 at 319894a ran every check in the column
"Covered by" on the grade, and each passed: sign-off ``sdc``, ``slack``
and the clock limits, the idle-power check with both bounds (1.931 mW
against 2.085 mW, 12.2% against 15%), the floorplan check (55.0% after
placement), the drop-in check, the ACK commit check and the clock-tree
check (run record of the grade's full pass). The grade's insertion delay
is set against the metal revision's there and in the integration notes,
section 12.2.

9. Review of the compact derivative
===================================

The plan of the compact derivative (specification, section 15) was read
against the specification's limits for the compact, the part's floorplan
settings and its run records, with the width of the NIC's slot worked
through face by face. The findings are listed below, each with its
failing case.

.. list-table:: Findings of the review of the compact derivative
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - At 151.77 um with the part's halos and margins the channels sum
       to 45.4 um, below the least widths of 46 um in the part's
       settings. About 6,400 um2 of logic in 45.4 by 188.7 um places near
       75%, and the page-chain channel's tightest global-route window,
       117% at 23.4 um in the speed grade, was expected to pass 140% at
       19 um.
     - Serious
     - Width is taken first from space without logic, and the trial
       compares floorplans that take it from the halos and margins, from
       the margins with narrower channels, and from the channels alone.
       Detailed routing starts only with no overflow and setup at or
       above zero on global routes.
     - The trial's global routes and path classes on each floorplan
       (run record of the compact's trial).
   * - W2
     - With the height kept, the rows above and below the macro columns
       stay about 9 um deep and are already in the free area, so a
       floorplan that moves logic into them adds no room. A column order
       with the two page-link strips back to back still has five halo
       faces and turns one strip's pins to the die edge.
     - Serious
     - The trial's floorplans differ in where the width comes from, and
       moving logic into the rows may be used inside any of them. The
       column order is the part's.
     - The trial's table of floorplans.
   * - W3
     - The scan netlist of about 6,420 um2 in 10,490 um2 of free core
       starts at 61%, so the part's band of 50% to 60% after placement
       fails on every run of the compact, while the smaller outline is
       the NIC's requirement.
     - Serious
     - The part's start of 52% and its band belong to its outline. The
       specification states the compact's start (59.1%) and its band
       (57% to 67%) from the chosen outline before the first full
       layout (section 15.3).
     - The floorplan check on the compact, seen to fail once with the
       band of another outline.
   * - W4
     - An area bound alone passes outlines that do not fit the slot. A
       die of 146.0 by 200.6 um (29,288 um2) passes the area goal but
       overruns the NIC's 193.05 um row and moves every west and east
       pin.
     - Serious
     - The specification's limits bound the die height to 193.045 to
       193.055 um and the width to 151.60 to 151.77 um beside the area.
       A pin check compares the compact's abstract with the part's: the
       west and east pins' heights, layers and shapes and the south
       pins' order (section 15.4).
     - Sign-off ``goals`` and the pin check (``make check-slot-pins``),
       whose tests fail on a moved, missing or reordered pin.
   * - W5
     - Six windows of 26.25 um across fit the part's core. In the
       compact the sixth window column lies on the east page-link strip
       in the middle rows, which leaves at most 21 clusters.
     - Moderate
     - The grid is set from the compact's core, six windows of 24.93 um
       across and six of 31.46 um up, which puts a window on each channel
       and on the rows above and below each macro column and keeps 24
       clusters. A count below the part's 24 would be stated with its
       cause (section 15.5).
     - The spare report and its distance rule on the compact.

A second reader, with only the requirements, the specification and the
plan, hunted faults in section 15 of the specification after the trial
and before the first full layout of the compact. The findings follow.

.. list-table:: Findings of the second reading of the compact derivative
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W6
     - The first text of section 15.5 cut the core into six by five
       windows of 24.93 um. Window column 5 then holds only a 2.5 um strip
       of the page-chain channel, about 345 cells, under the floor of
       400, and the grid gives 21 clusters (483 cells) where the compact
       must keep the part's 24.
     - Serious
     - Six by six windows (24.93 by 31.46 um), which put six clusters in
       each channel and one above and one below each macro column; the
       trial placement took 24 clusters of 552 cells, the largest
       distance 26.8 um. The spare report gains a required cluster count,
       24 for every layout.
     - Spare stage log and the spare report on the compact; the script
       test of a wrong cluster count.
   * - W7
     - The taken floorplan keeps the halos and narrows every channel,
       which was estimated at about 71% density inside the channels,
       while the free-core band of 57% to 67% averages over the rows
       above and below the columns and would pass channel interiors near
       79%.
     - Serious
     - Section 15.2 states the trial's deciding figures (tightest window
       120% on a 256x128 face with halved halos, 114% away from the faces
       with the halos kept). The floorplan check reports the cell density
       of each channel over the columns' height: 64%, 59% and 59% in the
       trial placement, against 57%, 53% and 54% in the part. No bound
       was added, since the global routes judge routability.
     - The floorplan check's channel line and the global routes of the
       compact (run records of the trial and the full pass).
   * - W8
     - Insertion delay and the hand-off views were not listed for the
       compact. A top that keeps the part's 330 ps from ``clk`` to the
       mean register clock when the compact's smaller tree comes out
       20 ps earlier takes 20 ps of unchecked skew on every west and east
       port path.
     - Moderate
     - Section 15.6 reports the insertion delay at SS and FF against the
       metal revision's and tells a top to take it and the port timing
       from the compact's models. Section 15.7 lists the hand-off views.
     - The clock-tree check on the compact, its hand-off Liberty and the
       integration notes.
   * - W9
     - Scaling the south pins about the die's origin by 0.939 collapses
       about one gap in eight of two tracks to a single track, and with
       the margin change a chain 7 scan pin of the part (139.80 to
       140.49 um) lands at 131.27 to 131.92 um, inside chain 6's eighth.
     - Moderate
     - The south pins are mapped from the part's core span to the
       compact's and kept at least two M5 tracks apart and 1.08 um from
       the corners (section 15.4). The floorplan check now checks that
       every core chain's two scan pins lie below its eighth. East pins
       must equal the part's boxes moved by the width difference, which
       the pin check compares.
     - The floorplan check on the compact and its script test of a pin
       outside its eighth; the pin check.
   * - W10
     - Section 15 kept every target of section 14.1's first column,
       which includes the part's band of 50% to 60% and its spare grid,
       and section 15.3 counted the ``scan_en`` tree in its headroom
       though the start already holds it.
     - Moderate
     - Section 15 excepts the band and the grid, which sections 15.3 and
       15.5 set, and the headroom names the repair and spare cells.
     - Text of sections 15, 15.3 and 15.5; the compact's settings.
   * - W11
     - The channel widths of section 15.2 (15.61, 11.86 and 20.10 um)
       follow neither the cell-area shares (15.59, 11.88 and 20.05 um)
       nor the least widths of section 11.2, and seem to sum past the
       core.
     - Minor
     - The least widths (15.5, 11.8 and 20.0 um) are the cell-area
       shares rounded down, the rest is shared as in section 11.2, and
       the table gives the widths as placed on the site and macro grids.
       The east page-link column is snapped inside the core's east edge,
       so the page-chain channel takes what is left.
     - The floorplan stage, which stops when the columns and least
       widths do not fit the core and places the east column against the
       core's east edge.

The recorded run of release 2.1 at 80f0ba5 ran every check in the column
"Covered by" on the compact, and each passed: sign-off ``goals`` with
the die at 151.740 by 193.050 um, the pin check, the floorplan check
with its band (62.4% after placement), scan pins and channel line, the
spare report with 24 clusters and a largest distance of 25.7 um, and the
clock-tree check (run record of release 2.1). The trial's global routes
and path classes are in the run record of the compact's trial, and the
insertion delay and port timing against the metal revision's are in the
integration notes, section 13.

10. Review of the low-power revision
====================================

The plan of the low-power revision (specification, section 16) was read
against the requirements, the specification's clock gating, budgets and
clock tree, the integration notes on power and the synthesis script,
with the budgets and mode changes worked through at their limits. The
findings are listed below, each with its failing case.

.. list-table:: Findings of the review of the low-power revision
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - On the same metal netlist and workload, sign-off's power gives
       12.62 mW of standard cells with 1.33 mW of leakage and the
       idle-power check 13.900 mW with 0.036 mW. The idle share of 12.6%
       is taken against 13.900 mW (13.9% against 12.62 mW). If the
       1.33 mW were the standard cells', it would be 87% of the 1.52 mW to
       be saved, while the plan had set threshold aside.
     - Serious
     - The two figures are reconciled before the power split, each
       target is predicted with the figure that judges it, and threshold
       is judged from the reconciled split (section 16.2).
     - The power split's run record and the idle-power check on the
       revision.
   * - X2
     - The worst setup path, an ingress read pointer to engine 3's SRAM
       address at +23.1 ps, which the wheel's check shares, lies on the
       queue outputs and macro buses that the plan names. One isolating
       gate costs about 35 ps at SS and leaves -11.9 ps, and a holding
       register breaks the ACK's write on t+5.
     - Serious
     - The worst classes take no isolation, a new enable on them comes
       from a registered early signal, and a change counts only with
       placed slack at or above zero (section 16.3).
     - Path classes at placement and sign-off ``slack`` on the revision.
   * - X3
     - The top clocks the block 327.0, 239.7 and 189.7 ps ahead of its
       own registers at SS, TT and FF. A tree 40 ps shorter at SS leaves
       ACK 515 ps outside the block instead of 555, and the outputs come
       23 ps early at FF.
     - Serious
     - The mean ``clk`` insertion delay stays within 10 ps of the metal
       revision's at each corner, and tree savings come below the trunk
       (section 16.4).
     - The clock-tree check with its insertion-delay bound and the port
       timing of the revision's models.
   * - X4
     - An ACK taken on edge t loads its queue on t+1 to commit on t+5.
       An enable flop sees the pin register's valid at t+1, its gate
       passes a clock on t+2, and the commit lands on t+6. Under the rule
       that a gated unit shows ready only while open, ``ack_ready`` would
       fall at idle where the metal revision holds it high.
     - Moderate
     - The pin registers, the ready flops and the first queue load stay
       ungated, or sit under fine gates enabled in the same cycle by the
       pin register's valid. Coarse gates go only after the queue heads
       (section 16.3).
     - The ACK commit check and the port trace compare against the metal
       revision.
   * - X5
     - The SRAM figure moves between builds of one function (54.36,
       54.37 and 54.38 mW). At 54.38 mW a revision that meets 11.10 mW
       shows 65.48 mW and fails a goal of 65.46 mW, while quieter macro
       buses lower the SRAM figure and let standard cells above 11.10 mW
       pass.
     - Moderate
     - The specification's goal is 65.50 mW, a backstop. The
       standard-cell figure from the groups of sign-off power, the idle
       figure and the insertion delay bind as the project's own checks,
       and a lower SRAM figure counts toward none (section 16.1).
     - Sign-off ``goals`` and the project's power checks on the
       revision.

A second reader, with only the requirements, the plan, section 16 of
the specification and the power patch, hunted faults in the revision
after its first trial layout and before its full pass, and counted each
new gate's open share with a probe of its own on the workload and idle
runs. The findings follow.

.. list-table:: Findings of the second reading of the low-power revision
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X6
     - The changes of section 16.4 add up to -1.23 mW, 11.39 mW, and two
       predictions are too large: the request gates open 47% to 56% of
       the cycles against 32% with a grant, worth about 0.15 mW, and
       the counters about 0.145 mW. Corrected, the plan reaches about
       11.58 mW, over the bound.
     - Serious
     - Each step was measured by sign-off's power: 11.47 mW with the
       first patch, 11.19 mW with the request gates closed unless a
       source is pending and the taps moved. The 189 enables of
       synthesis had come as 607 gates of at most 16 bits, each with
       its own clock feed, and up to 64 bits behind one gate took them
       to 259 gates. The full pass gives 10.61 mW (section 16.4).
     - Sign-off ``power`` and ``make lp-check-power-targets`` on the
       revision (run record of the low-power revision).
   * - X7
     - No counter gate opens in the parked window, so the counters save
       their clock pins, about 0.18 mW, and the ingress heads about
       0.13 mW. Parked comes to about 1.44 mW and the first idle window
       to about 1.41 mW, over 1.40 mW.
     - Serious
     - Both windows are judged on the revision's routed netlist. The
       estimates on global routes already fell from 1.586 and 1.561 mW
       (the metal sources through the same flow) to 1.076 and 1.056 mW
       with the first patch, beyond the prediction, because the gates
       also stop the clock-tree leaves behind them.
     - The idle-power check with ``--bound-mw 1.40`` on both windows.
   * - X8
     - Moving the macro taps one level up removes a 35.6 ps stage from
       the capture clock of the worst path (ACK read pointer to engine
       3's SRAM address, +23.1 ps), about -12.5 ps, and no register
       that writes a flow-table SRAM gains a gate level, so the stated
       reason does not hold.
     - Serious
     - The reason is restated from the first layout's measured macro
       clock lag (section 16.5). With the taps moved, setup at SS is
       +73.9 ps in the full pass. The taps also hung the wheel's four
       taps on its coarse gate's output, and the mean insertion at SS
       is 12.2 ps above the metal revision's, a listed miss that the
       part's taps did not mend.
     - Sign-off ``slack`` and the insertion-delay bound of
       ``make lp-check-power-targets``.
   * - X9
     - The engines' request registers are endpoints of the worst setup
       class (``d_payload[37]`` at +23.9 ps), and their new gate moves
       their clock, while section 16.4 said that no change touches
       that class.
     - Serious
     - Section 16.4 names the class and judges it with slack at or
       above zero on global routes and at sign-off.
     - Global-route timing of the layout stage and sign-off ``slack``.
   * - X10
     - The bound on the mean insertion delay does not bound the port
       registers. The 1 GHz grade moved the mean by -10.6 ps and
       ``ack_ready_flop`` by -42.5 ps, which at the top would leave the
       ACK 525 ps outside the block instead of 555 ps.
     - Serious
     - The revision's port timing, from its own models at SS, TT and
       FF, is set against the metal revision's in the integration
       notes, so that a top takes each port's requirement from the
       revision's models.
     - ``make report-port-timing`` on both revisions' views
       (integration notes, section 14).
   * - X11
     - The 11.10 mW bound is judged on the whole workload run, of which
       the saturated window is 19%, and gating saves most at low
       activity, so the bound can pass while the saturated window
       falls by less than 12%.
     - Moderate
     - The bound stays where the specification's target puts it, on
       sign-off's window. The idle check's saturated-window figure of
       the revision is reported beside the metal revision's 13.900 mW.
     - The idle-power check's workload window on the revision (run
       record of the low-power revision).
   * - X12
     - Section 16.4 said the pin registers keep their clocking, while
       the patch puts the raw ``tx_valid``, ``ack_valid`` and
       ``rfd_valid`` pins into the head gates' enables.
     - Minor
     - Section 16.4 describes what is built, the push of the same cycle
       as hazard X4 allows.
     - Sign-off ``slack`` of the port to gate-enable paths.
   * - X13
     - The new gates take ``scan_mode`` as their test enable, which is
       set in shift and capture, so no scan pattern sees their
       functional enables; ``request_pending`` stuck at 0 passes every
       pattern.
     - Minor
     - None in this revision. Every clock gate of the part, coarse or
       inserted by synthesis, is forced open by ``scan_mode`` in the
       same way (section 12.2), and the weakness is listed in the
       README.
     - None.
   * - X14
     - The reset and initialization terms of the request and chain
       gates, and the initialization term of the counters' gates,
       change no register in any cycle, so their mutants cannot be
       killed.
     - Minor
     - Kept, because every new gate must be open in reset and
       initialization. Sign-off replaces a mutant that a proof shows to
       change no output.
     - Sign-off ``mutants`` on the revision.
   * - X15
     - The trace compare holds ``scan_mode`` low, and the rebuilt chains
       shift in another order, so "every port in every cycle" does not
       hold for ``scan_out`` in shift.
     - Minor
     - The claim is limited to functional mode, and the chain order and
       patterns are the revision's own (section 16).
     - The scan shift check on the revision's netlist.
   * - X16
     - The standard cells' leakage share was given as 0.4% (it is
       0.29%), and the three causes of section 16.2 sum to 1.31 mW
       against a gap of 1.28 mW.
     - Minor
     - Section 16.2 corrected, with the simulators' +0.03 mW.
     - None needed.

The full pass of the revision at 53fa5c2 ran the checks in the column
"Covered by" of rows X1 to X16 (run record of the low-power revision).
Each passed except the bound of X3 on the mean insertion delay at SS,
which is 12.2 ps above the metal revision's against 10 ps and stands as
a miss with its attempts in section 16.5 of the specification. Sign-off
``mutants`` passed with survivors that the bench cannot reach, among
them a carry bit of a counter and the test enable of a fine gate, which
the README lists.

11. Review of the second ECO revision
=====================================

The plan of the second ECO revision (specification, section 6.4) was
read against the specification's engine, arbiter, budget and clock
gating sections, rows E1 to E8, the arbiter RTL, the first ECO's
patches and the ECO and metal run records, with cases worked through in
operation, at limits, in errors and mode changes, and against the
budgets, which gave rows Z1 to Z4. Rows Z5 to Z15 come from a second
reading, with only the requirements, the specification and the plan,
after the specification had taken the fixes of Z1 to Z4 and before the
first layout of the revision. X is the connection of the check. The
findings are listed below.

.. list-table:: Findings of the review of the second ECO revision
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - One flag per bank, set while any queued ACK matches the check,
       keeps the check waiting for ACKs that arrive later. The check of X
       loads while an ACK A1 of X is queued, and A2 of X enters from the
       pin register on the next edge. After A1 is granted the flag still
       matches A2. At saturation a bank grants an ACK about every 14
       cycles, so if X sends half of the bank's ACKs the check waits
       about 220 cycles, past the 128-cycle share of the lateness bound,
       and the scanner serves no bank meanwhile. The same flag also holds
       the check for an ACK that reaches the queue just after it, so the
       pin-register case no longer shows its stated retransmit request.
     - Serious
     - A 3-bit count per bank of the ACK grants that the check must wait
       for, loaded from the queue's next state when the check loads and
       decremented on each ACK grant of the bank. The RTL asserts that
       it never exceeds the queue's count (section 6.4).
     - Bench cases with several ACKs of X queued and more arriving, and
       the pin-register case. RTL assertion on the count.
   * - Z2
     - A waiting check holds walk credit and the scanner. Two walk slots
       of bank 0 are held and one is free, and the queue holds a
       ``close`` of Y on a 64-page chain, then a ``new_data`` ACK of X.
       The close takes the last slot, the ACK of X waits for a walk to
       end, and the check then waits for another, two walk releases of
       38 to 110 cycles each, while the check path is blocked and an
       expiry of another bank runs later than the 80 cycles that row E3
       holds. With every slot free, the case with the ACK fourth in the
       queue fails the same way.
     - Moderate
     - A check that must wait moves to a one-entry holding register
       beside its arbiter, so the scanner goes on, and is granted from
       there without walk credit, because it cannot expire (sections 6.4
       and 10.4).
     - Bench cases behind a ``close`` of a long chain and with every walk
       slot held, each measuring the lateness of another bank's expiry.
   * - Z3
     - The change will not fit 500 instances. The first ECO added 293 to
       309 cells for one 9-bit compare, a few gates and a flop per
       arbiter, most of them the engines' request selects rebuilt. This
       change rebuilds the same selects and adds four 9-bit compares
       with valid masks per bank, about 280 cells, and 44 bits per bank
       would cross the flow-table columns to arbiters 2 and 3 with
       repeaters, about 500 to 580 cells before Z1 and Z2.
     - Moderate
     - The compares sit beside the bank queues in the ingress channel,
       so only the check's connection bits and the count cross the
       columns. The change's budget is 1,000 instances added and none
       moved, and the stage is first run on a copy of the metal
       revision's database with a trial patch to count the cells.
     - The ECO stage's count and its error past the budget. The trial
       count.
   * - Z4
     - The equivalence control cannot decide on the arbiter's cone. The
       metal revision's control decided only because the tick unit's
       inputs are registers. The arbiter's inputs are ingress read-pointer
       multiplexers and engine logic, so the netlist's free inputs have
       no partner in the reference, and the job reports a difference for
       every netlist or ends with no answer.
     - Moderate
     - The control's cone is cut at a register boundary that holds the
       whole change: the arbiters, the bank queues with their pointers
       and counts, the wheel's check registers and the engines' walk-slot
       and request state. The revision's netlist must pass there and the
       metal revision's fail. A copy of the revision's netlist with one
       compare input tied is the fallback control.
     - The equivalence job and its control, with both exit codes
       recorded.
   * - Z5
     - The count falls on every ACK grant of the bank, so it wraps below
       zero. A check of X loads with a count of 0 while X holds a walk
       slot, and an ACK of Y is granted: the count reads 7, the check
       moves to ``H`` and either waits for seven ACKs, stopping the
       bank's checks and the scanner, or is granted without walk credit
       while its timer is still due, and sends a REFETCH beside the walk.
     - Serious
     - The count falls only while it is not zero (section 6.4). The
       grant of a check from ``H`` is marked to the engine, which takes
       no walk slot for it, and the engine asserts that such a check
       neither expires nor walks.
     - RTL assertions on the count against the queue's count and on a
       held check at the engine. Bench case with a check of X held back
       by X's walk while ACKs of Y are granted.
   * - Z6
     - The count was taken only when the check loaded, so a check that
       then waits with a count of 0, for an engine slot or for walk
       credit, no longer yields to an ACK of its connection that reaches
       the queue head meanwhile. The metal revision yields there, so the
       revision would send retransmit requests that the metal revision
       does not.
     - Serious
     - While a check's count is zero, the count loads again on every
       edge until the check is granted (section 6.4). Once it is not
       zero, it only falls.
     - Bench case with the ACK arriving while the check waits for walk
       credit, and the trace compare of the revision against the metal
       revision over the released bench.
   * - Z7
     - The count and its zero flag load from the queue after this edge's
       pop, and the pop is the pick on the worst setup class. The count
       path would run from the ACK read pointer through the pick, back to
       the ingress channel, through the compare and the encode, and back
       to the arbiter, about 6 levels and 108 um after the pick.
     - Serious
     - The compares take the queue after the edge's push and before its
       pop, from registers and the pin register only, and the arbiter
       takes the pop off the position beside the count flop. A held check
       is selected with the check register by the ``held_valid`` flop
       ahead of the request multiplexer.
     - Setup classes of the routed revision at SS, with the count
       endpoints and the metal revision's worst class read apart (run
       record of the second ECO).
   * - Z8
     - A check that reaches ``C`` while ``H`` is full stops the scanner
       for the held check's whole wait. With every walk slot held by a
       ``close`` of a 64-page chain and a count of 4, that wait spans
       four walk releases, and the check behind it needs a fifth, 110 to
       200 cycles, more than the 4-tick share.
     - Moderate
     - No second count: the plan keeps one holding register per bank.
       Section 10.4 states the stop as up to five walk releases, and
       the bound of 8 ticks holds only without such waits, as it does
       for any check that waits for walk credit.
     - Bench case with two checks of one bank and the holding register
       full, measuring the lateness of another bank's expiry. Listed as
       a weakness.
   * - Z9
     - The budget of 1,000 instances exceeds the 500 that the
       requirements set for the functional ECO, and the per-bank logic
       may reach about 205 cells, 830 in all.
     - Moderate
     - No change. The 500 instances are the first functional ECO's
       budget. The second ECO's budget of 1,000 added and none moved is
       its own, and the trial count came first.
     - The trial count and the stage's count, with its error past the
       budget.
   * - Z10
     - Nineteen new flops on each arbiter's ``ack_turn`` leaf roughly
       double that leaf's load on a frozen tree, delay its arrival by
       about 15 to 30 ps at SS and move the arbiter's launch on the worst
       setup class.
     - Moderate
     - Each new flop joins the least loaded ungated leaf within 25 um,
       no more than 14 on one leaf, and the sign-off run times every path
       of the changed leaves at SS and FF.
     - Sign-off slack, electrical and clock-tree checks on the routed
       revision, and the scan shift check of its chains.
   * - Z11
     - The interface described the count as a number of matching ACKs,
       which for a queue holding an ACK of Y and then an ACK of X gives 1
       and a retransmit request, where the specification gives 2 and
       none.
     - Moderate
     - The interface states the queue position of the last matching ACK,
       with that example (interface, section 7.2).
     - Bench case with the ACK of X second in the queue.
   * - Z12
     - The interface said that everything else holds for every revision,
       but a held check is not held back by its connection's walk, lets
       TX events go first while it waits, and is an engine gate source,
       and the ``TICK`` tables had no row for the revision.
     - Minor
     - Each place names the revision's exception (specification,
       sections 5.4, 8, 9 and 13.7, interface, sections 6 and 7.1).
     - None needed.
   * - Z13
     - The control with the metal netlist fails only because the new
       flops have no partner, which does not show that the changed
       function is compared, and the cone leaves out the engines' gate
       enables and the removed ``check_yielded`` flops.
     - Minor
     - The control with one compare input tied in a copy of the
       revision's netlist runs beside the metal netlist's, and the run
       record gives both exit codes.
     - The equivalence job and both controls.
   * - Z14
     - ``count_loaded`` was called a mark without saying whether it is a
       flop, the reset value of the zero flag was not given, and the
       held grant's need for engine room and its use of walk credit were
       left open.
     - Minor
     - ``count_owner`` and ``count_clear`` are flops that reset to 0, so
       no check is granted before its count has loaded. A grant needs
       ``request_ready``, and a check that waited for ACKs is marked in
       its request so that the engine's assertions do not take it for a
       check that may walk (section 6.4).
     - Four-state check of the revision's RTL and netlist.
   * - Z15
     - Section 10.4 gave the held check 16 cycles, leaving out the chain
       result that each walking ACK returns at rank 1, and said the check
       behind it is granted one cycle after the held check's grant.
     - Minor
     - Section 10.4 now gives 13 slots, 26 cycles, and a grant at least
       two cycles after the held check's.
     - Bench cases print the wait of each held check and of the check
       behind it.
   * - Z16
     - Found on the trial layouts, not by a reading. Counts loaded from
       the next state of the wheel's check register put the wheel's due
       slots, the flow-table columns, the compares and the count in one
       cycle, 19 to 20 levels, and missed setup at SS by 218 to 337 ps.
       Compares fed from the check register itself loaded its outputs
       with a wire across the columns and left the metal revision's
       worst class 107 ps short.
     - Serious
     - Every check moves into the holding register, the compares read
       its connection, and the count loads one edge after the move
       (section 6.4). This also takes a check that waits for walk credit
       out of the scanner's way. The stage then needed new flops on the
       least loaded leaf near them, SLVT swaps on paths through nets that
       gained loads and hold buffers in front of new flops: 952 cells
       added, setup +25.0 ps at SS in sign-off's slack check.
     - The trial record of the second ECO revision, which gives each
       structure's count and slack.
