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

The metal sources (patches 0001 to 0004, the last for the bench) were
synthesized with the base script. The ECO revision's routed netlist was
then written as its logical view, and the router's netlist edit turned
that view into one whose registers, macros and ports see the metal
netlist, as the functional ECO does. In release 1.1's recorded run at
74c459c the difference report read::

    New gates                         5
    New flops                         0
    Gate inputs moved                 1
    Nets given another driver         1

The difference is listed below.

.. list-table:: Difference of the metal netlist to the ECO revision
   :header-rows: 1

   * - Kind
     - Cells and pins
   * - New gates
     - the AO21 ``_53600__eco44`` (A1 ``_02419_``, A2 ``_29102_``, B
       ``_29099_``) and the inverter ``eco42`` behind it, the AO32
       ``_53602__eco43`` and the inverter ``eco26`` that drive ``_29135_``
       in place of the OAI21 ``_54196_``, and the tie-high ``eco37``
   * - Pin moved
     - ``remap8946/C`` to the tie

Both edited cells lie in the fan-in of one register,
``u_tick.last_cycle``, and nothing else in the block reads them, so no
other register changes its next state. Synthesis builds ``period - 1``
from the inverted ``tick_period`` bits, which are the QN outputs of the
configuration flops ``u_config_crossing.destination_data[16:1]``
(``_02419_`` is the inverted bit 4). The detect of ``tick_period < 16``
is an AND tree over the inverted bits 4 to 15: the AND4 ``_54158_``, the
AND3 ``remap8946`` and ``remap8947`` and the AND5 ``_54160_``, whose
output ``_29099_`` also forces the low bits of ``period - 1`` to ones.
Bit 4 enters the tree on input C of ``remap8946``, and its output feeds
only ``remap8947``. Tying that input high takes bit 4 out of the tree, so
``_29099_`` becomes the detect of ``tick_period < 32`` and every load of
it follows. Bit 4 of ``period - 1`` is the OAI21 ``_54196_`` of the
inverted bit 4, the borrow into bit 4 (``_29102_``, from the AO21
``_54163_``) and a term of the lower bits on input B (``_29104_``). That
input must now be low when the period is clamped, and the new term is::

    enable = ~((~tick_period[4] & borrow) | below_32)

which is exactly the AO21 and its inverter, one AOI21. The AO32 and its
inverter stand in for ``_54196_`` with that term on its input B, which
the spare change gets by moving one pin. The metal stage's log names the
same cells::

    metal: detect remap8946/C, detect output _29099_, borrow _54163_, bit 4 _54196_

2. Why one spare gate is the least
==================================

The threshold of the detect changes with a pin move alone, because the
AND tree already holds the wider detect without bit 4. The new term of
bit 4 cannot come from wiring alone. The router's netlist edit reuses
every net that it can prove equal to a net of the new netlist, and it
found none for this term on either base, so at least one gate is needed.
The spare types hold an AOI21, which is that term in one cell. The change
therefore uses one spare gate and one shared tie, against five cells of
the synthesized difference.

3. Layout
=========

``flow/metal_eco.tcl`` finds the cells of the clamp from the flop of
``tick_period[4]`` (``u_config_crossing.destination_data[5]``) by their
wiring. The OAI21 of bit 4 is the load of the flop's QN on its A1 pin,
the borrow is its A2 net and must come from an AO21, and the detect
output is that AO21's B net. The stage then walks back from the
detect's driver through AND2 to AND5 gates, over nets that feed only the
next gate, to the gate that reads the inverted bit 4. It looked the cells
up by name at first, but repair on the base with spares restructured
the AND tree and renamed its gates (the AND5 that held bit 4 became the
remap AND3 gates ``remap8946`` and ``remap8947``), so a lookup by name
would have missed them. The stage stops when the synthesized difference
edits a base cell that the spare change leaves alone.

The nearest free spare AOI21 and the nearest spare tie are taken. The
spare's tied inputs are moved to the three nets of the term, its open
output drives the new net ``metal_tick_bit4_enable`` into
``_54196_/B``, and ``remap8946/C`` joins the tie. The wires of the six
changed nets are removed, and incremental global routing and the
detailed router route them again with the new net. Every cell, fill
included, is compared with the ECO database after routing (95,045
cells). The changes that the stage wrote follow::

    pin spare_c12_aoi21_0 A1 spare_c12_high _02419_
    pin spare_c12_aoi21_0 A2 spare_c12_high _29102_
    pin spare_c12_aoi21_0 B spare_c12_high _29099_
    pin spare_c12_aoi21_0 Y - metal_tick_bit4_enable
    pin _54196_ B _29104_ metal_tick_bit4_enable
    pin remap8946 C _02419_ spare_c7_high

The spares that the stage took are listed below, and the stage lists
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
     - 21.2 um

4. Results
==========

The figures below are from release 1.1's recorded run at 74c459c. The
paths through the change are every path from or through a net whose pins
moved, read on the ECO revision's parasitics before and on the metal
revision's after.

.. list-table:: Worst paths through the changed nets
   :header-rows: 1

   * - Scene and check
     - ECO revision
     - Metal revision
   * - Setup, SS, functional
     - +244.8 ps
     - +198.2 ps
   * - Setup, FF, functional
     - +644.7 ps
     - +621.8 ps
   * - Hold, SS, functional
     - +80.7 ps
     - +110.3 ps
   * - Hold, FF, functional
     - +31.2 ps
     - +46.3 ps
   * - Setup, SS, scan shift
     - +9133.8 ps
     - +9087.2 ps
   * - Hold, FF, scan shift
     - +31.2 ps
     - +46.3 ps

The worst setup path ends at ``u_tick.last_cycle`` and the worst hold
path at the scan input of ``u_config_crossing.destination_data[8]``,
which the inverted bit 4 feeds, before and after. The block as a whole
and the stage are summed up below.

.. list-table:: ECO revision against metal revision
   :header-rows: 1

   * - Figure
     - ECO revision
     - Metal revision
   * - Block setup, SS, sign-off
     - +23.1 ps
     - +23.1 ps
   * - Block hold, FF, sign-off
     - +10.8 ps
     - +10.8 ps
   * - Cells added, removed, moved or resized
     - --
     - none
   * - Nets routed again (one of them new)
     - --
     - 7
   * - Router violations
     - 0
     - 0
   * - Spares used
     - none
     - 2, at 19.2 and 21.2 um from their cells
   * - Equivalence of the routed netlist with its RTL
     - equivalent (exit 0)
     - equivalent (exit 0)
   * - Scan shift
     - passes, 1,539 shift cycles
     - passes, 1,539 shift cycles
   * - Sign-off
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 29 checks

The metal configuration's frozen check found no change to the base
layers, ports, pins, pin order, outline or clock tree, and its goal
counted no changed cell::

    PASS  frozen       6 of 6 items passed, 280 s
    SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

5. Not checked
==============

The control of the equivalence job, the unchanged ECO netlist against
the metal RTL, was run on an earlier trial base and not in this run. It
ended undecided (exit 2) within the 600 s budget rather than with a
counterexample, so the job has not been seen to tell the two apart. The
flow takes an exit of 2 as a failure, and the proof of the metal netlist
itself passed. Hold on the seven rerouted nets rests on the wires as the
router left them, because no hold buffer can be added in metal. Of the
project checks of the metal revision, the scan shift, four-state and
threshold mix checks passed, and so did the idle power (12.6%, parked
window), clock tree, ACK commit (6 cycles), floorplan and spare checks.
