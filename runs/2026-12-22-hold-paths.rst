==================================
Hold buffers and data-path delay
==================================

The compact derivative carries 569 hold buffers on SRAM inputs against
the metal revision's 310. The run record of the compact's full pass
(section 3) put the rise down to less data delay in the narrower
channels, which the hold-cause report did not measure. The report now
also gives the data-path delay of each class of buffers at FF, with the
buffers' own delay counted apart, and it times every SRAM input,
buffered or not, macro by macro. It was run on the routed databases of
the metal revision and the compact from the recorded run of release 2.1
at 80f0ba5, with the report committed with this record.

The compact's larger SRAM class comes from more SRAM inputs near the
hold bound, 474 against 217. Skew brought most of them there, at the
SRAMs of engines 1 and 2, and less data delay, mostly at the wheel's
SRAMs, brought the rest.

1. Method
=========

The class table and both cause tables are printed as before. On the
compact's database the lines up to ``HOLD_CAUSE_TOTAL`` came out
identical to those of the report at 436e6b0. Two tables follow them.
Each takes the worst early path of a buffer, or into an SRAM pin, over
the scenes ``fast`` and ``scan_fast``, and keeps its start and end when
the derates are removed. The figures of both tables are defined below.

.. list-table:: Figures of the data-path tables
   :header-rows: 1

   * - Figure
     - Definition
   * - Data delay
     - Arrival at the capture pin less the launch time, without derates.
       The launch time is the early clock arrival at the launching
       register's clock pin, or for a port the launch at the register
       that the port budgets take as reference.
   * - Buffer delay
     - Delay of the hold buffers on the path, input pin to output pin,
       without derates
   * - Bare delay
     - Data delay less buffer delay
   * - Skew
     - Capture clock arrival with the reconvergence credit, less the
       launch time, without derates, as in the cause tables
   * - Bare slack
     - Hold slack as timed, derates included, less the buffers' delay as
       timed
   * - Short
     - An SRAM input whose bare slack lies under the 15 ps hold margin
       that repair pads to

A path of the class table is a start and end pair, so a chain of
buffers counts once. The SRAM table covers every input pin of the ten
macros that has a net. In both layouts 952 pins were timed and 10 clock
pins have no data path. With ``HOLD_LIST=1`` the report also prints one
``HOLD_SRAM_PIN`` line per pin, and the two layouts' lines were paired
by pin for section 3.

The commands were as follows, with ``RUN`` the build folder of the
recorded run and ``WORK`` a scratch folder::

    make report-hold-causes HOLD_DB=$RUN/metal/layout/7_route.odb BUILD=$WORK/build
    make report-hold-causes HOLD_DB=$RUN/compact/layout/7_route.odb BUILD=$WORK/build
    HOLD_LIST=1 make report-hold-causes HOLD_DB=$RUN/metal/layout/7_route.odb BUILD=$WORK/build
    HOLD_LIST=1 make report-hold-causes HOLD_DB=$RUN/compact/layout/7_route.odb BUILD=$WORK/build

``BUILD`` names a folder outside the run, so that no layout rule can
match the run's databases. Each run took 42 to 50 s on 4 threads and
peaked at 2.3 GB, two runs side by side. Timing uses the placement
estimates of the routed database, as the class report does.

2. Results
==========

The table below gives the data-path figures of each class in ps, the
metal revision first. Every delay is a median. The metal revision also
has one path across two leaves of one gate, with one buffer, which is
left out.

.. list-table:: Data-path delay by class at FF, metal revision / compact
   :header-rows: 1

   * - Class
     - Paths
     - Buffers
     - Data delay
     - Buffer delay
     - Bare delay
     - Bare delay, 10th percentile
     - Skew
     - Bare slack
   * - Scan shift
     - 454 / 610
     - 591 / 680
     - 65.9 / 57.3
     - 19.8 / 17.0
     - 42.0 / 39.5
     - 36.9 / 31.4
     - 6.5 / 4.5
     - 10.2 / 11.3
   * - SRAM inputs
     - 219 / 474
     - 310 / 569
     - 117.2 / 99.7
     - 23.6 / 22.1
     - 83.6 / 75.3
     - 70.6 / 64.4
     - 18.3 / 5.4
     - 6.5 / 4.1
   * - Across clock gates
     - 177 / 156
     - 185 / 199
     - 77.7 / 88.5
     - 14.3 / 14.7
     - 62.8 / 63.2
     - 51.6 / 50.9
     - 10.0 / 19.5
     - 25.7 / 18.9
   * - Ports and resets
     - 219 / 233
     - 591 / 406
     - 72.1 / 53.6
     - 47.6 / 29.9
     - 20.7 / 20.7
     - 18.9 / 18.6
     - 11.9 / -5.6
     - -19.3 / -1.0

On its buffered paths the SRAM class has 8.4 ps less bare delay in the
compact (mean 87.3 against 78.9 ps) and 12.9 ps less skew, and each path
carries fewer buffers (1.20 against 1.42). Those paths lie no nearer the
bound than before, but there are more of them, 474 against 219. The
class table sees only the buffered paths, so it cannot tell why.

The port class lost 185 buffers. Its bare delay stayed at 20.7 ps and
its skew fell from 11.9 to -5.6 ps with the mean clock arrival, so its
paths needed 17.7 ps less buffer delay. The scan class gained 156 paths,
with 2.5 ps less bare delay (5.5 ps at the 10th percentile) and 2.0 ps
less skew.

The table below gives every SRAM input by macro, the metal revision
first. Skew, bare delay and bare slack are medians in ps.

.. list-table:: Every SRAM input at FF by macro, metal revision / compact
   :header-rows: 1

   * - Macro
     - Pins
     - Short
     - Buffered
     - Skew
     - Bare delay
     - Bare slack
   * - ``g_bank[0].u_engine.u_sram``
     - 138
     - 1 / 18
     - 1 / 18
     - -18.1 / -13.2
     - 77.6 / 78.3
     - 27.6 / 23.8
   * - ``g_bank[1].u_engine.u_sram``
     - 138
     - 14 / 134
     - 14 / 135
     - -15.3 / 11.5
     - 77.7 / 76.6
     - 24.3 / -2.7
   * - ``g_bank[2].u_engine.u_sram``
     - 138
     - 0 / 87
     - 0 / 90
     - -23.2 / -8.4
     - 75.4 / 71.6
     - 30.5 / 11.2
   * - ``g_bank[3].u_engine.u_sram``
     - 138
     - 123 / 112
     - 131 / 114
     - 20.3 / 1.8
     - 88.7 / 80.1
     - -0.5 / 6.7
   * - ``u_page_chain.gen_bank[0]``
     - 52
     - 9 / 13
     - 15 / 13
     - -12.6 / -17.1
     - 84.4 / 80.6
     - 27.6 / 29.3
   * - ``u_page_chain.gen_bank[1]``
     - 52
     - 33 / 33
     - 38 / 42
     - -4.4 / -6.2
     - 78.4 / 79.0
     - 12.8 / 13.8
   * - ``u_wheel.g_bank[0].u_sram``
     - 74
     - 35 / 69
     - 6 / 49
     - 56.7 / 49.9
     - 141.9 / 121.6
     - 17.2 / -1.0
   * - ``u_wheel.g_bank[1].u_sram``
     - 74
     - 1 / 8
     - 3 / 21
     - 18.1 / 12.1
     - 132.8 / 115.0
     - 48.6 / 32.9
   * - ``u_wheel.g_bank[2].u_sram``
     - 74
     - 0 / 0
     - 2 / 2
     - -14.0 / -19.9
     - 108.6 / 109.6
     - 58.2 / 61.4
   * - ``u_wheel.g_bank[3].u_sram``
     - 74
     - 1 / 0
     - 6 / 1
     - 1.9 / -1.1
     - 113.4 / 122.3
     - 43.7 / 52.5
   * - All
     - 952
     - 217 / 474
     - 216 / 485
     - -12.6 / -2.6
     - 85.4 / 82.9
     - 27.8 / 15.2

The compact's report gave, among its rows::

    Macro                                             Pins Buffered  Short     Mean Median    P10     Skew    P90     Bare    P10
    g_bank\[1\].u_engine.u_sram.u_macro                138      135    134     76.5   76.6   65.9     11.5   13.4     -2.7  -10.5
    u_wheel.g_bank\[0\].u_sram.u_macro                  74       49     69    121.3  121.6  100.2     49.9   57.5     -1.0  -22.2
    all                                                952      485    474     90.6   82.9   67.7     -2.6   13.8     15.2   -5.2
  HOLD_SRAM_PINS timed 952 untimed 10 buffered 485 short 474 bare 90.6 82.9 67.7 skew -2.6 13.8 bare_slack 15.2 -5.2

3. Cause of the SRAM rise
=========================

Short SRAM inputs rose from 217 to 474, and buffered ones from 216 to
485. Over all 952 pins the median skew rose by 10.0 ps and the median
bare delay fell by 2.5 ps, so the median bare slack fell from 27.8 to
15.2 ps, at the margin, and its 10th percentile from 1.5 to -5.2 ps.

Two macros hold 207 of the 257 added short pins. The SRAMs of engines 1
and 2 went from 14 to 134 and from 0 to 87. Their macro clock pins had
been clocked a median 15.3 and 23.2 ps ahead of their writing
registers, and in the compact they are clocked 11.5 ps behind and
8.4 ps ahead, while their bare delay fell by only 1.1 and 3.8 ps. The
wheel's SRAMs 0 and 1 add 41, with 20.3 and 17.8 ps less bare delay and
6 to 7 ps less skew. Engine 3's SRAM went the other way, from 123 to
112, because its skew fell from 20.3 to 1.8 ps.

Paired by pin, the compact would have 298 short pins with each pin's
skew put back to the metal revision's, and 350 with each pin's bare
delay put back (times the 0.95 early derate). Skew thus accounts for
about 176 of the 257 added short pins and data delay for about 124, the
two overlapping.

The compact's larger SRAM class therefore comes from more paths near
the bound, brought there mostly by skew at the SRAMs of engines 1 and
2, whose clocks lost the lead over their writing registers that they
had in the metal revision. Less data delay is the smaller share, mostly
at the wheel's SRAMs. The median skew of the buffered paths fell (18.3
to 5.4 ps) only because the buffered set changed. In the metal
revision it was mostly engine 3's SRAM, with skew of about 20 ps, and
in the compact it is spread over engines 1 to 3 with skew near zero.

4. Not checked
==============

The timing ran on the placement estimates of the routed databases, not
on the extracted parasitics. Bare slack takes off only the buffers' own
delay, so their input load, the wire to them and any sizing by hold
repair stay in it, and short and buffered pins differ for that reason.
In the metal revision the ECO and metal stages also changed cells after
repair, as at the wheel's SRAM 0 with 35 short and 6 buffered pins. Only
the worst path into each pin was taken. The split by pairing adds skew
and data delay as they stand and keeps the compact's OCV on the clock
paths. Why the macro clock taps of engines 1 and 2 lost their lead in
the narrower core was not analysed. No test in ``tests/`` covers the new
tables. They parse no report text, and a buffer without an input point
on its path, or an SRAM path lost without derates, stops the report
with an error.
