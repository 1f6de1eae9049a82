=========================
Release 2.2, recorded run
=========================

A clean clone of commit a5cc4d9, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` as one command. It
built the base, its ECO and metal stages in one line, and the 1 GHz
grade, the compact derivative and the low-power revision from their own
synthesis beside them. The sign-off command judged each configuration
once its layout was done, one run at a time, the project's checks ran in
three chains beside them, the low-power revision's power targets were
judged after both sign-off runs that they compare, and the hand-off
views of the six came last. It took 168 (from 03:55:23 to 06:43:17 UTC) minutes and ended with::

  signoff: six configurations, failed: lp-targets

Its figures were committed as ``runs/signoff.csv`` at 04256b8, as soon
as the last sign-off run had ended; the release runs began then, while
the hand-off views and the low-power revision's last checks ran.

1. Steps
========

``flow/signoff_all.sh`` logged the start and end of every step. The
four layouts ran side by side and took 8 minutes, and the six sign-off
runs, one after the other, 151 minutes.

.. list-table:: Steps of the recorded run (UTC)
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - Base floorplan and its pin list
     - 03:55:24
     - 03:55:45
   * - Base layout to GDS
     - 03:55:46
     - 04:03:14
   * - Grade layout to GDS, beside the base line
     - 03:55:46
     - 04:03:46
   * - Compact layout to GDS, beside the base line
     - 03:55:46
     - 04:03:45
   * - Low-power layout to GDS, beside the base line
     - 03:55:46
     - 04:04:13
   * - ECO stage with its equivalence and scan checks
     - 04:03:14
     - 04:11:29
   * - Metal stage with its equivalence job and control
     - 04:11:29
     - 04:17:43
   * - Sign-off, base
     - 04:03:16
     - 04:29:28
   * - Sign-off, ECO
     - 04:29:28
     - 04:54:26
   * - Sign-off, metal
     - 04:54:26
     - 05:21:19
   * - Sign-off, grade
     - 05:21:19
     - 05:46:25
   * - Sign-off, compact
     - 05:46:25
     - 06:08:56
   * - Sign-off, low-power revision
     - 06:08:56
     - 06:34:07
   * - Project checks, base then ECO
     - 04:03:16
     - 05:30:27
   * - Project checks, metal then grade
     - 04:17:46
     - 05:37:50
   * - Project checks, compact after the metal revision's, then the
       low-power revision's with its hold causes, power split and port
       trace compare
     - 04:57:17
     - 06:37:28
   * - Power targets of the low-power revision
     - 06:37:28
     - 06:37:30
   * - Hand-off views, drop-in and pin checks
     - 06:34:07
     - 06:43:17

2. Verdicts
===========

::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run.

3. Against release 2.1 and the full pass
========================================

``--record`` wrote the rows of the five released configurations with the
same values as release 2.1's at 8e7b46c: the file's difference is the 25
new rows of the low-power revision. Its figures equal those of its full
pass at 53fa5c2 (run record of the low-power revision's steps and
closure): setup +73.9 ps at SS, hold +11.8 ps at FF, 64.985 mW in total,
44,796 placed cells and 460,773 um of wire. The routed and overview pictures of the base, the grade, the compact
and the low-power revision were written again with the same bytes: after
the run the clone's working tree differed from a5cc4d9 in
``runs/signoff.csv`` alone.

.. list-table:: Sign-off power and insertion delay of the recorded run
   :header-rows: 1

   * - Configuration
     - Standard cells (clock, sequential, combinational), mW
     - SRAMs, mW
     - Total, mW
     - Mean ``clk`` at SS, TT, FF, ps
   * - Base
     - 12.557 (3.894, 4.942, 3.720)
     - 54.364
     - 66.920
     - 326.5, 239.3, 189.3
   * - ECO
     - 12.616 (3.900, 4.949, 3.768)
     - 54.364
     - 66.980
     - 327.0, 239.7, 189.7
   * - Metal
     - 12.616 (3.900, 4.949, 3.768)
     - 54.364
     - 66.981
     - 327.0, 239.7, 189.7
   * - 1 GHz grade
     - 14.252 (4.366, 5.536, 4.351)
     - 60.368
     - 74.620
     - 316.4, 231.4, 182.8
   * - Compact
     - 12.644 (3.776, 5.012, 3.856)
     - 54.375
     - 67.020
     - 311.7, 227.8, 180.0
   * - Low-power
     - 10.606 (2.825, 3.835, 3.946)
     - 54.379
     - 64.985
     - 339.2, 247.9, 195.7

4. Project checks
=================

Every project check passed on the five released configurations' routed
netlists, with the figures of release 2.1: scan shift, four-state reset,
Vt mix, idle power with both windows, clock tree, ACK commit, floorplan
and spare cells, and the hold-cell report. On the low-power revision the
same checks passed, with the hold causes, the power split and the port
trace compare beside them. Its lines were::

  scan shift: PASS
  vt mix: SLVT 4.5% of 44796 cells, limit 28%: PASS
    larger idle figure 8.5% of full load, parked window (limit 15%): PASS
    idle 0.9821 mW against the bound of 1.4 mW: PASS
    parked 1.003 mW against the bound of 1.4 mW: PASS
  idle power: PASS
  clock tree: PASS
  ack commit: PASS
  PASS  utilization    54.3% of 12352 um2 of the fixed core free of macros and halos (target 52%, accepted 50-60%)
  report spares: PASS, 552 spare cells in 24 clusters, 0 used
  port traces: 12 tests, 2961395 cycles compared in 73 s, logs and traces in build/checks/port_traces
  port traces: PASS

The power-target check (``make lp-check-power-targets``) against the
metal revision's sign-off report of the same run printed::

  standard cells 10.606 mW against 12.616 mW (-15.9%), bound 11.1 mW: PASS
  SRAM figure 54.379 mW against 54.364 mW (reported, no target)
  clk mean insertion at SS 339.2 ps against 327.0 ps (+12.2 ps, within 10): FAIL
  clk mean insertion at TT 247.9 ps against 239.7 ps (+8.3 ps, within 10): PASS
  clk mean insertion at FF 195.7 ps against 189.7 ps (+6.0 ps, within 10): PASS
  power targets: FAIL

It fails on the mean insertion delay at SS, the miss listed in the
specification's section 16.5 and the README's known weaknesses; this is
the one failed step of the run.

The hand-off step wrote the views of the six configurations, and the
pin-order check passed on each. The drop-in checks of the grade and the
low-power revision and the compact's pin check against the metal
revision's abstract passed::

  drop-in: PASS
  slot-pins: PASS
  drop-in: PASS

5. Release runs
===============

A clean clone of the figures commit 04256b8, with ``build/`` linked to
the recorded run's files, ran ``signoff run signoff/NAME.toml --release
--out build/signoff/release-NAME`` on each configuration, one at a time,
the low-power revision first. Each passed the lock check and the record
check, whose figures all lay within their tolerances of the committed
rows. The built files were kept outside the repository and are not kept
after the session; the figures below are from the run's output as read
at its end.

.. list-table:: Release runs at 04256b8 (2026-12-22, UTC)
   :header-rows: 1

   * - Configuration
     - Started
     - Ended
     - Record check
   * - ``quirpon_rts_lp``
     - 06:34:24
     - 06:58:20
     - 27 of 27 figures
   * - ``quirpon_rts``
     - 06:58:20
     - 07:16:23
     - 27 of 27 figures
   * - ``quirpon_rts_eco``
     - 07:16:23
     - 07:36:48
     - 28 of 28 figures
   * - ``quirpon_rts_metal``
     - 07:36:48
     - 08:00:54
     - 28 of 28 figures
   * - ``quirpon_rts_1ghz``
     - 08:00:54
     - 08:25:48
     - 27 of 27 figures
   * - ``quirpon_rts_compact``
     - 08:25:48
     - 08:48:15
     - 27 of 27 figures

The verdicts were::

  SIGNOFF PASS quirpon_rts_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts-eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS quirpon_rts-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release runs judge the locked limits only; the project's power-target
check of the low-power revision is not part of them, and its miss on the
mean insertion delay at SS (section 4) stands.
