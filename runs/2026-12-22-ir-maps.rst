===========================================
Static IR drop maps of three configurations
===========================================

Sign-off gives a static drop on VDD of 0.94% for the base revision,
0.73% for the 1 GHz grade and 0.63% for the compact derivative, on one
grid design, while the grade draws 74.62 mW against the base's
66.92 mW. The voltage and current files that sign-off's ``ir`` check
wrote for each rail in release 2.1's recorded run at 80f0ba5 were read
again, with the routed DEF of each configuration, to find where each
worst point lies and why the three figures differ. Nothing was rebuilt
and the released grids are unchanged.

1. Method
=========

The solver feeds each rail over its 18 M8 straps, which run across the
full core at a 10.8 um pitch, so no point of the core lies more than
5.0 um from a feed. Below M8 the grid has M7 and M6 straps, M5 straps at
a 5.4 um pitch, and follow-pin rails on M1 and M2 that reach M5 through
a stack of V2, V3 and V4 cuts wherever an M5 strap of their net crosses
them. Each report below lists the worst points of one rail with their
cells, the rail segment that they lie on, the distance to the nearest
stack and the largest stack current within 5 um. The new script
``scripts/report_ir_map.py`` does this, and prints a map of the worst
drop in bins of 10 um. The commands were::

    make report-ir-map IR_MAP_RUN=build/signoff/quirpon_rts \
        IR_MAP_PNG=doc/images/ir_map_quirpon_rts.png IR_MAP_TOP=6.6
    make report-ir-map IR_MAP_RUN=build/signoff/quirpon_rts_1ghz \
        IR_MAP_PNG=doc/images/ir_map_quirpon_rts_1ghz.png IR_MAP_TOP=6.6
    make report-ir-map IR_MAP_RUN=build/signoff/quirpon_rts_compact \
        IR_MAP_PNG=doc/images/ir_map_quirpon_rts_compact.png IR_MAP_TOP=6.6
    make report-ir-map IR_MAP_RUN=build/signoff/<configuration> IR_MAP_NET=VSS

Each took about 7 s. The load on a rail end, between the end and its
first stack, was summed apart from the script from the instance powers
that sign-off gave the solver, and divided by the 0.70 V supply.

To test the cause, sign-off's solver scripts of the base (VDD and VSS)
and of the grade (VDD) were copied to a scratch folder outside the
repository. One more M5 strap was added at the west edge of the engine
channel, with a stack on every rail that it crosses, and each script was
run again in OpenROAD on the same database with 4 threads, in under a
minute. The unchanged copy of the base's VDD script reproduced the
released voltage file byte for byte.

2. Results
==========

The base revision's two worst sites lie at the west end of the engine
channel, on the rails that start 2.18 um east of the engine SRAM column
of ``g_bank[3]`` and ``g_bank[2]``. The table below gives its worst
points.

.. list-table:: Base revision, quirpon_rts
   :header-rows: 1

   * - Rail
     - Drop
     - Position (x, y in um)
     - Cells at the point
     - Local feature
   * - VDD
     - 6.60 mV (0.94%)
     - 58.644, 28.890, M1
     - ``_39844_`` (AND2x2) beside ``clkbuf_leaf_1__11053_`` and
       ``g_bank[3].u_engine.u_sram.u_macro_clock_buffer`` (both BUFx12,
       17.0 and 20.2 uW)
     - Rail 58.212 to 72.036 um with stacks at 62.052 and 67.452 only.
       The point lies 3.41 um from the nearest stack on a 3.84 um rail end
       that carries 55 uA. The stack carries 47.6 uA against a mean of
       4.31 uA over the 4,214 VDD stacks. The nearest M8 feed is 1.43 um
       south.
   * - VSS
     - 6.31 mV (0.90%)
     - 58.752, 29.160, M1
     - ``clkbuf_leaf_1__11053_``
     - Same rail end on VSS, 3.65 um long, 56 uA, stack at 61.860 with
       48.0 uA (mean 4.29 uA)
   * - VDD, second site
     - 6.34 mV (0.91%)
     - 58.995, 151.470, M1
     - ``clkbuf_leaf_3_clk`` beside ``clkbuf_leaf_0__11054_`` and
       ``g_bank[2].u_engine.u_sram.u_macro_clock_buffer`` (BUFx12)
     - Same rail end, 71.5 uA, stack current 65.5 uA, the largest of the
       block
   * - VDD and VSS, grid
     - 4.50 and 3.82 mV
     - SRAM ``g_bank[2]``, reported at its centre 47.672, 138.480
     - fakeram_256x128, 6.47 mW in the solver
     - Grid drop at the SRAM, which draws its current through the M5
       straps above it

Along the VDD rail at y 28.890 the drop is 3.40 mV at the stack and
rises to 6.60 mV at the rail end, so 3.20 mV of the worst figure is lost
in 3.84 um of M1 and M2 rail. The grade has the same grid and the same
engine channel edge, as its worst points show.

.. list-table:: 1 GHz grade, quirpon_rts_1ghz
   :header-rows: 1

   * - Rail
     - Drop
     - Position (x, y in um)
     - Cells at the point
     - Local feature
   * - VDD
     - 5.13 mV (0.73%)
     - 58.752, 149.310, M1
     - ``clkbuf_leaf_1__11058_`` (BUFx12, 14.7 uW)
     - The base's rail end, 3.30 um from the stack at 62.052, with one
       buffer and 24 uA. The stack carries 22.9 uA. The nearest M8 feed
       is 3.05 um south.
   * - VSS
     - 4.38 mV (0.63%)
     - 48.168, 9.720, M1
     - ``FILLER_27_851`` beside ``clkbuf_leaf_0__11057_`` (BUFx8)
     - Full-width rail below the SRAM ``g_bank[3]``, 2.51 um from a
       stack that carries 37.3 uA, the largest VSS stack of the grade.
       The nearest M8 feed is 4.84 um north.
   * - VDD and VSS, grid
     - 5.01 and 4.24 mV
     - SRAM ``g_bank[2]``, 47.672, 138.480
     - fakeram_256x128, 7.19 mW in the solver
     - Grid drop at the SRAM, which draws its current through the M5
       straps above it

On the grade the drop along that VDD rail rises from 3.09 mV near the
stack to 5.13 mV at the rail end. The largest load on any west rail end
of its engine channel is 27 uA, against 71.5 uA on the base, because the
clock tree placed the macro clock buffer of ``g_bank[3]`` beside the
stack (x 61.776 um) and that of ``g_bank[2]`` at the channel's east side
(x 71.496 um). The compact moves the engine channel against the strap
pitch, as the table below shows.

.. list-table:: Compact derivative, quirpon_rts_compact
   :header-rows: 1

   * - Rail
     - Drop
     - Position (x, y in um)
     - Cells at the point
     - Local feature
   * - VDD
     - 4.39 mV (0.63%)
     - SRAM ``g_bank[2]``, 44.162, 138.480
     - fakeram_256x128, 6.46 mW in the solver
     - Grid drop at the SRAM, which draws its current through the M5
       straps above it, 3.02 um from the nearest M8 feed
   * - VSS
     - 3.62 mV (0.52%)
     - SRAM ``g_bank[1]``, 27.206, 54.288
     - fakeram_256x128
     - As on VDD
   * - VDD, worst cell
     - 3.88 mV (0.55%)
     - 16.200, 51.570, M1
     - ``FILLER_182_275`` beside ``clkbuf_leaf_1_clk`` (BUFx8, 11.9 uW)
     - East end of the west channel's rails (1.080 to 16.686 um), 4.31 um
       beyond the stack at 12.372, 19 uA. The drop rises from 2.29 mV at
       the stack to 3.88 mV at the rail end.

The compact's engine channel rails run from 54.702 to 66.582 um with
stacks at 55.572, 60.972 and 66.372, so their ends reach only 0.87 and
0.21 um beyond a stack. Its halved margin starts the M5 straps 1.08 um
further west than the part's, while the engine channel starts 3.51 um
further west, and the first strap now lies just inside the channel.

The table below gives the what-if runs with one more M5 strap at the
engine channel's west edge (x 58.652 um on VDD, 58.460 um on VSS).

.. list-table:: Worst drop with a strap at the engine channel's west edge
   :header-rows: 1

   * - Run
     - Released
     - With the strap
     - Drop at the former worst point
     - Worst point with the strap
   * - Base, VDD
     - 6.60 mV (0.94%)
     - 4.50 mV (0.64%)
     - 3.03 mV
     - SRAM ``g_bank[2]``
   * - Base, VSS
     - 6.31 mV (0.90%)
     - 3.82 mV (0.55%)
     - 2.58 mV
     - SRAM ``g_bank[2]``
   * - Grade, VDD
     - 5.13 mV (0.73%)
     - 5.00 mV (0.71%)
     - 2.76 mV
     - SRAM ``g_bank[2]``

The pictures below give the VDD drop of each configuration in 1 um bins
on one colour scale from 0 mV (dark blue) to 6.6 mV (red). Grey bins hold
no node, and each SRAM is drawn as a small square at its centre, where
the solver reports it. The cross marks the worst point.

.. image:: ../doc/images/ir_map_quirpon_rts.png
   :width: 320
   :alt: VDD drop of the base revision, with its worst points at the west
         edge of the engine channel

.. image:: ../doc/images/ir_map_quirpon_rts_1ghz.png
   :width: 320
   :alt: VDD drop of the 1 GHz grade

.. image:: ../doc/images/ir_map_quirpon_rts_compact.png
   :width: 320
   :alt: VDD drop of the compact derivative, with its worst point on an
         engine SRAM

3. Cause
========

The three figures differ because of a local weakness of the grid and
what the clock tree places on it, not because of total power. In the
part's outline the rails of the engine channel run 3.84 um (VDD) and
3.65 um (VSS) west of their first stack, since the M5 strap that would
serve them falls in the SRAM halo. The SRAM pins of ``g_bank[2]`` and
``g_bank[3]`` face that edge, so their clock buffers and the leaf
buffers that drive them tend to be placed on those rail ends. In the
base two BUFx12 share one rail end and give 6.60 mV. In the grade one
BUFx12 sits there and gives 5.13 mV. In the compact the engine channel's
rail ends are short, and the worst point is an SRAM.

Away from the rail ends the drop follows power. The SRAM nodes read
4.50 mV on the base, 5.01 mV on the grade and 4.39 mV on the compact,
and the mean drop over the solver's nodes 1.62, 1.82 and 1.75 mV. The
grade's 11.5% more power raises its grid drop by 11.2%. With the strap
added, the base and the grade fall to their SRAM nodes, the level that
their power sets. The feeds are the same 18 M8 straps in every
configuration, cut to the compact's width, and the worst points lie
between 1.43 and 4.84 um from one, so the feeds play no part.

The worst figure of the base, and of the ECO and metal revisions, which
keep its placement and report 6.63 mV at the same point, therefore
depends on placement. A rebuild of the grade or the compact can put a
pair of clock buffers on a long rail end again (the compact's west
channel has rail ends of 4.31 um), so their lower figures are not a
property of their grids.

4. Not checked
==============

The drop is static and rests on the SRAM powers of the specification,
so every figure here is an estimate (integration notes, section 11). No
dynamic drop was computed. The solver reports an SRAM at one node at its
centre, and how that node is taken from the SRAM's M4 pins was not
examined. The what-if strap was placed in the solver's database only. It
was not checked against the M5 signal routes, spacing rules or timing,
and is not a proposal to change a released grid. The VSS what-if was run
on the base alone, and the compact had no what-if run. The ECO and
metal revisions were not mapped, and their worst point was taken from
their sign-off reports. Electromigration figures in the current files
were not reviewed.
