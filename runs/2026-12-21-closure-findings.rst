==============================
Closure findings F3, F4 and F6
==============================

These findings were traced on the layouts of release 1.0, the routed
base and the ECO revision that ``make signoff`` built for the release
runs. The base was rebuilt in a scratch checkout of d4016d0 with four
layout threads, and its clock arrivals matched the release layout to
0.1 ps, so the trials below differ from the release only in the change
named.

1. Port skew (F3)
=================

1.1 What the figure measures
----------------------------

The sign-off command takes as port registers every register on a timed
path from an input port or to an output port, in each mode and corner.
Port skew is the largest gap between such a register's clock arrival,
taken midway between early and late, and the mean arrival of the
clock's registers. In functional mode ``scan_en`` carries a budget on
``clk``, so its paths to every scan enable make 10,032 of the 10,035
``clk`` port registers. The figure is therefore the spread of the
whole ``clk`` tree about its mean, not that of the functional port
flops. The release run reported the following line::

    port_skew/func/SS/clk  0.02907 ns (at most 0.05555),
    u_wheel.read_word[0][61]$_DFFE_PP_/CLK at 0.3508, mean 0.3217

1.2 Registers that set it
-------------------------

The table below gives the clock arrival of each port group's registers
at SS on the sign-off extraction of the release base. The mean is
321.7 ps.

.. list-table:: Port registers by group, release base, SS
   :header-rows: 1

   * - Group
     - Registers
     - Arrival (ps)
     - Worst from the mean
     - Register
   * - ``tx`` inputs, west
     - 152
     - 299.5 to 321.1
     - -22.2
     - ``u_ingress.tx_head_valid``
   * - ``ack`` inputs, west
     - 94
     - 302.6 to 332.2
     - -19.1
     - ``u_ingress.event_pulse[1]``
   * - ``rfd`` inputs, west
     - 27
     - 328.8 to 338.7
     - +17.0
     - ``u_ingress.rfd_head[7]``
   * - ``tx_ready``, ``ack_ready``, ``rfd_ready``
     - 3
     - 300.0 to 330.6
     - -21.7
     - ``u_ingress.tx_ready_flop``
   * - Retransmit requests, east
     - 29
     - 318.5 to 329.3
     - +7.6
     - ``u_egress.rtx_valid``
   * - Page releases, east
     - 13
     - 313.2 to 314.4
     - -8.5
     - ``u_egress.rel_page[6]``
   * - ``scan_en`` only
     - 10,032
     - 299.5 to 350.8
     - +29.1
     - ``u_wheel.read_word[0][61]``

The latest registers are the 64 ``u_wheel.read_word[0]`` flops behind
the wheel's first SRAM, at 343.1 to 350.8 ps. They hang on
``clkbuf_0__11581_`` below the fine gate ``clockgate$_524``, which is fed
by ``clkbuf_leaf_1__11057_`` and ``clkbuf_0__11057_`` under coarse gate 5.
The earliest is ``u_ingress.tx_head_valid`` at 299.5 ps on
``clkbuf_leaf_27_clk``, a leaf with one sink on the ungated tree. The
functional port flops alone span 22.2 ps about the mean. Every register
over that lies under coarse gate 5, and it is a port register only
through ``scan_en``.

1.3 Cause
---------

An earlier scratch layout of the same netlist and outline, with the
macro taps one level above the register leaves and no reorder, gave
22.2 ps on the flow's own extraction. The release base gives 27.4 ps on
the same extraction (29.1 ps on the sign-off's). The table below
compares the two by coarse gate.

.. list-table:: Mean shift of clock arrival by gate, flow's extraction, SS
   :header-rows: 1

   * - Registers
     - Count
     - Shift
     - Latest from the mean, before and after
   * - Coarse gate 5 (wheel), under fine gates
     - 256
     - +9.6 ps
     - +22.0, +27.4 ps
   * - Coarse gate 5 (wheel), direct
     - 208
     - +10.5 ps
     - +2.0, +9.9 ps
   * - Coarse gates 0 to 4
     - 6,931
     - -0.4 to -1.5 ps
     - +19.6, +18.1 ps
   * - Ungated
     - 2,640
     - -1.0 to -3.2 ps
     - +17.2, +15.7 ps

Only the wheel's tree moved. With ``macro_tap_levels`` at 2, the taps of
all four wheel SRAMs are fed from ``clknet_0__11057_``, the first net
below coarse gate 5, and each tap buffer is placed at its macro, 22 to
106 um from the net's driver. That net went from 4 loads and 11.5 fF
(9.0 fF of wire) to 8 loads and 25.7 fF (21.7 fF of wire), and the slew
out of ``clkbuf_0__11057_`` rose from 22.7 to 39.8 ps, which every later
stage of the wheel's tree carries. The reorder changed no clock net. The
wheel SRAM clocks came 45 ps earlier (375.3 to 329.9 ps late at SS), as
intended for hold.

1.4 Fix tried
-------------

The tap buffer was placed beside the driver of the net that feeds it,
so that the wire to the macro belongs to the tap's own net. Two
variants were laid out from the placed base, through routing.

.. list-table:: Macro tap variants, full layout from placement
   :header-rows: 1

   * - Figure
     - Release base
     - Tap at the driver, BUFx4
     - Tap at the driver, BUFx12
   * - Port skew, flow's extraction
     - 27.4 ps
     - 22.4 ps
     - 21.2 ps
   * - Port skew, sign-off
     - 29.1 ps
     - not run
     - 21.4 ps
   * - Setup WNS, flow, SS
     - +45.9 ps
     - +38.2 ps
     - +55.0 ps
   * - Hold WNS, flow, FF
     - +14.1 ps
     - +13.5 ps
     - +13.0 ps
   * - Hold buffers
     - 1,563
     - 2,181
     - 1,567
   * - Router violations
     - 0
     - 0
     - 0

With the BUFx4 tap the long wire slowed the macro clock (405 ps at the
clock-tree stage), and hold repair added 618 buffers, so that variant
was dropped. With the tap at the size of the root buffer the latest
register moves to 335.5 ps, and the figure is set by
``u_ingress.tx_head_valid`` again, as before the taps moved. The hold
buffers are spread differently (macro inputs 251 to 351, ports and
resets 729 to 561, scan shift 508 to 544, across gates 75 to 110).

The sign-off timing check passed on the BUFx12 trial. Its figures
against the release base are listed below::

    port_skew/func/SS/clk  0.021355 ns (at most 0.05555),
    g_bank[2].u_engine.d_payload[73]$_DFFE_PP_/CLK at 0.3013, mean 0.3227

.. list-table:: Sign-off timing, BUFx12 tap at the driver
   :header-rows: 1

   * - Figure
     - Release base
     - Trial
   * - Port skew
     - 29.1 ps
     - 21.4 ps
   * - Setup, func, SS
     - +48.7 ps
     - +61.1 ps
   * - Hold, FF
     - +13.4 ps
     - +12.3 ps
   * - Clock latency and skew at the flops
     - 322 ps, 51.2 ps
     - 323 ps, 41.0 ps
   * - Clock slew
     - 26.4 ps
     - 24.7 ps

The trial stands on timing and is proposed as a change to the tap
placement in the clock-tree script. It loses 1.1 ps of hold and moves
100 hold buffers onto the macro inputs, so it should go in together
with a full sign-off of both revisions.

2. Hold buffers on every revision (F4)
======================================

``make report-hold-cells`` now takes the layout folder as
``HOLD_LAYOUT`` (the database as ``HOLD_DB``), and
``make eco-report-hold-cells`` runs it on the ECO revision. The counts
are listed below.

.. list-table:: Hold buffers by class on the routed databases
   :header-rows: 1

   * - Class
     - Base
     - ECO revision
   * - Scan shift paths
     - 508
     - 508
   * - SRAM macro inputs
     - 251
     - 251
   * - Flop to flop across clock gates
     - 75
     - 75
   * - Flop to flop under one gate
     - 0
     - 0
   * - From ports and resets
     - 729
     - 729
   * - Total
     - 1,563 (3.6%)
     - 1,563 (3.6%)

The ECO stage adds and removes no hold buffer. Two of them
(``hold9214``, ``hold10950``) are among its threshold swaps and are
BUFx2 SLVT cells in the ECO revision. Hold at FF stays at +14.1 ps.

3. SLVT swaps in the ECO (F6)
=============================

3.1 Paths before the swaps
--------------------------

Before the swaps the edited layout missed setup by 139.6 ps at SS on
extracted wires (TNS -9,227.5 ps). The "+78.7 ps before" in the record
of the ECO stage is the base layout's slack through the same cells, not
the edited layout's. The endpoints through the change under 15 ps are
listed below, one path each.

.. list-table:: Endpoints through the change before the swaps, SS
   :header-rows: 1

   * - Endpoints
     - Under 15 ps
     - Under 0 ps
     - Worst
   * - ``g_bank[3].u_engine.d_payload``
     - 65
     - 65
     - -139.6 ps
   * - ``g_bank[3].u_engine.u_sram.u_macro/addr_in``
     - 8
     - 8
     - -114.2 ps
   * - ``u_ingress.ack_count[3][*]``, ``[2][2]``
     - 3
     - 3
     - -95.0 ps
   * - ``g_bank[2].u_engine.d_payload``
     - 62
     - 62
     - -88.2 ps
   * - ``g_bank[3].u_engine.d_conn``
     - 11
     - 11
     - -81.2 ps
   * - ``g_bank[2].u_engine.u_sram.u_macro/addr_in``
     - 8
     - 8
     - -79.3 ps
   * - ``g_bank[2].u_engine.d_conn``
     - 5
     - 4
     - -79.2 ps
   * - ``g_bank[0].u_engine.u_sram.u_macro/addr_in``
     - 8
     - 8
     - -42.0 ps
   * - ``g_bank[3].u_engine.d_now``
     - 13
     - 0
     - +10.4 ps
   * - Others in banks 0 and 2
     - 3
     - 0
     - +10.1 ps
   * - Total
     - 186
     - 169
     - -139.6 ps

They start at ``u_wheel.check`` (128 of the 186) or at
``u_ingress.ack_read_pointer`` and end in the D stage registers or the
address of the flow-table SRAMs of banks 2 and 3, with a few in bank 0.
No endpoint lies between 0 and 5 ps.

3.2 Smaller sets
----------------

The swap loop was replayed on a copy of the edited database and its
extraction at three margins. At 15 ps it reproduces the 275 swaps of
the stage exactly, and each smaller set is the start of that list. Each
set was also applied to the release's ECO layout and timed on the
sign-off's extraction.

.. list-table:: Swaps by margin
   :header-rows: 1

   * - Margin
     - Paths swapped
     - Cells swapped
     - Worst through the change, flow
     - Setup WNS, sign-off extraction
   * - None
     - 0
     - 0
     - -139.6 ps
     - -129.4 ps
   * - 0 ps
     - 33
     - 215
     - +0.4 ps
     - +5.3 ps
   * - 5 ps
     - 39
     - 247
     - +8.1 ps
     - +25.0 ps
   * - 15 ps (the stage)
     - 46
     - 275
     - +15.5 ps
     - +29.1 ps

Every path under 0 ps needed swaps, and none between 0 and 5 ps did. A
margin of 0 ps meets setup with 215 cells, 60 fewer, but leaves only
5.3 ps at sign-off. A margin of 5 ps would do with 247 cells, 28 fewer,
at +25.0 ps against +29.1 ps at sign-off. The last 28 cells bought
4.1 ps of sign-off slack on the bank 3 paths.

4. Commands
===========

The sign-off timing check ran on the BUFx12 trial, in a scratch checkout
whose ``build`` points at its own folder::

    make final LAYOUT_THREADS=4
    signoff run signoff/quirpon_rts.toml --only timing --out build/so-timing
    make report-hold-cells HOLD_LAYOUT=build/eco/layout
    make eco-report-hold-cells

Clock arrivals, port groups and the swap replays came from Tcl sessions
in the router's shell and in OpenROAD on copies of the databases, with
the release's parasitics.

5. Not checked
==============

* The BUFx12 tap was laid out on the base only. The ECO stage, hold at
  the sign-off's FF extraction of the ECO revision, and every check
  beyond timing were not run on it.
* The earlier layout with the taps one level lower was timed on the
  flow's extraction only, so its 22.2 ps is not the sign-off's figure.
* The smaller swap sets were timed at SS only, and not routed again.
* Section 12.2 of the specification still places each macro tap at the
  depth of the register leaves, which the flow no longer does.
