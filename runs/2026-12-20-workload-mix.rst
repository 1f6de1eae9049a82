=========================================
Workload at a fixed mix and ACK commit
=========================================

The workload run offered a TX and an ACK event in every cycle and counted
what was accepted, so the block chose its own mix. At d6561cb it accepted
1.131 events per cycle, 74% of them TX, because an ACK is granted only
with a free walk slot. The requirement is one event per cycle for any
event type, so the figure was measured again with sources held to a fixed
mix. A source offers a new event only while its accepted count stays
within one of its share of the other's. A first gating of the unchanged
bench gave the figures below (RTL at 31d910e, seed 1, Verilator).

.. list-table:: Prototype gating, one 60,000-cycle window each
   :header-rows: 1

   * - Mix
     - events_per_cycle
     - TX accepted
     - ACK accepted
     - ACK stalled cycles
   * - saturation
     - 1.131
     - 50,303
     - 17,565
     - 42,435
   * - 2:1
     - 1.081
     - 43,233
     - 21,616
     - 15,619
   * - 1:1
     - 1.025
     - 30,764
     - 30,764
     - 27,990

The 1:1 mix meets the goal of 1.0, so the RTL was not reopened. Commit
9508615 made the 1:1 mix the workload's figure and added the 2:1 and
saturation windows to the same run, after the 1:1 window. A probe bound to
the bench from outside reads the walk-slot holds, because sign-off does
not allow the bench to reach inside the design.

.. list-table:: Run ``workload`` at 9508615, Verilator and the four-state simulator alike
   :header-rows: 1

   * - Mix
     - events_per_cycle
     - TX
     - ACK
     - Hold mean (cycles)
     - Hold p99 (cycles)
     - Link accesses per cycle
   * - 1:1
     - 1.027
     - 20,534
     - 20,534
     - 16.0
     - 38
     - 1.35
   * - 2:1
     - 1.078
     - 21,563
     - 10,781
     - 22.5
     - 73
     - 1.60
   * - saturation
     - 1.110
     - 25,109
     - 8,194
     - 29.9
     - 110
     - 1.73

Saturation reads lower here than the 1.131 from a fresh start, because
the free-page pool drains during the earlier windows. The 1:1 figure lies
2.7% above the goal, and rates over 2,000-cycle slices vary by 3 to 5%.

ACK commit
==========

``make check-ack-commit`` runs the probed bench, run ``registers``, in the
four-state simulator. Eight lone ACKs, one for each bank and record half,
each took 6 cycles from the handshake at the pins to the write of the
record into the flow-table macro, so the bound of 6 holds with no margin.
The check runs the same bench with a bound of 5, which must fail. That
run gave these lines::

  ACK commit: bank 0 half 0 conn 768 accepted on edge 6032, written on edge 6037, 6 cycles
  ERROR 6712.588 ns cycle 6036: ACK to conn 768 committed after 6 cycles, above the bound of 5
  ACK commit: bank 3 half 1 conn 831 accepted on edge 6494, written on edge 6499, 6 cycles
  ERROR 7226.332 ns cycle 6498: ACK to conn 831 committed after 6 cycles, above the bound of 5
  BENCH FAIL

Not checked: the commit latency under contention, which the requirement
does not bound, and the ECO revision's commit latency, which is left to
that revision's run of the same check.
