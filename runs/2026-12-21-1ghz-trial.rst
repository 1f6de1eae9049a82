=====================================
1 GHz speed grade, trial at placement
=====================================

The first run of the speed grade synthesized, scanned and placed the
metal revision's RTL as it is, with ``clk`` at 1.000 ns, scan flops,
clock gates, 5% OCV and the 30 ps setup uncertainty in. Its layout then
went on through the tree and routing to a whole sign-off, to see every
class of miss once before anything was changed. The sources were those
of commit 40a27b0, whose scan reorder fix the tree stage of this run
needed (section 4), and the pins were placed by the pin placer.

1. Synthesis and placement
==========================

Synthesis at 1.000 ns gave 36,110 cells, 10,209 of them registers, in
20,652 um2, against 36,005 cells for the metal revision at 1.111 ns. Its
own estimate met the clock with 8 ps to spare, and 6.8% of the cells
were SLVT::

    Note: [FLOW-040] 36110 cells, 10209 of them registers, area 20652.1; the clock of 1000 ps is met with 8 ps to spare

Placement filled 54.9% of the core free of macros and halos, inside the
band of 50% to 60%. Repair after stitching took the worst slack on
placement wires from -321.8 ps (unbuffered nets, before any sizing) to
+29.4 ps, mostly by threshold swaps (9,144 of its 12,720 resized cells),
and left 9.8% of the cells SLVT. On global routes the worst slack was
+1.3 ps, within the 5% of the period that the plan allows before routing.

2. Worst paths by class
=======================

``scripts/report_path_classes.py`` (``make grade-report-path-classes``)
read the 3,000 worst ``clk`` endpoints on global routes of the placed
database, which reached +157.5 ps. The classes below hold every endpoint
within 110 ps, with the worst path of each.

.. list-table:: Worst setup paths by class on global routes, trial
   :header-rows: 1

   * - Start unit
     - End unit
     - Kind
     - Endpoints
     - Under 50 ps
     - Worst (ps)
     - Levels
     - Cell (ps)
     - Wire (ps)
   * - page chain
     - page chain
     - link bank address
     - 104
     - 15
     - +1.3
     - 17
     - 813
     - 17
   * - page chain
     - page chain
     - register
     - 409
     - 2
     - +41.6
     - 22
     - 797
     - 10
   * - wheel
     - wheel
     - wheel SRAM data
     - 261
     - 1
     - +49.8
     - 19
     - 717
     - 49
   * - wheel
     - bank 2
     - register (``check`` to ``d_payload``)
     - 53
     - 0
     - +73.2
     - 18
     - 753
     - 35
   * - bank 3
     - bank 3
     - register (bypass to ``d_payload``)
     - 74
     - 0
     - +80.6
     - 18
     - 725
     - 24
   * - counters
     - counters
     - register
     - 10
     - 0
     - +99.8
     - 28
     - 760
     - 19
   * - port ``scan_en``
     - every unit
     - port in (shift enable tree)
     - 1,952
     - 0
     - +108.5
     - 13
     - 302
     - 67

The worst class runs from the walk table's head registers through the
page-chain arbiter into the address of link bank 1, 17 levels with 17 ps
of wire. It holds more logic than wire, so no floorplan change would
move it by more than its wire. The ACK read pointer into an engine's
SRAM address, the worst class of the 900 MHz revisions, had no endpoint
among the 3,000, because synthesis and repair at 1.000 ns built that
cone for the shorter period. No class asked for an RTL change at
placement.

Global routing ended without overflow after two extra rounds. Its
tightest window was 115% of what detailed routing can fill, at
(43.3, 183.5) um in the north of the west channel, and 0.7% of the die
lay above 100%. The placement picture shows the three channels filled
evenly and the channel mouths kept clear by their density caps.

3. Full pass of the trial
=========================

The tree and routing were run on the trial's placement as it stood. The
flow reported +38.0 ps of setup at SS and +13.6 ps of hold at FF after
routing, and a whole sign-off run on that layout (32 minutes beside
other work) gave the figures below.

.. list-table:: Sign-off of the trial layout
   :header-rows: 1

   * - Figure
     - Trial, 1 GHz
     - Metal revision, 900 MHz (release 1.1)
   * - Setup slack at SS, ``func``
     - +47.7 ps
     - +23.1 ps
   * - Hold slack at FF
     - +13.9 ps
     - +10.8 ps
   * - Port skew
     - 18.7 ps
     - 21.3 ps
   * - Clock skew
     - 36.8 ps
     - 40.9 ps
   * - Mean clock arrival at SS and FF
     - 329.5 and 190.6 ps
     - 327.0 and 189.7 ps
   * - Placed cells
     - 45,046
     - 44,331
   * - Leakage, typical corner
     - 1.34 mW
     - 1.33 mW
   * - Events per cycle, 1:1 workload
     - 1.027
     - 1.027

::

    FAIL  sdc          22 of 23 items passed, 1911 s
            fail limits/scan: set_max_delay: 1.1 (at most 1)
    SIGNOFF FAIL quirpon_rts_1ghz (not signed off): 27 passed; failed: sdc, record

Every other check passed, DRC, LVS, IR drop, electrical, bench, mutants
and coverage included. The record check had no row for the grade yet.

4. Faults found and fixed
=========================

* The scan-mode constraints kept the part's crossing bound of 1.1 ns,
  over the grade's limit of one ``clk`` period. The part's scan file now
  takes ``crossing_bound`` as its functional file does, and the grade's
  sets 1.0 ns (commit 2d87e6e).
* The hand-off abstract failed the drop-in check on the shapes of 276 of
  its pins, since the pin placer moves pins with the netlist. The grade's
  floorplan now copies every pin box from the pin list that the part's
  floorplan writes (commit 05de9b1).
* The tree stage stopped when the chain reorder met an inverter pair
  that repair had put on a flop's QN net. The reorder follows such pairs
  now (commit 40a27b0).
* The grade's scan-shift and four-state checks found no SRAM model,
  because they looked for the models under the grade's source copy. They
  now take the unpatched models, as the metal revision's do (commit
  ef7864a).

5. Not checked
==============

The project's checks were not run on the trial layout, whose pins were
not the part's. Idle power was not measured on it. The ACK commit and
throughput figures come from the RTL bench and do not depend on the
layout.
