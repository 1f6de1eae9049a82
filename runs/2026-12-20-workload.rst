================================
Sustained workload throughput
================================

The specification's goal is at least 1.0 accepted TX and ACK events per
core cycle on the sustained workload (run ``workload`` of the bench). The
figure was missed twice and met on the third change.

1. Two walk credits per engine. Once a walk keeps a covered tail page in
   the chain, every ACK of a chain walks and holds a credit for about 13
   cycles. The page-chain unit's own bench then sustained 0.961 events per
   cycle. Commit 5902ece gave each engine three named walk slots, and the
   same bench reached 1.000 to 1.014.
2. The first whole-block measurement window included the arming of all
   2,048 connections, which inserts one wheel entry each at about four
   cycles per insert, and read 0.629. The bench at 2cc946b arms every
   connection first and measures a 60,000-cycle window after a
   10,000-cycle settling phase. It read 0.963, with ``ack_ready`` high in
   20.1% of cycles and ``tx_ready`` in 76.1%.
3. The link macros were the limit. Most EXTENDs were read-modify-writes,
   because the tail of a chain is usually its head. Commit ad23273 adds the
   ``head_refetch`` record bit, so an EXTEND is a blind write unless a
   refetch may be in flight on the head.

The table below gives the whole-block runs (bench ``workload``, seed 1,
Verilator).

.. list-table:: Workload runs
   :header-rows: 1

   * - Commit
     - events_per_cycle
     - TX accepted
     - ACK accepted
     - Link accesses per cycle
   * - 2cc946b
     - 0.963
     - 45,674
     - 12,085
     - --
   * - ad23273
     - 1.129
     - 50,343
     - 17,390
     - 1.72, counted at the macros by a probe outside the bench
   * - adab5d9
     - 1.131
     - --
     - --
     - --

ACKs are still limited by walk slots: all three slots of an engine were
busy in 28% to 64% of cycles at ad23273. The split of accepted events is
therefore about three TX to one ACK, and not the even split that the
offered load has. The workload has no expiries in its window, so it does
not measure lateness.
