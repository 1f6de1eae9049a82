==================================
Compact derivative, full pass
==================================

The compact derivative was laid out in full in the floorplan that the
trial chose (margins halved, halos kept, channels narrowed in proportion
to their placed area), with the final pin mapping of the specification's
section 15.4: tree, routing, GDS, the sign-off command in both modes and
every project check. The first whole sign-off failed on two slews of the
``scan_mode`` tree. The fix went into the tree's buffers, and the second
layout passed every check. Its figures were then reproduced by the
recorded run of release 2.1, whose compact layout came out with a final
DEF byte-identical to the second layout's.

1. First full pass
==================

The first layout, on the sources of commit 63b7f34 in the working tree,
routed without violations and read +49.4 ps of setup at SS and +14.2 ps
of hold at FF after extraction. A whole sign-off run failed the
``electrical`` check and the ``record`` check, and passed the 27 others::

    fail slew/func/SS: 2 pins over; worst scan_mode_buffer_1_9/A 0.3285 ns (at most 0.32), scan_mode_buffer_1_8/A 0.3279 ns (at most 0.32)
    error run: runs/signoff.csv has no row for quirpon_rts_compact: run once with --record, and commit it
    SIGNOFF FAIL quirpon_rts_compact (not signed off): 27 passed; failed: electrical, record

The record check fails on any configuration that has no recorded row,
and the recorded run writes it. The slews lie on the tree that
stitching builds for ``scan_mode``, which case analysis holds constant
in both modes, so design repair leaves it alone. In the narrower core
the net ``scan_mode_2_1`` of its second level reaches eight buffers from
(3.9, 136.9) to (127.5, 169.8) um, 123 um across, and its BUFx4 driver
gave the two far western pins 0.328 ns. The levels of that tree above
its leaves now take ``scan_mode_upper_buffer``, which the compact sets
to BUFx8 and the part keeps at its BUFx4 (commit b57f15a).

2. Second full pass
===================

The second layout routed without violations and read +66.8 ps of setup
and +14.6 ps of hold after extraction. The ``electrical`` and ``slack``
checks then passed on their own (``--only electrical,slack`` with an
output folder of its own), and every project check passed on the routed
netlist. The whole sign-off of the compact ran in the recorded run of
release 2.1 (section 4).

.. list-table:: Project checks on the routed compact
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - PASS, nine chains, 1,539 shift cycles at 10 ns, every scan flop on a chain
   * - Four-state reset
     - PASS, RTL and netlist
   * - Vt mix
     - PASS, SLVT 9.1% of 44,677 cells (limit 28%)
   * - Idle power, both windows
     - PASS, parked window 1.723 mW, 12.37% of 13.932 mW (limit 15%), and
       under the 2.085 mW bound of 15% of the metal revision's full load
   * - Clock tree
     - PASS, ``clk`` 10,055 sinks from 251.5 to 337.2 ps, mean 315.6 ps
       (metal revision 242.9 to 351.4 ps, mean 331.8 ps), ``pclk`` 164
       sinks from 68.3 to 76.5 ps
   * - ACK commit
     - PASS, 6 cycles at most, bound 6
   * - Floorplan, band 57% to 67%
     - PASS, 62.4% of the free core after placement; channels 64.6%,
       58.9% and 59.0%; scan pins below their eighths
   * - Spare cells
     - PASS, 552 cells in 24 clusters, none used
   * - Pin check against the part (``make check-slot-pins``)
     - PASS, 288 pins and 322 shapes, west pins in place, east pins moved
       9.882 um, south pins in the part's order, 151.74 by 193.05 um

3. Hold buffers
===============

The compact's 1,854 hold buffers are set against the metal revision's
1,678 below by class, with the causes that ``make report-hold-causes``
gives (run record of hold buffers by cause).

.. list-table:: Hold buffers by class, compact against metal revision
   :header-rows: 1

   * - Class
     - Metal
     - Compact
   * - Scan shift paths (scan_in to first flop, shift steps)
     - 591 (33, 558)
     - 680 (26, 654)
   * - SRAM inputs
     - 310
     - 569
   * - Flop to flop across clock gates or leaves
     - 186
     - 199
   * - Ports and resets (data ports, APB, resets, ``scan_en``)
     - 591 (546, 32, 11, 2)
     - 406 (382, 18, 6, 0)
   * - Total
     - 1,678
     - 1,854

The port class fell by 185 buffers, as the cause report expected from a
smaller tree: the mean ``clk`` arrival at FF without derates fell from
191.5 to 183.5 ps, and the data ports' capture flops now lie a median
2.3 ps under the mean where the metal revision's lay 9.9 ps above it.
The SRAM inputs rose by 259. Their hold time of 50 ps and the OCV are
the same, and the median skew from the writing register to the macro
clock pin fell from 19.7 to 7.0 ps, so the rise is not in the clock. The
narrower channels put the writing registers nearer the SRAM pins, which
leaves less data delay on those paths; the report does not measure the
data delay, so this reading was not checked. The buffers take about
1.4% of the free core.

4. Recorded run
===============

The recorded run of release 2.1 (``make signoff SIGNOFF_ARGS=--record``
on a clean clone of 80f0ba5) rebuilt the compact with the other four
configurations and ended its sign-off with::

    SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The compact's figures are set against the metal revision's below. The
metal revision's are those of the same run, which equal release 2.0's.

.. list-table:: Compact against the metal revision, recorded run of release 2.1
   :header-rows: 1

   * - Figure
     - Metal revision
     - Compact
   * - Die
     - 161.622 x 193.05 um, 31,201 um2
     - 151.740 x 193.05 um, 29,293 um2 (-6.1%)
   * - Standard-cell area, placed cells
     - 7,250 um2, 44,331
     - 7,278 um2, 44,677
   * - Wire length
     - 458.2 mm
     - 436.5 mm (-4.7%)
   * - Setup, SS, 1.111 ns
     - +23.1 ps
     - +66.7 ps
   * - Hold, FF
     - +10.8 ps
     - +13.8 ps
   * - Scan shift setup, SS
     - +844.0 ps
     - +802.0 ps
   * - Port skew, clock skew at SS
     - 21.5 ps, 41.2 ps
     - 23.7 ps, 44.0 ps
   * - Mean ``clk`` arrival, SS and FF
     - 327.0 ps, 189.7 ps
     - 311.7 ps, 180.0 ps
   * - Total power, workload at TT
     - 66.98 mW
     - 67.02 mW
   * - Standard-cell power, leakage
     - 12.62 mW, 1.33 mW
     - 12.64 mW, 1.36 mW
   * - Idle power, parked window
     - 1.752 mW (12.6%)
     - 1.723 mW (12.4%), bound 2.085 mW
   * - Static IR drop, VDD and VSS
     - 0.95%, 0.91%
     - 0.63%, 0.52%
   * - Hold buffers
     - 1,678
     - 1,854
   * - SLVT share
     - 4.4%
     - 9.1%
   * - Utilization of the free core, placed and routed
     - 54.8%, 58.6%
     - 62.4%, 66.8%

The compact is 6.1% smaller with 4.7% less wire and more setup slack
than the metal revision, which carries the ECO's cells on the base's
placement. Its repair swapped more cells to SLVT (9.1% against 4.4%),
which added 0.03 mW of leakage, and the idle power stayed 0.36 mW under
its bound. Its static drop is lower on both rails, and the cause was
not analysed.

.. image:: ../doc/images/quirpon_rts_compact_overview.png
   :width: 480
   :alt: Routed compact derivative without its wiring: the ten SRAMs, the
         three narrower channels coloured by unit and the pins by edge

5. Not checked
==============

The SRAM paths are timed on typical-only views with a 10% derate, as for
every configuration. Detailed routing of the other two trial floorplans
was not run.
