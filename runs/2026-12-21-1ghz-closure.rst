========================================
1 GHz speed grade, full pass to sign-off
========================================

After the trial (run record of the 1 GHz trial) four faults were fixed:
the scan constraints' crossing bound, the pins copied from the part's
floorplan, the scan reorder through inverter pairs and the macro models
of the grade's checks. No class of path asked for an RTL change, a
floorplan change or a threshold swap outside timing repair, so the grade
was built again from the metal revision's RTL as it is, with the part's
pins. The figures below come from the recorded run of release 2.0, a
whole ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
319894a (run record of release 2.0). An earlier layout of the same
sources in a working tree at ef7864a gave the same figures at placement,
on global routes and at the final stage, and its sign-off run the same
slacks.

1. Placement and routing
========================

.. list-table:: Layout stages of the grade, trial and full pass
   :header-rows: 1

   * - Figure
     - Trial, pins by the pin placer (40a27b0)
     - Full pass, the part's pins (319894a)
   * - Synthesized cells, SLVT share
     - 36,110, 6.8%
     - 36,110, 6.8%
   * - Utilization after placement, fixed core free of macros and halos
     - 54.9%
     - 55.0%
   * - Setup slack on placement wires after repair (router's timer)
     - +29.4 ps
     - +41.3 ps
   * - Setup slack on global routes of the placed database
     - +1.3 ps
     - +26.9 ps
   * - Tightest window of global routing, share of the die above 100%
     - 115%, 0.7%
     - 117% at (123.1, 84.4) um, 1.2%
   * - Setup and hold after the tree (router's timer)
     - --
     - +12.8 ps, +15.0 ps
   * - Setup and hold at the final stage (router's timer)
     - +38.0 ps, +13.6 ps
     - +36.7 ps, +13.7 ps

The place log of the full pass prints these lines::

    worst slack max 41.31
    worst slack min 24.71
    worst slack max 26.91
    [INFO GRT-9011] Tightest area (123.1, 84.4) (125.4, 86.6) um: 117% of what detailed routing can fill; 1.2% of the die is above 100%.

Global routing after the tree reported one track of overflow on one
gcell edge and no edge short of tracks, and detailed routing ended with
no violation. With the part's pins the grade had 25.6 ps more slack on
global routes than the trial; which paths moved was not read.

2. Worst paths by class, routed
===============================

``scripts/report_path_classes.py`` read the 3,000 worst ``clk`` endpoints
of the routed grade with its extracted parasitics (router's timer). The
table sets each class against its worst path in the trial on global
routes. The trial's table listed only classes within 110 ps, and the two
stages differ in their wires, so the columns compare classes, not
like-for-like figures.

.. list-table:: Worst setup paths by class (ps)
   :header-rows: 1

   * - Start unit
     - End unit
     - Kind
     - Trial, global routes
     - Full pass, routed
     - Levels
     - Cell
     - Wire
   * - ingress
     - ingress
     - register (``tx_read_pointer`` to ``ack_count``)
     - above +110
     - +47.5
     - 20
     - 798
     - 13
   * - page chain
     - page chain
     - register
     - +41.6
     - +75.2
     - 23
     - 776
     - 32
   * - counters
     - counters
     - register
     - +99.8
     - +79.0
     - 27
     - 756
     - 9
   * - wheel
     - wheel
     - register
     - above +110
     - +86.5
     - 20
     - 778
     - 13
   * - wheel
     - wheel
     - wheel SRAM data
     - +49.8
     - +94.2
     - 20
     - 737
     - 28
   * - page chain
     - page chain
     - link bank address and data
     - +1.3
     - +110.3
     - 22
     - 715
     - 22
   * - port ``scan_en``
     - every unit
     - shift enable tree
     - +108.5
     - +163.6
     - 12
     - 268
     - 48

The worst class of the routed grade is new: the ACK count of an
engine's queue in ingress, 20 levels with 13 ps of wire, at +47.5 ps.
The sign-off command reads the same path as the worst at SS, with
+51.7 ps::

    setup/func/SS | 0.051651 ns (at least 0), u_ingress.tx_read_pointer[1][0]$_SDFFE_PP0P_/QN to u_ingress.ack_count[1][2]$_SDFF_PP0_/D

It holds 798 ps of cells and 13 ps of wire, so no placement change would
move it by much, and it meets the period. The page-chain link bank class,
the trial's worst at +1.3 ps on global routes, reads +110.3 ps routed.

3. Sign-off
===========

The sign-off command ended as follows on the grade::

    SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of the grade against the trial and the metal revision
   :header-rows: 1

   * - Figure
     - Trial (40a27b0)
     - Full pass (319894a)
     - Metal revision at 900 MHz (319894a)
   * - Setup slack at SS, ``func``
     - +47.7 ps
     - +51.7 ps
     - +23.1 ps
   * - Hold slack at FF
     - +13.9 ps
     - +12.8 ps
     - +10.8 ps
   * - Scan shift setup at SS
     - --
     - +747.4 ps
     - +844.0 ps
   * - Port skew, ``clk`` at SS (limit)
     - 18.7 ps
     - 21.4 ps (50 ps)
     - 21.5 ps (55.6 ps)
   * - Clock skew at SS
     - 36.8 ps
     - 41.2 ps
     - 41.2 ps
   * - Mean ``clk`` arrival at SS, TT and FF
     - 329.5, --, 190.6 ps
     - 316.4, 231.4, 182.8 ps
     - 327.0, 239.7, 189.7 ps
   * - Placed cells, cell area
     - 45,046, 7,326 um2
     - 44,827, 7,312 um2
     - 44,331, 7,250 um2
   * - Total power at TT on the workload, leakage
     - --
     - 74.62 mW, 1.34 mW
     - 66.98 mW, 1.33 mW
   * - Static IR drop, VDD and VSS
     - --
     - 0.73% and 0.63%
     - 0.95% and 0.91%
   * - Events per cycle at 1:1, 2:1 and saturation
     - 1.027
     - 1.027, 1.085, 1.119
     - 1.027, 1.078, 1.110
   * - Lines and branches covered, mutants caught
     - --
     - 95.9% and 94.0%, 28 of 30 and 18 of 20
     - 95.9% and 94.2%, 28 of 30 and 18 of 20
   * - Verdict
     - ``SIGNOFF FAIL`` (``sdc``, ``record``)
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``

The mean ``clk`` arrival of the grade lies 10.6 ps earlier at SS and
6.9 ps earlier at FF than the metal revision's (design review, V5). The
NIC's tree is balanced to the figure of the part that is placed, so the
integration notes give both (section 12 there).

4. Project checks
=================

Every project check of the grade passed in the recorded run, on the
routed netlist with its extracted parasitics where the check reads them.

.. list-table:: Project checks of the grade
   :header-rows: 1

   * - Check
     - Line or figure
   * - Scan shift
     - ``scan shift: PASS``, 9 chains, 10,192 flops, 1,539 shift cycles
   * - Four-state, RTL and routed netlist
     - ``four state: RTL: PASS``, ``four state: build/1ghz/layout/final.v: PASS``
   * - Vt mix
     - ``vt mix: SLVT 5.7% of 44827 cells, limit 28%: PASS``
   * - Idle power, share
     - ``larger idle figure 12.2% of full load, parked window (limit 15%): PASS``
   * - Idle power, milliwatts
     - ``larger idle power 1.931 mW, parked window, against 15% of full load
       13.9 mW = 2.085 mW (reference build/metal/checks/idle_power/result.json): PASS``
   * - Clock tree
     - ``clk`` 10,055 sinks, 255.1 to 341.7 ps, mean 322.1 ps; ``clock tree: PASS``
   * - ACK commit
     - ``ack commit: largest 6 cycles, bound 6``; ``ack commit: PASS``
   * - Floorplan
     - ``utilization 55.0% of 12352 um2 of the fixed core``, every line ``PASS``
   * - Spare cells
     - ``report spares: PASS, 552 spare cells in 24 clusters, 0 used``,
       largest distance 28.2 um (wheel)
   * - Drop-in
     - ``drop-in: PASS``: outline 161.622 by 193.05 um, 288 pins, pins on
       M4, M5 and M8, 322 shapes

The idle check ran the bench at 1.000 ns. Its windows drew the figures
below, against the metal revision's at 1.111 ns from the same run.

.. list-table:: Idle power, standard cells (mW)
   :header-rows: 1

   * - Window
     - Metal, 900 MHz
     - Grade, 1 GHz
     - Estimate of specification 14.5
   * - Idle window
     - 1.726
     - 1.901
     - --
   * - Parked window
     - 1.752
     - 1.931
     - 1.94
   * - Full load
     - 13.900
     - 15.815
     - 15.44
   * - Bound: 15% of the metal revision's full load
     - --
     - 2.085
     - 2.085

The parked window keeps 0.154 mW, or 7.4%, below the bound in
milliwatts, close to the specification's estimate of 0.14 mW.

Hold buffers by class were counted on the routed database:

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Base, 900 MHz
     - Grade, 1 GHz
   * - Scan shift paths
     - 591
     - 675
   * - SRAM inputs
     - 310
     - 401
   * - Between clock gates
     - 185
     - 167
   * - Between leaves of one gate
     - 1
     - 2
   * - Ports and resets
     - 591
     - 727
   * - Total, share of cells and macros
     - 1,678 (3.8% of 44,098)
     - 1,972 (4.4% of 44,837)

The SRAM inputs and the ports took 227 more buffers between them than in
the base; the cause was not read path by path.

5. Not done
===========

No target was missed, so no second or third attempt at a class was
needed. No RTL patch was written for the grade, and its bench and RTL
are the metal revision's. The grade's spares were placed but no metal
change was tried on it. The SRAM read margin at 1.000 ns rests on the
typical-only views (specification, section 14.4).
