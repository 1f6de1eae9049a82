==============================
Release of both revisions
==============================

A clean clone of commit 34d352b, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_ARGS=--record`` as one command. It
synthesized and laid out the base, ran the sign-off command and the
project's checks on it, ran the ECO stage on the base's routed database,
ran the sign-off command and the project's checks on the ECO revision,
and wrote the hand-off views of both. It took 65 minutes and ended with
``signoff: both revisions, failed: none``. Its figures were committed as
``runs/signoff.csv`` at 96b0e88.

The sign-off command refuses ``--release`` together with ``--record``,
because a release compares its figures with the record. A first attempt
with both stopped at once with ``CI and releases compare figures with the
record; write it in a run of your own``. The release runs were therefore
made apart, on a checkout of the commit that holds the record and on the
same built files. They
ended as follows, one after the other::

  SIGNOFF PASS quirpon_rts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed ``lock`` and ``record``, so their figures lay within 2% of
the recorded ones.

The verdict lines of the recorded run follow::

  SIGNOFF PASS quirpon_rts: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone was made in a scratch folder where the locked copies are not
found, so ``lock`` was not applicable in that run. The release runs were
made from a checkout where it applies.

.. list-table:: Main figures against the first sign-off
   :header-rows: 1

   * - Figure
     - d6561cb
     - Base, 34d352b
     - ECO, 34d352b
   * - Setup, func, SS
     - +40.4 ps
     - +48.7 ps
     - +29.1 ps
   * - Hold, FF
     - +12.0 ps
     - +13.4 ps
     - +13.4 ps
   * - Port skew
     - 22.5 ps
     - 29.1 ps
     - 28.9 ps
   * - Clock latency, skew at the flops
     - 322 ps, 43.5 ps
     - 322 ps, 51.2 ps
     - 322 ps, 50.9 ps
   * - IR drop
     - 0.82%
     - 0.84% (5.8 mV)
     - 0.84% (5.9 mV)
   * - Workload, events per cycle
     - 1.131 (block's own mix)
     - 1.027 at 1:1
     - 1.027 at 1:1
   * - Logic cells, synthesized and placed
     - 35,710 and 47,804
     - 35,710 and 43,472
     - 36,056 and 43,700
   * - Hold buffers
     - 5,955
     - 1,563
     - not counted
   * - Lines and branches covered
     - 95.9% and 94.1%
     - 95.9% and 94.3%
     - 95.9% and 94.3%
   * - Mutants caught
     - 27 of 30, 16 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Idle over full-load power
     - 12.1%
     - 12.4%
     - 12.4%
   * - SLVT share
     - 3.1%
     - 4.0%
     - 5.3%
   * - ECO cells added, moved, removed, swapped
     - --
     - --
     - 293, 0, 65, 275

The project's checks printed these lines, among others::

  vt mix: SLVT 4.0% of 43472 cells, limit 28%: PASS
  idle 1.712 mW over full load 13.837 mW = 12.4% (limit 15%)
  clk          1253    542   10051    279.2    325.9    352.6     73.4
  ack commit: largest 6 cycles, bound 6; a bound of 5 failed 10 cases as it must
  PASS  scan chains    9 chains of 1255, 1255, 1254, 1255, 1255, 1254, 1254, 1254, 156 flops
  vt mix: SLVT 5.3% of 43700 cells, limit 28%: PASS
  idle 1.727 mW over full load 13.905 mW = 12.4% (limit 15%)
  pin order: PASS, 11 sources against the table

Five mutants survive in each revision: a clock-gate enable, the
executor's error output, the walk table's APPEND to an empty entry, the
counter crossing's capture and the wheel's scan increment. No test was
added for them in this release. Hold buffers were not counted on the ECO
layout, and the hand-off views were read back and checked for pin order
only.
