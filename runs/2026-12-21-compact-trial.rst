======================================
Compact derivative, trial at placement
======================================

The compact derivative was synthesized, scanned and placed from the
metal revision's RTL at 1.111 ns in the NIC's slot (die 151.740 by
193.050 um), with scan flops, clock gates, 5% OCV and the 30 ps setup
uncertainty in. Three floorplans that take the 9.882 um of width from
different places were placed and globally routed beside the part's
placement, and judged on the placed utilization of the free core, the
channels' density, the global route's overflow and tightest window, the
worst setup paths by class and the wire length. The sources were those
of commit fffc25e with the trial floorplans selected by
``COMPACT_VARIANT``, each in a build folder of its own::

    make compact-place COMPACT_DIR=build/trial-halos COMPACT_VARIANT=halos
    make compact-place COMPACT_DIR=build/trial-margins COMPACT_VARIANT=margins
    make compact-place COMPACT_DIR=build/trial-channels COMPACT_VARIANT=channels
    make compact-report-path-classes COMPACT_DIR=build/trial-margins COMPACT_VARIANT=margins

The part's figures are those of the base placement in release 2.0's
recorded run at 319894a, which the ECO and metal revisions keep.

1. Synthesis
============

Synthesis of the metal revision's sources at 1.111 ns gave 36,015 cells,
10,209 of them registers, in 20,636 um2, the same netlist as the metal
revision's. With scan flops and the ``scan_en`` tree the floorplan stage
counts 6,427 um2::

    Note: [FLOW-040] 36015 cells, 10209 of them registers, area 20635.8; the clock of 1111 ps is met with 1 ps to spare

2. Floorplans
=============

The three floorplans and the part are compared in the table below. Each
compact floorplan has a core of 188.73 um height and the part's macro
columns. Halos and margins halved takes 5.40 um from the five halos and
2.16 um from the margins; margins halved with narrower channels keeps
the halos and takes 7.72 um from the channels; channels alone keeps the
halos and margins and takes all of it from the channels. The channels
are narrowed in proportion to the cell area that each held in the part.

.. list-table:: Trial floorplans at placement and global route
   :header-rows: 1

   * - Figure
     - Part
     - Halos and margins halved
     - Margins halved, channels narrowed (taken)
     - Channels alone
   * - Core width (um)
     - 157.302
     - 149.580
     - 149.580
     - 147.420
   * - Channels west, engine, page-chain (um)
     - 18.04, 13.81, 23.42
     - 17.28, 13.23, 22.44
     - 15.61, 11.86, 20.10
     - 14.90, 11.34, 19.17
   * - Free core (um2)
     - 12,352
     - 11,813
     - 10,894
     - 10,487
   * - Start, placed utilization of the free core
     - 52.0%, 54.8%
     - 54.5%, 57.5%
     - 59.1%, 62.1%
     - 61.5%, 64.8%
   * - Cell density in the channels over the columns
     - 57%, 53%, 54%
     - 60%, 54%, 55%
     - 64%, 59%, 59%
     - 67%, 61%, 61%
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Tightest window, and where
     - 115%, row above the wheel column
     - 120%, west face of the 256x128 column between its two macros
     - 114%, row above the wheel column
     - 115%, row above the wheel column
   * - Die above 100%
     - 1.1%
     - 2.2%
     - 1.0%
     - 1.1%
   * - Wire length on global routes (mm)
     - 543.8
     - 542.3
     - 519.0
     - 524.7
   * - Worst setup slack, placement and global routes (ps)
     - +102.0, +66.0
     - +48.2, +34.1
     - +109.3, +85.0
     - +67.3, +47.2

The floorplan with the halos halved was the only one whose tightest
window lay on an SRAM pin face, at (19.4, 96.9) um on the west face of
the 256x128 column, where the two flow-table macros meet and their pins
face the west channel. Halving the halo there halves the room in which
routes turn into the M4 pins, and 2.2% of the die went over 100%. The
placer also spread its cells more widely there, which gave the longest
wires and the least slack of the three. Keeping the halos and narrowing
the channels raised the channels' density from 57% to 64% at most, and
the global routes stayed as open as the part's, with shorter wires,
since the columns sit closer. Channels alone, the case that the design
review expected to overflow (W1), did not overflow either, but it packs
the most cells into the narrowest channels and took 38 ps less slack
than the taken floorplan.

The floorplan with the margins halved and the channels narrowed was
taken for the best slack, the least wire and the tightest window away
from the SRAM faces. Its start of 59.1% and its band of 57% to 67% were
then written into the specification (section 15.3). The trial ran with
a band of 52% to 62%, set for the halved halos, and the floorplan check
failed the other two floorplans on it (62.1% and 64.8%), as the design
review expected for a band that belongs to another outline (W3)::

    FAIL  utilization    64.8% of 10487 um2 of the fixed core free of macros and halos (target 54%, accepted 52-62%)

3. Worst paths by class
=======================

``make compact-report-path-classes`` read the 3,000 worst ``clk``
endpoints on global routes of each placed database. The five worst
classes of each floorplan are listed below with their worst slack in ps.

.. list-table:: Worst setup classes on global routes
   :header-rows: 1

   * - Part
     - Halos and margins halved
     - Margins halved, channels narrowed (taken)
     - Channels alone
   * - page-chain link bank address, +66.0
     - control to wheel hold register, +34.1
     - counters, +85.0
     - page-chain walk table, +47.2
   * - page-chain registers, +110.6
     - page-chain registers, +42.3
     - page-chain link bank address, +119.3
     - counters, +72.2
   * - wheel bank write data, +116.0
     - bank 3 registers, +47.2
     - wheel bank write data, +127.2
     - bank 2 registers, +79.2
   * - wheel registers, +123.0
     - bank 0 registers, +48.3
     - bank 2 registers, +128.3
     - page-chain link bank address, +100.8
   * - bank 3 SRAM address, +141.3
     - wheel to bank 0 registers, +49.8
     - bank 3 to wheel registers, +131.7
     - wheel bank write data, +107.5

No class asked for an RTL change. The counter increment of the taken
floorplan, 33 levels with 15 ps of wire, is logic-bound, as in the part.

4. Pins and spare cells
=======================

The trial placed the pins from the part's pin list with the first
mapping of the south pins, scaled about the die's origin onto adjacent
M5 tracks. The second reading of the plan then found that this put
chain 7's scan pins in chain 6's eighth (W9), so the final floorplan
maps the pins from the part's core span and keeps them two tracks
apart. With that mapping the taken floorplan placed at 62.5% and read
+62.9 ps on global routes, a tightest window of 116% in the row above
the wheel column, 0.8% of the die above 100% and 524.2 mm of wire. The
pins land on the die edge and no window at the edge came near the
tightest. Pin access is read again by the detailed router in the full
pass.

The spare stage with six by five windows of 24.93 by 37.8 um placed 21
clusters (483 cells), because the sixth window column lies on the east
page-link column (W5, W6). Six by six windows of 24.93 by 31.46 um gave
24 clusters of 552 cells, the largest distance from a register to a
cluster 26.8 um, under the 30 um rule::

    Spares: 24 clusters, 552 cells, 1.35% of 40789 placed logic cells

5. Pictures
===========

The placements of the three floorplans are shown below, halos and
margins halved, the taken floorplan and channels alone from left to
right. The picture was joined from the placement pictures that
``make compact-place`` writes, with ImageMagick's ``montage`` and
``convert -colors 64``.

.. image:: ../doc/images/quirpon_rts_compact_trial.png
   :alt: Placements of the three trial floorplans of the compact derivative

6. Not checked
==============

Pin access at the die edge and on the SRAM faces was read only from the
global routes' windows, which do not model the pin shapes. The trial's
global routes ran before the clock tree, so hold buffers and clock
buffers were not in them.
