=====================================================
Second ECO revision, trial on the metal revision copy
=====================================================

The second ECO revision (specification section 6.4) is made by a script
on the metal revision's routed database, and may add at most 1,000
instances and move none (design review, row Z3). Before any layout stage
was committed, the stage's netlist edit was run on a copy of that
database in a scratch folder outside ``build/``, with the synthesis of a
copy of the sources patched by hand with 0001 to 0004 and 0007. The
copy was taken from the layout that ``make metal-layout`` wrote at
15:41. The commands were::

    make eco2-edit ECO2_DESIGN=<copy>/design.json ECO2_DIR=<trial> ECO2_BASE_LAYOUT=<metal copy>
    make eco2-layout ECO2_DESIGN=<copy>/design.json ECO2_DIR=<trial> ECO2_BASE_LAYOUT=<metal copy> \
        ECO2_MAX_CHANGES=1400

The second command raised the limit for the trial alone, to see the
placement, timing and chains of an edit that the stage refuses. The
stage itself keeps the limit of 1,000.

1. Cell count
=============

Patch 0007 changed twice while the trial ran, and each version was
counted. Every edit stopped on the limit, for example ``eco_edit: 1208
new cells, over the limit of 1000``. The counts are listed below.

.. list-table:: Netlist edit on the metal revision copy
   :header-rows: 1

   * - Patch 0007
     - New gates
     - New flops
     - Added
     - Limit
   * - 15:50
     - 1,213
     - 76
     - 1,289
     - 1,000
   * - 15:59 (f4c3747da685)
     - 1,014
     - 76
     - 1,090
     - 1,000
   * - 16:04 (438ee65808ac)
     - 1,132
     - 76
     - 1,208
     - 1,000

The 76 flops are the expected 19 a bank (``count``, ``count_zero``,
``held_valid`` and the 14 bits of ``held``), each clocked from the leaf
of its arbiter's ``ack_turn`` flop. The gates of the last version were
sorted by the registers that they reach. About 540 reach only a bank's
``count`` and ``count_zero`` (the queue compares, the position of the
last match and the count's next value), about 350 only the engines'
request registers and SRAM address, about 100 only the holding
register, and about 200 both the picks and the counts. The compares
alone are therefore about twice the design review's estimate of 280
cells. ``make eco2`` on the last version stopped at the same edit with
the same count.

2. Layout with the limit raised
===============================

No base cell moved in either layout, the router left no violation, and
the 552 spares stayed as placed. The figures are listed below. Setup and
hold come from ``signoff run ... --only slack,electrical`` on the trial
layouts, and the metal revision's from the same run on its layout.

.. list-table:: Layouts of the trial
   :header-rows: 1

   * - Figure
     - Metal revision
     - 0007 at 15:59
     - 0007 at 16:04
   * - Logic cells added (buffers for slew and load)
     - --
     - 1,129 (39)
     - 1,259 (51)
   * - Base cells removed and moved
     - --
     - 273 and 0
     - 346 and 0
   * - Base cells swapped to SLVT
     - --
     - 41
     - 16
   * - Setup at SS (sign-off)
     - +23.1 ps
     - -199.3 ps
     - -303.9 ps
   * - Hold at FF (sign-off)
     - +10.8 ps
     - +10.3 ps
     - +10.8 ps
   * - Electrical
     - passed
     - passed
     - passed
   * - ``clk`` chains
     - 1,255 and 1,254
     - 1,274 and 1,254
     - 1,274 and 1,254

The worst classes of ``make eco2-path-classes`` on the last layout are
listed below by endpoint, with the metal revision's worst path to the
same endpoints. Every class with a miss now starts at the wheel.

.. list-table:: Worst setup paths by endpoint, extracted wires, flow's report
   :header-rows: 1

   * - Endpoints
     - Metal revision
     - 0007 at 16:04
     - Levels
   * - Arbiters' ``count``, bank 2
     - no such register
     - -337.4 ps from the wheel
     - 21
   * - Engine 3 SRAM address
     - +79.2 ps from ingress
     - -166.7 ps from the wheel
     - 17
   * - Engine 0 SRAM address
     - +100.4 ps from ingress
     - -76.9 ps from the wheel
     - 18
   * - Ingress registers
     - +60.5 ps from ingress
     - -60.5 ps from the wheel
     - 16

The worst path runs from the wheel's due slots through the selection of
the check's next connection, across the flow-table columns to the
compares in the ingress channel, and back to the arbiter's count::

    Startpoint: u_wheel.due_valid[0]$_SDFFE_PP0P_
    Endpoint: g_bank[2].u_arbiter.count[1]$_SDFF_PP0_
                            -322.8   slack (VIOLATED)

The swap loop of the stage stopped when the worst path had no cell left
to swap. A repair that could only size and buffer the new cells and
their nets, with every base cell held, was tried on the second layout
and took back each of its steps. About 400 new cells were legalized
more than 12 rows from their centroid, up to 34 um, since the rows
beside the queues are full.

3. Faults found in the stage
============================

Two faults of the stage's scripts were found and fixed on the trial.

* The ECO revision's ``check_yielded`` flops are gone from the patched
  netlist, and the edit drives the old output nets of some of them from
  tie cells. Those nets also carried the scan chain behind the flop,
  which the logical view does not show, so chains 1 and 3 broke in the
  first layout (``chain 1 breaks after 63 flops``). ``flow/eco.tcl`` now
  puts the scan loads of a redriven flop's net back on that flop through
  a net of their own. ``make check-scan-shift`` on the last trial's
  netlist then passed, with 10,268 scan flops in chains of 1,274 and
  1,254 flops and 156 on ``pclk``. The first ECO redrives no flop's
  net, and its stage, rerun in a scratch folder, gave the same
  database, DEF, netlist, parasitics, change list and frozen exceptions
  as before.
* The metal revision uses a spare AOI21 and a spare tie. The logical
  view left every spare out, so the edit rebuilt the tick clamp from six
  new gates. The view now keeps the spares that the metal revision's
  list names, and the unpatched metal sources then gave an empty edit.

The limits were each seen to stop the layout once on the trial:
``ECO: 1129 instances added or moved, over the limit of 1100`` and, with
the moved limit set to -1, ``ECO: 0 cells moved, over the limit of -1``.

4. Outcome of the trial
=======================

No version of 0007 fits the stage. The count is over the limit of
1,000, and the layouts miss setup at SS by 199 to 304 ps even with the
limit raised. The stage therefore stops at its netlist edit, as
intended. The count's load path, from the wheel's next check to the
count register, needs another structure before the stage can pass. The
trial ran no equivalence, bench or whole sign-off check.

5. Closure of the stage
=======================

Eight more attempts were run on the same copy of the metal revision,
with ``make eco2-layout ECO2_DIR=<scratch> ECO2_BASE_LAYOUT=<metal copy>``
and the stage's limits of 1,000 added and 0 moved. Setup and hold below
are the flow's final report on extracted wires. The figures of the
attempts are listed below.

.. list-table:: Closure attempts on the metal revision copy
   :header-rows: 1

   * - Attempt
     - Logic cells added
     - Base cells swapped
     - Setup at SS (WNS, TNS)
     - Hold at FF
   * - 5.1
     - 974
     - 86
     - -74.6 ps, -8,183.9 ps
     - -7.1 ps
   * - 5.2
     - 964
     - 46
     - -50.0 ps, -2,421.3 ps
     - +10.0 ps
   * - 5.3
     - 964
     - 258 (new and base)
     - +3.5 ps, 0
     - -1.8 ps
   * - 5.4
     - 964
     - 252
     - +5.4 ps, 0
     - +4.9 ps
   * - 5.5
     - 927
     - 175
     - -22.0 ps, -56.3 ps
     - +1.1 ps
   * - 5.6
     - 927
     - 283
     - +15.6 ps, 0
     - +1.1 ps
   * - 5.7
     - 941
     - 283
     - +15.9 ps, 0
     - +3.0 ps
   * - 5.8
     - 952
     - 284
     - +15.3 ps, 0
     - +10.4 ps

5.1 Smaller edit in patch 0007
------------------------------

The holding register kept conn[10:2] and the generation, with the bank
bits taken from a parameter of the arbiter. The copy of the connection
beside the queues was dropped, and the compares read the holding
register's connection (``held_conn``), which equals the copy whenever
the holding register is full. The ACK that enters a queue on the edge
is compared once, against the held connection of its own bank, instead
of once for each bank. The edit came to 861 new gates and 76 new flops,
against 936 and 120 before.

Chain 0 broke after 840 flops. The edit gives the output nets of the
wheel's check bits that the arbiters no longer read (for example
``u_wheel.check[4]``) to new ``held_conn`` flops, and the step that
keeps the chain behind a redriven flop ran after the new flops had been
spliced in, so it moved a new flop's chain load to the wheel's flop.
The hold misses at FF were those shift links. The worst setup class ran
from one bank's held connection through the common compare to another
bank's count::

    Startpoint: g_bank[0].u_arbiter.held_conn[8]$_DFFE_PP_
    Endpoint: g_bank[2].u_arbiter.count[1]$_SDFF_PP0_
                             -74.6   slack (VIOLATED)

The held connection's paths to the engines' request registers and SRAM
address followed within 1 ps. The ``held_conn`` flop of the worst path
was an SDFHx1 with 14 loads (14.3 fF, 199.5 ps to QN), and the new flops
launched 368 to 383 ps after the clock edge at SS, since each arbiter's
leaf had taken all 19 of them.

5.2 Chain order, flop drive and clock leaves
--------------------------------------------

``flow/eco.tcl`` now keeps the chains behind redriven flops before it
splices in the new flops. Two settings were added, which the first ECO
leaves at their defaults: ``ECO_FLOP_DRIVE`` (the stage sets SDFHx3)
and ``ECO_FLOP_LEAF=nearest``. With the latter, each new flop moves,
once legal, to the ungated leaf of its clock whose buffer lies within
25 um and has the fewest sinks for its drive. The first run also took
``pclk`` leaves (``chain 4 is clocked by ['clk', 'pclk'], not clk``), so
the leaves are now limited to those of the reference leaf's root. The
worst class was still the held connection into the engine
(``g_bank[3].u_arbiter.held_conn[6]`` to engine 3's SRAM address,
-50.0 ps), followed by a base class from the ingress read pointers
through the changed pick (``u_ingress.tx_read_pointer[0][1]`` to engine
0's SRAM address, -49.8 ps). The threshold swaps stopped after 46
cells, at the first path that had no cell left to swap.

5.3 SLVT flops and swaps on more paths
--------------------------------------

The new flops are SLVT (``ECO_FLOP_FLAVOR=SL``), and
``flow/eco_timing.tcl`` takes the 50 worst paths through the change in
each round (``ECO_SWAP_PATHS``, where the first ECO keeps 1, the old
loop). Setup met with 3.5 ps. One shift path missed hold at FF by
1.8 ps, from ``g_bank[3].u_arbiter.count[0]``, moved to an early leaf,
into the base flop ``check_yielded`` behind it in the chain.

5.4 Chain tail on the reference leaf
------------------------------------

The new flop that hands each chain back to the base flops keeps its
reference flop's leaf. ``signoff run signoff/quirpon_rts-eco2.toml
--only slack,electrical`` passed both checks on this layout, with setup
+12.2 ps at SS (``u_ingress.ack_head[0]`` to
``g_bank[2].u_arbiter.count[1]``) and hold +3.1 ps at FF (a shift link
between two new flops of bank 3). ``make -k eco2`` then failed on the
equivalence, which ended with no answer after 546.3 s (exit 2, no
relation between the registers). The cut control of design review row
Z13 gave a difference at the data inputs of ``u_wheel.check[3]``,
``[4]``, ``[17]``, ``[18]`` and four more, the bank bits of the wheel's
check registers. Synthesis dropped those registers once no arbiter read
them, the edit gave their data nets to other logic, and the flops stayed
in the layout with another function than the RTL's.

5.5 Bank bits kept in the holding register
------------------------------------------

Patch 0007 now keeps the whole check in the holding register, as the
trial version did, and gives ``held_conn`` to the compares as conn[10:2]
of it, so the wheel's check registers keep every bit. The copy beside
the queues stays dropped and the single compare of the entering ACK
stays. The edit came to 828 new gates and 84 new flops, and
``make eco2-equiv`` passed (exit 0). The worst path no longer crossed a
new cell::

    Startpoint: u_ingress.tx_read_pointer[3][0]$_SDFFE_PP0P_
    Endpoint: g_bank[3].u_engine.d_payload[37]$_DFFE_PP_
                             -22.0   slack (VIOLATED)

It passes nets that gained loads from the edit, such as the output of
``rebuffer2717`` (BUFx16f, 55 loads, 43.1 fF), so the swaps, which take
only paths through new and rewired cells, never reached its RVT and LVT
cells.

5.6 Swaps through touched nets
------------------------------

With ``ECO_SWAP_NETS=1`` the swaps also take the paths through every net
that a new cell touches. Setup met with 15.6 ps. Hold at FF was 1.1 ps
on a shift link in bank 3, from ``held[4]`` on an early leaf (182.2 ps)
to ``held[3]`` on the arbiter's leaf (217.5 ps).

5.7 Shift order by leaf
-----------------------

Behind each reference flop the new flops are now chained again by leaf,
the reference leaf first and the chain tail last, and each shift link
from one leaf to another goes through a BUFx2 of RVT, which the sizing
of new cells leaves as it is. That took 14 buffers. Hold at FF rose to
3.0 ps, on the data input of a holding register
(``u_wheel.check[16]`` to ``g_bank[1].u_arbiter.held[2]``), since the
wheel's gated leaves arrive about 55 ps before the arbiters' leaves at
FF. Sign-off passed with setup +27.4 ps and hold +0.1 ps.

5.8 Hold buffers on the new flops
---------------------------------

With ``ECO_HOLD_MARGIN`` (20 ps for the stage), a new flop whose data
input misses that margin at FF on placement estimates gets a BUFx2 of
RVT in front of it. Eleven holding-register bits of banks 1, 2 and 3
took one. The new flops joined the leaves listed below, with the number
of flops on each.

.. list-table:: Clock leaves of the new flops
   :header-rows: 1

   * - Bank
     - Arbiter's leaf
     - Other leaves
   * - 0
     - ``clknet_leaf_31_clk`` (8)
     - ``clknet_leaf_30_clk`` (5), ``clknet_leaf_37_clk`` (8)
   * - 1
     - ``clknet_leaf_63_clk`` (7)
     - ``clknet_leaf_64_clk`` (14)
   * - 2
     - ``clknet_leaf_44_clk`` (9)
     - ``clknet_leaf_43_clk`` (11), ``clknet_leaf_42_clk`` (1)
   * - 3
     - ``clknet_leaf_38_clk`` (9)
     - ``clknet_leaf_45_clk`` (3), ``clknet_leaf_46_clk`` (3),
       ``clknet_leaf_47_clk`` (2), ``clknet_leaf_48_clk`` (3),
       ``clknet_leaf_28_clk`` (1)

The stage's change list counts 952 logic cells added, 0 moved, 286 base
cells removed and 284 base cells swapped. The worst setup path of the
flow's report is ``u_ingress.tx_read_pointer[1][1]`` to engine 1's SRAM
address at +15.3 ps, and the worst hold path, at +10.4 ps, is a base
path (``scan_in[8]`` to ``u_apb_regs.counter_wait``).

6. Outcome
==========

``make -k eco2`` with the stage's defaults, in a scratch folder on the
metal revision copy, gave the layout of attempt 5.8. The results of its
targets and of the sign-off run are listed below.

.. list-table:: Second ECO stage on the metal revision copy, patch 0007 of attempt 5.5
   :header-rows: 1

   * - Check
     - Result
   * - Netlist edit
     - 828 new gates, 84 new flops, 313 gate inputs moved
   * - Change count
     - 952 logic cells added (limit 1,000), 0 moved (limit 0)
   * - Setup at SS, flow
     - +15.3 ps, ``u_ingress.tx_read_pointer[1][1]`` to engine 1's SRAM address
   * - Hold at FF, flow
     - +10.4 ps, a base path (``scan_in[8]``)
   * - Setup at SS, sign-off (slack)
     - +25.0 ps, ``u_ingress.tx_read_pointer[1][1]`` to
       ``g_bank[1].u_engine.d_payload[30]``
   * - Hold at FF, sign-off (slack)
     - +10.8 ps
   * - Electrical, sign-off
     - passed, 13 of 13 items
   * - ``eco2-equiv``
     - equivalent (exit 0)
   * - ``eco2-equiv-control``
     - revision 0, metal revision 1, tied copy 1, as expected
   * - ``eco2-scan-shift``
     - passed, 9 chains
   * - ``eco2-spares``
     - passed, 552 spares, 2 used
   * - ``eco2-frozen-check``
     - failed, the committed exceptions predate this change list

The tie of the control moved from ``check_copy[3]``, which no longer
exists, to ``g_bank[0].u_arbiter.held[9]``. A tie of ``held[8]`` gave no
difference (exit 0), since its first gate takes that bit on two inputs.
The first ECO's stage, run again in a scratch folder with the new
scripts, gave the same database, DEF, netlist, parasitics, change list,
swaps and frozen exceptions as before. The 12 bench cases passed on the
patched sources of the stage.

The committed frozen exceptions were not written again, and the reason
that ``scripts/eco_frozen.py`` writes still says that each new flop sits
on the leaf of a flop of its own unit, which no longer holds for the
leaves of section 5.8. The specification does not yet name those leaves,
nor the holding register's connection in place of the copy beside the
queues. The leaf choice, shift buffers and hold buffers rest on
placement estimates and on the order in which the flops are named, and
no other seed or order was tried. No whole sign-off was run.

