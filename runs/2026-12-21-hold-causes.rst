=====================
Hold buffers by cause
=====================

Between the metal revision at 900 MHz and the 1 GHz grade the hold
buffers on port and reset paths rose from 591 to 727, and those on SRAM
inputs from 310 to 401. Both routed databases were read again with a new
report, ``make report-hold-causes``, which prints the class table of
``make report-hold-cells`` unchanged and then splits every class by
cause at the fast corner (scenes ``fast`` and ``scan_fast``). The
databases are those of release 2.0's recorded run at 319894a, and the
report is the one committed with this record (on 1d384e0). Budgets and derates were read as
the constraints give them and were not changed.

1. Method
=========

Each buffer is followed along its worst early path, as in the class
report. The path is timed three times with the same start and end: as
constrained, without the 10% derate on the SRAM views, and without any
derate. The launch time is the early clock arrival at the launching
register, or for a port the arrival at the register that the port
budgets take as reference, since every input has a minimum delay of 0
from that pin. The capture time is the late arrival at the capturing
clock pin with the reconvergence credit. Their difference without
derates is the skew, and the rest is the OCV of the two clock paths. The
mean clock arrival at FF, without derates, was 191.5 ps on clk and
44.8 ps on pclk for the metal revision, and 185.8 ps and 43.8 ps for the
grade.

The commands were::

    make report-hold-causes HOLD_DB=$PWD/build/metal/layout/7_route.odb
    make report-hold-causes HOLD_DB=$PWD/build/1ghz/layout/7_route.odb \
        LAYOUT_SDC=constraints/quirpon_rts_1ghz_func.sdc \
        LAYOUT_SCAN_SDC=constraints/quirpon_rts_1ghz_scan.sdc

The path is given in full because a relative one would match the
metal stage's rule for its database and rebuild it. Each run took 41 s on 4 threads and peaked at 2.3 GB, with two runs side
by side. Timing uses the placement estimates of the routed database, as
the class report does, not the extracted parasitics.

2. Results
==========

The table below gives the buffers of each cause and their median figures
in ps. Skew is the nominal launch-to-capture difference, Clock OCV the
share of the 5% derates on the two clock paths, and Above the nominal
capture arrival above the mean clock arrival.

.. list-table:: Hold buffers by class and cause at FF, metal revision and grade
   :header-rows: 1

   * - Class
     - Cause
     - Buffers, metal
     - Buffers, grade
     - Skew, metal / grade
     - Clock OCV, metal / grade
     - Above mean, metal / grade
   * - Ports and resets
     - Data ports on clk (tx, ack, rtx, rel)
     - 546
     - 670
     - 14.2 / 16.1
     - 19.4 / 18.6
     - 9.9 / 8.3
   * - Ports and resets
     - APB ports on pclk
     - 32
     - 34
     - 2.7 / 2.4
     - 4.5 / 4.4
     - 1.2 / 1.3
   * - Ports and resets
     - rst_n and presetn, removal at the synchronisers (scan mode)
     - 11
     - 13
     - 18.2 / 19.2
     - 19.6 / 18.8
     - 13.9 / 11.4
   * - Ports and resets
     - scan_en in functional mode
     - 2
     - 10
     - 22.4 / 18.2
     - 19.8 / 18.7
     - 18.1 / 10.4
   * - SRAM inputs
     - Register to SRAM write data and address
     - 310
     - 401
     - 19.7 / 27.6
     - 7.9 / 8.2
     - 19.8 / 21.9
   * - Scan shift
     - scan_in to the first flop
     - 33
     - 37
     - 11.4 / 18.0
     - 19.3 / 18.7
     - 7.1 / 10.2
   * - Scan shift
     - Shift step, flop to flop
     - 558
     - 638
     - 7.3 / 5.6
     - 13.4 / 9.5
     - 5.6 / 4.2
   * - Between gates or leaves
     - Register to register
     - 186
     - 167
     - 10.4 / 14.0
     - 13.9 / 13.8
     - 9.0 / 8.8
   * - Between leaves
     - Reset synchroniser outputs
     - 0
     - 2
     - -- / 14.4
     - -- / 10.2
     - -- / 16.5
   * - Total
     - --
     - 1,678
     - 1,972
     - --
     - --
     - --

The data ports hold most of the rise in the port class (124 of 136
buffers). The tx inputs went from 253 to 456 buffers, on 90 and 149
capture flops, while the ack inputs fell from 289 to 207. Every input is launched at the early arrival of the
reference register and captured at the late arrival of its own flop. On
a typical tx_data path of the metal revision the reference clocks at
177.8 ps and the capture flop at 206.1 ps (187.2 and 196.3 ps without
derates)::

    177.79 v input external delay          (reference register, early)
    206.10 ^ u_ingress.tx_skid[3]$_DFFE_PP_/CLK
      8.00   clock uncertainty
      0.00   clock reconvergence pessimism
      1.81   library hold time

The median port path thus needs about 34 ps before its data delay. Of
this, 19 ps is the 5% OCV taken on both clock paths, with no
reconvergence credit for the reference path. It is about one tenth of
the mean arrival, so it is set by the mean itself and not by skew. The
capture flops lie a median 10 ps (metal) and 8 ps (grade) above the
mean. The reference register lies 4.3 ps under the mean at FF on the
metal revision and 7.8 ps under it on the grade, because it is chosen
nearest the mean over all four scenes. That 3.5 ps, together with 59
more tx capture flops that need buffers, accounts for the grade's rise. Scan_en in functional mode went from 2 to 10 buffers on the same
terms, and the two reset inputs are checked only in scan mode, as
removal at the synchroniser flops against a 22 ps removal time.

The SRAM derate accounts for none of the macro class. Its median share
was 0.0 ps on every path in both layouts, because the 10% derate is set
on the SRAM cells' delays, which lie only on read paths, while a write
path ends at the macro's check and its clock reaches the macro through
standard cells and wires. The SRAM inputs are set by the macro's 50 ps
library hold time and by the skew between the writing register and the
macro clock pin, which rose from 19.7 to 27.6 ps. The macro clock pins
lie a median 21.9 ps above the mean on the grade (19.8 ps on the metal
revision) and the writing registers 9.9 ps below it (5.8 ps). On one
path of the metal revision the wire from the macro clock buffer to the
pin alone took 89 ps::

    168.82 ^ u_wheel.g_bank[0].u_sram.u_macro_clock_buffer/Y (BUFx12)
    258.15 ^ u_wheel.g_bank[0].u_sram.u_macro/clk (fakeram_256x64)
    -18.54   clock reconvergence pessimism
     50.00   library hold time                 54.15 slack (MET)

Reset fan-out takes almost no buffers. The synchronisers' outputs reach
their flops through the reset logic late enough, and only the grade has
2 buffers on them.

3. A smaller core
=================

A smaller core with a shorter clock tree would shrink the classes whose
cause scales with the insertion delay. The port and reset inputs and
scan_in lose about 1 ps of OCV for every 10 ps of mean arrival, and
their skew above the mean shrinks with the tree's spread. The shift
steps and the register-to-register paths shrink with the tree's OCV and
spread as well. The SRAM inputs keep the macro's 50 ps hold time and
the 8 ps uncertainty whatever the tree, so only their skew term (20 to
28 ps) can shrink, and then only if the macro clock pin's late wire
shrinks with it. The minimum input delay of 0, the uncertainty and the
derates are the specification's, so they set a floor for the port class
of about the uncertainty and hold time, some 10 ps, that no tree removes.

4. Not checked
==============

The buffers' own delays were not taken off the paths, so the figures
give the requirement each path meets, not the delay that repair added.
The path behind a buffer is the worst one through it now, and at each
timing its start and end were kept. A port's launch time is read from
the timing report's external delay line. The timing ran on placement
estimates, as the class report does, and was not repeated on the
extracted parasitics. The base layout gave the metal revision's
counts and figures. Other uncommitted changes in the working tree touch
floorplan settings only, which the report does not read.
