=======================================
Quirpon-RTS integration notes
=======================================

Quirpon-RTS is delivered as one hard block, ``quirpon_rts``, of
161.622 x 193.05 um in ASAP7. The block holds its ten SRAM macros, the clock
trees from the ``clk`` and ``pclk`` pins, and a power grid that ends
in VDD and VSS straps on M8. The top places the block, routes to its edge
pins, drives its clocks, resets and scan ports, and joins its straps from
M9.

Three 900 MHz revisions are delivered, and a 1 GHz speed grade. The
base revision is built from the frozen RTL, with the spare cells of
section 8 in its layout. The ECO revision of section 9 is made from the
base revision's routed database, and the metal revision of section 10
from the ECO revision's. Both keep the base revision's ports, pins,
outline, power grid and clock tree. The speed grade
``quirpon_rts_1ghz`` of section 12 has the metal revision's function and
is built in full from its RTL at 1.000 ns, with the same ports, pins,
outline and macros. The compact derivative ``quirpon_rts_compact`` of
section 13 has the metal revision's function at 900 MHz and is built in
full from its RTL in the NIC's narrower slot, 151.740 x 193.05 um, with
the same ports and macros.

Unless a section names another run, every figure below comes from the
recorded run of release 2.0 at commit 319894a, a whole ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout that rebuilt the four
configurations, signed off each of them, ran the project's checks on each
routed netlist and wrote the views of section 1. The three 900 MHz
revisions rebuilt to release 1.1's figures (recorded at 74c459c) in
every figure that these notes give. The compact's figures in section 13
come from the recorded run of release 2.1 at commit 80f0ba5, in which
the other four configurations rebuilt to the same recorded figures. Where the revisions differ, a figure
is given for each. A figure given for the ECO revision alone also holds
for the metal revision, unless section 10 gives its own.

Sign-off ended with ``SIGNOFF PASS`` on the three 900 MHz revisions, with
28, 30 and 29 checks passed on the base, ECO and metal revisions, and
``SIGNOFF PASS`` on the grade with 28 checks passed, and in release
2.1's recorded run on the compact with 28 checks passed. The ECO
revision's configuration adds the
frozen check of section 9, and the metal revision's adds the frozen check
and the goal of section 10. The project's checks passed on every routed
netlist. The release runs of the sign-off command, with its release bars
and the lock check, were made apart on the same built files (run record
of release 2.0).

1. Hand-off views
=================

``make handoff`` writes the views of the three revisions, the speed
grade and the compact, each from the routed database of its
configuration into a folder of its own, as listed below. One revision
alone is built by ``make views VIEWS_REVISION=base``, ``eco`` or
``metal``, the grade's by ``make grade-views`` and the compact's by
``make compact-views``. The views are not kept in the repository.

.. list-table:: Views by revision
   :header-rows: 1

   * - Revision
     - Routed database
     - Views
     - Sign-off configuration
   * - Base
     - ``build/layout``
     - ``build/views/base``
     - ``quirpon_rts``
   * - ECO
     - ``build/eco/layout``
     - ``build/views/eco``
     - ``quirpon_rts-eco``
   * - Metal
     - ``build/metal/layout``
     - ``build/views/metal``
     - ``quirpon_rts-metal``
   * - 1 GHz grade
     - ``build/1ghz/layout``
     - ``build/1ghz/views``
     - ``quirpon_rts_1ghz``
   * - Compact
     - ``build/compact/layout``
     - ``build/compact/views``
     - ``quirpon_rts_compact``

Every revision ships the same files, which are listed below.

.. list-table:: Views of one revision
   :header-rows: 1

   * - File
     - Content
   * - ``quirpon_rts.gds``
     - Layout of the block, a copy of the GDS that sign-off checked. The
       SRAMs are empty cells (``fakeram_256x128``, ``fakeram_256x64``,
       ``fakeram7_2048x39``) whose layout the top's GDS merge supplies.
   * - ``quirpon_rts.v``
     - Logical netlist of logic, clock tree, tie cells, spare cells and
       SRAMs. Fill, decap and tap cells are left out. It serves simulation,
       equivalence and timing.
   * - ``quirpon_rts_physical.v``
     - Physical netlist of every placed instance, fill, decap and taps
       included. The supply pins are joined to VDD or VSS, which are
       ports. It serves LVS and power-aware simulation.
   * - ``quirpon_rts.lef``
     - Abstract with pins, size and obstructions. Each layer that the
       block uses, M1 to M8, is blocked over the whole die, so the top
       routes around the block and crosses it on M9 only.
   * - ``quirpon_rts_slow.lib``, ``quirpon_rts_typical.lib``,
       ``quirpon_rts_fast.lib``
     - Timing models of functional mode at SS 0.63 V 100 C, TT 0.70 V
       25 C and FF 0.77 V 0 C, from the routed block with extracted
       parasitics.
   * - ``quirpon_rts_slow.spef``, ``quirpon_rts_typical.spef``,
       ``quirpon_rts_fast.spef``
     - Parasitics, extracted in the session of each corner.
   * - ``quirpon_rts_func.sdc``, ``quirpon_rts_scan.sdc``
     - Constraints of functional mode and scan shift, written from the
       routed block.

The abstract and both mode constraint files are the same in the three
revisions. The instance counts of the netlists differ between the base
and ECO revisions and are listed below. The metal revision has exactly
the ECO revision's instances.

.. list-table:: Instances of the netlists
   :header-rows: 1

   * - Netlist
     - Base
     - ECO and metal
   * - ``quirpon_rts.v``
     - 44,098
     - 44,341
   * - ``quirpon_rts_physical.v``
     - 94,644
     - 95,045

The logical netlist holds the ten SRAMs and 44,088 standard cells in the
base revision, 552 spare cells included, and 44,331 in the ECO and metal
revisions. In every revision 1,678 cells are hold buffers: 591 on scan
shift paths, 310 on SRAM inputs, 185 between clock gates, 1 between
leaves of one gate and 591 on ports and resets. The ECO and metal counts
were taken by the hold-cell report on release 1.1's databases after its
run. The figures of the grade and the compact are given in sections 12
and 13.

The build reads the views back before the pin-order check. In every
revision the netlist links with 286 ports, the abstract reads back at
161.622 x 193.050 um with 286 signal pins, and each of the three models
has 286 ports.

1.1 Timing models
-----------------

Each model is written by a session that loads only the libraries of its
corner, so the fast model holds the fast corner's clock-to-output
(section 4). The SRAMs have a typical view only, which is read at every
corner (section 11). The models are written without the ports' driving
cells, and the top times its drivers through the models' input tables.
In functional mode ``scan_mode`` holds the nine scan outputs at 0, so the
models give them no arc. Scan shift at the top is timed from the netlist,
the parasitics and the scan constraints.

The setup and hold checks of the models carry the block's OCV, 5% on cells
and wires and 10% on the SRAMs. The clock-to-output arcs and the
clock-tree tables are nominal. The top derates those arcs as it derates
any cell, and must not derate the checks a second time.

The sessions time the block with the router's timer, which reads less
setup slack at SS than sign-off does. The slow model's least ``clk``
period is the 1,111 ps period less the router's setup slack. The figures
of the three revisions are listed below.

.. list-table:: Slack and least period of the models
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
   * - Setup slack at SS, router's timer (ps)
     - +35.5
     - +0.6
     - +0.6
   * - Setup slack at SS, sign-off (ps)
     - +55.1
     - +23.1
     - +23.1
   * - Hold slack at FF, router's timer (ps)
     - +10.4
     - +10.4
     - +10.4
   * - Hold slack at FF, sign-off (ps)
     - +10.8
     - +10.8
     - +10.8
   * - Least ``clk`` period, slow model (ps)
     - 1,075.5
     - 1,110.4
     - 1,110.4

The router's figures above are those of the final layout stage of each
revision, on the same routed database and parasitics.

The kit's extraction rules describe one process corner, so the three
parasitic files of a revision are nearly the same. In each revision they
differ in 60 or 61 of their 2.5 million lines. Five of those lines, all
in one net, list its nodes in another order, and every other line differs
in its value alone, by 1.6% at most.

1.2 Mode constraints
--------------------

The mode constraints are written from a session that reads the project's
constraints as the final layout stage does, rather than copied from them.
The project's constraints take the reference register of each port budget
from the routed clock tree, through a helper of the sign-off command that
the top does not have. The written files name that register
(``u_page_chain.gen_bank[1].u_bank.response_link[0]$_DFFE_PP_/CLK`` for
``clk`` and ``u_apb_regs.prdata[20]$_SDFFE_PP0P_/CLK`` for ``pclk``, in
every revision) and hold plain numbers. Times are in ps and capacitance
in fF, the units of the ASAP7 libraries, and the files hold no
``set_units`` line. The recorded run
does not time the written files again.

1.3 Pin order
-------------

Every view keeps the team's pin order, that of the port table of the
Quirpon-RTS block specification, section 2 (Ports), with each bus from its
most significant bit down to bit 0. VDD and VSS, which the table does not
list, follow the signal pins. The writers sort the ports by name, and the
abstract and the parasitics also sort the bits of a bus as text
(``tx_data[0]``, ``tx_data[10]``, ``tx_data[11]``). The build therefore
puts the netlists, the abstract, the models and the parasitics back into
the port order of the RTL top module after writing them.

``make views`` ends with the pin-order check, which ``make check-pin-order``
also runs alone. It compares the RTL top module, both netlists, the
abstract, the three models and the three parasitic files with the port
table, and holds the stream table of the Quirpon-RTS interface, section 1
(Streams), to the same order. Any difference in order, width or direction
fails it. All eleven sources pass in every revision.

2. Pins
=======

Signal pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east
edges and on M5 on the south edge, with a least pitch of 0.096 um. The
three revisions have the same pins. They are listed below by edge, with the span
of their centres along the edge, measured from the lower-left corner of
the die in the routed DEF.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span (um)
   * - West
     - ``tx_*``
     - M4
     - 76
     - y 20.460 to 49.644
   * - West
     - ``ack_*``
     - M4
     - 47
     - y 100.428 to 113.004
   * - West
     - ``rfd_*``
     - M4
     - 14
     - y 183.468 to 185.292
   * - East
     - ``rtx_*``
     - M4
     - 30
     - y 180.972 to 183.756
   * - East
     - ``rel_*``
     - M4
     - 14
     - y 10.284 to 12.012
   * - South
     - APB (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
       ``prdata``, ``pready``, ``pslverr``)
     - M5
     - 81
     - x 64.716 to 104.556
   * - South
     - ``clk``
     - M5
     - 1
     - x 65.868
   * - South
     - ``pclk``
     - M5
     - 1
     - x 77.964
   * - South
     - ``rst_n``
     - M5
     - 1
     - x 20.076
   * - South
     - ``presetn``
     - M5
     - 1
     - x 31.596
   * - South
     - ``scan_en``, ``scan_mode``
     - M5
     - 2
     - x 1.164 and x 48.492
   * - South
     - ``scan_in``, ``scan_out``
     - M5
     - 18
     - section 7
   * - North
     - none
     -
     - 0
     -

The supplies enter on M8. VDD and VSS have 18 straps each, 0.8 um wide on a
10.8 um pitch, which run from x 2.16 to x 159.462 um.

3. Clocks
=========

The block has two clocks, asynchronous to each other, and two modes. Scan
shift sets ``scan_mode`` and ``scan_en`` to 1. The clocks are listed below.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode (ps)
     - Scan shift (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``clk``
     - 1,111 (900 MHz)
     - 10,000
     - 30
     - 8
   * - ``pclk``
     - 5,000 (200 MHz)
     - 10,000
     - 30
     - 8

The block builds the trees of both clocks inside its outline. Each SRAM
clock pin is driven by a tap buffer of the root buffer's size, which
hangs two levels above the register leaves and stands beside the driver
of the net that feeds it. The spare flops of section 8 have their clock
pin tied low and are not on the tree. The ECO revision keeps the base
revision's tree and adds one flop to four of its leaves, and the metal
revision keeps the ECO revision's tree as it is. The top treats each
clock pin as a sink with the block's insertion delay, and must reach it
earlier than the top's registers by that delay, so that the block's port
registers are clocked with the top's. The port budgets of section 4
count from the mean arrival at the block's registers.

The insertion delays are listed below. The mean arrival is sign-off's,
with OCV and behind the port driver of section 4. The least and greatest
delays are the models' nominal clock-tree tables at 0 ps input
transition. The metal revision's are those of the ECO revision.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Corner
     - Revision
     - ``clk`` mean
     - ``clk`` least to greatest
     - ``pclk`` mean
     - ``pclk`` least to greatest
   * - SS
     - base
     - 326.5
     - 231.8 to 338.1
     - 75.6
     - 62.6 to 69.0
   * - SS
     - ECO
     - 327.0
     - 232.1 to 339.0
     - 75.6
     - 62.6 to 69.0
   * - TT
     - base
     - 239.3
     - 171.3 to 247.1
     - 55.1
     - 46.6 to 51.5
   * - TT
     - ECO
     - 239.7
     - 171.5 to 247.7
     - 55.1
     - 46.6 to 51.5
   * - FF
     - base
     - 189.3
     - 137.2 to 199.5
     - 43.4
     - 36.8 to 41.7
   * - FF
     - ECO
     - 189.7
     - 137.3 to 199.8
     - 43.4
     - 36.8 to 41.7

Sign-off reads 21.3 ps of skew across the 10,035 ``clk`` port registers
of the base revision at SS, 21.5 ps across the 10,039 of the ECO revision
and 21.5 ps in the metal revision, against its bound of 55.55 ps (5% of
the period). The project's clock-tree check, at SS without OCV and behind
the port driver, gives the figures below. It passed on the three
revisions, and its figures for the metal revision are those of the ECO
revision.

.. list-table:: Clock-tree check at SS
   :header-rows: 1

   * - Clock
     - Revision
     - Sinks
     - Least (ps)
     - Mean (ps)
     - Greatest (ps)
   * - ``clk``
     - base
     - 10,051
     - 242.6
     - 331.3
     - 350.6
   * - ``clk``
     - ECO
     - 10,055
     - 242.9
     - 331.8
     - 351.4
   * - ``pclk``
     - base
     - 164
     - 71.9
     - 78.9
     - 80.0
   * - ``pclk``
     - ECO
     - 164
     - 71.9
     - 78.9
     - 80.0

4. Port budgets
===============

The block was closed against the budgets below, which come from the
specification's limits and the functional constraints. The three
revisions use the same constraints. A budget is the time taken outside
the block, counted from the mean clock arrival at the block's registers
(section 3). The minimum is 0 ps throughout.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - TX events
     - ``tx_valid``, ``tx_data``, ``tx_ready``
     - ``clk``
     - 445
     - 445
   * - ACK events
     - ``ack_valid``, ``ack_data``, ``ack_ready``
     - ``clk``
     - 555
     - 555
   * - Refetch-done returns
     - ``rfd_valid``, ``rfd_page``, ``rfd_ready``
     - ``clk``
     - 445
     - 445
   * - Retransmit requests
     - ``rtx_valid``, ``rtx_data``, ``rtx_ready``
     - ``clk``
     - 500
     - 500
   * - Page releases
     - ``rel_valid``, ``rel_page``, ``rel_ready``
     - ``clk``
     - 445
     - 445
   * - APB
     - ``psel`` to ``pslverr``
     - ``pclk``
     - 2,250
     - 2,250
   * - Scan chains 0 to 7, functional mode
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 444.4
     - 444.4
   * - Scan chain 8, functional mode
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 2,000
     - 2,000
   * - Scan shift
     - every port
     - ``clk`` or ``pclk``
     - 2,500
     - 2,500

The constraints drive each input with a ``BUFx2_ASAP7_75t_R`` and load
each output with 10 fF. ``rst_n`` and ``presetn`` assert asynchronously,
so their paths are bounded at 1,100 ps without clock latency and have no
hold check.

Seen from the block's pins, the models give the figures below, relative to
the clock edge at the block's clock pin, as ``make report-port-timing``
prints them. Each is the first entry of its
table (0 ps transitions, least load), and the models hold the full
tables. Each cell gives the base revision's figure and then the ECO
revision's. The metal change touches no path to or from a port, and the
metal revision's models agree with the ECO revision's to within 0.1 ps in
every entry of these tables. The hold requirement at the west inputs follows
from the block's insertion delay.

.. list-table:: Port timing at the pins, base / ECO (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 139.3 / 142.6
     - 71.6 / 73.7
     - 37.7 / 39.1
   * - West inputs
     - hold, worst
     - 216.5 / 216.8
     - 169.0 / 169.7
     - 140.1 / 140.3
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 445.8 to 490.1 /
       446.2 to 489.0
     - 323.8 to 345.9 /
       323.4 to 346.7
     - 250.2 to 268.2 /
       249.8 to 268.9
   * - East outputs (``rtx_valid``, ``rtx_data``, ``rel_valid``,
       ``rel_page``)
     - clock to output
     - 411.1 to 480.9 /
       411.4 to 481.2
     - 294.0 to 342.6 /
       294.3 to 342.8
     - 226.4 to 263.1 /
       226.6 to 263.2
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - 20.9 / 20.6
     - -6.6 / -6.8
     - -16.6 / -16.8
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 199.5 / 199.8
     - 153.2 / 153.4
     - 124.0 / 124.2
   * - APB inputs
     - setup, worst
     - 707.7 / 707.7
     - 457.6 / 457.6
     - 320.8 / 320.8
   * - APB inputs
     - hold, worst
     - 10.6 / 10.6
     - 12.8 / 12.8
     - 13.8 / 13.8
   * - APB outputs
     - clock to output
     - 176.6 to 234.4 /
       176.6 to 234.4
     - 123.2 to 159.0 /
       123.2 to 159.0
     - 92.5 to 116.7 /
       92.5 to 116.7

5. Reset and initialization
===========================

The two clock domains reset separately, as the Quirpon-RTS block
specification, section 7 (Initialization and reset), and the Quirpon-RTS
interface, section 5 (Reset and initialization), state. The three
revisions reset alike. The resets are listed below.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - asynchronous, active low
     - through a two-stage synchronizer on ``clk``
   * - ``presetn``
     - ``pclk``
     - asynchronous, active low
     - through a two-stage synchronizer on ``pclk``

The input readies ``tx_ready``, ``ack_ready`` and ``rfd_ready`` fall as
soon as ``rst_n`` asserts, so no transfer is accepted in reset.
``rtx_valid`` and ``rel_valid`` fall on the next rising edge of ``clk``.
After ``rst_n`` releases, two synchronizer cycles pass, and the block then
writes zero to every SRAM word in 2,048 cycles (2.28 us at 900 MHz). It
also waits until the configuration has arrived from the APB side. Until
both have happened, the readies and output valids stay low and
``STATUS`` bit 0 (``core_ready``) reads 0.

An APB reset alone leaves the core running. ``pready`` is low while
``presetn`` is asserted, and an access may start in the first ``pclk``
cycle after ``presetn`` rises. A core reset and an APB reset are both
required after scan mode, because shifting overwrites the state of both
domains.

6. Power and IR drop
====================

The power figures below come from the sign-off runs of the base and ECO
revisions on the workload run at TT, unless the row names another run.
Those of the metal
revision are given in section 10.

.. list-table:: Power
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Run
   * - Total power, workload
     - 66.92 mW
     - 66.98 mW
     - sign-off ``power``
   * - SRAMs, an estimate (section 11)
     - 54.37 mW
     - 54.37 mW
     - sign-off ``power``
   * - Standard cells
     - 12.56 mW (clock tree 3.89, sequential 4.94, combinational 3.72)
     - 12.62 mW (clock tree 3.90, sequential 4.95, combinational 3.77)
     - sign-off ``power``
   * - Idle over full-load standard-cell power, the larger of the idle
       and parked windows, limit 15%
     - 12.5% (1.736 of 13.841 mW, parked window)
     - 12.6% (1.751 of 13.900 mW, parked window)
     - idle-power check on the routed netlist
   * - Static IR drop, VDD
     - 0.943% (6.60 mV)
     - 0.947% (6.63 mV)
     - sign-off ``ir``
   * - Static IR drop, VSS
     - 0.902% (6.31 mV)
     - 0.906% (6.34 mV)
     - sign-off ``ir``

The specification's IR-drop limit is 3% per rail at TT, 21 mV of the
0.70 V supply, from the bumps to the cells. Sign-off fed the block's grid
along its 18 M8 straps on each rail, so the figures above are the drop
inside the block alone. The drops of the two levels add. Against the
largest drop of the three revisions, the top's grid may drop at most
14.3 mV on VDD and 14.6 mV on VSS between the bumps and the block's M8
straps. The ECO and metal revisions keep the power grid, and the special
nets of the three routed DEF files are the same.

The base's worst drop is a local weakness of its grid. It lies at the
west end of the engine channel's rails (x 58.6 um, y 28.9 um), where the
rails run 3.84 um on VDD and 3.65 um on VSS past their first M5 strap and
two BUFx12 clock buffers that serve the SRAM of ``g_bank[3]`` draw
55 uA; 3.2 mV of the 6.60 mV is lost along that rail end. Away from the
rail ends the drop stays at or below that of the SRAM nodes (4.50 mV on
VDD and 3.82 mV on VSS), and the mean over the grid is 1.62 mV. The ECO
and metal revisions keep the placement and the same worst point. The
1 GHz grade's and the compact's lower figures (5.13 and 4.39 mV on VDD)
come from where their clock buffers fell, not from a stronger grid, so
a lower block figure must not widen the top's budget above. The
low-power revision's clock buffers fell at the east end of the same
rails and give a larger drop, which narrows the budget where it may sit
(section 14.4). The worst point lies
1.43 um from the M8 strap at y 26.66 to 27.46 um, so the top's drop on
that strap near x 58 um adds to it in full (run record of the static IR
drop maps).

7. Scan chains
==============

The block has nine scan chains, which shift at 10 ns with ``scan_mode``
and ``scan_en`` at 1. Each chain runs from its ``scan_in`` pin to the
``scan_out`` pin of the same index, and no chain mixes the two clocks.
Each scan output leaves through an AND gate with ``scan_mode``, so it
reads 0 in functional mode. The chains are stitched after placement and
reordered by clock leaf after the clock tree, with their end flops kept,
so the shift order must be taken from the routed netlist of the
revision. The chains are listed below, with the position of their pins
on the south edge. The lengths are
those that the scan-shift check of each revision's routed netlist shifted
through. The metal revision adds no flop and keeps the ECO revision's
chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, base
     - Flops, ECO
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 1,254
     - 1,255, inverting
     - 2.220
     - 12.588
   * - 1
     - ``clk``
     - 1,254
     - 1,255, inverting
     - 21.900
     - 29.964
   * - 2
     - ``clk``
     - 1,254
     - 1,254
     - 41.676
     - 41.580
   * - 3
     - ``clk``
     - 1,254
     - 1,255, inverting
     - 61.164
     - 70.764
   * - 4
     - ``clk``
     - 1,254
     - 1,255, inverting
     - 80.844
     - 100.428
   * - 5
     - ``clk``
     - 1,254
     - 1,254
     - 100.524
     - 114.060
   * - 6
     - ``clk``
     - 1,254
     - 1,254
     - 120.204
     - 124.620
   * - 7
     - ``clk``
     - 1,254
     - 1,254
     - 139.884
     - 141.132
   * - 8
     - ``pclk``
     - 156
     - 156
     - 1.260
     - 32.748

The chains hold 10,188 flops in the base revision and 10,192 in the ECO
and metal revisions, all flops of the block except the
synchronizer stages, the three input ready flops and the 48 spare flops
of section 8. The spare flops are on no chain until a change uses one,
and their scan inputs and enables are tied low. In the ECO and metal
revisions the ``check_yielded`` flop of each arbiter follows that
arbiter's ``ack_turn`` flop in its chain. The scan flops pass the chain on
from their inverted output, so a chain of an odd number of flops delivers
its shifted data inverted at ``scan_out``. The scan-shift check found
chains 0, 1, 3 and 4 of the ECO and metal revisions inverting and every
other chain of the three revisions not inverting. The top's test
patterns must expect that inversion in the ECO and metal revisions.

8. Spare cells
==============

The base layout carries spare cells, so that a later change of the block
can be made in the metal layers alone. They are placed after placement
and before the clock tree, in 24 clusters of 23 LVT cells, 552 cells in
all. The core is cut into a grid of six by five windows, and each
window that holds at least 400 logic cells receives one cluster. The
clusters therefore stand down the three channels, in the rows above and
below the macro columns and in the east column, and every register of the
block lies within 30 um of a cluster centre (largest distance 28.3 um,
in the page-chain unit).
The ECO and metal revisions keep every spare in its place.

Each cluster holds two inverters, a buffer, three NAND2, three NOR2, a
NAND3, a NOR3, two AND2, two OR2, an AOI21, an OAI21, an XOR2, an XNOR2,
two scan flops and its own tie-high and tie-low cell. Every input of a
spare is held by the tie cells of its cluster, and every output is open.
A later metal change can rewire these gates, and a change of 15 to 30
gates fits in two neighbouring clusters. A spare flop can become a new
register, but its clock pin must then move onto a leaf of the frozen
tree, and every path of that leaf must be timed again at SS and FF. The
threshold flavour of a spare can't be changed in metal.

Spares are named ``spare_c<k>_<type>_<n>`` and the tie cells
``spare_c<k>_tiehi`` and ``spare_c<k>_tielo``, so the top's tools can
tell them from the design's own cells. ``make report-spares`` reads a
routed layout against the layout in which the spares were placed. It
fails when a spare is missing, moved or resized, when an unused spare has
an input off its cluster's ties or a loaded output, and when a unit lies
farther than 30 um from a cluster. A revision that uses spares gives the
report its list of used spares. The report passed on the base and ECO
revisions, and on the metal revision with its two used spares listed.

9. ECO revision
===============

In the ECO revision, an ACK with ``new_data`` or ``close`` at the head of
its bank's ACK queue is granted ahead of an expiry check of the same
connection, once for each check, and the check then reads the record that
the ACK left. A check that has yielded no longer waits for that
connection's walk. The Quirpon-RTS block specification, section 6.2
(Bank arbiter), describes the change, and the Quirpon-RTS interface,
section 7.2 (An ACK and an expiry check of one connection), gives its
outcomes at the ports. The base revision is still delivered because the
retransmission behaviour of the ECO revision must be qualified again
before it replaces the base.

The ECO stage edits the routed base database. It places and routes the
new cells alone, then swaps cells on the late paths through the change to
SLVT of the same footprint. It uses no spare cell. The changes against
the base revision are listed below.

.. list-table:: Changes of the ECO revision
   :header-rows: 1

   * - Change
     - Count
   * - Logic cells added, 4 flops among them
     - 309
   * - Base cells removed, which drive nothing after the edit
     - 66
   * - Base cells swapped to SLVT
     - 235
   * - Base cells moved
     - 0
   * - Gate input pins moved to another net
     - 90
   * - Fill cells added and removed
     - 580 added, 422 removed

The four new flops are the ``check_yielded`` flops of the arbiters, each
clocked from the leaf of its arbiter's ``ack_turn`` flop. Sign-off counts
309 cells added or moved, against the specification's limit of
500. Its frozen check finds no change to the ports, pins, pin order,
outline, clock tree or placement of the base revision beyond the four new
flops on the tree and the removed cells, which the frozen exceptions list.
The equivalence check of the ECO stage proves the routed ECO netlist
equal to the patched RTL, and sign-off's own check does the same.

The worst setup path of the ECO revision at SS runs from
``u_ingress.ack_read_pointer[3][0]`` to the address pin ``addr_in[0]`` of
the SRAM of engine 3 (``g_bank[3].u_engine.u_sram.u_macro``), with
+23.1 ps of slack. The worst hold slack at FF is +10.8 ps, from
``scan_in[8]`` to the scan input of ``u_apb_regs.counter_wait``.

10. Metal revision
==================

The metal revision is the ECO revision with a least tick period of 32
cycles. ``TICK`` values from 0 to 31 act as 32 and read back as written,
where the base and ECO revisions raise values below 16 to 16 (Quirpon-RTS
interface, section 6, Registers). This is the only difference that can be
seen at the ports. The ports, pins, pin order, outline, abstract, mode
constraints, clock tree, scan chains and power grid are those of the ECO
revision, and the revision ships the same views (section 1). The
Quirpon-RTS block specification, section 6.3 (Metal revision), describes
the change.

The metal stage edits the ECO revision's routed database in the signal
wires and their vias alone. No cell is added, removed, moved or resized,
and the stage stops with an error if its edit would do so. One spare
AOI21 gives the new gate, a spare tie-high cell is shared, and 7 nets
are routed again, the tie nets among them. The
spares that it used are listed below.

.. list-table:: Spares used by the metal revision
   :header-rows: 1

   * - Spare
     - Cell
   * - ``spare_c12_aoi21_0``
     - ``AOI21x1_ASAP7_75t_L``
   * - ``spare_c7_tiehi``
     - ``TIEHIx1_ASAP7_75t_L``, shared

The sign-off configuration ``quirpon_rts-metal`` freezes the base layers,
ports, pins, pin order, outline and clock tree against the routed ECO
revision, and its goal allows no changed cell. The routed metal netlist
is proved equal to the RTL with every patch applied. No hold buffer can
be added in metal, so every path from or through the changed nets is
timed in both modes at SS and FF before and after the stage, and
sign-off judges hold on them as on every other path. The figures in
which the metal revision differs from the ECO revision are listed below.

.. list-table:: Figures of the metal revision
   :header-rows: 1

   * - Figure
     - ECO
     - Metal
   * - Setup slack at SS, sign-off (ps)
     - +23.1
     - +23.1
   * - Hold slack at FF, sign-off (ps)
     - +10.8
     - +10.8
   * - Worst setup through the changed nets, SS, functional (ps)
     - +244.8
     - +198.2
   * - Worst hold through the changed nets, FF, functional (ps)
     - +31.2
     - +46.3
   * - Least ``clk`` period, slow model (ps)
     - 1,110.4
     - 1,110.4
   * - Port skew, ``clk``, SS (ps)
     - 21.5
     - 21.5
   * - Total power, workload (mW)
     - 66.98
     - 66.98
   * - Idle over full-load standard-cell power
     - 12.6%
     - 12.6% (1.752 of 13.900 mW, parked window)
   * - Static IR drop, VDD and VSS
     - 0.947% and 0.906%
     - 0.947% and 0.906%

11. Estimates
=============

The SRAM macros have a typical-only timing view, and sign-off takes their
power from the specification's figures. In every revision the following
figures rest on these and are estimates:

* the setup and hold slack of the paths into and out of the SRAMs at SS
  and FF, which the constraints time with a 10% derate on the SRAMs, and
  the slow model's least ``clk`` period, which such a path sets,
* the SRAM power of sections 6 and 10 and the total power that includes
  it,
* the static IR drop of sections 6 and 10, which draws the SRAM currents
  from those figures.

The pin timing of section 4 and the insertion delays of section 3 do not
pass through an SRAM, apart from the load of the SRAMs' clock pins on the
tree.

12. 1 GHz speed grade
=====================

The speed grade ``quirpon_rts_1ghz`` runs ``clk`` at 1.000 ns. It has the
metal revision's function and RTL, and it is built in full from that RTL
at its own period with its own constraints, so its netlist, placement,
clock tree and wiring are its own. It keeps the part's ports, pin order,
pin shapes and positions, outline, macros and their positions, clocks,
modes and nine scan chains (Quirpon-RTS block specification, section
14). Its views are those of section 1, in ``build/1ghz/views``.

12.1 Drop-in
------------

The grade's abstract is compared with the metal revision's by ``make
check-drop-in`` (``scripts/check_drop_in.py``), which fails on any
difference in outline, pin names, pin layers or pin shapes. In the
recorded run it printed::

  PASS  outline  161.622 BY 193.05 um
  PASS  pins     288 pins
  PASS  layers   pins on M4, M5, M8
  PASS  shapes   322 shapes
  drop-in: PASS

The netlist links with 286 ports, the abstract reads back at 161.622 x
193.050 um with 286 signal pins, each model has 286 ports, and the
pin-order check passed on every view. The logical netlist has 44,837
instances (44,827 standard cells and the ten SRAMs) and the physical
netlist 94,555. The grade's chains hold 1,254 or 1,255 flops in another
order of chains than the metal revision's, 10,192 flops in all, so scan
patterns are generated for each part.

What the drop-in does not cover is the clock insertion delay and the
timing at the pins, which follow the grade's own tree and netlist
(sections 12.2 and 12.3). The top reads both from the grade's models, as
for any revision, and balances its tree to the part that it places.

12.2 Clocks
-----------

``clk`` runs at 1,000 ps in functional mode and ``pclk`` at 5,000 ps, with
the uncertainties of section 3. Scan shift runs both at 10,000 ps. The
insertion delays of the grade are listed below beside the metal
revision's, in the form of section 3.

.. list-table:: Insertion delay, grade against metal revision (ps)
   :header-rows: 1

   * - Corner
     - Configuration
     - ``clk`` mean
     - ``clk`` least to greatest
     - ``pclk`` mean
     - ``pclk`` least to greatest
   * - SS
     - metal
     - 327.0
     - 232.1 to 339.0
     - 75.6
     - 62.6 to 69.0
   * - SS
     - grade
     - 316.4
     - 247.2 to 332.0
     - 73.7
     - 61.3 to 67.8
   * - TT
     - metal
     - 239.7
     - 171.5 to 247.7
     - 55.1
     - 46.6 to 51.5
   * - TT
     - grade
     - 231.4
     - 180.7 to 240.5
     - 54.2
     - 45.7 to 51.0
   * - FF
     - metal
     - 189.7
     - 137.3 to 199.8
     - 43.4
     - 36.8 to 41.7
   * - FF
     - grade
     - 182.8
     - 142.7 to 192.3
     - 43.2
     - 36.6 to 41.6

The grade's mean ``clk`` arrival is 10.6 ps earlier than the metal
revision's at SS and 6.9 ps earlier at FF. A NIC that takes either part
at one site balances its tree to the part that is placed, or holds the
difference in its own margins. Sign-off reads 21.4 ps of skew across the
grade's 10,039 ``clk`` port registers at SS, against its bound of 50 ps.
The project's clock-tree check gave ``clk`` 10,055 sinks from 255.1 to
341.7 ps, mean 322.1 ps, and ``pclk`` 164 sinks from 69.3 to 77.4 ps,
mean 76.4 ps.

12.3 Port timing
----------------

The grade keeps the part's port budgets in picoseconds (section 4): the
NIC's wires to the pins do not shorten with the clock. The models give
the figures below, in the form of section 4, by ``make
grade-report-port-timing`` (``scripts/report_port_timing.py``); the
metal revision's are those of section 4's ECO column.

.. list-table:: Port timing at the pins, grade (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 66.8
     - 29.7
     - 8.6
   * - West inputs
     - hold, worst
     - 198.6
     - 149.3
     - 125.3
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 409.5 to 472.5
     - 291.9 to 334.3
     - 225.1 to 256.2
   * - East outputs (``rtx_valid``, ``rtx_data``, ``rel_valid``,
       ``rel_page``)
     - clock to output
     - 419.6 to 471.7
     - 300.5 to 335.1
     - 232.4 to 257.3
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - 85.4
     - 31.2
     - 8.1
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 171.1
     - 137.2
     - 114.5
   * - APB inputs
     - setup, worst
     - 687.6
     - 448.5
     - 320.1
   * - APB inputs
     - hold, worst
     - 9.7
     - 13.0
     - 14.7
   * - APB outputs
     - clock to output
     - 171.2 to 248.3
     - 120.0 to 168.5
     - 90.7 to 123.6

Set against the metal revision's models at SS, the grade moves both
ways. The west inputs need 75.8 ps less setup and 18.2 ps less hold, and
``rtx_ready`` and ``rel_ready`` need 64.8 ps more setup and 28.7 ps less
hold. The latest clock-to-output falls by 16.5 ps at the ready outputs
and by 9.5 ps at the east outputs, and rises by 13.9 ps at the APB
outputs. The earliest clock-to-output falls by 36.7 ps at the ready
outputs and by 5.4 ps at the APB outputs, which the top's hold checks
must take, and rises by 8.2 ps at the east outputs. A top closed on the
metal revision's models is therefore timed again with the grade's, at
the grade's period; no margin carries over.

The models' checks carry the grade's OCV as in section 1.1. The
router's timer read +36.7 ps of setup at SS and +13.7 ps of hold at FF
on the routed grade, against sign-off's +51.7 ps and +12.8 ps, and the
slow model's least ``clk`` period is 963.3 ps.

12.4 Power and IR drop
----------------------

.. list-table:: Power of the grade
   :header-rows: 1

   * - Figure
     - Grade
     - Run
   * - Total power, workload at TT
     - 74.62 mW
     - sign-off ``power``
   * - SRAMs, an estimate at the grade's figures (section 11)
     - 60.37 mW
     - sign-off ``power``
   * - Standard cells
     - 14.25 mW (clock tree 4.37, sequential 5.54, combinational 4.35),
       leakage 1.34 mW
     - sign-off ``power``
   * - Idle over full-load standard-cell power, larger window, limit 15%
     - 12.2% (1.931 of 15.815 mW, parked window)
     - idle-power check, bench at 1.000 ns
   * - Idle power against 15% of the metal revision's full load
     - 1.931 mW against 2.085 mW
     - idle-power check, metal revision's full load at 1.111 ns
   * - Static IR drop, VDD
     - 0.733% (5.13 mV)
     - sign-off ``ir``
   * - Static IR drop, VSS
     - 0.626% (4.38 mV)
     - sign-off ``ir``

The grade's grid is the part's, and its drop inside the block is lower
than the 900 MHz revisions'. A site that may take either part keeps the
top's budget of section 6, 14.3 mV on VDD and 14.6 mV on VSS, which the
900 MHz part sets.

12.5 Tick period
----------------

``TICK`` counts core cycles, so a value written for the 900 MHz part gives
ticks and retransmission timeouts about 10% shorter on the grade. To keep
real time, software writes 1.111 times its 900 MHz value, rounded to a
whole cycle (142 in place of the reset value of 128). The 16-bit field
reaches a tick of 65.5 us on the grade, against 72.8 us on the part, so a
900 MHz setting above 58,987 cycles has no equivalent (Quirpon-RTS block
specification, section 14.1). The block cannot tell software which part
it is, so software must learn which part is fitted from outside the
block.

12.6 Spare cells and hold buffers
---------------------------------

The grade's spare stage, the base's, places 552 spare cells in 24
clusters (section 8), and none is used. The largest distance from a unit's register to its
nearest cluster is 28.2 um (the wheel), within 30 um. Of the grade's
44,827 standard cells 1,972 are hold buffers: 675 on scan shift paths,
401 on SRAM inputs, 167 between clock gates, 2 between leaves of one gate
and 727 on ports and resets.


13. Compact derivative
======================

The compact derivative ``quirpon_rts_compact`` fits the NIC's slot of
151.77 um. It has the metal revision's function, RTL and bench, runs
``clk`` at 1.111 ns with the part's constraints, and is built in full
from that RTL in its own outline, so its netlist, placement, clock tree
and wiring are its own (Quirpon-RTS block specification, section 15).
Its views are those of section 1, in ``build/compact/views``.

13.1 Outline and pins
---------------------

The die is 151.740 by 193.050 um (29,293 um2), 9.882 um narrower than
the part and of the same height. The pins keep the part's names, layers
and shapes. The west pins keep the part's positions, the east pins keep
their heights and lie on the new east edge, and the south pins keep the
part's order west to east at new positions. The pin counts by edge are
those of section 2.

The compact's abstract is compared with the metal revision's by ``make
check-slot-pins`` (``scripts/check_slot_pins.py``). In the recorded run
it printed::

  PASS  names    288 pins, 322 shapes
  PASS  west     137 pins
  PASS  east     44 pins, shifted -9.882 um
  PASS  south    105 pins
  PASS  outline  151.74 BY 193.05 um, part 161.622 BY 193.05
  PASS  edges    west 137, east 44, south 105, north 0
  slot-pins: PASS

The supply straps on M8 span the narrower core, so they are compared by
layer and height alone. The south pins lie on M5 at least 96 nm apart,
each core scan chain's two pins below its eighth of the core, and
``clk`` at 61.644 um under the engine channel. A top that routes to the
south edge therefore takes the compact's own pin positions from its
abstract. The netlist links with 286 ports, the abstract reads back at
151.740 x 193.050 um with 286 signal pins, each model has 286 ports, and
the pin-order check passed on every view.

13.2 Clocks
-----------

The clocks and their uncertainties are those of section 3. The
insertion delays of the compact are listed below beside the metal
revision's, in the form of section 3.

.. list-table:: Insertion delay, compact against metal revision (ps)
   :header-rows: 1

   * - Corner
     - Configuration
     - ``clk`` mean
     - ``clk`` least to greatest
     - ``pclk`` mean
     - ``pclk`` least to greatest
   * - SS
     - metal
     - 327.0
     - 232.1 to 339.0
     - 75.6
     - 62.6 to 69.0
   * - SS
     - compact
     - 311.7
     - 243.0 to 327.1
     - 72.2
     - 60.5 to 67.1
   * - TT
     - metal
     - 239.7
     - 171.5 to 247.7
     - 55.1
     - 46.6 to 51.5
   * - TT
     - compact
     - 227.8
     - 179.2 to 240.3
     - 53.1
     - 45.1 to 50.2
   * - FF
     - metal
     - 189.7
     - 137.3 to 199.8
     - 43.4
     - 36.8 to 41.7
   * - FF
     - compact
     - 180.0
     - 142.4 to 190.9
     - 42.1
     - 36.1 to 40.5

The smaller core gives a shorter tree, and the compact's mean ``clk``
arrival is 15.3 ps earlier than the metal revision's at SS and 9.7 ps
earlier at FF. A top balances its tree to the compact's own figures. Sign-off reads
23.7 ps of skew across the ``clk`` port registers at SS, against
the bound of 55.6 ps. The project's clock-tree check gave ``clk`` 10,055
sinks from 251.5 to 337.2 ps, mean 315.6 ps, and ``pclk`` 164 sinks from
68.3 to 76.5 ps, mean 75.1 ps.

13.3 Port timing
----------------

The compact keeps the port budgets of section 4. Its models give the
figures below, in the form of section 4, by ``make
compact-report-port-timing`` (``scripts/report_port_timing.py``), beside
the metal revision's by ``make report-port-timing
VIEWS_DIR=build/views/metal``.

.. list-table:: Port timing at the pins, compact against metal revision (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Compact SS, TT, FF
     - Metal SS, TT, FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 120.7, 52.5, 23.0
     - 142.6, 73.7, 39.1
   * - West inputs
     - hold, worst
     - 217.8, 166.0, 134.1
     - 216.8, 169.7, 140.3
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 413.4 to 454.0, 296.3 to 323.1, 228.2 to 249.1
     - 446.2 to 489.0, 323.4 to 346.7, 249.8 to 268.9
   * - East outputs (``rtx_valid``, ``rtx_data``, ``rel_valid``,
       ``rel_page``)
     - clock to output
     - 388.9 to 449.3, 281.0 to 319.3, 219.0 to 246.5
     - 411.4 to 481.2, 294.3 to 342.8, 226.6 to 263.2
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - 11.0, -10.1, -15.9
     - 20.6, -6.8, -16.8
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 199.7, 153.6, 128.1
     - 199.8, 153.4, 124.2
   * - APB inputs
     - setup, worst
     - 692.5, 451.6, 319.4
     - 707.7, 457.6, 320.8
   * - APB inputs
     - hold, worst
     - 11.1, 14.1, 13.9
     - 10.6, 12.8, 13.8
   * - APB outputs
     - clock to output
     - 160.6 to 221.5, 114.8 to 150.4, 87.8 to 110.3
     - 176.6 to 234.4, 123.2 to 159.0, 92.5 to 116.7

The compact's outputs leave up to 35 ps earlier and its inputs need up
to 22 ps less setup at SS, because its clock arrives earlier.
Sign-off's ``slack`` check times every port against the budgets of
section 4.

13.4 Power and IR drop
----------------------

.. list-table:: Power of the compact
   :header-rows: 1

   * - Figure
     - Compact
     - Metal revision
     - Run
   * - Total power, workload at TT
     - 67.02 mW
     - 66.98 mW
     - sign-off ``power``
   * - SRAMs, an estimate at the specification's figures (section 11)
     - 54.38 mW
     - 54.36 mW
     - sign-off ``power``
   * - Standard cells
     - 12.64 (clock tree 3.78, sequential 5.01, combinational 3.86) mW, leakage 1.36 mW
     - 12.62 mW, leakage 1.33 mW
     - sign-off ``power``
   * - Idle over full-load standard-cell power, larger window, limit 15%
     - 12.4% (1.723 of 13.932 mW, parked window)
     - 12.6% (1.752 of 13.900 mW, parked window)
     - idle-power check
   * - Idle power against 15% of the metal revision's full load
     - 1.723 mW against 2.085 mW
     - --
     - idle-power check
   * - Static IR drop, VDD
     - 0.627% (4.39 mV)
     - 0.95% (6.63 mV)
     - sign-off ``ir``
   * - Static IR drop, VSS
     - 0.517% (3.62 mV)
     - 0.91% (6.34 mV)
     - sign-off ``ir``

The compact's grid is the part's over a narrower core, and its drop is
lower than the metal revision's. A site that may take either part keeps
the top's budget of section 6.

13.5 Spare cells and hold buffers
---------------------------------

The compact's spare stage cuts its core into six by six windows and
places 552 spare cells in 24 clusters of the mix of section 8, the
part's count, and none is used. The largest distance from a unit's
register to its nearest cluster is 25.7 um (the page-chain unit), within
30 um. Of the compact's 44,677 standard cells 1,854 are hold
buffers: 680 on scan shift paths, 569 on SRAM inputs, 199 between clock
gates and 406 on ports and resets, against 1,678 in the metal revision
(run record of the compact's full pass).

14. Low-power revision
======================

The low-power revision ``quirpon_rts_lp`` has the metal revision's
function and bench, runs ``clk`` at 1.111 ns with the part's constraints,
and is built in full from the metal revision's RTL with the power patch,
so its netlist, placement, clock tree and wiring are its own
(Quirpon-RTS block specification, section 16). Its views are those of
section 1, in ``build/lp/views``. The figures below come from its full
pass at 53fa5c2 (run record of the low-power revision), beside the
metal revision's from release 2.1's recorded run.

Since then the wheel's SRAM clock taps are fed through one buffer beside
the wheel's coarse gate (specification, section 16.5). On that build
the mean insertion delay is 334.6, 244.4 and 192.7 ps at SS, TT and FF,
within 10 ps of the metal revision's at each corner, the port skew is
22.5 ps, the standard cells draw 10.745 mW in sign-off's window and
2,571 cells are hold buffers (run record of the low-power clock tree).
The tables below keep the full pass's figures until a recorded run
gives the whole set for that build.

14.1 Drop-in
------------

The revision's abstract is compared with the metal revision's by ``make
lp-check-drop-in`` (``scripts/check_drop_in.py``), which printed::

  PASS  outline  161.622 BY 193.05 um
  PASS  pins     288 pins
  PASS  layers   pins on M4, M5, M8
  PASS  shapes   322 shapes
  drop-in: PASS

The macros, their orientations, the clocks, the modes, the port
prefixes and the nine scan chains are the part's. In functional mode
every output carries the metal revision's value in every cycle of every
bench test (``make lp-compare-port-traces``, 12 tests, 2,961,395
cycles). The scan chains are stitched again in the rebuild, so a tester
takes the revision's own chain order and patterns.

14.2 Clocks
-----------

The insertion delays from the ``clk`` pin to the mean register clock,
sign-off's mean arrival, are listed below.

.. list-table:: Mean ``clk`` insertion delay (ps)
   :header-rows: 1

   * - Corner
     - Low-power revision
     - Metal revision
     - Difference
   * - SS
     - 339.2
     - 327.0
     - +12.2
   * - TT
     - 247.9
     - 239.7
     - +8.3
   * - FF
     - 195.7
     - 189.7
     - +6.0

The tree has 1,380 clock buffers against the metal revision's 1,245 and
279 clock gates against 542 (clock-tree check), and sign-off's port skew
is 45.6 ps at SS.

14.3 Port timing
----------------

The revision keeps the port budgets of section 4. Its models give the
figures below, in the form of section 4, by ``make
lp-report-port-timing`` (``scripts/report_port_timing.py``), beside the
metal revision's by ``make report-port-timing
VIEWS_DIR=build/views/metal``.

.. list-table:: Port timing at the pins, low-power against metal revision (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Low-power SS, TT, FF
     - Metal SS, TT, FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 70.1, 32.0, 7.8
     - 142.6, 73.7, 39.1
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - hold, worst
     - 226.9, 173.7, 142.2
     - 216.8, 169.7, 140.3
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 437.9 to 499.0, 315.3 to 351.8, 244.7 to 268.4
     - 446.2 to 489.0, 323.4 to 346.7, 249.8 to 268.9
   * - East outputs (``rtx_valid``, ``rtx_data``, ``rel_valid``,
       ``rel_page``)
     - clock to output
     - 446.8 to 511.0, 315.2 to 362.6, 240.6 to 277.7
     - 411.4 to 481.2, 294.3 to 342.8, 226.6 to 263.2
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - -4.6, -29.7, -33.8
     - 20.6, -6.8, -16.8
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 195.7, 145.5, 118.2
     - 199.8, 153.4, 124.2
   * - APB inputs
     - setup, worst
     - 737.2, 471.4, 326.9
     - 707.7, 457.6, 320.8
   * - APB inputs
     - hold, worst
     - 12.3, 14.0, 14.6
     - 10.6, 12.8, 13.8
   * - APB outputs
     - clock to output
     - 155.5 to 231.7, 110.2 to 158.6, 84.5 to 117.0
     - 176.6 to 234.4, 123.2 to 159.0, 92.5 to 116.7

A mean insertion delay within 10 ps does not bound each port's
registers, so a top that holds the revision takes each port's
requirement from the revision's own models. Sign-off's ``slack`` check
times every port against the budgets of section 4.

14.4 Power and IR drop
----------------------

.. list-table:: Power of the low-power revision
   :header-rows: 1

   * - Figure
     - Low-power revision
     - Metal revision
     - Run
   * - Standard cells, sign-off's window
     - 10.61 mW (clock 2.83, sequential 3.84, combinational 3.95)
     - 12.62 mW (clock 3.90, sequential 4.95, combinational 3.77)
     - sign-off ``power``, ``make lp-check-power-targets``
   * - SRAMs, an estimate at the specification's figures (section 11)
     - 54.38 mW
     - 54.36 mW
     - sign-off ``power``
   * - Total power, workload at TT
     - 64.99 mW
     - 66.98 mW
     - sign-off ``power``
   * - Standard cells, steady workload window
     - 11.80 mW
     - 13.900 mW
     - idle-power check
   * - Idle, parked and first idle windows
     - 1.003 and 0.982 mW
     - 1.752 and 1.726 mW
     - idle-power check
   * - Static IR drop, VDD and VSS
     - 1.19% (8.31 mV), 0.65% (4.56 mV)
     - 0.95% (6.63 mV), 0.91% (6.34 mV)
     - sign-off ``ir``

The revision's grid is the part's. Its VDD drop, the largest of the
configurations that may take the part's place, lies at the east end of
the engine channel's rails (x 71.5 um, y 25.7 um), the same local
weakness as the base's worst point (section 6), under a level-0 clock
buffer of a coarse gate's branch. Against it the top may drop at most
12.6 mV on VDD between the bumps and the block's M8 straps where the
revision may sit, and the budget of section 6 on VSS.

14.5 Spare cells and hold buffers
---------------------------------

The revision's spare stage places 552 spare cells in 24 clusters of the
mix of section 8, the part's grid and count, and none is used. Of its
44,796 standard cells 2,409 are hold buffers: 1,000 on scan
shift paths, 160 on SRAM inputs, 509 between clock gates
and 739 on ports and resets, against 1,678 in the metal revision
(run record of the low-power revision).

15. Second ECO revision
=======================

The second ECO revision ``quirpon_rts-eco2`` is the metal revision with
every queued ACK of a connection that restarts or closes it granted
ahead of that connection's expiry check, wherever the ACK stands in its
bank's ACK queue (Quirpon-RTS block specification, section 6.4). It is
made by a scripted stage on the metal revision's routed database and
ships the views of section 1, in ``build/views/eco2``. The figures below
come from its sign-off run ``signoff run signoff/quirpon_rts-eco2.toml
--record`` and its project checks on the build of commit 2c44bd1
(run record of the second ECO revision's sign-off).

15.1 Function at the ports
--------------------------

The revision sends no retransmit request where a ``new_data`` or
``close`` ACK of the connection was queued when the check reached its
arbiter, or reached the queue while the check still waited with nothing
counted. The metal revision sends one whenever that ACK is not at the
head of the queue (Quirpon-RTS interface, section 7.2). No case sends a
retransmit request that the metal revision does not send, as far as the
reference model's comparison and the bench's cases show. A check now
waits in a register beside its arbiter, so a check that waits for walk
credit no longer stops the expiries of the other banks, and a check
reaches its engine two cycles later when nothing holds it back. Every
other figure at the ports, ``TICK`` included, is the metal revision's.

15.2 Drop-in
------------

The revision's abstract is compared with the metal revision's by ``make
eco2-check-drop-in``, which printed::

  PASS  outline  161.622 BY 193.05 um
  PASS  pins     288 pins
  PASS  layers   pins on M4, M5, M8
  PASS  shapes   322 shapes
  drop-in: PASS

Its ports, pins, pin order, outline, macros, power grid and clock tree
are the metal revision's, which sign-off's frozen check confirms beside
the 84 new clock sinks and the 286 removed cells that its exceptions
list. The four ``clk`` chains of the arbiters hold 1,276 flops and the
other four 1,254, so a tester takes the revision's own chain order.

15.3 Clocks and port timing
---------------------------

The mean ``clk`` insertion delay, sign-off's mean arrival at the
registers, is listed below with the metal revision's.

.. list-table:: Mean ``clk`` insertion delay (ps)
   :header-rows: 1

   * - Corner
     - Second ECO revision
     - Metal revision
   * - SS
     - 328.6
     - 327.0
   * - TT
     - 241.0
     - 239.7
   * - FF
     - 190.8
     - 189.7

The skew at SS is 48.5 ps against 41.2 ps and the port skew 26.3 ps
against 21.5 ps, because the new flops joined leaves near them. The
models give the port timing below, by ``make eco2-report-port-timing``,
beside the metal revision's.

.. list-table:: Port timing at the pins, second ECO against metal revision (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - Second ECO SS, TT, FF
     - Metal SS, TT, FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 143.4, 74.1, 39.3
     - 142.6, 73.7, 39.1
   * - West inputs
     - hold, worst
     - 217.6, 170.2, 140.8
     - 216.8, 169.7, 140.3
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 447.0 to 508.6, 324.7 to 357.2, 254.1 to 272.4
     - 446.2 to 489.0, 323.4 to 346.7, 249.8 to 268.9
   * - East outputs
     - clock to output
     - 412.3 to 481.9, 294.9 to 343.3, 227.1 to 263.6
     - 411.4 to 481.2, 294.3 to 342.8, 226.6 to 263.2
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - 19.9, -7.3, -17.2
     - 20.6, -6.8, -16.8
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 200.8, 154.1, 124.7
     - 199.8, 153.4, 124.2
   * - APB inputs and outputs
     - setup, hold, clock to output
     - as the metal revision's within 0.1 ps
     - 

The ready outputs leave up to 19.6 ps later at SS, within the port
budgets of section 4, which sign-off's ``slack`` check times.

15.4 Power, IR drop and spare cells
-----------------------------------

Sign-off's power on the workload is 67.20 mW, of which the standard
cells draw 12.86 mW (clock 3.95, sequential 5.07, combinational 3.84)
against the metal revision's 12.62 mW. The static drop is 0.95% on VDD
(6.64 mV) and 0.91% on VSS. The idle check gives 13.5% of full load in
the parked window, within 15%. The stage used no spare cell, so 550 of
the 552 spares remain for later metal changes, the metal revision's
AOI21 and tie-high cell being in use. The hold-cell report counts 1,678
buffers by class, the metal revision's, and the stage's 25 buffers in
front of new flops and on chain links between leaves are among its 952
added cells.
