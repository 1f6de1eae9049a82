====================================================================
Second pass on the repairs: pin order of a later TX, stale restarts
====================================================================

Two causes remained in the RTL of every configuration after the repairs
of the run record of the defect repairs. The arbiter granted a TX event
while an ACK of its connection accepted before it still waited, for a
walk slot at the head of its bank queue, behind other ACKs or in the ACK
pin register. A close that waited in this way then flushed the page
that a later append had added, and a covering ACK that waited lost its
order to a later extend, so its timer restarted on the ACK's RTO. The
stale-entry bound stopped restarts that move a deadline earlier from
inserting at 1,024 stale entries, although every record holds at most
one current entry and the wheel holds 4,096, so 1,150 restarts at one a
tick left the last 126 late by 1,856 ticks.

1. Causes and repairs
=====================

The table below lists each cause and its repair.

.. list-table:: Causes and repairs
   :header-rows: 1

   * - Defect
     - Cause
     - Repair (specification section)
   * - A TX granted ahead of an earlier ACK of its connection
     - ``tx_ok`` read only the walk slots of the TX's connection; the
       TX-ahead count ordered a TX and a later ACK alone
     - The TX at a bank queue head waits while an ACK of its connection
       with a zero TX-ahead count is in the ACK queue, the pin register
       or the skid entry, the ACK of the last edge left out (6.2)
   * - Restarts late at 1,024 stale entries
     - The limit left 1,016 entries free in the worst case
     - The limit is 2,040 stale entries, which 2,048 current entries and
       the count's overshoot of 7 fit; from 1,024 a restart inserts
       nothing only while an insert of its engine has waited 8 cycles
       for the sequencer (13.1)

2. Bench figures
================

Three cases were added to the testbench: a TX of page 515 accepted 12
cycles after a closing ACK of connection 1676 that waits for a walk slot
(the bank's three slots held by walks of connections 132, 564 and 792
while ``rel_ready`` is low), an extend accepted 2 cycles after a covering
ACK of connection 1677 that waits in the same way, and 1,150 connections
armed at one a tick on 4,080 ticks and restarted at one a tick on 1,024
ticks. On the RTL before this pass all three failed in the base, ECO
and second ECO revisions, with these lines of the base bench::

  ERROR 104430.144 ns cycle 93912: close then TX: page 515 released 37 cycles after rel_ready rose, with the chain that the earlier close flushed
  ERROR 123890.144 ns cycle 111412: close then TX: no retransmit request by 1102 ticks after rel_ready rose, expected {conn 1676, page 515, retry 1, abort 0} 1024 ticks after the TX
  ERROR 143432.432 ns cycle 128986: covering ACK then extend: request {conn 1677, page 2759, retry 1, abort 0} 1245 ticks before the deadline that the TX set, 2272 ticks after it
  ERROR 308896.920 ns cycle 277785: stale restarts: 126 of 1150 expiries more than 8 ticks after their deadlines, the latest 1856 ticks (conn 1126), each expected within 8 ticks

After the repair the request for page 515 came 1,026 ticks after
``rel_ready`` rose (window 1,023 to 1,038), the extend's request 2,274
ticks after it (window 2,271 to 2,285), and all 1,150 expiries within 0
ticks of their deadlines. All twelve bench runs pass in every revision.

The stale limit was tried in three forms on the bench's full-wheel case
(every connection restarted 8 a tick, about five times the wheel-rate
budget) at a 16-cycle tick. The case must end with both readies high
within 2,000 cycles of the pattern's end.

.. list-table:: Stale-limit forms on the full-wheel case, base revision
   :header-rows: 1

   * - Form
     - Ready after the pattern, cycles
     - Stale restarts late
   * - Limit 1,024 (before)
     - 34
     - 126 of 1,150
   * - Limit 2,040 alone
     - 35,639
     - 0
   * - Limit 2,040, or stale entries plus pending records at 3,072
     - 33,426
     - not run
   * - Limit 2,040, and an allowance of 3 inserts a tick
     - 17,857
     - not run
   * - Limit 2,040, or 1,024 while an insert of the engine waits
     - 195
     - 126 of 1,150
   * - Limit 2,040, or 1,024 while an insert has waited 16 cycles
     - 42,975
     - 0
   * - Limit 2,040, or 1,024 while an insert has waited 8 cycles
     - 125
     - 0

A restart that inserts spends the sequencer's time, and at five times
the budget the backlog of events grew through the whole pattern unless
restarts stopped inserting once the sequencer fell behind. A wait of 8
cycles, twice a simple insert, marks that state, and in the stale case
an expiry's re-insert of the same engine never waits that long. With
the limit at 2,040 the metal revision's full-wheel case first held an
insert with 18 entries free (``insert_never_waits`` failed). The
simulator had left the bits of the zones beside the target unknown where
a loop read the zone vector at a computed index, and the wheel now reads
them from rotated copies of the vector (tools README, section 7).

3. Layouts
==========

The first recorded run, on a clean clone of f827e20, stopped at the ECO
stage's frozen-exceptions check, which the new base netlist changes, and
its base placed at 60.2% of the free core, over the band of 50% to 60%.
The TX wait then moved from 54 count flops in the TX slots to a test of
the ACKs' own counts, and the insert wait to 4 bits: synthesized area
21,256.9 to 21,208.5 um2 and 60.0% placed. The same run failed sign-off's
lock check on bench patches 0002 and 0004, which had been regenerated
with new hunk line numbers; they are back to their locked text.

The second ECO stage on the repaired metal revision stopped at its
netlist edit, 1,076 new cells against its limit of 1,000. About 440 of
the new gates reach only the arbiters' ACK counts and 335 the picks,
which now take ``tx_wait``. A trial with 1,200 allowed placed 1,112
cells and missed setup at SS by 135.3 ps on the flow's report after its
threshold swaps. The second ECO revision therefore has no layout of the
repaired RTL (signoff/pending).

The low-power revision's tree was read branch by branch on rebuilds of
release 2.2's state and of 7b24240 (router's shell, midway between early
and late at SS). Its 208 synthesis gates of 21 to 92 bits spread their
registers over 43 to 75 um, so each took a driver and several leaves
below the gate, 66 to 74 ps against 32 to 38 ps for gates of up to 20
bits, and the builder padded the other branches to that depth; the
repaired RTL added registers behind such gates in every unit. Leaves of
up to 64 registers met the target on 7b24240's netlist but not on the
repaired one (+16.3 ps at SS). Gate groups of at most 20, 32 and 40 bits
were laid out on the repaired RTL and judged by sign-off's ``slack``,
``clocks`` and ``power`` against the metal revision's run.

.. list-table:: Gate group bound of the low-power revision, repaired RTL
   :header-rows: 1

   * - Bound, bits
     - Mean insertion against metal, SS, TT, FF, ps
     - Standard cells, mW (bound 11.10)
   * - 64
     - +18.3, +13.5, +11.0
     - --
   * - 40
     - -8.2, -8.0, -6.9
     - 10.960
   * - 32
     - +2.2, +1.0, +0.7
     - 10.908
   * - 20
     - -1.4, -1.7, -1.2
     - 11.574

The revision takes 32 bits. The 64- and 20-bit rows were measured on the
RTL of 2211524, the others on 98b068b's.

4. Recorded run
===============

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 3dd3194 laid
out six configurations and gave SIGNOFF PASS on each. The second ECO
stage stopped at its netlist edit (``eco_edit: 1076 new cells, over the
limit of 1000``), so the run skipped the second ECO revision's sign-off,
checks and the hand-off step. The hand-off views of the six, the drop-in
checks of the grade and the low-power revision and the slot pin check
were then made by their make targets in the same clone, and all passed.
The ECO stage added 424 cells (limit 500), removed 241 and resized 335,
and the metal stage used two spare gates and a shared tie.

Lines of the reports::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  standard cells 10.908 mW against 13.424 mW (-18.7%), bound 11.1 mW: PASS
  clk mean insertion at SS 338.1 ps against 335.9 ps (+2.2 ps, within 10): PASS
  PASS  utilization    60.0% of 12352 um2 of the fixed core free of macros and halos (target 52%, accepted 50-60%)

.. list-table:: Recorded figures (sign-off's reports)
   :header-rows: 1

   * - Configuration
     - Setup, ps
     - Hold, ps
     - Placed cells
     - Total power, mW
   * - Base
     - +39.6
     - +14.4
     - 49,008
     - 67.72
   * - ECO
     - +21.9
     - +14.5
     - 49,191
     - 67.82
   * - Metal
     - +21.9
     - +14.5
     - 49,191
     - 67.82
   * - 1 GHz grade
     - +41.6
     - +10.4
     - 51,135
     - 73.27
   * - Compact
     - +34.3
     - +14.0
     - 49,675
     - 67.24
   * - Low-power
     - +46.8
     - +10.2
     - 50,147
     - 65.25

CI on a clean clone of 3dd3194 with an empty HOME passed its 23 steps
in 1,351 s, beside the recorded run.

5. Open
=======

* The second ECO revision's layout of the repaired RTL (section 3).
* Survivors of the base's mutation check: a wheel pick value, a clock
  gate enable, a zone-search constant, a page executor's error, the
  event share's mask, a walk-table case match, the counter crossing's
  capture (caught by its unit testbench) and the near/far choice of a
  zone count update. The compact's check left the insert-wait term of
  an engine (``!insert_valid`` stuck) alive, which the base's full-wheel
  case catches and the metal-based revisions' 32-cycle tick does not.
  None of them has a new test yet.
* The base places at 60.0% of its free core, at the band's edge.
* The ``--release`` runs, and the message model's stale bound.
