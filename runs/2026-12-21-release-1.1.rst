==============================
Release 1.1, recorded run
==============================

A clean clone of commit 74c459c, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` as one command. It
synthesized and laid out the base with its spare cells, ran the sign-off
command and the project's checks on it, ran the ECO stage on the base's
routed database and the metal stage on the ECO revision's, judged each
of them the same way, and wrote the hand-off views of the three. It took
168 minutes (``time`` gave 2:47:41 elapsed). Its figures were committed as
``runs/signoff.csv`` at a0afc38.

1. Verdicts
===========

The sign-off command ended as follows on the three revisions::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run, because the figures are
written there and not compared.

2. Project checks
=================

The project's checks printed the lines below for each revision.

.. list-table:: Project checks by revision
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Metal
   * - Scan shift
     - ``scan shift: PASS``
     - ``scan shift: PASS``
     - ``scan shift: PASS``
   * - Four-state, RTL and routed netlist
     - ``four state: ... PASS``
     - ``four state: ... PASS``
     - ``four state: ... PASS``
   * - Vt mix
     - ``SLVT 3.3% of 44088 cells, limit 28%: PASS``
     - ``SLVT 4.4% of 44331 cells, limit 28%: PASS``
     - ``SLVT 4.4% of 44331 cells, limit 28%: PASS``
   * - Idle power
     - ``idle power: PASS``
     - ``idle power: PASS``
     - ``idle power: PASS``
   * - Clock tree
     - ``clock tree: PASS``
     - ``clock tree: PASS``
     - ``clock tree: PASS``
   * - ACK commit
     - ``ack commit: PASS``
     - ``ack commit: PASS``
     - ``ack commit: PASS``
   * - Floorplan
     - every line ``PASS``, utilization ``NOTE`` when routed
     - every line ``PASS``, utilization ``NOTE`` when routed
     - every line ``PASS``, utilization ``NOTE`` when routed
   * - Spare report
     - ``report spares: PASS, 552 spare cells in 24 clusters, 0 used``
     - ``report spares: PASS, 552 spare cells in 24 clusters, 0 used``
     - ``report spares: PASS, 552 spare cells in 24 clusters, 2 used``
   * - Equivalence of the stage
     - --
     - ``equiv: equivalent (exit 0)``, and the base's too
     - ``equiv: equivalent (exit 0)``
   * - Frozen exceptions
     - --
     - ``eco_frozen: ... matches build/eco/layout/eco_changes.txt``
     - --
   * - Hold buffers
     - 1,678, ``HOLD_TOTAL 1678 44098``
     - not run
     - not run

3. Figures
==========

The main figures of the three revisions are set against release 1.0's
recorded run at 34d352b below. Setup and hold are sign-off's at SS and
FF.

.. list-table:: Main figures against release 1.0
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - ECO, 1.0
     - Base, 1.1
     - ECO, 1.1
     - Metal, 1.1
   * - Setup, func, SS
     - +48.7 ps
     - +29.1 ps
     - +55.1 ps
     - +23.1 ps
     - +23.1 ps
   * - Hold, FF
     - +13.4 ps
     - +13.4 ps
     - +10.8 ps
     - +10.8 ps
     - +10.8 ps
   * - Port skew, ``clk``, SS
     - 29.1 ps
     - 28.9 ps
     - 21.3 ps
     - 21.5 ps
     - 21.5 ps
   * - Clock latency, skew at the flops
     - 322 ps, 51.2 ps
     - 322 ps, 50.9 ps
     - 327 ps, 40.9 ps
     - 327 ps, 41.2 ps
     - 327 ps, 41.2 ps
   * - IR drop, VDD
     - 0.84% (5.8 mV)
     - 0.84% (5.9 mV)
     - 0.94% (6.60 mV)
     - 0.95% (6.63 mV)
     - 0.95% (6.63 mV)
   * - Total power, workload
     - 66.91 mW
     - 66.97 mW
     - 66.92 mW
     - 66.98 mW
     - 66.98 mW
   * - Workload, events per cycle at 1:1
     - 1.027
     - 1.027
     - 1.027
     - 1.027
     - 1.027
   * - Logic cells, synthesized and placed
     - 35,710 and 43,472
     - 36,056 and 43,700
     - 35,710 and 44,088
     - 36,056 and 44,331
     - as the ECO revision
   * - Hold buffers
     - 1,563
     - not counted
     - 1,678
     - 1,678
     - 1,678
   * - Lines and branches covered
     - 95.9% and 94.3%
     - 95.9% and 94.3%
     - 95.9% and 94.3%
     - 95.9% and 94.3%
     - 95.9% and 94.2%
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Idle over full-load power
     - 12.4%
     - 12.4%
     - 12.5% (parked)
     - 12.6% (parked)
     - 12.6% (parked)
   * - SLVT share
     - 4.0%
     - 5.3%
     - 3.3%
     - 4.4%
     - 4.4%
   * - Cells added, moved, removed, swapped
     - --
     - 293, 0, 65, 275
     - --
     - 309, 0, 66, 235
     - 0, 0, 0, 0

The base gains 616 placed cells over release 1.0, 552 of them spares.
Its setup slack rose and the ECO revision's fell, so the ECO revision
now keeps 23.1 ps at SS. Its worst path runs from
``u_ingress.ack_read_pointer[3][0]`` to the address of the SRAM of
engine 3. Hold at FF is set by ``scan_in[8]`` into
``u_apb_regs.counter_wait`` in every revision. The idle figure is now
the larger of the first and the parked window, and the parked window is
the larger in both revisions measured.

4. Spares
=========

The spare stage placed 24 clusters of 23 cells, 552 in all, in windows
of 449 to 3,330 placed logic cells. No cluster was added for distance.
The largest distance from a unit's register to a cluster is 28.3 um, in
the page-chain unit, against a limit of 30 um. The base and ECO
revisions use no spare. The metal revision uses ``spare_c12_aoi21_0`` at
19.2 um from its cells and shares ``spare_c7_tiehi`` at 21.2 um.

5. Metal change
===============

The metal stage printed the summary below. The difference to the ECO
revision and the stage are described in the run record of the metal-only
ECO of the tick.

::

  Spare gates used                  1
  Spare ties shared                 1
  Pins moved                        6
  Nets routed again                 7
  Router violations                 0
  Cells changed                     0

The worst setup through the changed nets at SS went from +244.8 ps to
+198.2 ps, and the worst hold at FF from +31.2 ps to +46.3 ps. The
routed metal netlist was proved equal to the RTL of every patch.

6. Not run
==========

The recorded run counted hold buffers on the base alone. The same report
was run on the ECO and metal databases of the run afterwards, by the
command of ``make eco-report-hold-cells`` with the layout folder of each
revision, and gave the same 1,678 in both. The recorded run does not
time the written views again, and it checked them for pin order only.
The control of the metal equivalence job, the unchanged ECO netlist
against the metal RTL, was not repeated in this run. The sign-off
command's DRC deck ran on 68 of the die's 340 windows in each revision.

7. Release runs
===============

The sign-off command's release runs (``--release``) were made on a clean
clone of a0afc38, the commit that holds the recorded figures, with its
``build/`` linked to the built files of the recorded run and each run
given its own output folder. They ran one after the other while the
recorded run wrote its hand-off views, and ended as follows::

  SIGNOFF PASS quirpon_rts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS quirpon_rts-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three passed ``lock`` and ``record`` (28 of 28 figures of the metal
revision within the record's tolerance), so the release runs reproduced
the recorded figures.
