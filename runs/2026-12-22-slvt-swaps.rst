====================================
SLVT cells of the compact derivative
====================================

The routed compact holds 4,054 SLVT cells, 9.1% of its 44,677 standard
cells, against 1,968 (4.4%) in the metal revision, and it has +66.8 ps
of setup slack at SS after extraction (+66.7 ps in sign-off). The SLVT cells were added by the
repairs of the clock-tree and global-route stages, which in the base
layout gave SLVT cells back. A trial on a copy of the routed database
returned 3,275 of them to RVT or LVT while keeping 20 ps of setup slack.
Hold at FF stayed at +14.6 ps, and the standard cells' leakage at TT
fell from 60.3 to 27.4 uW. No flow file was changed.

The databases, logs and parasitics are those of the recorded run of
release 2.1 at 80f0ba5. The metal revision was built from the base
layout by the ECO and metal stages, so its threshold history is the
base's up to the routed database.

1. Stage that made the swaps
============================

The cells of each stage's database were counted by threshold flavour,
with tap, fill and decap cells left out as the Vt mix check leaves them
out. The Vt mix check on the placed and final netlists gave the same
shares. The table below gives the SLVT cells and their share after each
stage.

.. list-table:: SLVT cells after each stage
   :header-rows: 1

   * - Stage
     - Base and metal revision
     - Compact
   * - Synthesis and scan swap
     - 1,186 (3.3%)
     - 1,593 (4.4%)
   * - Placement and its repair
     - 3,171 (7.8%)
     - 2,965 (7.3%)
   * - Clock tree and its repair
     - 2,497 (5.7%)
     - 3,563 (8.1%)
   * - Global route and its repair
     - 1,447 (3.3%)
     - 4,054 (9.1%)
   * - Detailed route
     - 1,447 (3.3%)
     - 4,054 (9.1%)
   * - ECO and metal stages
     - 1,968 (4.4%)
     - --

The instances were then followed by name from stage to stage. The
table below gives, for each stage, the cells that it swapped to SLVT,
those that it returned from SLVT, and the SLVT cells that it created and
removed.

.. list-table:: Threshold changes by stage, base / compact
   :header-rows: 1

   * - Stage
     - To SLVT
     - From SLVT
     - SLVT created
     - SLVT removed
   * - Placement
     - 1,353 / 1,251
     - 336 / 542
     - 1,126 / 907
     - 158 / 244
   * - Clock tree
     - 514 / 1,280
     - 1,055 / 697
     - 258 / 357
     - 391 / 342
   * - Global route
     - 187 / 636
     - 1,187 / 235
     - 31 / 128
     - 81 / 38
   * - ECO and metal stages
     - 235 / --
     - 0 / --
     - 298 / --
     - 12 / --

Placement repair raised the share to about the same level in both
layouts, 7.8% and 7.3%. The difference lies in the two later repairs. In the base they returned
2,242 cells from SLVT and swapped 701, and in the compact they returned
932 and swapped 1,916. Of the compact's 4,054 routed SLVT cells, 1,483
became SLVT at the clock-tree stage, 764 at global route, 1,242 at
placement and 565 in synthesis. Of the metal revision's 1,968, 329 date
from the clock-tree stage, 217 from global route, 581 from placement,
308 from synthesis and 533 from the ECO stage.

Both later stages run ``repair_timing -setup`` (with 10 ps and 5 ps of
margin) ahead of hold repair, and the router's repair there sizes cells
on paths that met as well as on failing ones. The logs show the two
layouts starting those repairs from different places. The table below
gives the worst setup slack at SS before each repair and the cells that
it resized, with the threshold changes among them.

.. list-table:: Setup repair by stage, from the stage logs
   :header-rows: 1

   * - Stage
     - WNS before repair, base / compact
     - Cells resized, base / compact
     - Threshold changes, base / compact
   * - Placement
     - --
     - 12,825 / 14,722
     - 9,230 / 9,925
   * - Clock tree
     - -84.0 / -4.8 ps
     - 21,732 / 12,863
     - 16,163 / 8,849
   * - Global route
     - -49.4 / -9.0 ps
     - 7,123 / 3,113
     - 4,703 / 1,759

The base's repairs started further from closure and resized more
cells, and those passes moved cells back to RVT. The compact's repair at
the clock-tree stage also took back its steps 6 to 8 and finished from
step 5. The logs do not say why the compact's passes kept SLVT, so this
was not settled.

2. Trial of swapping back
=========================

The trial script ``scripts/trial_vt_recovery.tcl`` reads a copy of the
compact's routed database with the SS, FF and TT libraries of all three
flavours, the constraints of both modes and the final SPEF of the run.
It takes every SLVT cell in order of its setup slack, most first, and
tries RVT, then LVT. A swap is kept where each watched pin keeps the
margin at SS or loses nothing. The watched pins are the cell's outputs
and the outputs that drive its inputs. Incremental timing let losses of
up to 0.5 ps through at first, so at the end the swapped cells on the
worst path are taken back until the margin holds. Cells with a pin on a
clock net (145 flops and one other cell) are left, because their
clock pins load the tree. Hold and leakage are read at the end. The
script's settings are listed below.

.. list-table:: Settings of the trial script
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``VT_DESIGN``
     - Routed database that is read
     - ``7_route.odb`` of the layout folder
   * - ``VT_SPEF``
     - Parasitics that are read
     - ``final.spef`` of the layout folder
   * - ``VT_MARGIN``
     - Setup margin at SS in ps
     - 5, the route stage's setup margin
   * - ``VT_SWAPS``
     - List of swaps written, one cell a line with its old and new master
     - none
   * - ``VT_OUT``
     - Database written after the swaps, never the one read
     - none

The commands were as follows for each margin, with ``RUN`` the build
folder of the recorded run and ``WORK`` a scratch folder::

    cp $RUN/compact/layout/7_route.odb $WORK/compact_7_route.odb
    VT_DESIGN=$WORK/compact_7_route.odb VT_SPEF=$RUN/compact/layout/final.spef \
    VT_MARGIN=20 VT_SWAPS=$WORK/swaps_20ps.txt VT_OUT=$WORK/trial_20ps.odb \
        python3 tools/analyze.py --threads 4 scripts/trial_vt_recovery.tcl

A run took 3 min 51 s on 4 threads and peaked at 2.3 GB. The 20 ps run
printed::

    SLVT cells                                4054
    to RVT                                    2941
    to LVT                                     334
    kept, slack under the margin               633
      of which taken back at the end            35
    kept, on a clock network                   146

    Figure                                     Before      After
    setup, slow, ps                             66.79      20.02
    hold, fast, ps                              14.61      14.61
    leakage, cells at TT, uW                    60.34      27.44
    leakage, macros at TT, uW                 1289.00    1289.00

The table below gives the trial at three margins against the routed
database as it is. Leakage is at TT, for the standard cells and for the
whole block with its SRAMs.

.. list-table:: Swaps back from SLVT by setup margin
   :header-rows: 1

   * - Margin
     - To RVT
     - To LVT
     - SLVT left, share
     - Setup, SS
     - Hold, FF
     - Cell leakage
     - Block leakage
   * - As routed
     - --
     - --
     - 4,054, 9.1%
     - +66.8 ps
     - +14.6 ps
     - 60.3 uW
     - 1.349 mW
   * - 5 ps
     - 3,019
     - 351
     - 684, 1.5%
     - +5.0 ps
     - +14.6 ps
     - 26.6 uW
     - 1.316 mW
   * - 20 ps
     - 2,941
     - 334
     - 779, 1.7%
     - +20.0 ps
     - +14.6 ps
     - 27.4 uW
     - 1.316 mW
   * - 40 ps
     - 2,767
     - 426
     - 861, 1.9%
     - +40.1 ps
     - +14.6 ps
     - 28.4 uW
     - 1.317 mW

The written databases of the 5 ps and 20 ps runs were timed again in a
fresh session with the same SPEF and gave the same setup and hold
slacks and the same leakage. Scan shift kept +792.4 ps of setup and
+14.6 ps of hold in every run.

3. Answer
=========

The routed slack lets about four in five of the SLVT cells go back.
With 20 ps of setup margin at SS, 3,275 of the 4,054 return, 2,941 to
RVT and 334 to LVT, which leaves 1.7% SLVT, less than the metal
revision's 4.4%. Hold at FF is unchanged at +14.6 ps. The standard
cells' leakage at TT falls by 32.9 uW, more than half, but the block's
leakage falls by only 2.4%, since the SRAMs' 1.289 mW dominates it.
Even a 40 ps margin returns 3,193 cells.

4. Not checked
==============

The trial databases were not routed, extracted or checked again. The
swaps keep every cell's outline and pins, and the RVT, LVT and SLVT
views differ only in their implant layers, but the fill beside a
swapped cell keeps its flavour, and the implant rules at such a joint
were not checked. The SPEF was kept, with only the pin loads changed.
The sign-off command, the workload power and the idle power were not
run on the trial. Flops and clock gates were not tried. Setup was
watched in the functional mode at SS alone, and the scan modes only by
their worst slacks at the end. The cause of the compact's later repairs
keeping SLVT cells was not found.
