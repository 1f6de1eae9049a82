=========================
Release 2.1, recorded run
=========================

A clean clone of commit 80f0ba5, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` as one command. It
built the base, its ECO and metal stages in one line, and the 1 GHz
grade and the compact derivative from their own synthesis beside them.
The sign-off command judged each configuration once its layout was done,
one run at a time, the project's checks ran in three chains beside them,
and the hand-off views of the five came last. It took 153 minutes
(``time`` gave 153m28s elapsed) and ended with::

  signoff: five configurations, failed: none

Its figures were committed as ``runs/signoff.csv`` at 8e7b46c. A project
check of the compact in the working tree and a hold-cause report shared
the machine until 18:30.

1. Steps
========

``flow/signoff_all.sh`` logged the start and end of every step. The
layouts took 19 minutes in all, and the five sign-off runs, one after
the other, 142 minutes.

.. list-table:: Steps of the recorded run (UTC)
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - Base floorplan and its pin list
     - 17:48:47
     - 17:49:09
   * - Base layout to GDS
     - 17:49:09
     - 17:54:19
   * - Grade layout to GDS, beside the base line
     - 17:49:09
     - 17:54:54
   * - Compact layout to GDS, beside the base line
     - 17:49:09
     - 17:54:52
   * - ECO stage with its equivalence and scan checks
     - 17:54:19
     - 18:01:41
   * - Metal stage with its equivalence job and control
     - 18:01:41
     - 18:07:52
   * - Sign-off, base
     - 17:54:25
     - 18:24:01
   * - Sign-off, ECO
     - 18:24:01
     - 18:50:02
   * - Sign-off, metal
     - 18:50:02
     - 19:24:40
   * - Sign-off, grade
     - 19:24:40
     - 19:51:40
   * - Sign-off, compact
     - 19:51:40
     - 20:16:16
   * - Project checks, base then ECO
     - 17:54:25
     - 19:22:41
   * - Project checks, metal then grade
     - 18:07:55
     - 19:44:07
   * - Project checks, compact, after the metal revision's
     - 19:00:26
     - 19:40:01
   * - Hand-off views, drop-in and pin checks
     - 20:16:16
     - 20:22:14

2. Verdicts
===========

::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run.

3. Against release 2.0
======================

``--record`` wrote the rows of the four released configurations with the
same values as release 2.0's at b5a69dc: the file's difference is the 25
new rows of the compact. The routed and overview pictures of the base,
the grade and the compact were written again with the same bytes. The
compact's figures are set against the metal revision's in the run record
of the compact's full pass.

4. Project checks
=================

Every project check passed on the five routed netlists: scan shift,
four-state reset, Vt mix, idle power with both windows, clock tree, ACK
commit, floorplan and spare cells, and the hold-cell report on the base.
The compact's lines were::

  scan shift: PASS
  vt mix: SLVT 9.1% of 44677 cells, limit 28%: PASS
  idle power: PASS
  clock tree: PASS
  ack commit: PASS
  PASS  utilization    62.4% of 10894 um2 of the fixed core free of macros and halos (target 59%, accepted 57-67%)
  report spares: PASS, 552 spare cells in 24 clusters, 0 used

The hand-off step wrote the views of the five configurations, and the
pin-order check passed on each. The grade's drop-in check and the
compact's pin check against the metal revision's abstract passed::

  drop-in: PASS
  slot-pins: PASS

5. Release runs
===============

A clean clone of the figures commit 8e7b46c, with ``build/`` linked to
the recorded run's files, ran ``signoff run signoff/NAME.toml --release``
on each configuration, one at a time with an output folder of its own,
the compact first. Each passed the lock check and the record check, whose
figures all lay within their tolerances of the committed rows.

.. list-table:: Release runs at 8e7b46c (UTC)
   :header-rows: 1

   * - Configuration
     - Started
     - Ended
     - Record check
   * - ``quirpon_rts_compact``
     - 20:21:17
     - 20:44:11
     - 27 of 27 figures
   * - ``quirpon_rts``
     - 20:44:11
     - 21:03:53
     - 27 of 27 figures
   * - ``quirpon_rts_eco``
     - 21:03:53
     - 21:28:00
     - 28 of 28 figures
   * - ``quirpon_rts_metal``
     - 21:28:00
     - 21:52:12
     - 28 of 28 figures
   * - ``quirpon_rts_1ghz``
     - 21:52:12
     - 22:16:18
     - 27 of 27 figures

The verdicts were::

  SIGNOFF PASS quirpon_rts_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS quirpon_rts-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
