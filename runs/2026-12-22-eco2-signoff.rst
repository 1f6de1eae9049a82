=========================================
Second ECO revision, stage and sign-off
=========================================

The second ECO revision (specification section 6.4) was made by ``make
eco2`` on the metal revision's routed database in the project's build
folder, with patches 0007 and 0008 as committed at b508d32 and the stage
of 2c44bd1. The stage, its equivalence job and controls, the scan shift
check and the spare report passed. ``signoff run
signoff/quirpon_rts-eco2.toml --out build/signoff/quirpon_rts-eco2
--record`` then ran on the build from 19:01 to 19:22 UTC and ended::

  PASS  frozen       7 of 7 items passed
        note: clock_tree: frozen.except allows 84 changes
        note: placement: frozen.except allows 286 changes
  PASS  slack        45 of 45 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... setup_slack_ns=0.025008 hold_slack_ns=0.010811 ... eco2_cells_changed=952 eco2_cells_moved=0
  SIGNOFF PASS quirpon_rts-eco2: 30 passed; not applicable: antenna, levels, faults, record

Its 27 figures were added to ``runs/signoff.csv``. A run without
``--record`` on the same build, from 18:40 UTC, had passed the same 30
checks and failed ``record`` alone, because the revision had no row.
The mutation check's four survivors are the ones that release 1.1's
mutant record argues no output can show (two in the clock gate enable
and the counter crossing, two in the page-chain unit), and none lies in
the changed logic. ``make eco2-checks`` passed every project check.

.. image:: ../doc/images/quirpon_rts_eco2_route.png
   :width: 360
   :alt: Routed second ECO revision without supplies

1. Figures against the metal revision
=====================================

The metal revision's figures are those of release 2.2's recorded run in
``runs/signoff.csv``, and the revision's come from the run above and
from ``make eco2-checks``.

.. list-table:: Second ECO revision against the metal revision
   :header-rows: 1

   * - Figure
     - Metal
     - Second ECO
   * - Setup at SS, sign-off
     - +23.1 ps
     - +25.0 ps
   * - Hold at FF, sign-off
     - +10.8 ps
     - +10.8 ps
   * - Cells added, moved, removed, swapped to SLVT
     - --
     - 952, 0, 286, 284
   * - Synthesized cells
     - 36,005
     - 36,504
   * - Wire length
     - 458.2 mm
     - 478.3 mm
   * - Timed endpoints
     - 54,031
     - 54,451
   * - Mean ``clk`` insertion at SS, TT, FF
     - 327.0, 239.7, 189.7 ps
     - 328.6, 241.0, 190.8 ps
   * - Clock skew and port skew at SS
     - 41.2 and 21.5 ps
     - 48.5 and 26.3 ps
   * - Total power, standard cells
     - 66.98 mW, 12.62 mW
     - 67.20 mW, 12.86 mW
   * - Static drop, VDD and VSS
     - 0.95% and 0.91%
     - 0.95% and 0.91%
   * - SLVT share
     - 4.4% of 44,331 cells
     - 6.7% of 44,997 cells
   * - Idle over full load, parked window
     - 12.6%
     - 13.5%
   * - ACK commit, idle block
     - 6 cycles
     - 6 cycles
   * - ``clk`` chains
     - 4 of 1,255 and 4 of 1,254
     - 4 of 1,276 and 4 of 1,254
   * - Spares used
     - 2
     - 2, none by this stage

2. Worst setup classes
======================

``make report-path-classes`` on the metal revision's routed database and
``make eco2-path-classes`` on the revision's, both on extracted wires,
give the classes below. Their slack is the project report's, without
sign-off's derates, so it reads higher than sign-off's.

.. list-table:: Worst setup classes by start and end unit (ps)
   :header-rows: 1

   * - Class
     - Metal
     - Second ECO
   * - Check's pick: metal from the ingress read pointers and the
       wheel's check register to engine 3's request registers, second
       ECO from the arbiter's holding register
     - +48.8 (ingress to bank 3)
     - +77.7 (bank 3 to bank 3), +50.0 (bank 2 to bank 2)
   * - Engine 3's SRAM address
     - +79.2 (from ingress)
     - +111.9 (from bank 3's holding register)
   * - Ingress to the arbiters' counts (new)
     - --
     - +88.2 (bank 2)
   * - Wheel's own registers
     - +36.8
     - +36.4

The check's pick now starts at the holding register beside each
arbiter, so the class that the metal revision's worst path belonged to,
from the ingress read pointers, left the top of the list. The new
counts' worst path, from the ACK queue of bank 2 through the compares
to ``g_bank[2].u_arbiter.count[1]``, keeps 88.2 ps.

3. Not checked
==============

The revision has no run of ``make signoff`` with the six released
configurations, and no ``--release`` run. The hold-cell report counts
the metal revision's 1,678 buffers by class and does not see the
stage's 25 buffers in front of new flops and on chain links between
leaves, which are among the 952 added cells. The leaf of each new flop
was chosen on placement estimates, and no other choice was tried.
