=================================
Power split of the metal revision
=================================

The low-power revision is judged against the metal revision of release
2.1's recorded run, on sign-off's standard-cell power and on the idle
check's parked window. The two reports of that run disagree at full
load, 12.62 mW in sign-off against 13.900 mW in the idle check. This
record explains the difference step by step and then splits the
standard-cell power of the metal revision by unit and by cell class in
three windows, with the new report ``make report-power-split``. The
inputs are the recorded run's routed netlist, DEF and parasitics of the
metal revision and its patched bench. All figures are at the typical
corner, 0.70 V and 25 C.

1. Two figures of one netlist
=============================

Both figures come from the same routed netlist and the same bench test
(``+test=workload``, seed 1, clk at 1.111 ns asked). The table below sets
out what each one measures.

.. list-table:: What each full-load figure measures
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Sign-off, check ``power``
     - Idle check, workload window
   * - Window
     - The whole workload run, 0 to 175,726 ns (158,027 clk cycles),
       with reset, initialization and arming
     - The steady window of the saturated phase, 138,621 to 171,982 ns
       (30,000 clk cycles)
   * - Activity
     - Two-state zero-delay simulation of the final netlist, toggle
       counts and high times set on every pin (188,471 pins, 100%)
     - Four-state gate-level simulation, SAIF of the nets copied to
       every pin on them (186,693 pins). Nets that stay unknown show no
       toggles (0.9% of the nets over half the window)
   * - Clocks in the analysis
     - None defined. The ports' drivers and loads alone are read, so
       every clock pin takes its simulated activity and its slew from
       the tree
     - The functional SDC, read without the clock-tree flag, so the
       clocks are ideal and the clock pins see an ideal slew
   * - Parasitics
     - Sign-off's own extraction of the routed layout, 76.81 pF of net
       capacitance
     - The router's final SPEF, 82.55 pF
   * - Liberty
     - The kit's TT libraries with sign-off's corrected copy of the SEQ
       library, and SRAM views whose clocked arcs are made combinational
     - The kit's TT libraries and SRAM views as shipped
   * - Cells
     - Groups clock, sequential and combinational from a timing session
       of the functional mode, SRAMs apart
     - Groups Clock, Sequential and Combinational of the analysis, SRAMs
       apart
   * - Standard cells
     - 12.617 mW (3.900, 4.949 and 3.768)
     - 13.900 mW (4.188, 5.468 and 4.244)
   * - Leakage
     - 1.326 mW, of which 1.289 mW in the ten SRAMs and 0.037 mW in the
       standard cells
     - 0.0365 mW in the standard cells

The leakage agrees. Sign-off's 1.33 mW includes the SRAMs, which the idle
check leaves out by design. The bench runs clk at 1.112 ns, because its
half period of 0.5555 ns is rounded to 0.556 ns by the 1 ps time
precision, and both reports take the same simulated clock. The idle check counts cycles with
1.111 ns and therefore reports 30,027 and 20,018 cycles for windows of
30,000 and 20,000 clk cycles.

1.1 Steps from one figure to the other
--------------------------------------

Each factor was changed on its own, in the order of the table below,
with the idle check's analysis (``scripts/activity_power.tcl``, which
``scripts/instance_power.tcl`` runs). The last step swaps the activity
for sign-off's own pin activity file of the recorded run.

.. list-table:: Standard-cell power as each factor takes sign-off's setting
   :header-rows: 1
   :widths: 58 14 14 14

   * - Analysis
     - Cells (mW)
     - Change (mW)
     - Factor
   * - Idle check as it runs, steady workload window
     - 13.900
     - --
     - --
   * - The same analysis on the whole workload run
     - 12.890
     - -1.010
     - window
   * - Clocks propagated on the built tree
     - 12.738
     - -0.152
     - clocks
   * - Sign-off's parasitics
     - 12.588
     - -0.150
     - parasitics
   * - Sign-off's Liberty
     - 12.588
     - 0.000
     - Liberty
   * - Port drivers and loads alone, no clocks defined
     - 12.587
     - -0.001
     - constraints
   * - Sign-off's pin activity in place of the SAIF
     - 12.616
     - +0.030
     - simulator
   * - Sign-off's own report
     - 12.617
     - +0.000
     - analysis tool

The window accounts for 1.01 of the 1.28 mW, or 79%. The whole run
holds 158,027 cycles against the steady window's 30,000, and most of
them run below saturation. Initialization ends about 2,050 cycles after
reset, arming takes 10,425, and the 1:1 and 2:1 mixes 70,000 at 1.03 and
1.08 events per cycle, against 1.11 in the saturated phase. The ideal
clocks of the idle check add 0.152 mW, all of it internal power, 0.118
mW in the flops and 0.034 mW in the clock group. The router's SPEF
holds 7.5% more net capacitance than sign-off's extraction, which adds
0.15 mW of switching power. Sign-off's corrected SEQ library differs
from the kit's only in the condition of the clock gates' CLK to GCLK
timing arc, so it moves no power. Its combinational SRAM arcs move 0.18
mW between the clock and combinational groups of a session with clocks,
and sign-off takes its groups from a separate timing session, so they
change no figure. The two-state simulation gives 0.030 mW more than the
four-state one, because 2.0% of the nets stay unknown for over half the
whole run there, mostly through reset. Taken in the other order, with
sign-off's clocks and parasitics first, the window is 0.99 mW and the
clocks and parasitics 0.16 mW each, so the shares hold to 0.02 mW.

1.2 Reproduction
----------------

On sign-off's window the project's analysis gives 12.890 mW as the idle
check runs it (+2.2%), 12.737 mW with sign-off's parasitics (+0.95%) and
12.588 mW with propagated clocks as well (-0.2%). The last gives clock
3.901, sequential 4.932 and combinational 3.755 mW against sign-off's
3.900, 4.949 and 3.768 mW. On the steady window it gives the idle
check's 13.900 mW to the microwatt.

2. Figures and windows of the targets
=====================================

Each target is judged by one of the two reports, and the split must be
read in that report's window. The table below pairs them.

.. list-table:: Targets of the low-power revision and the windows that judge them
   :header-rows: 1
   :widths: 24 28 28 20

   * - Target
     - Judged by
     - Window of the split
     - Metal revision
   * - Standard cells at most 11.10 mW
     - Sign-off, clock, sequential and combinational groups
     - ``signoff``, the whole workload run
     - 12.617 mW
   * - Idle power at most 1.40 mW
     - Idle check, each idle window
     - ``parked``, and ``idle`` on request
     - 1.752 and 1.726 mW
   * - Idle share at most 15%
     - Idle check, larger idle window
     - ``parked`` over ``workload``
     - 12.6%

The check holds both idle windows to the 1.40 mW bound, and the parked
window is the larger of the two. The first idle window has 60% of its
nets unknown for over half of it, and such nets show no toggles, so its
figure is a floor. Its split is in section 4.5. The split's
sign-off window runs the idle check's analysis and so
reads 0.27 mW above sign-off. A saving should therefore be judged as a
difference between two runs of the split, or the split run with
``SPLIT_ARGS=--propagated-clocks`` and ``CHECK_SPEF`` set to sign-off's
extraction. The share
is parked over steady workload power, so a change that lowers full load
more than idle raises it. At 1.40 mW parked the share stays below 15% as
long as the steady window stays above 9.33 mW.

3. The split
============

``scripts/report_power_split.py`` simulates the netlist as the idle check
does and reports the power of every instance with the idle check's
analysis. It reads the steady workload window and the parked window at
the bench's markers, and the whole workload run from time 0 to its end,
which must end with ``BENCH PASS``. The first idle window is split when
``--windows`` names it. Each window's instances must add up
to the analysis's own groups, or the report fails. The cells are classed
as listed below.

* Clock buffers are the buffers and inverters on the trees of clk and
  pclk. Their level is the number of buffers between the clock port and
  the buffer.
* Clock gates of the RTL carry the hierarchy of ``qr_clock_gate`` in
  their names, and those that synthesis inserted have flat names.
* Gated flops have a clock gate on their clock path. Each belongs to its
  nearest gate, and the gate's open share is the share of clk cycles in
  which its output pulses, from the toggle counts of the window.
* Ungated flops are clocked straight from the tree.
* Hold buffers take their class from ``scripts/report_hold_cells.tcl``.
* The rest is data-path logic. It includes 48 spare flops with a tied
  clock, which draw only leakage.

A cell whose name carries hierarchy belongs to that unit. A cell that
synthesis or the layout made belongs to the unit of all the cells it
drives, nearest first, and one that drives several units, only ports or
nothing goes to ``top``. The clock trunk is therefore in ``top``.

4. Results
==========

4.1 Classes
-----------

The table below gives the standard-cell power of each class in the three
windows. Leakage is part of every class and is also given apart.

.. list-table:: Standard-cell power by class in mW
   :header-rows: 1

   * - Class
     - Cells
     - Steady workload
     - Whole run (sign-off)
     - Parked
   * - Clock buffers
     - 1,256
     - 3.797
     - 3.618
     - 0.890
   * - Clock gates of the RTL
     - 6
     - 0.009
     - 0.009
     - 0.002
   * - Clock gates of synthesis
     - 536
     - 0.382
     - 0.361
     - 0.063
   * - Flops under a synthesis gate
     - 7,702
     - 2.909
     - 2.596
     - 0.172
   * - Flops under an RTL gate only
     - 1,891
     - 1.983
     - 1.901
     - 0.011
   * - Ungated flops
     - 616
     - 0.575
     - 0.571
     - 0.562
   * - Hold buffers
     - 1,678
     - 0.218
     - 0.191
     - 0.001
   * - Data-path logic
     - 30,646
     - 4.026
     - 3.644
     - 0.052
   * - Standard cells
     - 44,331
     - 13.900
     - 12.890
     - 1.752
   * - Of which leakage
     - --
     - 0.036
     - 0.037
     - 0.047

4.2 Units
---------

The three tables below split each window by unit, largest first. Clock
gates of the RTL and of synthesis are counted together.

.. list-table:: Units by class in the steady workload window, mW
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Gated flops
     - Ungated flops
     - Hold buffers
     - Logic
     - Total
   * - Page chain
     - 1.374
     - 0.125
     - 2.147
     - 0.000
     - 0.048
     - 1.711
     - 5.405
   * - Ingress
     - 0.381
     - 0.077
     - 0.651
     - 0.113
     - 0.122
     - 0.520
     - 1.865
   * - Engine 3
     - 0.408
     - 0.045
     - 0.534
     - 0.000
     - 0.036
     - 0.490
     - 1.513
   * - Engine 2
     - 0.351
     - 0.044
     - 0.514
     - 0.000
     - 0.001
     - 0.417
     - 1.328
   * - Engine 1
     - 0.345
     - 0.043
     - 0.497
     - 0.000
     - 0.003
     - 0.394
     - 1.282
   * - Engine 0
     - 0.347
     - 0.043
     - 0.502
     - 0.000
     - 0.002
     - 0.366
     - 1.260
   * - Top
     - 0.444
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.059
     - 0.503
   * - Counters
     - 0.000
     - 0.000
     - 0.000
     - 0.240
     - 0.003
     - 0.009
     - 0.251
   * - APB registers and crossings
     - 0.021
     - 0.000
     - 0.000
     - 0.116
     - 0.000
     - 0.003
     - 0.140
   * - Clock control
     - 0.072
     - 0.009
     - 0.000
     - 0.008
     - 0.001
     - 0.024
     - 0.113
   * - Egress
     - 0.030
     - 0.004
     - 0.026
     - 0.034
     - 0.000
     - 0.007
     - 0.101
   * - Wheel
     - 0.021
     - 0.001
     - 0.022
     - 0.000
     - 0.001
     - 0.018
     - 0.063
   * - Tick counter
     - 0.000
     - 0.000
     - 0.000
     - 0.037
     - 0.000
     - 0.005
     - 0.041
   * - Init and reset
     - 0.000
     - 0.000
     - 0.000
     - 0.018
     - 0.000
     - 0.000
     - 0.018
   * - Arbiters
     - 0.002
     - 0.000
     - 0.000
     - 0.010
     - 0.001
     - 0.004
     - 0.017
   * - Total
     - 3.797
     - 0.391
     - 4.892
     - 0.575
     - 0.218
     - 4.026
     - 13.900

.. list-table:: Units by class in the whole workload run (sign-off's window), mW
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Gated flops
     - Ungated flops
     - Hold buffers
     - Logic
     - Total
   * - Page chain
     - 1.260
     - 0.113
     - 1.953
     - 0.000
     - 0.042
     - 1.534
     - 4.902
   * - Ingress
     - 0.372
     - 0.076
     - 0.563
     - 0.112
     - 0.105
     - 0.433
     - 1.661
   * - Engine 3
     - 0.384
     - 0.042
     - 0.492
     - 0.000
     - 0.033
     - 0.446
     - 1.397
   * - Engine 2
     - 0.335
     - 0.042
     - 0.483
     - 0.000
     - 0.001
     - 0.389
     - 1.250
   * - Engine 1
     - 0.330
     - 0.041
     - 0.471
     - 0.000
     - 0.003
     - 0.374
     - 1.219
   * - Engine 0
     - 0.333
     - 0.041
     - 0.473
     - 0.000
     - 0.001
     - 0.343
     - 1.190
   * - Top
     - 0.444
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.055
     - 0.499
   * - Counters
     - 0.000
     - 0.000
     - 0.000
     - 0.239
     - 0.002
     - 0.007
     - 0.248
   * - APB registers and crossings
     - 0.021
     - 0.000
     - 0.000
     - 0.115
     - 0.000
     - 0.002
     - 0.139
   * - Clock control
     - 0.072
     - 0.009
     - 0.000
     - 0.008
     - 0.000
     - 0.025
     - 0.114
   * - Wheel
     - 0.035
     - 0.002
     - 0.037
     - 0.000
     - 0.001
     - 0.024
     - 0.099
   * - Egress
     - 0.030
     - 0.004
     - 0.026
     - 0.033
     - 0.000
     - 0.005
     - 0.097
   * - Tick counter
     - 0.000
     - 0.000
     - 0.000
     - 0.036
     - 0.000
     - 0.005
     - 0.041
   * - Init and reset
     - 0.000
     - 0.000
     - 0.000
     - 0.018
     - 0.000
     - 0.000
     - 0.018
   * - Arbiters
     - 0.002
     - 0.000
     - 0.000
     - 0.010
     - 0.001
     - 0.003
     - 0.016
   * - Total
     - 3.618
     - 0.370
     - 4.497
     - 0.571
     - 0.191
     - 3.644
     - 12.890

.. list-table:: Units by class in the parked window, mW
   :header-rows: 1

   * - Unit
     - Clock buffers
     - Clock gates
     - Gated flops
     - Ungated flops
     - Hold buffers
     - Logic
     - Total
   * - Ingress
     - 0.305
     - 0.058
     - 0.136
     - 0.104
     - 0.000
     - 0.001
     - 0.605
   * - Top
     - 0.444
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.450
   * - Counters
     - 0.000
     - 0.000
     - 0.000
     - 0.238
     - 0.000
     - 0.001
     - 0.239
   * - APB registers and crossings
     - 0.021
     - 0.000
     - 0.000
     - 0.116
     - 0.000
     - 0.001
     - 0.138
   * - Egress
     - 0.030
     - 0.004
     - 0.032
     - 0.032
     - 0.000
     - 0.000
     - 0.097
   * - Clock control
     - 0.072
     - 0.002
     - 0.000
     - 0.008
     - 0.000
     - 0.000
     - 0.083
   * - Tick counter
     - 0.000
     - 0.000
     - 0.000
     - 0.037
     - 0.000
     - 0.005
     - 0.041
   * - Wheel
     - 0.011
     - 0.001
     - 0.013
     - 0.000
     - 0.000
     - 0.012
     - 0.037
   * - Init and reset
     - 0.000
     - 0.000
     - 0.000
     - 0.018
     - 0.000
     - 0.000
     - 0.018
   * - Page chain
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.013
     - 0.016
   * - Arbiters
     - 0.002
     - 0.000
     - 0.000
     - 0.009
     - 0.000
     - 0.001
     - 0.012
   * - Engines 0 to 3
     - 0.002
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.012
     - 0.015
   * - Total
     - 0.890
     - 0.065
     - 0.182
     - 0.562
     - 0.001
     - 0.052
     - 1.752

4.3 Clock tree and gates
------------------------

The table below gives the clock buffers by level. Levels 4 to 6 hold the
leaves of the gated units, and the 20 buffers of level 8 are leaves that
feed only ungated flops.

.. list-table:: Clock buffers by level in mW
   :header-rows: 1

   * - Level
     - Buffers
     - Steady workload
     - Whole run (sign-off)
     - Parked
   * - 0
     - 2
     - 0.014
     - 0.014
     - 0.014
   * - 1
     - 11
     - 0.040
     - 0.040
     - 0.040
   * - 2
     - 6
     - 0.061
     - 0.060
     - 0.044
   * - 3
     - 18
     - 0.222
     - 0.215
     - 0.046
   * - 4
     - 115
     - 0.836
     - 0.799
     - 0.147
   * - 5
     - 639
     - 1.593
     - 1.495
     - 0.186
   * - 6
     - 383
     - 0.783
     - 0.747
     - 0.173
   * - 7
     - 62
     - 0.078
     - 0.076
     - 0.069
   * - 8
     - 20
     - 0.171
     - 0.171
     - 0.171

The six gates of the RTL and all that they clock are given below, with
their open shares. Power is that of the gate and every standard cell on
its clock tree, SRAMs left out.

.. list-table:: Clock gates of the RTL, open share and power below them
   :header-rows: 1

   * - Gate
     - Cells
     - Open, steady
     - Open, whole run
     - Open, parked
     - Power, whole run (mW)
     - Power, parked (mW)
   * - ``g_gate[0]``, engine 0
     - 1,023
     - 95.4%
     - 92.3%
     - 0.0%
     - 0.848
     - 0.001
   * - ``g_gate[1]``, engine 1
     - 1,029
     - 96.8%
     - 93.1%
     - 0.0%
     - 0.844
     - 0.001
   * - ``g_gate[2]``, engine 2
     - 1,018
     - 97.9%
     - 94.3%
     - 0.0%
     - 0.862
     - 0.001
   * - ``g_gate[3]``, engine 3
     - 1,038
     - 99.6%
     - 95.4%
     - 0.0%
     - 0.920
     - 0.001
   * - ``g_gate[4]``, page chain
     - 4,083
     - 100.0%
     - 95.2%
     - 0.0%
     - 3.328
     - 0.004
   * - ``g_gate[5]``, wheel
     - 528
     - 7.5%
     - 12.4%
     - 3.9%
     - 0.074
     - 0.025

4.4 Hold buffers
----------------

The hold buffers draw 1.5% of the standard-cell power at full load and
nothing measurable when parked. The table below gives them by class.

.. list-table:: Hold buffers by class in mW
   :header-rows: 1

   * - Class
     - Buffers
     - Steady workload
     - Whole run (sign-off)
     - Parked
   * - Ports and resets
     - 591
     - 0.114
     - 0.098
     - 0.000
   * - Scan shift paths
     - 591
     - 0.027
     - 0.024
     - 0.000
   * - SRAM macro inputs
     - 310
     - 0.052
     - 0.046
     - 0.000
   * - Across clock gates
     - 185
     - 0.024
     - 0.024
     - 0.000
   * - Across leaves of one gate
     - 1
     - 0.000
     - 0.000
     - 0.000

4.5 First idle window
---------------------

The first idle window was split in a run of its own
(``--windows idle``). It gives the idle check's 1.726 mW and differs
from the parked window by 0.026 mW, as the table below shows. The clock
tree, the gates and the ungated flops toggle as in the parked window,
and the unknown nets are data nets whose toggles would add little.

.. list-table:: First idle window against the parked window, mW
   :header-rows: 1

   * - Class
     - First idle
     - Parked
   * - Clock buffers
     - 0.890
     - 0.890
   * - Clock gates
     - 0.065
     - 0.065
   * - Gated flops
     - 0.175
     - 0.182
   * - Ungated flops
     - 0.554
     - 0.562
   * - Hold buffers and data-path logic
     - 0.043
     - 0.052
   * - Standard cells
     - 1.726
     - 1.752

5. Where the power is
=====================

5.1 Full load
-------------

In sign-off's window the page-chain unit draws 4.90 of the 12.89 mW
(38%) and the four engines 5.06 mW together. The RTL gates of these
units are open in 92% to 95% of the cycles over the whole run, so coarse
gating saves little at full load. Inside them 1,891 flops have no
synthesis gate of their own and draw 1.90 mW. Of these, 884 are the
page-chain walk table (0.92 mW), whose ``conn``, ``head``, ``tail`` and
``seq`` registers take their next state in every cycle, and whose
``release_held`` registers load on 12-bit enables, narrower than the 16
bits that synthesis gates at the part's setting. The engines' decode
registers ``d_payload``, ``d_conn`` and ``d_now`` (360 flops, 0.44 mW
over the four engines) load only on ``grant`` in the RTL but sit
directly under the RTL gate.

Clock buffers draw 3.62 mW (28%), 3.04 mW of it at levels 4 to 6, and
data-path logic 3.64 mW, of which the page-chain unit holds 1.53 mW and
the engines 1.55 mW. Among the synthesis-gated groups the largest are
ingress's ``tx_head`` registers, open in 85% of the cycles, its
``tx_skid`` registers at 62%, and the read address registers of the
page-link banks at 62%. The ungated flops draw 0.57 mW
in every window, the six 32-bit statistics counters 0.24 mW of it,
because each adds its increment, mostly zero, in every cycle. The hold
buffers draw 0.19 mW, half of it in the 591 port and reset buffers.

5.2 Parked
----------

Parked, 1.752 mW remain, of which 0.890 mW is clock tree and 0.562 mW
ungated flops. The engine and page-chain gates stay closed and the wheel
gate opens in 3.9% of the cycles, so those units draw 0.07 mW together,
half of it leakage. What stays clocked is listed below.

* The trunk above the units (0.444 mW in ``top``) and the buffers ahead
  of the six RTL gates (0.072 mW) run in every cycle whatever the units
  do.
* Ingress draws 0.605 mW. Its branch of the tree runs in every cycle
  (0.305 mW), and eight of its synthesis gates are open in every parked
  cycle, those of ``tx_head`` (5 gates, 74 flops) and ``ack_head`` (3
  gates, 45 flops). Egress's two gates of ``rtx_data`` (28 flops) are
  open too. These ten groups draw 0.275 mW with their gates and leaves
  although no event arrives. The RTL loads an empty head or output
  register in every cycle (``if (!tx_head_valid || tx_pop)``), so its
  enable stays high while the queue is empty.
* The counters' 192 bits draw 0.218 mW and the counter crossing's
  response and the configuration crossing's destination registers 0.060
  mW. The tick counter, the refetch-done and release skids, the
  initialization address and the pclk registers make up the rest of the
  ungated 0.562 mW.

The 0.35 mW that the 1.40 mW target asks for is thus within reach of
the counters, the ten open ingress and egress groups and the ungated
crossing registers, about 0.55 mW together. The trunk's 0.44 mW stays
whatever the units do, unless the tree above the units is made smaller.

6. Commands
===========

The split ran once on the recorded run's files, on 4 threads, in 30
minutes, of which 29 were simulation. The command was the one that
``make metal-report-power-split`` runs, with the recorded run's build
folder in place of ``build``::

    python3 scripts/report_power_split.py --netlist build/metal/layout/final.v \
        --design build/metal/layout/final.def --spef build/metal/layout/final.spef \
        --bench build/metal/src/tb/models/fakeram_256x128.v build/metal/src/tb/models/fakeram_256x64.v \
                build/metal/src/tb/models/fakeram7_2048x39.v build/metal/src/tb/quirpon_rts_tb.sv \
        --bench-top quirpon_rts_tb --work build/metal/checks/power_split --threads 4

The first idle window ran the same command with ``--windows idle`` and
another work folder, in 109 s. The runs printed the match of each window
with the analysis's groups::

    workload: instances 13.9003 mW in cells and 16.3440 mW in macros, analysis groups 13.9003 and 16.3440 mW: match
    signoff: instances 12.8902 mW in cells and 16.2249 mW in macros, analysis groups 12.8902 and 16.2249 mW: match
    parked: instances 1.7517 mW in cells and 1.6669 mW in macros, analysis groups 1.7517 and 1.6669 mW: match
    idle: instances 1.7264 mW in cells and 1.6690 mW in macros, analysis groups 1.7264 and 1.6690 mW: match

The steps of section 1.1 ran ``scripts/instance_power.tcl`` through the
analysis wrapper on the split's pin activity of the whole run, with
``POWER_PROPAGATED=1`` for the propagated clocks and ``POWER_SPEF`` set
to sign-off's extraction. The Liberty, constraint and activity steps
used a working script, not kept, that reads sign-off's libraries, its
port constraints and its pin activity file in place of the project's.

7. Not checked
==============

Sign-off was not run again, and its figures are those of the recorded
report. Neither report counts glitches, since both simulate without
delays. The 1,778 pins of the SRAMs' bus ports get no activity in the
idle check, whose netlist reader keeps a bus concatenation as one name,
and the split inherits that. It moves no standard-cell power, because
the nets behind those pins are annotated at their drivers, but the
SRAMs' output switching (0.14 mW in sign-off) is missing from the idle
check's SRAM group. The units of cells without hierarchy follow their
loads, and the choice of ``top`` for shared cells was not checked cell
by cell. It holds 0.50 mW, 0.44 mW of it the clock trunk. The hold
classes come from the class report, which times on placement estimates.
The low-power revision was not split, and the make targets were not
run on a build of their own.
