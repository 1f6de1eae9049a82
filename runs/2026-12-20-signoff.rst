=====================================
Whole sign-off runs
=====================================

Three whole runs of the sign-off command judged the routed layout. Each
ran from a layout rebuilt by ``make final`` at its commit.

1. **221f616**, the first routed layout. Every check passed its items
   but three. ``design`` failed because the reference model was not yet
   committed (``1 named files do not exist: model/quirpon_model.py``),
   ``mutants`` caught 23 of 30 (85% needed), and ``record`` had no
   ``runs/signoff.csv``. The other failures were pending rows with nothing
   left under them.
2. **d898f86**, after the model was committed and the bench gained the
   tests for the surviving mutants (27 of 30 caught). One check failed::

     FAIL  electrical   11 of 13 items passed, 302 s
         fail slew/func/SS: 37 pins over; worst max_length5045/A 0.3434 ns
         (at most 0.32), clockgate$_441/SE 0.3433 ns (at most 0.32)

   The pins lie on the ``scan_mode`` net to the clock gates' test pins.
   The net is held by case analysis in both modes, so the repairs after
   the clock tree leave it alone, and the buffers that synthesis and
   placement gave it could not hold the slew over the die. Commit cae70ae
   hangs every clock-gate test pin and scan output gate on a tree of its
   own from the ``scan_mode`` port, grouped by location with a fanout of
   8. A tree with a fanout of 24 still left 17 pins at 352 ps, and the
   fanout of 8 passed (``--only electrical`` on that layout).
3. **d6561cb**, with that tree. The verdict line was::

     SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The main figures of the three runs are compared below.

.. list-table:: Whole runs
   :header-rows: 1

   * - Figure
     - 221f616
     - d898f86
     - d6561cb
   * - Setup slack, func SS (ps)
     - +29.4
     - --
     - +40.4
   * - Hold slack, FF (ps)
     - +13.8
     - --
     - +12.0
   * - Clock latency and skew, SS (ps)
     - 330, 45.7
     - --
     - 322, 43.5
   * - Placed cells, logic cells
     - 49,781, 36,112
     - --
     - 47,804, 35,699
   * - Utilization with macros (sign-off)
     - 77.2%
     - --
     - 76.9%
   * - Power (mW), macros included
     - 67.0
     - --
     - 66.7
   * - Static IR drop
     - 0.66%
     - --
     - 0.82% (5.7 mV)
   * - Lines and branches covered
     - 95.6%, 93.3%
     - --
     - 95.9%, 94.1%
   * - Mutants caught (all, control)
     - 76.7%, 80%
     - 90%, 80%
     - 90%, 80%
   * - DRC and router violations
     - 0, 0
     - --
     - 0, 0

The figures of the d898f86 run were not kept, because its report was
replaced by the next run. The d6561cb run wrote ``runs/signoff.csv`` with
``--record``. Timing of the SRAM paths rests on their typical-only views
with a 10% derate, and power and IR drop take the SRAMs at the
specification's figures, so those are estimates.
