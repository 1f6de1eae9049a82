==========================
Metal-only ECO of the tick
==========================

The metal revision makes a tick period below 32 cycles act as 32, where
the base and ECO revisions clamp below 16 to 16 (``PERIOD_MIN`` in
``qr_tick``). It is built on the ECO revision's routed database with
metal changes only. One spare AOI21 gives the one new gate, a spare tie
is shared, and two pins of the clamp move besides the spare's own four.
No cell is added, removed, moved, resized or swapped, and only the nets
whose pins changed are routed again.

1. Finding the difference
=========================

The metal RTL (patches 0001 to 0003) was synthesized with the base
script. The ECO revision's routed netlist was then written as its logical
view, and the router's netlist edit turned that view into one whose
registers, macros and ports see the metal netlist, as the functional ECO
does. On the base with spares at f1ff651 the edit reported::

    Of 23108 inputs of registers, blocks and output ports 0 get another signal.
    2 gates of the new netlist come, 0 signals are mended by a few gates,
    4 inputs of gates move. The solver proved 4324 nets equal and gave up on 0.

The difference that it left is the following.

.. list-table:: Difference of the metal netlist to the ECO revision
   :header-rows: 1

   * - Kind
     - Cells and pins
   * - New gates
     - ``AO21 (A1 _02419_, A2 _29102_, B _29099_)`` and an inverter
       behind it, an AO32 and an inverter that drive ``_29135_`` in place
       of the OAI21 ``_54196_``, and a tie-high cell
   * - Pin moved
     - ``_54159_/E`` to the tie

Both edited cells lie in the fan-in of one register,
``u_tick.last_cycle``, and nothing else in the block reads them, so no
other register changes its next state. Synthesis builds ``period - 1``
from the inverted ``tick_period`` bits, which are the QN outputs of the
configuration flops ``u_config_crossing.destination_data[16:1]``
(``_02419_`` is the inverted bit 4). The detect of ``tick_period < 16``
is the AND tree ``_54158_``, ``_54159_`` and ``_54160_`` over the
inverted bits 4 to 15, and its output ``_29099_`` also forces the low
bits of ``period - 1`` to ones. Tying input E of ``_54159_`` high takes
bit 4 out of the tree, so ``_29099_`` becomes the detect of
``tick_period < 32`` and every load of it follows. Bit 4 of
``period - 1`` is the OAI21 ``_54196_`` of the inverted bit 4, the borrow
into bit 4 (``_29102_``) and a term of the lower bits. Its third input
must now be low when the period is clamped, and the new term is::

    enable = ~((~tick_period[4] & borrow) | below_32)

which is exactly the AO21 and its inverter, one AOI21. The AO32 and its
inverter stand in for ``_54196_`` with that term on its input B, which
the spare change gets by moving one pin. On an earlier trial base with
27 clusters, the same edit left exactly that form: the AO21 with its
inverter, the tie, and the pins ``_54159_/E`` and ``_54196_/B`` moved.

2. Why one spare gate is the least
==================================

The threshold of the detect changes with a pin move alone, because the
AND tree already holds the wider detect without bit 4. The new term of
bit 4 cannot come from wiring alone. The router's netlist edit reuses
every net that it can prove equal to a net of the new netlist, and it
found none for this term on either base, so at least one gate is needed.
The spare types hold an AOI21, which is that term in one cell. The change
therefore uses one spare gate and one shared tie, against five cells of
the synthesized difference on this base and three on the trial base.

3. Layout
=========

``flow/metal_eco.tcl`` finds the cells of the clamp by name and checks
their function and wiring before it changes anything, and it stops when
the synthesized difference edits a base cell that the spare change
leaves alone. The nearest free spare AOI21 and the nearest spare tie are
taken. The spare's tied inputs are moved to the three nets of the term,
its open output drives a new net into ``_54196_/B``, and ``_54159_/E``
joins the tie. The wires of the changed nets are removed, and
incremental global routing and the detailed router route them again.
Every cell, fill included, is compared with the ECO database after
routing. The spares that the stage took are these, and the stage lists
them for the spare report.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Cell
     - Distance to its cells
   * - ``spare_c12_aoi21_0``
     - AOI21x1 (LVT)
     - 19.2 um
   * - ``spare_c7_tiehi``
     - TIEHIx1 (LVT), shared
     - 20.8 um

4. Results
==========

The figures below are from ``make metal`` at f1ff651 with the metal
stage's files, on the base with spares and the ECO revision rebuilt on
it. The paths through the change are every path from or through a net
whose pins moved, read on the ECO revision's parasitics before and on
the metal revision's after.

.. list-table:: Worst paths through the changed nets
   :header-rows: 1

   * - Scene and check
     - ECO revision
     - Metal revision
   * - Setup, SS, functional
     - +151.1 ps
     - +127.2 ps
   * - Hold, FF, functional
     - +31.0 ps
     - +47.6 ps
   * - Setup, SS, scan shift
     - +9040.1 ps
     - +9016.2 ps
   * - Hold, FF, scan shift
     - +31.0 ps
     - +47.6 ps

The worst setup path ends at ``u_tick.last_cycle`` and the worst hold
path at the scan input of ``u_config_crossing.destination_data[8]``,
which the inverted bit 4 feeds, before and after. The block as a whole
and the stage are summed up below.

.. list-table:: ECO revision against metal revision
   :header-rows: 1

   * - Figure
     - ECO revision
     - Metal revision
   * - Block setup, SS
     - +12.7 ps
     - +12.7 ps
   * - Block hold, FF
     - +4.4 ps
     - +4.4 ps
   * - Cells added, removed, moved or resized
     - none
     - none
   * - Nets routed again (one of them new)
     - none
     - 7
   * - Router violations
     - 0
     - 0
   * - Equivalence with the metal RTL
     - not run
     - equivalent
   * - Scan shift
     - passes
     - passes, 1,539 shift cycles
   * - Spare report
     - passes, 552 spares, none used
     - passes, 2 used
   * - Sign-off setup, SS, and hold, FF
     - not run
     - +20.6 ps and +3.6 ps

The sign-off command judged the metal configuration with ``--only
frozen,equiv,rtl,timing,electrical``, and all eleven checks passed. Its
frozen table found no change to the base layers, ports, pins, pin order,
outline or clock tree, and counted 7 nets routed again::

    PASS  frozen       6 of 6 items passed, 241 s
    PASS  rtl          6 of 6 items passed, 282 s
    figures: period_ns=1.111 setup_slack_ns=0.020631 hold_slack_ns=0.00355

As a control on the trial base, the unchanged ECO netlist was run against
the metal RTL in the same equivalence job. It gave no proof within the 600 s
budget (exit 2), which the flow takes as a failure.

5. Not checked
==============

The bench patch of the metal revision (0004) did not exist yet, so the
run applied patches 0001 to 0003 and the sign-off bench did not run on
the metal RTL. Of the project checks of ``make metal-checks``, the scan
shift, four-state, threshold mix, idle power, clock tree, floorplan and
spare checks passed. The ACK commit check failed, because its bench run
still held the ECO revision's least period of 16 and reported the
longer ticks as late retransmissions::

    ERROR 32736.724 ns cycle 29440: conn 5: no retransmit request by its lateness bound (head page 1448, retry 0)
    BENCH FAIL

It is to run again once the bench patch is in place. DRC, LVS, the goals
and the rest of the sign-off run of the metal configuration were not
run.
