==============================
Release 2.0, recorded run
==============================

A clean clone of commit 319894a, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` as one command. It
synthesized and laid out the base with its spare cells, ran the ECO stage
on the base's routed database and the metal stage on the ECO revision's,
and built the 1 GHz grade from its own synthesis beside them. The
sign-off command judged each configuration once its layout was done, one
run at a time, the project's checks ran in two chains beside them, and
the hand-off views of the four came last. It took 129 minutes (``time``
gave 128m50s elapsed) and ended with::

  signoff: four configurations, failed: none

Its figures were committed as ``runs/signoff.csv`` at b5a69dc. Two runs
of continuous integration on other clones shared the machine from 11:52
to 12:15 and from 12:23 to 12:52.

1. Steps
========

``flow/signoff_all.sh`` logged the start and end of every step. The
layouts took 21 minutes in all, and the four sign-off runs, one after
the other, 118 minutes.

.. list-table:: Steps of the recorded run (UTC)
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - Base floorplan and its pin list
     - 11:51:50
     - 11:52:13
   * - Base layout to GDS
     - 11:52:13
     - 11:57:18
   * - Grade layout to GDS, beside the base line
     - 11:52:13
     - 11:57:47
   * - ECO stage with its equivalence and scan checks
     - 11:57:18
     - 12:05:23
   * - Metal stage with its equivalence job and control
     - 12:05:23
     - 12:12:57
   * - Sign-off, base
     - 11:57:28
     - 12:31:29
   * - Sign-off, ECO
     - 12:31:29
     - 12:59:10
   * - Sign-off, metal
     - 12:59:10
     - 13:25:47
   * - Sign-off, grade
     - 13:25:47
     - 13:55:19
   * - Project checks, base then ECO
     - 11:57:28
     - 13:36:32
   * - Project checks, metal then grade
     - 12:12:58
     - 13:54:06
   * - Hand-off views and drop-in check
     - 13:55:19
     - 14:00:39

2. Verdicts
===========

::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run. The sign-off command's
DRC deck ran on 68 of the die's 340 windows in each configuration.

3. Against release 1.1
======================

``--record`` wrote the rows of the three 900 MHz revisions with the same
values as release 1.1's at 74c459c: the file's difference is the 25 new
rows of the grade. The routed pictures of the base and its overview
picture were written again with the same bytes. The main figures are set
against each other below; the run record of the grade's full pass holds
the grade's in more detail.

.. list-table:: Main figures, release 1.1 and 2.0
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
     - 1 GHz grade (new)
   * - Setup slack at SS
     - +55.1 ps, unchanged
     - +23.1 ps, unchanged
     - +23.1 ps, unchanged
     - +51.7 ps at 1.000 ns
   * - Hold slack at FF
     - +10.8 ps, unchanged
     - +10.8 ps, unchanged
     - +10.8 ps, unchanged
     - +12.8 ps
   * - Placed cells
     - 44,088, unchanged
     - 44,331, unchanged
     - 44,331, unchanged
     - 44,827
   * - Total power, workload at TT
     - 66.92 mW, unchanged
     - 66.98 mW, unchanged
     - 66.98 mW, unchanged
     - 74.62 mW
   * - Idle share, parked window
     - 12.5%, unchanged
     - 12.6%, unchanged
     - 12.6%, unchanged
     - 12.2%, and 1.931 mW against 2.085 mW

4. Project checks
=================

.. list-table:: Project checks by configuration
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Metal
     - 1 GHz grade
   * - Scan shift
     - ``scan shift: PASS``
     - ``scan shift: PASS``
     - ``scan shift: PASS``
     - ``scan shift: PASS``
   * - Four-state, RTL and routed netlist
     - ``PASS``, ``PASS``
     - ``PASS``, ``PASS``
     - ``PASS``, ``PASS``
     - ``PASS``, ``PASS``
   * - Vt mix
     - ``SLVT 3.3% of 44088 cells``
     - ``SLVT 4.4% of 44331 cells``
     - ``SLVT 4.4% of 44331 cells``
     - ``SLVT 5.7% of 44827 cells``
   * - Idle power
     - ``idle power: PASS``
     - ``idle power: PASS``
     - ``idle power: PASS``
     - ``idle power: PASS``, with the bound in mW
   * - Clock tree
     - ``clock tree: PASS``
     - ``clock tree: PASS``
     - ``clock tree: PASS``
     - ``clock tree: PASS``
   * - ACK commit
     - ``ack commit: PASS``
     - ``ack commit: PASS``
     - ``ack commit: PASS``
     - ``ack commit: PASS``
   * - Floorplan
     - every line ``PASS``, utilization ``NOTE`` when routed
     - every line ``PASS``, utilization ``NOTE`` when routed
     - every line ``PASS``, utilization ``NOTE`` when routed
     - every line ``PASS``, utilization ``NOTE`` when routed
   * - Spare report
     - ``PASS, 552 spare cells in 24 clusters, 0 used``
     - ``PASS, 552 spare cells in 24 clusters, 0 used``
     - ``PASS, 552 spare cells in 24 clusters, 2 used``
     - ``PASS, 552 spare cells in 24 clusters, 0 used``
   * - Hold buffers
     - ``HOLD_TOTAL 1678 44098``
     - not run
     - not run
     - ``HOLD_TOTAL 1972 44837``
   * - Equivalence of the stage
     - --
     - ``equiv: equivalent (exit 0)``, and the base's
     - ``equiv: equivalent (exit 0)``
     - --, sign-off ``equiv`` and ``rtl``
   * - Metal equivalence control, tick unit's cone
     - --
     - --
     - metal netlist ``equivalent (exit 0)``, ECO netlist ``NOT
       equivalent (exit 1)``
     - --

5. Hand-off views
=================

``make handoff`` wrote the views of the four configurations. The
pin-order check ended with ``pin order: PASS, 11 sources against the
table`` for each, and the read-back session of the grade printed::

  Read back: netlist 44837 cells, 286 ports
  Read back: abstract 161.622 x 193.050 um, 286 signal pins
  Read back: model slow, 286 ports
  Read back: model typical, 286 ports
  Read back: model fast, 286 ports

The drop-in check of the grade's abstract against the metal revision's
ended with ``drop-in: PASS`` (outline, 288 pins, pins on M4, M5 and M8,
322 shapes). ``scripts/report_port_timing.py`` read the models after the
run and gave the tables of the integration notes, sections 4 and 12.3;
for the base it gave every figure of release 1.1's table again, and for
the ECO revision two figures 0.1 ps lower.

6. Release runs
===============

The sign-off command's release runs (``--release``) were made on a clean
clone of b5a69dc, the commit that holds the recorded figures, with its
``build/`` linked to the built files of the recorded run and each run
given its own output folder. They ran one after the other from 14:00 to
15:37, the first beside a run of continuous integration, and ended as
follows::

  SIGNOFF PASS quirpon_rts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS quirpon_rts-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each passed ``lock`` and ``record``: 27 of 27 figures of the base and of
the grade, and 28 of 28 of the ECO and metal revisions, lay within the
record's tolerance, so the release runs reproduced the recorded
figures.

7. Not run
==========

The whole-block control of the metal equivalence job was not run again;
its last run ended with no answer (run record of the metal equivalence
control). The hold-cell report was run on the base and the grade only.
