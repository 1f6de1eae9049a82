===========================================================
Repairs of pin order, crossing data and wheel stalls, trial
===========================================================

Three defects sat in the RTL of every configuration. An ACK could be
granted ahead of a TX of its connection that the block had accepted
first, so a covered chain result disarmed a timer whose last page had
not yet been appended, and the block later retransmitted and aborted a
connection whose every byte was acknowledged. A counter read at a core
reset could return 0, a count that the core never held, because the
core's reset cleared the response register while the APB side could
still capture it, and an APB reset changed the configuration word while
the core could capture it. On a nearly full wheel, an insert searched
for up to 769 cycles while no other insert was taken, the insert queues
filled, the arbiters stopped, and no event was accepted for tens of
thousands of cycles; an insert held on a full wheel could deadlock the
block.

The repairs are in the base RTL, so every configuration takes them
through its patches, and the later revisions' patches were regenerated
on it. This record covers the RTL, the bench figures of the repairs and
the layouts and the recorded sign-off run of the repaired RTL.

1. Repairs
==========

The table below lists each cause and its repair.

.. list-table:: Causes and repairs
   :header-rows: 1

   * - Defect
     - Cause
     - Repair (specification section)
   * - ACK ahead of an earlier TX of its connection
     - The arbiter held a TX whose connection walked but granted its
       ACKs, and the TX queue and the TX pin register wait in order
     - Every ACK slot of the ingress carries the count of its bank's TX
       grants still due before the youngest earlier TX of its
       connection; the ACK is granted only at zero (5.4, 6.2). In the
       ECO revisions a check that would yield to such an ACK waits with
       it, so the order is TX, ACK, check
   * - Counter read returning 0 at a core reset, torn configuration word
       at an APB reset
     - The held data of both crossings was cleared by its own side's
       reset while the other side could capture it
     - Request and response data lose their reset and load only at their
       handshake points; the counter crossing takes no request before
       initialization ends (7)
   * - Inputs stopped by a nearly full wheel
     - Long insert searches held the sequencer, stale entries filled the
       wheel, checks outranked events for insert-queue room, and a
       catching-up scanner kept the sequencer
     - Free counts of 64 zones bound an insert at 28 cycles; restarts
       stop making stale entries at 1,024, so at least 1,016 entries stay
       free; after four check grants in a row a waiting event is granted;
       after four scans in a row a held insert goes first (4, 6.2, 10.3,
       13.1, 13.2)

2. Bench figures
================

Scratch benches with internal probes, outside the repository, measured
the defects before and after each repair. The longest stretch with an
input valid and no acceptance, in cycles, is given below for the wheel
cases (stale entries: every connection armed at 4,080 ticks and moved
to 1,024 two ticks later, then ACKs every 974 and 70 ticks with RTO 255
and 64 for 3,200 ticks; crowd: 2,000 connections armed within 500 ticks
at 1,024 ticks, then 16 ACKs a tick).

.. list-table:: Longest input stall at the least tick period
   :header-rows: 1

   * - Case
     - Before the repairs
     - Zone search and stale bound
     - With the event share
     - With the insert after four scans
   * - Base, 16-cycle tick, stale entries
     - 5,337
     - 1,742 to 1,957
     - 1,793
     - 329
   * - Base, 16-cycle tick, crowd
     - 16,408
     - 5,379
     - 972
     - 348
   * - Second ECO, 32-cycle tick, stale entries
     - deadlock (152,000 and more)
     - 3,093 to 9,489
     - 447
     - 447
   * - Second ECO, 32-cycle tick, crowd
     - 15,475 to 33,172
     - 14,693
     - 946
     - 541

No retransmit request came in any of them. The stated bound is 880
cycles for this cause (specification 13.2). The two pin-order forms
retransmitted and aborted before the repair and sent no request after
it; a TX behind ten ACKs of its connection, arriving every 4 or 8
cycles, waited 970 and 953 cycles before and 46 and 44 after. A sweep of
110 core-reset times over a read of ``EVENTS`` holding 3 gave 12 reads
of 0 with ``pslverr`` low before the repair and none after; a sweep of
260 APB-reset times against a core leaving reset gave 28 captures within
1.2 ns of a change of the configuration word before and none after.

The base bench with the new cases (bounds of 880 cycles for the wheel
cases) passed on the repaired RTL, with 1.024 events per cycle in the
sustained workload (1.027 before), and its mutation check caught 26 of
30 and 18 of 20. The bench before the new cases passed on all seven
configurations at 3762ca8 and on the base, ECO, metal and second ECO at
6532eea. The new cases failed on the RTL before the repairs, in the
base, ECO, metal and second ECO revisions.

3. Layouts
==========

The repaired RTL was laid out at 2939139 with the committed settings.
Synthesis of the base gave 39,665 cells and 10,835 registers (35,720 and
10,224 before), a standard-cell area of 21,136 um2 against 20,614. The
figures below come from ``signoff run --only slack,electrical,placement``
on each layout.

.. list-table:: Trial layouts at 2939139
   :header-rows: 1

   * - Configuration
     - Placed cells
     - Setup, ps
     - Hold, ps
     - Result
   * - Base
     - 48,557
     - +50.9
     - +13.3
     - placement, electrical and slack pass
   * - ECO
     - 48,879
     - -26.7
     - +13.2
     - 58 endpoints miss setup by 639 ps in all, worst from
       ``g_bank[2].u_engine.c_conn[2]`` to the flow-table macro's address
   * - Metal
     - --
     - --
     - --
     - the stage stops: the synthesized difference needs an AO32, an
       AO221, an inverter and a new driver for one net, which no spare
       gives
   * - Second ECO
     - --
     - --
     - --
     - not built, since it starts from the metal revision

Lines of the reports::

  PASS  slack        45 of 45 items passed, 144 s
  fail setup/func/SS: -0.026675 ns (at least 0), g_bank[2].u_engine.c_conn[2]$_DFFE_PP_/QN
    to g_bank[2].u_engine.u_sram.u_macro/addr_in[0]; 58 of 33913 endpoints miss
  Error: metal_eco.tcl, 111 metal: the synthesized difference gives a net another driver,
    which this stage does not make

Before the event share and the scan streak, at ce9c962, the ECO stage
passed its equivalence and its frozen check, the metal stage mapped its
difference (one OAI21 and a tie) onto spares with 0 router violations
and an equivalent netlist, and the second ECO stage added 977 cells with
its controls failing as expected. Its ECO, 1 GHz, compact, low-power and
second ECO layouts passed slack (setup +27.9 to +80.8 ps, hold +9.4 to
+13.1 ps). Those layouts are not those of the current RTL.

4. Second trial
===============

The three causes of the first trial were mended as follows, and every
configuration was laid out again with the committed settings on the
sources of f9daa6f.

* The ECO revision's late paths ran from the TX queue head and the walk
  slots' ``c_conn`` through the compare that makes ``tx_ok``, through
  ``event_ok`` into the share's mask, and on through the picks to the
  request multiplexer and the flow-table macro's address. Every cell of
  the worst path was already SLVT, so no threshold swap could mend it.
  The mask now takes ``event_ok_q``, the register of ``event_ok``
  (specification 6.2), so that compare reaches the multiplexer only
  through the event picks. The ECO stage's own estimate is -190 ps
  before and +13.7 ps after its 417 swaps, against -34 ps after the
  swaps of the first trial.
* The metal stage writes a gate that no spare gives as NAND or NOR gates
  of its input groups, and frees the old driver of a net that the
  difference drives anew (specification 6.3). The difference (an AO32,
  an AO221, an inverter, a tie and one new driver) took 8 spare gates
  and a shared tie, moved 25 pins and rerouted 19 nets with no router
  violation, and the metal netlist was proved equivalent to its RTL.
* The compact failed CI's floorplan check twice: its placement filled
  67.9% of the free core, over the band of 57% to 67% that its first
  netlist set, and ``scan_out[6]`` sat 1 nm east of its eighth. The
  band was restated by its rule from the repaired netlist's 64.3% start
  (specification 15.3), and the floorplan keeps a scan pin below its
  eighth (15.4).

The second ECO stage added 808 logic cells (limit 1,000) and removed
151 base cells. The figures below come from ``signoff run --only
slack,electrical,placement`` on each layout; all three checks passed on
all seven.

.. list-table:: Trial layouts at f9daa6f
   :header-rows: 1

   * - Configuration
     - Cell area, um2
     - Setup, ps
     - Hold, ps
   * - Base
     - 7,864.7
     - +46.8
     - +12.5
   * - ECO
     - 7,889.0
     - +22.2
     - +12.5
   * - Metal
     - 7,889.0
     - +22.2
     - +12.5
   * - 1 GHz grade
     - 7,986.4
     - +43.7
     - +14.4
   * - Compact
     - 7,879.9
     - +60.1
     - +13.2
   * - Low-power
     - 7,781.1
     - +51.8
     - +12.9
   * - Second ECO
     - 7,993.0
     - +39.2
     - +10.6

Lines of the reports::

  figures: ... cell_area_um2=7889 period_ns=1.111 setup_slack_ns=0.022155 hold_slack_ns=0.012492
  SIGNOFF PARTIAL quirpon_rts-eco (not signed off): 3 passed; not run: ...
  Spare gates used 8, Spare ties shared 1, Pins moved 25, Nets routed again 19, Router violations 0
  equiv: equivalent (exit 0)

The bench passed on all seven configurations with the registered mask,
and the base's mutation check caught 26 of 30 and 18 of 20 as before.
One survivor of the second set inverts the condition under which the
counter crossing's destination loads its held data. It then loads that
data on every edge but the capture, and since the data are held from
before the request until after the acknowledge, every value that the
core uses is the same, so no block-level test at zero delay can tell
the two apart. The crossing's unit testbench now checks that the
destination loads only on a capturing edge; it passes on the module and
counts 2,301 loads without a capture on a copy with the mutation.

5. Recorded run
===============

A first ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
f9daa6f was stopped after its base checks: the idle-power check found
106 nets (0.2%) unknown over half the parked window, against 0.1%. They
were the counter crossing's held request and response data, which lost
their reset in the repair, and the logic after them; no counter had
been read before that window. The bench now reads one counter before
the parked window (aef37d2), and the check found 0.0%.

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of aef37d2 took
161 minutes and gave SIGNOFF PASS on all seven configurations, with
the hand-off views and their pin-order, drop-in and slot pin checks
passing. Two project checks failed:

* The 1 GHz grade's parked window drew 2.321 mW against its bound of
  15% of the metal revision's full load, 2.104 mW. A power split of
  the parked window put most of it in the clock buffers of the ingress
  and the top (0.894 mW) and in 544 ungated flops (0.695 mW). A trial
  with the low-power revision's gating setting (groups of 8 to 64
  flops) drew 1.884 mW and kept +45.3 ps of setup on the flow's report.
  The grade takes that setting (7b24240), and in the same clone its
  layout, its sign-off run with ``--record`` (SIGNOFF PASS, +27.6 ps
  setup, +11.4 ps hold), its checks (parked window 1.933 mW) and the
  hand-off views were made again at that commit.
* The low-power revision's mean ``clk`` insertion delay at SS is
  13.4 ps above the metal revision's, against 10 ps; TT and FF are
  within it (+8.6 and +6.5 ps), and its standard cells draw 10.719 mW
  against 11.10 mW. This miss is open.

Lines of the reports::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco2: 30 passed; not applicable: antenna, levels, faults, record
  larger idle power 2.321 mW, parked window, against 15% of full load 14.02 mW = 2.104 mW ...: FAIL
  larger idle power 1.933 mW, parked window, against 15% of full load 14.02 mW = 2.104 mW ...: PASS
  clk mean insertion at SS 344.6 ps against 331.1 ps (+13.4 ps, within 10): FAIL

.. list-table:: Recorded figures (sign-off's reports)
   :header-rows: 1

   * - Configuration
     - Setup, ps
     - Hold, ps
     - Placed cells
     - Total power, mW
   * - Base
     - +46.8
     - +12.5
     - 49,008
     - 67.07
   * - ECO
     - +22.2
     - +12.5
     - 49,211
     - 67.13
   * - Metal
     - +22.2
     - +12.5
     - 49,211
     - 67.13
   * - 1 GHz grade, at 7b24240
     - +27.6
     - +11.4
     - 50,305
     - 73.23
   * - Compact
     - +60.1
     - +13.2
     - 49,117
     - 67.09
   * - Low-power
     - +51.8
     - +12.9
     - 49,105
     - 65.11
   * - Second ECO
     - +39.2
     - +10.6
     - 49,868
     - 67.34

6. Open
=======

* The low-power revision's insertion delay at SS, above.
* The ``--release`` runs of the seven configurations.
* The message model still checks deadlock freedom on a wheel with a
  bucket-by-bucket search and no stale bound.
* Two mutants in the new wheel logic survive: a constant in the zone
  search and the wait of an insert on a full wheel, which the stale
  bound never lets happen.
* The repairs add about 3,900 synthesized cells, most of them in the
  zone counts, and the ingress counts are 55 flops that run on every
  edge. The base places at 59.8% of its free core against its band's
  60%.
