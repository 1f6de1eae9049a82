==============================
Quirpon-RTS run records
==============================

The table below lists the runs that decided something, with the stage
that each reached and its figures. Slacks are the flow's own reports at
the slow corner (setup) and the fast corner (hold), in picoseconds, and
area is the standard-cell area in square micrometres. A dash marks a
figure that the run did not produce. Each run has a short record in this
folder.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - `Floorplan by channel load <2026-12-20-floorplan.rst>`_, equal channels
     - before 62e5bd6
     - placement
     - +55.7
     - 0
     - --
     - --
     - --
     - --
   * - `Floorplan by channel load <2026-12-20-floorplan.rst>`_, channels by load
     - 62e5bd6
     - placement
     - +103.6
     - 0
     - --
     - --
     - --
     - --
   * - `Scan output gate <2026-12-20-scan-out-gate.rst>`_, scan_en gate
     - ad23273
     - placement
     - -1,487.5
     - -1,487.5
     - +27.5 (ideal clocks)
     - --
     - --
     - --
   * - `Scan output gate <2026-12-20-scan-out-gate.rst>`_, scan_mode gate
     - 2246199
     - placement
     - +70.1
     - 0
     - +24.9 (ideal clocks)
     - --
     - --
     - --
   * - `Whole sign-off <2026-12-20-signoff.rst>`_
     - 221f616
     - sign-off
     - +29.4
     - 0
     - +13.8
     - 0
     - 0
     - 7,631
   * - `Whole sign-off <2026-12-20-signoff.rst>`_, SIGNOFF PASS
     - d6561cb
     - sign-off
     - +40.4
     - 0
     - +12.0
     - 0
     - 0
     - 7,494
