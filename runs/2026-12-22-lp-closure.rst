=====================================
Low-power revision: steps and closure
=====================================

The low-power revision ``quirpon_rts_lp`` (specification, section 16)
was taken from the metal revision's sources to a routed layout in three
steps, each judged by sign-off's power on the routed database, with tree
trials beside them. Its full pass at 53fa5c2 gives 10.61 mW of standard
cells on sign-off's window against the metal revision's 12.62 mW
(-15.9%), idle power of 1.003 and 0.982 mW against 1.752 and 1.726 mW,
and every sign-off and project check passed but one target: the mean
``clk`` insertion delay at SS is 12.2 ps above the metal revision's
against a bound of 10 ps. Sign-off's ``record`` check fails until a
recorded run adds the revision's rows.

1. Steps
========

Each row is a full layout of the revision, from its own synthesis to the
routed database, judged by ``signoff run signoff/quirpon_rts_lp.toml
--only power,clocks,slack`` with its own output folder. The metal
revision's figures are those of release 2.1's recorded run at 80f0ba5.

.. list-table:: Standard-cell power on sign-off's window (mW), insertion delay and slack
   :header-rows: 1

   * - Layout
     - Change
     - Cells
     - Clock
     - Sequential
     - Combinational
     - Mean ``clk`` at SS, TT, FF (ps)
     - Setup SS, hold FF (ps)
   * - Metal revision
     - none
     - 12.616
     - 3.900
     - 4.949
     - 3.768
     - 327.0, 239.7, 189.7
     - +23.1, +10.8
   * - Step 1
     - power patch, synthesis gates 8 to 16 bits
     - 11.475
     - 3.745
     - 3.772
     - 3.958
     - 327.2, 239.2, 189.0
     - +89.9, +10.7
   * - Step 2
     - request gates need a pending source, macro taps three levels up
     - 11.192
     - 3.669
     - 3.749
     - 3.774
     - 335.1, 244.5, 192.7
     - +43.2, +13.4
   * - Trial
     - step 2 with the leaves aimed at 42 ps (``LP_VARIANT=leaves-42``)
     - 11.226
     - 3.589
     - 3.750
     - 3.887
     - 342.9, 251.0, 198.7
     - +46.4, +14.2
   * - Step 3
     - step 2 with up to 64 bits behind one synthesis gate
     - 10.534
     - 2.796
     - 3.850
     - 3.887
     - 332.4, 243.2, 192.1
     - +61.1, +13.6

Step 1 cut the sequential group by 1.18 mW, as the flops that had been
clocked on nearly every edge under open coarse gates got gates of their
own, but added 1,316 hold buffers, most of them on SRAM inputs (1,064
against 310), where the macro clocks of three engine SRAMs and wheel
SRAM 0 now came 2 to 56 ps after their writing registers at FF. Step 2
closed the request gates unless a source is pending and hung the macro
taps one level higher, which took the SRAM class to 326 buffers and the
combinational group back to the metal revision's, and moved the mean
insertion delay at SS up by 8.1 ps.

The power split of step 2 showed that the 189 distinct enables of
synthesis came as 607 gates of at most 16 bits, since a set larger than
the bound is cut into gates that share one enable. Every gate is a
clock sink of its own, with a feed from the tree and a leaf below it.
With up to 64 bits behind a gate, step 3 has 259 gates for 8,410 gated
bits, the clock group falls by 0.87 mW and the insertion delay comes
back to within 5.4 ps. A wider gate moves its enable's timing point up
the tree, and 120 more bits kept a multiplexer for a late enable (775
against 655), which costs a little in the sequential group.

The leaf trials changed only the tree's slew aim. At 55 ps on the first
patch (``LP_VARIANT=slow-leaves``) the estimate on global routes fell
by 0.32 mW, but the tree's latency rose from 330 to 355 ps at its least
and from 355 to 401 ps at its greatest, past the bound of 10 ps on the
mean. At 42 ps on step 2 the mean rose by 7.8 ps at SS, to 15.9 ps over
the metal revision's, and the standard cells did not fall. Neither is
used.

2. Estimates on global routes
=============================

The idle-power check was run on the netlist of the saved global-route
stage (``make lp-stage-idle-power``), with parasitics estimated from
placement and ideal clocks, to judge the first step before routing.
The reference is the metal revision's sources through the same flow
(``LP_PATCH_NUMBERS="0001 0002 0003 0004" LP_GATING_MIN_BITS=16
LP_GATING_MAX_BITS=`` in a build folder of its own).

.. list-table:: Standard cells on global routes (mW, estimate)
   :header-rows: 1

   * - Layout
     - Steady workload
     - Parked
     - First idle window
   * - Metal sources, same flow
     - 13.19
     - 1.586
     - 1.561
   * - Step 1
     - 11.88
     - 1.076
     - 1.056
   * - Step 1, leaves at 55 ps
     - 11.56
     - 0.895
     - 0.875

The first patch's prediction was about -1.2 mW at full load and
-0.36 mW parked (specification, section 16.4). On global routes it gave
-1.31 mW (-9.9%) and -0.51 mW (-32%), and the routed layout -1.14 mW on
sign-off's window. The parked saving is larger than predicted because a
closed gate also stops the tree's leaves behind it.

3. Full pass
============

The last step was built again from its sources after the counters and
chain outputs behind their fine gates became registers of their generate
blocks, because sign-off's RTL check read the arrays written from
several blocks as a memory and failed (``$mem_v2``). That rebuild, with
the settings of commit 53fa5c2, is the full pass below. The whole
sign-off run ended with::

  SIGNOFF FAIL quirpon_rts_lp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  error run: runs/signoff.csv has no row for quirpon_rts_lp: run once with --record, and commit it

``make lp-check-power-targets`` against the metal revision's report of
release 2.1's recorded run printed::

  standard cells 10.606 mW against 12.616 mW (-15.9%), bound 11.1 mW: PASS
  SRAM figure 54.379 mW against 54.364 mW (reported, no target)
  clk mean insertion at SS 339.2 ps against 327.0 ps (+12.2 ps, within 10): FAIL
  clk mean insertion at TT 247.9 ps against 239.7 ps (+8.3 ps, within 10): PASS
  clk mean insertion at FF 195.7 ps against 189.7 ps (+6.0 ps, within 10): PASS

The project's checks (``make lp-all-checks``) and the hand-off views
gave the figures below.

.. list-table:: Full pass against the metal revision
   :header-rows: 1

   * - Figure
     - Low-power revision
     - Metal revision
   * - Standard cells, sign-off's window (clock, sequential, combinational)
     - 10.606 mW (2.825, 3.835, 3.946)
     - 12.616 mW (3.900, 4.949, 3.768)
   * - SRAM figure
     - 54.379 mW
     - 54.364 mW
   * - Total power (goal at most 65.50 mW)
     - 64.985 mW
     - 66.981 mW
   * - Standard cells, steady workload window (idle-power check)
     - 11.798 mW
     - 13.900 mW
   * - Parked and first idle windows (bound 1.40 mW each)
     - 1.003 and 0.982 mW (8.5% and 8.3%)
     - 1.752 and 1.726 mW (12.6% and 12.4%)
   * - Mean ``clk`` insertion at SS, TT and FF
     - 339.2, 247.9, 195.7 ps
     - 327.0, 239.7, 189.7 ps
   * - Setup at SS, hold at FF
     - +73.9, +11.8 ps
     - +23.1, +10.8 ps
   * - Clock gates, clock buffers (clock-tree check)
     - 279, 1,380
     - 542, 1,245
   * - Hold buffers (scan, SRAM, gates, ports)
     - 2,409 (1,000, 160, 509, 739)
     - 1,678 (591, 310, 185, 591)
   * - SLVT share
     - 4.5% of 44,796 cells
     - 4.4%
   * - Static IR drop, VDD and VSS
     - 1.19% (8.31 mV), 0.65% (4.56 mV)
     - 0.95% (6.63 mV), 0.91% (6.34 mV)
   * - Utilization of the free core, placed and routed
     - 54.3%, 58.4%
     - 53.4%, 57.7%

Scan shift through the nine chains (1,254 or 1,255 flops, and 156 on
``pclk``), the four-state run, the Vt mix, the clock-tree check, the
ACK commit (6 cycles, and a bound of 5 failed 10 cases as it must), the
floorplan check and the spare report (552 cells in 24 clusters, none
used) passed. The drop-in check passed against the metal revision's
abstract (outline, 288 pins, layers, 322 shapes), and the port trace
compare gave the metal revision's values on every port in all 12 bench
tests (2,961,395 cycles).

The VDD drop is the largest of the configurations that may take the
part's place, at the east end of the same engine-channel rails as the
base's worst point (run record of the static IR drop maps), under the
level-0 clock buffer of a coarse gate's branch (``clkbuf_0__11057_``).
It is a local weakness of the part's grid, which the revision keeps.

4. Insertion delay
==================

The mean at SS came out 12.2 ps above the metal revision's, while the
trunk to the coarse gates kept its delay within 7 ps at each gate. Per
unit (``make lp-report-clock-units``, late arrival with OCV), the
engines' registers arrive 13.7 ps later than in the metal revision, the
page-chain unit's 12.2 ps, the ingress's 8.9 ps and the wheel's 61.7 ps,
and the mean 13.8 ps later (357.9 against 344.1 ps). The attempts below were each built to routing and
timed, and none brought the mean within 10 ps at SS on the last RTL.

.. list-table:: Attempts on the mean insertion delay at SS
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - Result
   * - Macro taps back at the part's two levels
       (``LP_VARIANT=part-taps``)
     - the wheel's four taps on its coarse gate's output
     - wheel registers 29 ps earlier, engines and page chain unchanged,
       mean about +13 ps by ``make lp-report-clock-units``
   * - Up to 32 and 40 bits behind one synthesis gate
     - a buffer level under wide gates
     - +15.0 and +15.6 ps, 10.69 and 10.57 mW
   * - Leaves aimed at 42 ps
     - slower, smaller leaf drivers
     - +15.9 ps, 11.23 mW
   * - Stronger RTL clock gates (ICGx2, ICGx3), timed on the routed
       database of the part's taps without a new tree (``make
       lp-report-clock-units UNITS_GATE_CELL=ICGx2_ASAP7_75t_R``)
     - the coarse gates' own delay
     - about -3.5 ps on the mean, not built

The same netlist before the RTL check's fix gave +5.4 ps, so the mean
varies by about 7 ps between trees of equal logic. The mean is therefore
listed as a miss with its best figure on the last RTL, +12.2 ps at SS,
+8.3 ps at TT and +6.0 ps at FF, and the integration notes give the
revision's own insertion delay and port timing for a top that holds it.

The power split of the full pass (``make lp-report-power-split``, run
again on its routed netlist) is set against the metal revision's below,
by class, in mW. The split's analysis has ideal clocks and the router's
extraction, so its sign-off window reads 10.83 mW where sign-off reads
10.61 mW, as it read 12.89 against 12.62 mW for the metal revision.

.. list-table:: Power split by class, metal revision against low-power revision (mW)
   :header-rows: 1

   * - Class
     - Sign-off window
     - Steady workload
     - Parked
   * - Clock buffers
     - 3.618, 2.699
     - 3.797, 2.851
     - 0.890, 0.566
   * - Clock gates (RTL and synthesis)
     - 0.370, 0.177
     - 0.391, 0.187
     - 0.065, 0.027
   * - Flops under a gate
     - 4.497, 3.629
     - 4.892, 4.009
     - 0.183, 0.062
   * - Ungated flops
     - 0.571, 0.301
     - 0.575, 0.303
     - 0.562, 0.289
   * - Hold buffers
     - 0.191, 0.233
     - 0.218, 0.279
     - 0.001, 0.001
   * - Data-path logic
     - 3.644, 3.790
     - 4.026, 4.169
     - 0.052, 0.058
   * - Total
     - 12.890, 10.830
     - 13.900, 11.798
     - 1.752, 1.003

The request gates are open 45% to 61% of the steady window, the chain
gates 7%, the EVENTS counter's gate 89% and the RELEASES counter's 21%,
and the other four counters' gates never open. While parked, the trunk
and the ungated flops (the tick counter, the crossings, the APB
registers and the ingress's ready flops and pointers) are most of what
is left.

The hold-cause report (``make lp-report-hold-causes``) with the data-path
table of each class gives the figures below for the full pass. The SRAM
class is small because the macro clocks of engines 0 to 2, the page-link
SRAMs and wheel SRAMs 1 to 3 lead their writing registers by 12 to 45 ps
at FF; engine 3's SRAM (103 of 138 inputs buffered, skew +8.7 ps) and
wheel SRAM 0 (+21.9 ps) still trail theirs. The scan and gate classes
grew with the gates, as scan steps and register paths cross between
gates' leaves.

.. list-table:: Hold buffers by class at FF, full pass (ps)
   :header-rows: 1

   * - Class
     - Paths
     - Buffers
     - Data delay, median
     - Without buffers, median
     - Skew, median
   * - Scan
     - 794
     - 1,000
     - 59.7
     - 41.1
     - 4.8
   * - SRAM inputs
     - 137
     - 160
     - 106.6
     - 83.8
     - 8.8
   * - Between gates
     - 411
     - 509
     - 88.9
     - 64.4
     - 14.6
   * - Ports and resets
     - 303
     - 739
     - 69.4
     - 32.2
     - 7.1

``make lp-equiv`` proved the revision's placed netlist equal to its RTL
(exit 0). It ran at 46e413b, whose layout settings differ from
53fa5c2's only in comments and trial variants.

The routed revision of the full pass, without its wiring, is shown
below (``make lp-overview-picture``).

.. image:: ../doc/images/quirpon_rts_lp_overview.png
   :width: 480
   :alt: Routed low-power revision without its wiring: the ten SRAMs, the
         three logic channels coloured by unit and the pins by edge

5. Not checked
==============

The revision's RTL is not proved equal to the metal revision's. The
equivalence job of ``make equiv``, run by hand on the metal revision's
synthesized netlist of release 2.1's recorded run against the revision's
RTL, with both clocks and with ``scan_en`` and ``scan_mode`` held at 0,
ended with no answer (exit 2) after 838 s of its 900 s, having found no
relation between the registers. The ingress heads hold other values than
the metal revision's while empty, which no output sees, and the port
trace compare stands in over the bench. The SRAM power is the
specification's estimate, and the gated flops' saving assumes sign-off's
activity, which has no glitches. The mean insertion delay at SS misses
its bound (section 4), and sign-off's ``record`` check waits for the
recorded run of release 2.2. CI's time on an idle machine was not
measured in this record; the README gives it (11 minutes at 21f5ac5).
