=====================================
Low-power revision: clock tree trial
=====================================

The full pass of the low-power revision ``quirpon_rts_lp`` misses one
target, the mean ``clk`` insertion delay at SS, 339.2 ps against the
metal revision's 327.0 ps with a bound of 10 ps (specification, section
16.5). Its routed tree was read by gate, leaf and scan chain, and one
trial of the tree stage was built on a copy of its spare-cell database.
The trial feeds the wheel's four SRAM taps through one buffer, so that
the wheel's coarse gate keeps the load with which the tree was balanced.
On the trial's routed layout, sign-off's register arrivals give a mean
of 334.6, 244.4 and 192.7 ps at SS, TT and FF (+7.6, +4.7 and +3.0 ps),
a skew of 42.4 ps and a port skew of 22.5 ps, with setup and hold met.
Its standard-cell power on sign-off's window is estimated at 10.70 mW.
The step was then taken into the tree stage under the setting
``macro_tap_feed``, and a rebuild with it gave the trial's layout and
10.745 mW at sign-off (section 5).

The revision's databases are a rebuild of a77fc40 by ``make lp-final``.
``make lp-report-clock-units`` on it printed ``CLOCK_MEAN 10209 357.94``,
and sign-off's arrivals on it give 339.2, 247.9 and 195.7 ps, a skew of
66.6 ps and a port skew of 45.6 ps, the figures of the recorded run of
release 2.2. The metal revision's figures are those of its own rebuild
into ``build/metal``, read in the same way.

1. Arrivals of the routed tree
==============================

Each register's clock pin was followed back to the clock port through
buffers and clock gates in the router's shell, on the final DEF with
the router's SPEF, one corner a session. The arrival is midway between
early and late, as in sign-off's mean. The router's extraction reads the
revision's mean at SS 3.2 ps under sign-off's and the metal revision's
4.6 ps under, so the difference between the two is 13.6 ps here
against 12.2 ps in sign-off.

The table below gives the mean arrival of each branch, in ps. A fine gate
is an RTL gate below the coarse gates (request, chain output or counter)
or a synthesis gate, and the trunk branch holds the fine gates with no
coarse gate above them (the ingress, the counters and the egress).

.. list-table:: Mean register clock arrival by branch, metal revision against the low-power revision
   :header-rows: 1

   * - Branch
     - Registers
     - SS
     - FF
   * - Engines, under a fine gate
     - 2,876, 3,376
     - 327.7, 339.0
     - 187.1, 192.4
   * - Engines, coarse gate only
     - 596, 96
     - 311.9, 332.1
     - 179.9, 190.2
   * - Page chain, under a fine gate
     - 2,372, 3,048
     - 326.3, 334.1
     - 185.8, 192.9
   * - Page chain, coarse gate only
     - 1,087, 411
     - 312.1, 331.4
     - 180.1, 192.9
   * - Wheel, under a fine gate
     - 256, 256
     - 332.5, 381.4
     - 190.0, 207.5
   * - Wheel, coarse gate only
     - 208, 208
     - 314.9, 376.9
     - 182.2, 204.9
   * - Trunk, under a fine gate
     - 2,198, 2,438
     - 317.7, 327.7
     - 184.8, 190.0
   * - No clock gate
     - 452, 212
     - 328.3, 332.0
     - 192.6, 193.5
   * - All ``clk`` registers
     - 10,045
     - 322.4, 336.1
     - 185.3, 192.7

The leaf groups below a fine gate depend on its width. A leaf buffer of
the tree drives at most 20 registers (``clock_cluster_size``), so a
gate of up to 20 bits drives one leaf level, and a wider gate gets a
second buffer level between its output and its leaves. The table below
gives the delay from the fine gate's output to its registers by the
gate's width.

.. list-table:: Delay below the fine gates by width, SS and FF (ps)
   :header-rows: 1

   * - Layout and gate width
     - Gates
     - Registers
     - Below the gate, SS
     - Below the gate, FF
     - Arrival, SS
   * - Metal revision, up to 20 bits
     - 536
     - 7,702
     - 37.1
     - 21.2
     - 324.6
   * - Low-power, up to 20 bits
     - 71
     - 828
     - 30.1
     - 17.2
     - 334.9
   * - Low-power, 21 to 40 bits
     - 124
     - 4,264
     - 64.3
     - 36.3
     - 333.0
   * - Low-power, 41 to 92 bits
     - 78
     - 4,026
     - 74.0
     - 42.1
     - 338.3

Two causes follow from these readings.

Wide gates raised the level to which the whole tree is balanced. 202 of
the revision's 273 fine gates hold more than 20 bits, and the second
buffer level under them adds 27 to 37 ps at SS. The tree builder shortened
the feed above them by 23 to 25 ps in three engines and on the trunk,
but by only 5 to 6 ps in engine 2 and the page chain, and padded every
other branch up to the new level. The least and greatest latency in its
own report went from 324.3 and 356.5 ps in the part to 335.5 and
371.2 ps. Every gated branch but the wheel arrives 8 to 11 ps later
than in the metal revision at SS, the few registers under a coarse gate
only 19 to 20 ps later, and the narrow gates, which need no second
level, are padded to 334.9 ps.

The wheel is the one branch out of balance. With the taps three levels
above the register leaves, its four SRAM taps hang on the output of its
coarse gate, an ICGx1, and they are added after the tree is balanced.
The gate's delay rose from 34.2 to 60.6 ps at SS (16.4 to 29.3 ps at
FF), and the wheel's 464 registers arrive 49 to 62 ps later than in the
metal revision, up to 45.6 ps after the mean. They set the skew (the
spread of register arrivals at SS, 66.6 ps against 41.2) and the port
skew, since ``scan_en`` reaches every scan flop. They add about 2 ps to
the mean at SS.

2. Scan chains against the leaf groups
======================================

The chains are reordered after the tree by clock leaf, in 10 ps bands of
arrival, so a step between leaves remains wherever a leaf's flops are
spread over several chains. The table below counts the shift steps of the
nine chains (10,183 in both layouts) whose two flops lie in different
groups.

.. list-table:: Shift steps between groups, metal revision against the low-power revision
   :header-rows: 1

   * - Steps between
     - Metal revision
     - Low-power revision
   * - Leaves
     - 1,347
     - 1,568
   * - Gates (fine or coarse)
     - 1,111
     - 1,388
   * - Gates of different units
     - 234
     - 266
   * - Coarse branches
     - 276
     - 328
   * - Scan hold buffers
     - 591
     - 1,000

The steps between gates rose by 25% and the scan buffers by 69%. The
nominal arrival difference on these steps is small. At FF the capturing
flop is the later one on 684 of the 1,388 steps (median 1.8 ps, 24 over
10 ps) against 540 of 1,111 (median 1.2 ps, 10 over 10 ps), so the
nominal skew does not set the scan class. It follows the number of steps
between gates and, as far as these readings go, the derates on the two
clock paths below the point where they part, which the second level
under wide gates lengthens. The readings do not separate those two
shares.

3. Trial: the wheel's taps through one buffer
=============================================

The trial's step now stands in ``flow/cts.tcl`` after the macro taps,
where it runs when ``macro_tap_feed`` is 1. It gives every tap net that
a clock gate drives one ``BUFx4_ASAP7_75t_L`` beside the gate, which
drives all of that net's tap buffers. The trial ran the tree stage with
this step and global routing on a copy of the revision's
``4_spares.odb``, in a folder of its own on 8 threads, and took 77 s. It
was run from a script of its own, which has been removed, because the
flow's stage gives the same databases byte for byte. ``make lp-final``
with ``LP_DIR`` naming a folder of its own reproduces it (section 5).
The tree builder gave the rebuild's tree (the same latency, skew, slew
and wire figures in its report), and the wheel was
the only branch with taps on a gate's output::

  Tap feed u_clock_control.g_gate\[5\].u_gate.u_cell_tap_feed_buffer on _11065_ drives 4 macro taps

The trial was judged after the tree and on global routes, then routed
with ``flow/route.tcl`` and ``flow/final.tcl`` in the same folder and
environment, so that sign-off could time it. ``signoff run
signoff/quirpon_rts_lp.toml -j 4 --only slack,electrical`` ran on the
rebuild and, with ``-D lp=`` naming a folder that links the revision's
sources and synthesis with the trial's layout, on the trial, each with an
``--out`` folder of its own. Both passed their 45 slack and 13
electrical items. The sign-off arrivals below are the mean of the
``sink`` lines of ``clk`` in each corner's timing table of that output,
which on the rebuild give the recorded run's figures. The power is
``make lp-report-power-split`` with ``SPLIT_WINDOWS=signoff
SPLIT_ARGS=--propagated-clocks`` on each global-route netlist (written by
``scripts/write_stage_netlist.tcl``), with parasitics estimated from
placement. It printed::

  whole workload run (sign-off): standard cells 10.7575 mW, macros 16.2249 mW    (rebuild)
  whole workload run (sign-off): standard cells 10.8517 mW, macros 16.2249 mW    (trial)

The table below sets the trial against the rebuild. Each figure names the
run that gave it.

.. list-table:: Rebuild of the full pass against the trial
   :header-rows: 1

   * - Figure
     - Rebuild
     - Trial
     - Run
   * - Mean ``clk`` arrival at SS, TT, FF, routed (metal revision 327.0,
       239.7, 189.7)
     - 339.2, 247.9, 195.7 ps (+12.2, +8.3, +6.0)
     - 334.6, 244.4, 192.7 ps (+7.6, +4.7, +3.0)
     - sign-off slack and electrical, timing tables
   * - Same, router's extraction
     - 336.1, 244.8, 192.6 ps
     - 331.2, 241.3, 189.9 ps
     - branch reading of section 1
   * - Same, on global routes
     - 368.3, 271.4, 215.8 ps
     - 365.3, 269.1, 213.9 ps
     - branch reading on ``6_global_route.odb``
   * - Same, after the tree
     - 345.7, 252.5, 199.1 ps
     - 343.7, 251.1, 198.1 ps
     - branch reading on ``5_cts.odb``
   * - Wheel and all registers, late arrival at SS with OCV
     - 411.8, 357.9 ps
     - 366.2, 352.7 ps
     - ``make lp-report-clock-units``
   * - Skew at SS (metal revision 41.2)
     - 66.6 ps
     - 42.4 ps
     - sign-off slack and electrical, timing tables
   * - Port skew (bound 55.6, metal revision 21.5)
     - 45.6 ps
     - 22.5 ps
     - sign-off slack and electrical, timing tables
   * - Hold buffers (scan, SRAM, gates, ports, one leaf)
     - 2,409 (1,000, 160, 509, 739, 1)
     - 2,571 (1,132, 213, 509, 712, 5)
     - ``make lp-report-hold-cells`` on ``6_global_route.odb``
   * - Standard cells on sign-off's window, global routes
     - 10.758 mW
     - 10.852 mW
     - ``make lp-report-power-split``
   * - Standard cells on sign-off's window, sign-off (bound 11.10)
     - 10.606 mW
     - about 10.70 mW, from the split's difference
     - recorded run; not run on the trial
   * - Setup at SS, hold at FF
     - +73.9, +11.8 ps
     - +67.9, +13.3 ps
     - sign-off slack and electrical
   * - SLVT share
     - 4.5% of 44,796 cells
     - 9.7% of 44,946 cells
     - ``scripts/check_vt_mix.py`` on ``final.v``

The feed takes the wheel's gate delay back to 36.1 ps at SS, and the
wheel's registers to 337.2 and 342.1 ps, within the engines' range. In
the branch readings the mean at SS fell by 2.0 ps after the tree, 2.9 ps
on global routes and 4.9 ps routed. The wheel's share is the same at
every stage (1.7, 1.7 and 1.8 ps). The rest (0.3, 1.3 and 3.0 ps) comes
from the other branches, each 2 to 4 ps earlier once routed. The later
stages took another course in their repairs (the tree stage's setup repair
removed 693 buffers and inserted 432, against 783 and 663), which
left more SLVT cells and 0.08 mW more in the data-path logic. The
scan class rose by 132 buffers and the SRAM class by 53, of which 44 are
on the wheel's SRAMs, since the wheel's registers gained more than its
SRAM clocks. The port class fell by 27.

4. Decision
===========

The trial brings the mean within 10 ps at SS, TT and FF on this build,
keeps the standard cells at about 10.70 mW by estimate, and lost none
of the targets that were timed (setup, hold, electrical, skew and port
skew). The margin at SS is 2.4 ps. Of the 4.6 ps fall in sign-off's
mean, about 1.8 ps is the wheel's own, and with that alone the mean
would stand 10.4 ps over. The rest came with the later stages' other
course. The tree builder repeated the rebuild's tree exactly on the same
inputs, so the flow with this step should give this layout again, but a
change elsewhere in the netlist can move the mean by the 7 ps by which
trees of equal logic have differed.

The trial is adopted. Its step went into ``flow/cts.tcl`` after the
macro taps, where it runs only when ``macro_tap_feed`` is 1. The setting
is 0 in ``flow/settings.tcl``, so every other build runs the stage as
before, and 1 in ``flow/settings_lp.tcl``.

5. Adopted
==========

With the step in the flow, the revision was rebuilt from its sources in
a folder of its own on 8 layout threads, in 2 minutes::

  make lp-final LP_DIR=FOLDER/lp LP_PIN_REFERENCE=FOLDER/1_floorplan_pins.txt \
      LP_PICTURE=FOLDER/lp_route.png LP_OVERVIEW=FOLDER/lp_overview.png

The pictures go to the folder so that the committed ones are kept. The
pin list is a copy of the part's, because ``make`` would otherwise remake
the part's floorplan first, whose settings file has changed. The
rebuild's netlist, ``4_place.odb`` and ``4_spares.odb`` are those of the
revision's rebuild byte for byte, and its ``5_cts.odb``, ``final.def``,
``final.v`` and ``final.spef`` are those of the trial. The tree stage
printed the trial's one feed::

  Tap feed u_clock_control.g_gate\[5\].u_gate.u_cell_tap_feed_buffer on _11065_ drives 4 macro taps

Sign-off ran on it with ``-D lp=FOLDER/lp -j 4`` twice, ``--only
slack,electrical`` and ``--only power,clocks``, each with an ``--out``
folder of its own. All four checks passed (45 slack, 13 electrical, 4
power and 16 clock items). The clocks check printed, at SS::

  port_skew/func/SS/clk 0.022452 ns (at most 0.05555), g_bank[0].u_engine.insert_buffer[0][5]$_DFFE_PP_/CLK at 0.3571, mean 0.3346; 0 of 10039 port registers over

The table below sets the adopted build against the revision's rebuild.

.. list-table:: Revision's rebuild against the adopted build
   :header-rows: 1

   * - Figure
     - Rebuild
     - Adopted
     - Bound
     - Run on the adopted build
   * - Mean ``clk`` arrival at SS, TT, FF
     - 339.2, 247.9, 195.7 ps
     - 334.6, 244.4, 192.7 ps
     - within 10 ps of 327.0, 239.7, 189.7
     - sign-off clocks (``clock_arrival_clk_func_*``), and the ``sink``
       lines of the slack timing tables
   * - Skew at SS
     - 66.6 ps
     - 42.4 ps
     - none
     - sign-off clocks, ``clock_skew_ns``
   * - Port skew at SS
     - 45.6 ps
     - 22.5 ps
     - 55.6 ps
     - sign-off clocks
   * - Setup at SS, hold at FF
     - +73.9, +11.8 ps
     - +67.9, +13.3 ps
     - 0
     - sign-off slack
   * - Standard cells (clock, sequential, combinational)
     - 10.606 mW
     - 10.745 mW (2.803, 3.873, 4.069)
     - 11.10 mW
     - sign-off power
   * - Whole block, SRAM figure
     - 64.985 mW, not read
     - 65.132, 54.387 mW
     - none
     - sign-off power
   * - Hold buffers (scan, SRAM, gates, ports, one leaf)
     - 2,409 (1,000, 160, 509, 739, 1)
     - 2,571 (1,132, 213, 509, 712, 5)
     - none
     - ``make lp-report-hold-cells`` on ``7_route.odb``
   * - SLVT share
     - 4.5% of 44,796 cells
     - 9.7% of 44,946 cells
     - 28%
     - ``make lp-check-vt-mix``
   * - ``clk`` tree at SS, no derates (mean, latest, spread with the
       SRAMs)
     - 345.1, 397.9, 157.5 ps
     - 340.1, 361.3, 122.6 ps
     - none
     - ``make lp-check-clock-tree``
   * - Idle power, idle and parked windows
     - not run
     - 1.032, 1.056 mW
     - 1.40 mW
     - ``check-idle-power`` without the metal reference

The rebuild's sign-off figures are those of the recorded run of release
2.2, and its tree and hold figures were read on ``build/lp`` in the
same way. Against the
metal revision's 327.0, 239.7 and 189.7 ps the adopted build stands
+7.6, +4.7 and +3.0 ps, so the margin at SS is 2.4 ps. The standard cells
are 0.35 mW under the bound and 0.14 mW over the rebuild, which is more
than the split's estimate of 0.09 mW.

``make lp-check-power-targets`` with ``LP_REPORT`` naming the power and
clocks output failed, since the metal revision's sign-off report
(``build/signoff/quirpon_rts-metal/report.json``) does not exist::

  power targets: FAIL: build/signoff/quirpon_rts-metal/report.json not found

The power and insertion figures above were set against the bound by
hand. For the same reason ``make lp-check-idle-power`` failed on its
missing reference (``build/metal/checks/idle_power/result.json``), and
the idle figures come from the same check run with ``IDLE_REFERENCE``
left empty, which judges the revision's own bound of 1.40 mW and the
share of unknown nets but not the share of the metal revision's full
load. The vt mix and clock tree checks passed.

The part's tree stage was run once more in a scratch folder on
``build/layout/4_spares.odb`` with the new default. Its ``5_cts.odb``,
``5_cts_setup.rpt`` and ``5_cts_hold.rpt`` equal those of
``build/layout`` byte for byte, and its log printed no feed.

6. Not checked
==============

On the adopted build, sign-off ran its slack, electrical, power and
clocks checks only. Its DRC, LVS, antenna, IR drop, equivalence, record
and other checks were not run, and neither was the whole sign-off that
the power targets need beside the metal revision's. The scan shift
check, the four-state check, the port trace compare and the hold causes
were not run. The trial's own sign-off ran only slack and electrical,
and its power was the split's estimate. The other builds of the part
(the ECO, metal, grade and compact builds) were not rebuilt, and only
the base's tree stage was compared. Because ``flow/settings.tcl``
changed, every build's stamps will remake it from the floorplan on its
next ``make``.

The feed itself adds one buffer on a clock net, but the stage's repairs
rebuild logic cones in the trial as in every build. The branch readings
and the scan steps come from scripts that were run in the router's shell
and are not kept in the repository. The rise of 80 in scan buffers whose worst path
stays within one leaf (33 to 113) was not traced, nor was the cause of
the different repair course. The second buffer level under wide gates,
which the readings place behind most of the remaining 7.6 ps at SS, was
not tried.

7. Whole sign-off of the adopted tree
=====================================

At 391ee0d the revision was rebuilt in the project's build folder with
``make lp-final``, and ``signoff run signoff/quirpon_rts_lp.toml`` and
``signoff run signoff/quirpon_rts_metal.toml`` ran one after the other,
each with its own ``--out``, from 20:21 to 21:01 UTC. Both ended with
SIGNOFF PASS (29 and 30 checks passed), the low-power revision's record
check within tolerance of release 2.2's rows. ``make
lp-check-power-targets`` then printed::

  standard cells 10.745 mW against 12.616 mW (-14.8%), bound 11.1 mW: PASS
  clk mean insertion at SS 334.6 ps against 327.0 ps (+7.6 ps, within 10): PASS
  clk mean insertion at TT 244.4 ps against 239.7 ps (+4.7 ps, within 10): PASS
  clk mean insertion at FF 192.7 ps against 189.7 ps (+3.1 ps, within 10): PASS
  power targets: PASS

The runs were not made with ``--record``, so ``runs/signoff.csv`` keeps
release 2.2's rows until the recorded run of release 2.3. The rebuild
rewrote the revision's two pictures, which now show the tap feed.
