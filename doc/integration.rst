=======================================
Quirpon-RTS integration notes
=======================================

Quirpon-RTS is delivered as one hard block, ``quirpon_rts``, of
161.622 x 193.05 um in ASAP7. The block holds its ten SRAM macros, the clock
trees from the ``clk`` and ``pclk`` pins, and a power grid that ends
in VDD and VSS straps on M8. The top places the block, routes to its edge
pins, drives its clocks, resets and scan ports, and joins its straps from
M9. Two revisions are delivered, the base revision signed off at commit
d6561cb and the ECO revision of section 8, with the same ports and
outline. Unless a row or sentence says otherwise, the figures below come
from the routed database of d6561cb, from its sign-off run, or from the
views that ``make views`` builds from that database.

1. Hand-off views
=================

``make views`` writes the views of the base revision into
``build/views/base``. ``make views VIEWS_REVISION=eco`` writes those of
the ECO revision from ``build/eco/layout`` into ``build/views/eco`` once
that database exists. The views are built from the routed database and are
not kept in the repository. The files of one revision are listed below.

.. list-table:: Views of one revision
   :header-rows: 1

   * - File
     - Content
   * - ``quirpon_rts.gds``
     - Layout of the block, a copy of the GDS that sign-off checked. The
       SRAMs are empty cells (``fakeram_256x128``, ``fakeram_256x64``,
       ``fakeram7_2048x39``) whose layout the top's GDS merge supplies.
   * - ``quirpon_rts.v``
     - Logical netlist of 47,814 instances: logic, clock tree, tie cells
       and SRAMs. Fill, decap and tap cells are left out. It serves
       simulation, equivalence and timing.
   * - ``quirpon_rts_physical.v``
     - Physical netlist of all 98,014 placed instances, fill, decap and
       taps included. The supply pins are joined to VDD or VSS, which are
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

The sessions time the block with the router's timer. On the d6561cb layout
it reads +24.0 ps of setup slack at SS and +12.9 ps of hold slack at FF,
where sign-off reads +40.4 ps and +12.0 ps. The slow model's least
``clk`` period, 1,087 ps, follows the router's figure.

The kit's extraction rules describe one process corner, so the three
parasitic files differ only by rounding, in about 100 of their 2.6 million
lines.

1.2 Mode constraints
--------------------

The mode constraints are written from a session that reads the project's
constraints as the final layout stage does, rather than copied from them.
The project's constraints take the reference register of each port budget
from the routed clock tree, through a helper of the sign-off command that
the top does not have. The written files name that register
(``u_ingress.tx_queue[3][222]$_DFFE_PP_/CLK`` for ``clk`` and
``u_apb_regs.prdata[12]$_SDFFE_PP0P_/CLK`` for ``pclk``) and hold plain
numbers. Times are in ps and capacitance in fF, the units of the ASAP7
libraries, and the files hold no ``set_units`` line. Read back at SS with
the slow parasitics, the functional file gives the session's slack again
(+24.0 ps setup, +31.4 ps hold).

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
fails it. All eleven sources of the base revision pass.

2. Pins
=======

Signal pins are 0.024 um wide and 0.084 um deep, on M4 on the west and east
edges and on M5 on the south edge, with a least pitch of 0.096 um. The
pins are listed below by edge, with the span of their centres along the
edge, measured from the lower-left corner of the die in the routed DEF.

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

The block builds the trees of both clocks inside its outline. The top
treats each clock pin as a sink with the block's insertion delay, and must
reach it earlier than the top's registers by that delay, so that the
block's port registers are clocked with the top's. The port budgets of
section 4 count from the mean arrival at the block's registers.

The insertion delays are listed below. The mean arrival is sign-off's, with
OCV and behind the port driver of section 4. The least and greatest delays
are the models' nominal clock-tree tables at 0 ps input transition.

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` least to greatest
     - ``pclk`` mean
     - ``pclk`` least to greatest
   * - SS
     - 322.1
     - 277.8 to 345.9
     - 74.6
     - 63.0 to 70.0
   * - TT
     - 235.4
     - 202.3 to 251.1
     - 54.7
     - 47.0 to 51.9
   * - FF
     - 185.4
     - 158.8 to 197.3
     - 43.4
     - 37.6 to 41.9

The project's clock-tree check on the same layout, at SS without OCV and
behind the port driver, reads 287.6 to 357.3 ps (mean 326.3 ps) at the
10,051 ``clk`` sinks and 71.0 to 79.8 ps at the ``pclk`` sinks. Sign-off
reads 22.5 ps of skew across the ``clk`` port registers at SS.

4. Port budgets
===============

The block was closed against the budgets below, which come from the
specification's limits and the functional constraints. A budget is the
time taken outside the block, counted from the mean clock arrival at the
block's registers (section 3). The minimum is 0 ps throughout.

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
The hold requirement at the west inputs follows from the block's
insertion delay.

.. list-table:: Port timing at the pins (ps)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - West inputs (``tx_*``, ``ack_*``, ``rfd_*``)
     - setup, worst
     - 178.7
     - 97.3
     - 58.0
   * - West inputs
     - hold, worst
     - 196.4
     - 150.6
     - 125.2
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - clock to output
     - 409.2 to 488.9
     - 293.0 to 343.8
     - 226.1 to 261.3
   * - East outputs (``rtx_valid``, ``rtx_data``, ``rel_valid``,
       ``rel_page``)
     - clock to output
     - 418.5 to 482.8
     - 300.5 to 340.9
     - 232.3 to 259.7
   * - ``rtx_ready``, ``rel_ready``
     - setup, worst
     - 35.7
     - 6.7
     - -4.6
   * - ``rtx_ready``, ``rel_ready``
     - hold, worst
     - 188.1
     - 144.2
     - 120.7
   * - APB inputs
     - setup, worst
     - 718.4
     - 465.8
     - 324.4
   * - APB inputs
     - hold, worst
     - 13.3
     - 14.2
     - 14.8
   * - APB outputs
     - clock to output
     - 173.7 to 234.7
     - 121.7 to 159.2
     - 92.0 to 116.4

5. Reset and initialization
===========================

The two clock domains reset separately, as the Quirpon-RTS block
specification, section 7 (Initialization and reset), and the Quirpon-RTS
interface, section 5 (Reset and initialization), state. The resets are
listed below.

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

The power figures below come from sign-off at d6561cb on the workload run
at TT, unless the row names another run.

.. list-table:: Power
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Total power, workload
     - 66.7 mW
     - sign-off ``power``
   * - SRAMs
     - 54.5 mW, an estimate (section 9)
     - sign-off ``power``
   * - Standard cells
     - 12.1 mW (clock tree 3.7, sequential 4.7, combinational 3.7)
     - sign-off ``power``
   * - Idle over full-load standard-cell power
     - 12.1% (1.72 of 14.25 mW), limit 15%
     - idle-power check on the d6561cb routed netlist
   * - Static IR drop, VDD
     - 0.82% (5.7 mV)
     - sign-off ``ir``
   * - Static IR drop, VSS
     - 0.66% (4.6 mV)
     - sign-off ``ir``

The specification's IR-drop limit is 3% per rail at TT, 21 mV of the
0.70 V supply, from the bumps to the cells. Sign-off fed the block's grid
along its 18 M8 straps on each rail, so the figures above are the drop
inside the block alone. The drops of the two levels add, so the top's grid
may drop at most 15.3 mV (2.19%) on VDD and 16.4 mV (2.34%) on VSS between
the bumps and the block's M8 straps. The ECO revision keeps the power grid.

7. Scan chains
==============

The block has nine scan chains, stitched after placement, which shift at
10 ns with ``scan_mode`` and ``scan_en`` at 1. Each chain runs from its
``scan_in`` pin to the ``scan_out`` pin of the same index, and no chain
mixes the two clocks. Each scan output leaves through an AND gate with
``scan_mode``, so it reads 0 in functional mode. The chains are listed
below, with the position of their pins on the south edge. The lengths are
those that the scan-shift check of the d6561cb routed netlist shifted
through.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 1,254
     - 2.220
     - 12.588
   * - 1
     - ``clk``
     - 1,254
     - 21.900
     - 29.964
   * - 2
     - ``clk``
     - 1,254
     - 41.676
     - 41.580
   * - 3
     - ``clk``
     - 1,254
     - 61.164
     - 70.764
   * - 4
     - ``clk``
     - 1,254
     - 80.844
     - 100.428
   * - 5
     - ``clk``
     - 1,254
     - 100.524
     - 114.060
   * - 6
     - ``clk``
     - 1,254
     - 120.204
     - 124.620
   * - 7
     - ``clk``
     - 1,254
     - 139.884
     - 141.132
   * - 8
     - ``pclk``
     - 156
     - 1.260
     - 32.748

The chains hold 10,188 flops, all flops of the block except the
synchronizer stages and the three input ready flops.

8. ECO revision
===============

In the ECO revision, an ACK and an expiry check of one connection that wait
together at a bank arbiter are served ACK first, and the expiry check then
reads the record that the ACK left. The Quirpon-RTS block specification,
section 6.2 (Bank arbiter), describes the change, and the Quirpon-RTS
interface, section 7.2 (An ACK and an expiry check of one connection),
gives its outcomes at the ports. The views of the ECO revision are built
by the same target from its routed database and are not yet measured
here.

9. Estimates
============

The SRAM macros have a typical-only timing view, and sign-off takes their
power from the specification's figures. The following figures rest on
these and are estimates:

* the setup and hold slack of the paths into and out of the SRAMs at SS
  and FF, which the constraints time with a 10% derate on the SRAMs, and
  the slow model's least ``clk`` period, which such a path sets,
* the SRAM power of section 6 and the total power that includes it,
* the static IR drop of section 6, which draws the SRAM currents from
  those figures.

The pin timing of section 4 and the insertion delays of section 3 do not
pass through an SRAM, apart from the load of the SRAMs' clock pins on the
tree.
