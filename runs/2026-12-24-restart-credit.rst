====================================================================
Restart credit: restarts inside the wheel-rate budget
====================================================================

After the second pass on the repairs a restart that moves a pending
deadline earlier kept its later wheel entry from 1,024 stale entries on
whenever the insert at the head of its engine's insert queue had waited
8 cycles for the sequencer. At a tick of 16 cycles the scan and the
three inserts of the wheel-rate budget fill the tick, so an insert waits
that long inside the budget too: when three expiries of one bucket
re-insert at once, the last one in the sequencer's round robin waits
for the other two. A restart that reached that engine in those cycles
expired at its old entry, more than 1,000 ticks late.

1. Cause and repair
===================

The wait term measured the sequencer at one moment, not the rate of
inserts, so it could not tell a burst inside the budget from a backlog
outside it. The repair counts the arms and restarts that move a
deadline earlier against the one a tick that the budget gives them: a
restart credit gains one a tick up to 7 and loses one for each such
event, whether it inserts or not, and is spent from zero until it is
back at 7. From 1,024 stale entries on, a restart keeps its later entry
only while the credit is spent and its engine's insert queue holds an
insert; at 2,040 every such restart keeps it, as before. The engines'
4-bit wait counters are gone (specification 10.3, 10.4 and 13.1,
interface 3.1).

2. Forms tried
==============

Each form was run on the bench's wheel run at seed 1 in the base
revision (16 cycles a tick), where the full-wheel case (about five times
the budget) must end with both readies high within 2,000 cycles of its
pattern. A credit that counts the arms and restarts that were refused as
well keeps the regulation while the offered rate stays over the budget;
one that counts only inserts refills while restarts are refused and
lets one a tick through, which on a wheel crowded with up to 1,900
stale entries costs the sequencer more than a tick's time.

.. list-table:: Stale-entry forms on the full-wheel case
   :header-rows: 1

   * - Form, besides the limit of 2,040
     - Ready after the pattern, cycles
   * - From 1,024 while an insert has waited 8 cycles (before)
     - 34
   * - Credit of earlier restarts that insert, 1 a tick up to 3, and the
       wait term
     - 38,998
   * - The same credit alone
     - 22,647
   * - Credit of all inserts, 3 a tick up to 7, alone
     - 40,814
   * - The same credit and the wait term
     - 35,639
   * - Credit of arms and earlier restarts, inserted or not, 1 a tick
       up to 7, and the wait term
     - 34,715
   * - The same credit alone
     - 2,194
   * - The same credit, spent until full again, and the wait term
     - 22,209
   * - The same credit, spent until full again, alone
     - 99 (metal revision 992, second ECO revision 4,545)
   * - The same credit, spent until full again, while the engine's
       insert queue holds an insert (adopted)
     - 745 (metal 0, second ECO 270)

The adopted form places at 60.1% of the free core with the engines'
pulses registered in the engines (7,422.5 um2 of cells, the synthesized
area 34 um2 above the last recorded netlist's with 7 fewer registers).
With the pulses registered once, at the top, where they are counted, it
places at 60.0% (7,406.3 um2). The full-wheel figure of that form is 785
cycles.

3. Bench figures
================

The bench's wheel run gained a case that follows the stale-restart case
after a core reset. Group S (1,050 connections) is armed on 4,080 ticks
at one a tick and restarted at one a tick on 2,048 ticks, which leaves
1,050 stale entries. Then on 200 pairs of ticks three connections of
group R expire in three banks, and an ACK moves the deadline of a
connection of group X from 2,000 to 2,800 ticks ahead to 1,024 ticks
ahead, in the bank of one of the three. Each X ACK is pushed 0 to P - 6
cycles before the first request of the previous pair plus the ticks
between the pairs, at a tick of P cycles. Arms and earlier restarts stay
at one a tick and two ticks take four inserts.

On the RTL before the repair (41a0565) the wheel run fails in the base
and ECO revisions::

  ERROR ... budget restarts: 5 expiries of group X more than 8 ticks after their deadlines, the latest 1772 ticks (conn 30), each expected within 8 ticks

The second ECO revision's old RTL passes this run. A first form of the
case, run alone after power-up with fixed offsets, failed there with 2
late restarts, the latest 1,644 ticks, and in the base and ECO
revisions with 8, the latest 1,857 ticks; after the core reset of the
wheel run its offsets met no waiting insert in any revision. The miss
seen in a single trace: the three re-inserts of a pair reached the
sequencer on two consecutive cycles, the round robin served engine 2's
last, it waited 11 cycles, and the X ACK of engine 2 reached the C stage
in the ninth.

After the repair (5eb7054, bench d4eedbc) the wheel run passes in all
seven revisions, with every expiry of R, X and S within 8 ticks (the
latest 4 ticks after its deadline). All 12 bench runs pass in every
revision. The largest stale count of the wheel run, read with a
temporary monitor, is 2,040 in the base revision, 1,892 in the metal
revision and 2,038 in the second ECO revision, each in the full-wheel
case.

The reference model follows the credit and takes the engine's insert
queue as always holding an insert, since it places inserts at once. Its
wheel-overload scenario now fills the stale count to 2,040 inside the
budget with the credit unspent, and a case at twice the budget keeps
176 later entries, each 3,056 ticks late; a copy of the model without
the credit failed the first part.

4. Layouts
==========

The base netlist of the restart credit placed at 60.0% of the free
core, 7,406.3 um2 against the band's top of 7,411.2 um2, and its ECO
frozen-table exceptions were written again (edae408). A recorded run on
a clean clone of d4eedbc was stopped once CI on the same commit failed
at the grade's floorplan check: the grade placed at 60.1% (7,421.5
um2). Its placement repair at 1.000 ns had rebuilt 277 cones of logic
and sized 3,159 cells up to reach +41.4 ps, adding 122.9 um2 where the
repair on the RTL of 3dd3194 had added 46.0 um2. The grade's repair now
takes an area limit of 76.5% of the core with its taps and macros,
which is 59.7% of the free core (``flow/settings_grade.tcl``). In a
scratch copy of the grade's build the repair then removed 1,005 buffers
and sized 26,200 cells, reached +66.7 ps at placement, and the grade
placed at 59.3%. A second form, a setup margin of -10 ps for the
grade's placement repair, left the result unchanged (60.1%).

The recorded run on a clean clone of 2651c0d failed sign-off in two
items. In the base and ECO revisions the electrical check found rst_n
driving logic with no buffer between: placement's setup repair had
removed 832 buffers, among them the port buffer of rst_n, which then
drove the reset mux of ``scan_mode`` directly. The ECO stage missed
setup at SS by 36.2 ps after swapping 169 cells to SLVT: the path from
``u_wheel.check[7]`` through the new arbiter cells to engine 0's SRAM
address had no cell left to swap, with the check flop's output slew at
172 ps. Placement now keeps the port buffers and the nets between them
and their pins (``dont_touch``, 442467b). On that base layout the base
placed at 59.97% (7,407.9 um2), the ECO stage added 376 cells, swapped
552 to SLVT and closed at +16.2 ps setup and +26.5 ps hold at SS, and
the grade, the low-power revision and the compact placed at 59.3%,
59.4% and 68.6% of their free cores in a scratch build.

The second ECO stage stopped at its netlist edit in both runs
(``eco_edit: 1193 new cells, over the limit of 1000``), where the RTL of
3dd3194 needed 1,076.

5. Recorded run
===============

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 442467b laid
out six configurations and gave SIGNOFF PASS on each, with every
project check passing. The second ECO stage stopped at its netlist
edit, so the run skipped the second ECO revision's sign-off and checks
and the hand-off step; the hand-off views of the six, their pin-order
checks, the drop-in checks of the grade and the low-power revision and
the slot pin check were then made by their make targets in the same
clone, and all passed. The ECO stage added 376 cells (limit 500),
removed 146 and swapped 552 to SLVT; the metal stage rewired four spare
gates and a shared tie.

Lines of the reports::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  standard cells 10.878 mW against 13.047 mW (-16.6%), bound 11.1 mW: PASS
  clk mean insertion at SS 339.7 ps against 337.0 ps (+2.7 ps, within 10): PASS
  PASS  utilization    60.0% of 12352 um2 of the fixed core free of macros and halos (target 52%, accepted 50-60%)
  PASS  utilization    59.3% of 12352 um2 ... (1 GHz grade)

.. list-table:: Recorded figures (sign-off's reports)
   :header-rows: 1

   * - Configuration
     - Setup, ps
     - Hold, ps
     - Placed cells
     - Total power, mW
   * - Base
     - +63.4
     - +11.6
     - 49,600
     - 67.33
   * - ECO
     - +25.0
     - +11.6
     - 49,830
     - 67.42
   * - Metal
     - +24.9
     - +11.6
     - 49,830
     - 67.42
   * - 1 GHz grade
     - +43.2
     - +12.0
     - 50,324
     - 73.24
   * - Compact
     - +53.7
     - +13.5
     - 50,007
     - 67.50
   * - Low-power
     - +52.9
     - +12.5
     - 49,044
     - 65.25

CI on a clean clone of 442467b with an empty HOME passed its 23 steps
in 1,671 s, beside the recorded run.

6. Open
=======

* The second ECO revision's layout (1,193 new cells against 1,000).
* Survivors of the base's mutation check without a new test: a wheel
  pick value, a clock-gate enable, a zone-search constant, a page
  executor's error, the event share's mask, a walk-table case match, the
  counter crossing's capture (caught by its unit testbench) and the
  queue term of the TX wait stuck at 0.
* The budget case does not fail on the second ECO revision's old RTL in
  the wheel run (section 3).
* The base, ECO and metal revisions place at 60.0% of their free core.
* The ``--release`` runs, and the message model's stale bound.
