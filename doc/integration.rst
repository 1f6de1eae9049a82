=======================================
Quirpon-RTS integration notes
=======================================

Quirpon-RTS is delivered as one hard block, ``quirpon_rts``, of
161.622 x 193.05 um in ASAP7. The block holds its ten SRAM macros, the clock
trees from the ``clk`` and ``pclk`` pins, and a power grid that ends
in VDD and VSS straps on M8. The top places the block, routes to its edge
pins, drives its clocks, resets and scan ports, and joins its straps from
M9.

Two revisions are delivered. The base revision is built from the frozen
RTL. The ECO revision of section 8 is made from the base revision's routed
database and keeps its ports, pins, outline, power grid and clock tree.
Every figure below comes from the recorded run of commit 34d352b, a whole
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout that rebuilt
both revisions, signed off each of them, ran the project's checks on each
routed netlist and wrote the views of section 1. Where the revisions differ, a figure is
given for each.

Sign-off ended with ``SIGNOFF PASS`` on both revisions, with 27 checks
passed on the base revision and 28 on the ECO revision, whose
configuration adds the frozen check of section 8. The lock check did not
apply in either run, because the clean checkout had no locked copy to
compare with. The project's checks passed on both routed netlists. The
release runs of the sign-off command, with its release bars and the lock
check, were then made apart on the same built files (run record of the
release).

1. Hand-off views
=================

``make handoff`` writes the views of both revisions, those of the base
revision into ``build/views/base`` and those of the ECO revision into
``build/views/eco``. One revision alone is built by
``make views VIEWS_REVISION=base`` or ``make views VIEWS_REVISION=eco``.
The views are written from the routed database of the revision
(``build/layout`` or ``build/eco/layout``) and are not kept in the
repository. The files of one revision are listed below.

.. list-table:: Views of one revision
   :header-rows: 1

   * - File
     - Content
   * - ``quirpon_rts.gds``
     - Layout of the block, a copy of the GDS that sign-off checked. The
       SRAMs are empty cells (``fakeram_256x128``, ``fakeram_256x64``,
       ``fakeram7_2048x39``) whose layout the top's GDS merge supplies.
   * - ``quirpon_rts.v``
     - Logical netlist of logic, clock tree, tie cells and SRAMs. Fill,
       decap and tap cells are left out. It serves simulation,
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

The abstract and both mode constraint files are the same in the two
revisions. The instance counts of the netlists differ and are listed
below.

.. list-table:: Instances of the netlists
   :header-rows: 1

   * - Netlist
     - Base
     - ECO
   * - ``quirpon_rts.v``
     - 43,482
     - 43,710
   * - ``quirpon_rts_physical.v``
     - 94,533
     - 94,992

The logical netlist holds the ten SRAMs and 43,472 standard cells in the
base revision, 43,700 in the ECO revision. Of the base revision's cells,
1,563 are hold buffers (3.6% of its cells and macros), 729 of them on
paths from ports and resets and 508 on scan shift paths. The hold-buffer
report was run on the base revision only.

The build reads the views back before the pin-order check. In both
revisions the netlist links with 286 ports, the abstract reads back at
161.622 x 193.050 um with 286 signal pins, and each of the three models
has 286 ports.

1.1 Timing models
-----------------

Each model is written by a session that loads only the libraries of its
corner, so the fast model holds the fast corner's clock-to-output
(section 4). The SRAMs have a typical view only, which is read at every
corner (section 9). The models are written without the ports' driving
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
of both revisions are listed below.

.. list-table:: Slack and least period of the models
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack at SS, router's timer (ps)
     - +45.9
     - +15.5
   * - Setup slack at SS, sign-off (ps)
     - +48.7
     - +29.1
   * - Hold slack at FF, router's timer (ps)
     - +14.1
     - +14.1
   * - Hold slack at FF, sign-off (ps)
     - +13.4
     - +13.4
   * - Least ``clk`` period, slow model (ps)
     - 1,065.1
     - 1,095.5

The kit's extraction rules describe one process corner, so the three
parasitic files of a revision are nearly the same. In each revision they
differ in fewer than 100 of their 2.5 million lines, and each of those
lines differs in its value alone, by 4.8% at most.

1.2 Mode constraints
--------------------

The mode constraints are written from a session that reads the project's
constraints as the final layout stage does, rather than copied from them.
The project's constraints take the reference register of each port budget
from the routed clock tree, through a helper of the sign-off command that
the top does not have. The written files name that register
(``u_ingress.tx_queue[3][222]$_DFFE_PP_/CLK`` for ``clk`` and
``u_apb_regs.prdata[25]$_SDFFE_PP0P_/CLK`` for ``pclk``, in both
revisions) and hold plain numbers. Times are in ps and capacitance in fF,
the units of the ASAP7 libraries, and the files hold no ``set_units``
line. The recorded run does not time the written files again.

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
fails it. All eleven sources pass in both revisions.

2. Pins
=======

Signal pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east
edges and on M5 on the south edge, with a least pitch of 0.096 um. The two
revisions have the same pins. They are listed below by edge, with the span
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

The block builds the trees of both clocks inside its outline, and the
SRAM clock taps hang two levels above the register leaves. The ECO
revision keeps the base revision's tree and adds one flop to four of its
leaves. The top treats each clock pin as a sink with the block's insertion
delay, and must reach it earlier than the top's registers by that delay,
so that the block's port registers are clocked with the top's. The port
budgets of section 4 count from the mean arrival at the block's
registers.

The insertion delays are listed below. The mean arrival is sign-off's, with
OCV and behind the port driver of section 4. The least and greatest delays
are the models' nominal clock-tree tables at 0 ps input transition.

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
     - 321.7
     - 269.6 to 341.3
     - 74.8
     - 63.3 to 69.2
   * - SS
     - ECO
     - 322.1
     - 270.3 to 342.0
     - 74.8
     - 63.2 to 69.2
   * - TT
     - base
     - 234.9
     - 196.7 to 248.3
     - 54.6
     - 46.9 to 51.4
   * - TT
     - ECO
     - 235.3
     - 197.1 to 248.7
     - 54.6
     - 46.8 to 51.4
   * - FF
     - base
     - 184.9
     - 154.6 to 195.1
     - 43.3
     - 37.4 to 41.4
   * - FF
     - ECO
     - 185.2
     - 154.9 to 195.5
     - 43.3
     - 37.4 to 41.4

Sign-off reads 29.1 ps of skew across the 10,035 ``clk`` port registers
of the base revision at SS, and 28.9 ps across the 10,039 of the ECO
revision, against its bound of 55.55 ps (5% of the period). The
project's clock-tree check, at SS without OCV and behind the port driver,
gives the figures below.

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
     - 279.2
     - 325.9
     - 352.6
   * - ``clk``
     - ECO
     - 10,055
     - 279.8
     - 326.6
     - 353.2
   * - ``pclk``
     - base
     - 164
     - 71.4
     - 77.9
     - 78.9
   * - ``pclk``
     - ECO
     - 164
     - 71.3
     - 77.9
     - 78.9

4. Port budgets
===============

The block was closed against the budgets below, which come from the
specification's limits and the functional constraints. Both revisions
use the same constraints. A budget is the time taken outside the block,
counted from the mean clock arrival at the block's registers (section 3).
The minimum is 0 ps throughout.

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
the clock edge at the block's clock pin. Each is the first entry of its
table (0 ps transitions, least load), and the models hold the full tables.
Each cell gives the base revision's figure and then the ECO revision's.
The hold requirement at the west inputs follows from the block's
insertion delay.

.. list-table:: Port timing at the pins, base / ECO (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 121.6 / 120.9
     - 67.3 / 62.2
     - 46.5 / 41.1
   * - West inputs
     - hold, worst
     - 182.5 / 183.0
     - 140.4 / 140.8
     - 118.0 / 118.3
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 409.4 to 490.7 /
       410.1 to 491.1
     - 293.0 to 345.0 /
       293.6 to 345.3
     - 226.2 to 262.1 /
       226.5 to 262.4
   * - East outputs (``rtx_valid``, ``rtx_data``, ``rel_valid``,
       ``rel_page``)
     - clock to output
     - 416.3 to 479.9 /
       416.7 to 480.3
     - 298.6 to 338.0 /
       298.9 to 338.3
     - 230.5 to 257.1 /
       230.8 to 257.4
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - 39.0 / 38.4
     - 8.6 / 8.2
     - -3.3 / -3.6
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 161.0 / 161.7
     - 128.0 / 128.5
     - 106.5 / 106.9
   * - APB inputs
     - setup, worst
     - 711.5 / 711.5
     - 460.5 / 460.6
     - 324.0 / 324.0
   * - APB inputs
     - hold, worst
     - 9.0 / 9.0
     - 14.2 / 14.2
     - 13.9 / 13.9
   * - APB outputs
     - clock to output
     - 157.7 to 231.8 /
       157.6 to 231.8
     - 112.7 to 158.0 /
       112.7 to 158.0
     - 86.5 to 116.5 /
       86.5 to 116.5

5. Reset and initialization
===========================

The two clock domains reset separately, as the Quirpon-RTS block
specification, section 7 (Initialization and reset), and the Quirpon-RTS
interface, section 5 (Reset and initialization), state. Both revisions
reset alike. The resets are listed below.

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

The power figures below come from the sign-off runs of both revisions on
the workload run at TT, unless the row names another run.

.. list-table:: Power
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Run
   * - Total power, workload
     - 66.91 mW
     - 66.97 mW
     - sign-off ``power``
   * - SRAMs, an estimate (section 9)
     - 54.37 mW
     - 54.37 mW
     - sign-off ``power``
   * - Standard cells
     - 12.54 mW (clock tree 3.83, sequential 4.94, combinational 3.76)
     - 12.60 mW (clock tree 3.84, sequential 4.95, combinational 3.82)
     - sign-off ``power``
   * - Idle over full-load standard-cell power, limit 15%
     - 12.4% (1.712 of 13.837 mW)
     - 12.4% (1.727 of 13.905 mW)
     - idle-power check on the routed netlist
   * - Static IR drop, VDD
     - 0.835% (5.85 mV)
     - 0.842% (5.90 mV)
     - sign-off ``ir``
   * - Static IR drop, VSS
     - 0.687% (4.81 mV)
     - 0.694% (4.86 mV)
     - sign-off ``ir``

The specification's IR-drop limit is 3% per rail at TT, 21 mV of the
0.70 V supply, from the bumps to the cells. Sign-off fed the block's grid
along its 18 M8 straps on each rail, so the figures above are the drop
inside the block alone. The drops of the two levels add. Against the ECO
revision's larger drop, the top's grid may drop at most 15.10 mV (2.16%)
on VDD and 16.14 mV (2.31%) on VSS between the bumps and the block's M8
straps. The ECO revision keeps the power grid, and the special nets of the
two routed DEF files are the same.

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
on the south edge. The lengths are those that the scan-shift check of
each revision's routed netlist shifted through.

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
revision, all flops of the block except the synchronizer stages and the
three input ready flops. In the ECO revision the ``check_yielded`` flop of
each arbiter follows that arbiter's ``ack_turn`` flop in its chain. The
scan flops pass the chain on from their inverted output, so a chain of an
odd number of flops delivers its shifted data inverted at ``scan_out``.
The scan-shift check found chains 0, 1, 3 and 4 of the ECO revision
inverting and every other chain of both revisions not inverting. The
top's test patterns must expect that inversion in the ECO revision.

8. ECO revision
===============

In the ECO revision, an ACK with ``new_data`` or ``close`` at the head of
its bank's ACK queue is granted ahead of an expiry check of the same
connection, once for each check, and the check then reads the record that
the ACK left. A check that has yielded no longer waits for that
connection's walk. The Quirpon-RTS block specification, section 6.2
(Bank arbiter), describes the change, and the Quirpon-RTS interface,
section 7.2 (An ACK and an expiry check of one connection), gives its
outcomes at the ports. Both revisions are delivered because the
retransmission behaviour of the ECO revision must be qualified again
before it replaces the base.

The ECO stage edits the routed base database. It places and routes the
new cells alone, then swaps cells on the late paths through the change to
SLVT of the same footprint. The changes against the base revision are
listed below.

.. list-table:: Changes of the ECO revision
   :header-rows: 1

   * - Change
     - Count
   * - Logic cells added (282 gates, 4 flops, 7 buffers for slew and
       load)
     - 293
   * - Base cells removed, which drive nothing after the edit
     - 65
   * - Base cells swapped to SLVT
     - 275
   * - Base cells moved
     - 0
   * - Gate input pins moved to another net
     - 89
   * - Fill cells added and removed
     - 611 and 380

The four new flops are the ``check_yielded`` flops of the arbiters, each
clocked from the leaf of its arbiter's ``ack_turn`` flop. Sign-off counts
293 cells added or moved, against the specification's limit of 500. Its
frozen check finds no change to the ports, pins, pin order, outline,
clock tree or placement of the base revision beyond the four new flops on
the tree and the 65 removed cells. The equivalence check of the ECO stage
proves the routed ECO netlist equal to the patched RTL, and sign-off's
own check does the same.

The worst setup path of the ECO revision at SS runs from the wheel's
check register (``u_wheel.check[13]``) through the new arbiter cells to
the address pins of the flow-table SRAM of bank 0, with +29.1 ps of
slack. Before the threshold swaps the router's timer read -139.6 ps on
that layout. The worst hold slack at FF, +13.4 ps, is on the same path as
in the base revision.

9. Estimates
============

The SRAM macros have a typical-only timing view, and sign-off takes their
power from the specification's figures. In both revisions the following
figures rest on these and are estimates:

* the setup and hold slack of the paths into and out of the SRAMs at SS
  and FF, which the constraints time with a 10% derate on the SRAMs, and
  the slow model's least ``clk`` period, which such a path sets,
* the SRAM power of section 6 and the total power that includes it,
* the static IR drop of section 6, which draws the SRAM currents from
  those figures.

The pin timing of section 4 and the insertion delays of section 3 do not
pass through an SRAM, apart from the load of the SRAMs' clock pins on the
tree.
