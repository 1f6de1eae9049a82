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
   * - `Workload at a fixed mix <2026-12-20-workload-mix.rst>`_, 1:1 TX:ACK
     - 9508615
     - testbench
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Hold cells by class <2026-12-21-hold-cells.rst>`_, chains reordered, macro taps higher
     - 185ae10
     - routing
     - +45.9
     - 0
     - +14.1
     - 0
     - 0
     - 7,133
   * - `Functional ECO stage <2026-12-21-eco.rst>`_
     - f65facd
     - routing (ECO)
     - +15.5
     - 0
     - +14.1
     - 0
     - 0
     - --
   * - `Release <2026-12-21-release.rst>`_, base, SIGNOFF PASS
     - 34d352b
     - sign-off
     - +48.7
     - 0
     - +13.4
     - 0
     - 0
     - 7,136
   * - `Release <2026-12-21-release.rst>`_, ECO, SIGNOFF PASS
     - 34d352b
     - sign-off
     - +29.1
     - 0
     - +13.4
     - 0
     - 0
     - 7,166
   * - `Release 1.1 <2026-12-21-release-1.1.rst>`_, base, SIGNOFF PASS
     - 74c459c
     - sign-off
     - +55.1
     - 0
     - +10.8
     - --
     - 0
     - 7,219
   * - `Release 1.1 <2026-12-21-release-1.1.rst>`_, ECO, SIGNOFF PASS
     - 74c459c
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 1.1 <2026-12-21-release-1.1.rst>`_, metal, SIGNOFF PASS
     - 74c459c
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `1 GHz trial <2026-12-21-1ghz-trial.rst>`_, placement, pins by the pin placer
     - 40a27b0
     - placement
     - +1.3 (global routes)
     - 0
     - --
     - 0
     - --
     - 6,782
   * - `1 GHz trial <2026-12-21-1ghz-trial.rst>`_, full pass, SIGNOFF FAIL (sdc, record)
     - 40a27b0
     - sign-off
     - +47.7
     - 0
     - +13.9
     - --
     - 0
     - 7,326
   * - `1 GHz full pass <2026-12-21-1ghz-closure.rst>`_, the part's pins, SIGNOFF PASS
     - 319894a
     - sign-off
     - +51.7
     - 0
     - +12.8
     - --
     - 0
     - 7,312
   * - `Release 2.0 <2026-12-21-release-2.0.rst>`_, base, SIGNOFF PASS
     - 319894a
     - sign-off
     - +55.1
     - 0
     - +10.8
     - --
     - 0
     - 7,219
   * - `Release 2.0 <2026-12-21-release-2.0.rst>`_, ECO, SIGNOFF PASS
     - 319894a
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 2.0 <2026-12-21-release-2.0.rst>`_, metal, SIGNOFF PASS
     - 319894a
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 2.0 <2026-12-21-release-2.0.rst>`_, 1 GHz grade, SIGNOFF PASS
     - 319894a
     - sign-off
     - +51.7
     - 0
     - +12.8
     - --
     - 0
     - 7,312
   * - `Hold buffers by cause <2026-12-21-hold-causes.rst>`_, metal revision and 1 GHz grade
     - 319894a databases, report on 1d384e0
     - routing (analysis)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Compact trial <2026-12-21-compact-trial.rst>`_, halos and margins halved
     - fffc25e
     - placement
     - +34.1 (global routes)
     - 0
     - --
     - 0
     - --
     - 6,788
   * - `Compact trial <2026-12-21-compact-trial.rst>`_, margins halved, channels narrowed (taken)
     - fffc25e
     - placement
     - +85.0 (global routes)
     - 0
     - --
     - 0
     - --
     - 6,771
   * - `Compact trial <2026-12-21-compact-trial.rst>`_, channels alone
     - fffc25e
     - placement
     - +47.2 (global routes)
     - 0
     - --
     - 0
     - --
     - 6,798
   * - `Compact full pass <2026-12-21-compact-closure.rst>`_, first layout, SIGNOFF FAIL (electrical, record)
     - 63b7f34
     - sign-off
     - +49.4
     - 0
     - +14.1
     - --
     - 0
     - 7,291
   * - `Compact full pass <2026-12-21-compact-closure.rst>`_, BUFx8 above the scan_mode leaves, SIGNOFF PASS
     - 80f0ba5
     - sign-off
     - +66.7
     - 0
     - +13.8
     - --
     - 0
     - 7,278
   * - `Release 2.1 <2026-12-21-release-2.1.rst>`_, base, SIGNOFF PASS
     - 80f0ba5
     - sign-off
     - +55.1
     - 0
     - +10.8
     - --
     - 0
     - 7,219
   * - `Release 2.1 <2026-12-21-release-2.1.rst>`_, ECO, SIGNOFF PASS
     - 80f0ba5
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 2.1 <2026-12-21-release-2.1.rst>`_, metal, SIGNOFF PASS
     - 80f0ba5
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 2.1 <2026-12-21-release-2.1.rst>`_, 1 GHz grade, SIGNOFF PASS
     - 80f0ba5
     - sign-off
     - +51.7
     - 0
     - +12.8
     - --
     - 0
     - 7,312
   * - `Release 2.1 <2026-12-21-release-2.1.rst>`_, compact, SIGNOFF PASS
     - 80f0ba5
     - sign-off
     - +66.7
     - 0
     - +13.8
     - --
     - 0
     - 7,278
   * - `Power split <2026-12-22-power-split.rst>`_, metal revision, three windows
     - 80f0ba5 database, report on 8f68361
     - routing (analysis)
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Low-power steps <2026-12-22-lp-closure.rst>`_, step 1, first patch, gates of 8 to 16 bits
     - e9bb583
     - routing, partial sign-off
     - +89.9
     - 0
     - +10.7
     - --
     - --
     - --
   * - `Low-power steps <2026-12-22-lp-closure.rst>`_, step 2, request gates on a pending source, taps three levels up
     - cf6a1cc
     - routing, partial sign-off
     - +43.2
     - 0
     - +13.4
     - --
     - --
     - --
   * - `Low-power steps <2026-12-22-lp-closure.rst>`_, trial, leaves at 42 ps (``LP_GATING_MAX_BITS=16 LP_VARIANT=leaves-42``)
     - 5484f39
     - routing, partial sign-off
     - +46.4
     - 0
     - +14.2
     - --
     - --
     - --
   * - `Low-power steps <2026-12-22-lp-closure.rst>`_, step 3, gates of up to 64 bits
     - 5484f39
     - routing, partial sign-off
     - +61.1
     - 0
     - +13.6
     - --
     - --
     - --
   * - `Low-power full pass <2026-12-22-lp-closure.rst>`_, SIGNOFF FAIL (record), insertion at SS +12.2 ps
     - 53fa5c2
     - sign-off
     - +73.9
     - 0
     - +11.8
     - --
     - 0
     - 7,215
   * - `Low-power full pass <2026-12-22-lp-closure.rst>`_, trials, gates of 32 and 40 bits (``LP_GATING_MAX_BITS``)
     - 53fa5c2
     - routing, partial sign-off
     - +63.9, +53.1
     - 0
     - +12.8, +13.8
     - --
     - --
     - --
   * - `Release 2.2 <2026-12-22-release-2.2.rst>`_, base, SIGNOFF PASS
     - a5cc4d9
     - sign-off
     - +55.1
     - 0
     - +10.8
     - --
     - 0
     - 7,219
   * - `Release 2.2 <2026-12-22-release-2.2.rst>`_, ECO, SIGNOFF PASS
     - a5cc4d9
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 2.2 <2026-12-22-release-2.2.rst>`_, metal, SIGNOFF PASS
     - a5cc4d9
     - sign-off
     - +23.1
     - 0
     - +10.8
     - --
     - 0
     - 7,250
   * - `Release 2.2 <2026-12-22-release-2.2.rst>`_, 1 GHz grade, SIGNOFF PASS
     - a5cc4d9
     - sign-off
     - +51.7
     - 0
     - +12.8
     - --
     - 0
     - 7,312
   * - `Release 2.2 <2026-12-22-release-2.2.rst>`_, compact, SIGNOFF PASS
     - a5cc4d9
     - sign-off
     - +66.7
     - 0
     - +13.8
     - --
     - 0
     - 7,278
   * - `Release 2.2 <2026-12-22-release-2.2.rst>`_, low-power, SIGNOFF PASS, power-target check failed on the mean insertion at SS (+12.2 ps)
     - a5cc4d9
     - sign-off
     - +73.9
     - 0
     - +11.8
     - --
     - 0
     - 7,215
   * - `Low-power clock tree <2026-12-22-lp-clock-tree.rst>`_, trial adopted, the wheel's SRAM taps fed through one buffer (``macro_tap_feed``), insertion at SS +7.6 ps
     - a77fc40 with the trial script
     - routing, partial sign-off
     - +67.9
     - 0
     - +13.3
     - --
     - --
     - --
   * - `Second ECO trial <2026-12-22-eco2-trial.rst>`_, nine structures and stage settings on a copy of the metal revision, last at +15.3 ps in the flow's report
     - 2c44bd1 and earlier patches
     - routing, partial sign-off
     - +25.0
     - 0
     - +10.8
     - --
     - 0
     - --
   * - `Second ECO equivalence <2026-12-22-eco2-equivalence.rst>`_, whole block and controls on the top cut at registers
     - 2c44bd1
     - equivalence
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Second ECO sign-off <2026-12-22-eco2-signoff.rst>`_, SIGNOFF PASS, 952 cells added
     - 2c44bd1
     - sign-off
     - +25.0
     - 0
     - +10.8
     - --
     - 0
     - 7,358
   * - `Defect repairs <2026-12-23-defect-repairs.rst>`_, first trial: base passes slack, ECO revision short, metal stage stopped
     - 2939139
     - routing, partial sign-off
     - +50.9 (base), -26.7 (ECO)
     - --
     - +13.3 (base), +13.2 (ECO)
     - --
     - --
     - --
   * - `Defect repairs <2026-12-23-defect-repairs.rst>`_, second trial: registered share mask, metal gates decomposed, all seven pass slack (sign-off's figures)
     - f9daa6f
     - routing, partial sign-off
     - +22.2 (ECO, metal) to +60.1 (compact)
     - --
     - +10.6 (second ECO) to +14.4 (grade)
     - --
     - 0 (metal stage)
     - 7,864.7 (base)
   * - `Defect repairs <2026-12-23-defect-repairs.rst>`_, recorded ``make signoff``: SIGNOFF PASS on all seven; grade idle power missed, then met with finer clock gates at 7b24240; low-power insertion delay at SS missed (sign-off's figures)
     - aef37d2, grade 7b24240
     - sign-off
     - +22.2 (ECO, metal) to +60.1 (compact)
     - 0
     - +10.6 (second ECO) to +13.2 (compact)
     - --
     - 0
     - 7,864.7 (base)
   * - `Second pass on the repairs <2026-12-23-second-pass.rst>`_, first recorded run: stopped at the ECO stage's frozen list, base placed at 60.2%, lock check failed on two bench patches
     - f827e20
     - routing, sign-off
     - --
     - --
     - --
     - --
     - --
     - --
   * - `Second pass on the repairs <2026-12-23-second-pass.rst>`_, second ECO stage with 1,200 cells allowed (limit 1,000), flow's report after swaps
     - 947109e
     - routing
     - -135.3
     - -3,811.7
     - +13.5
     - --
     - --
     - --
   * - `Second pass on the repairs <2026-12-23-second-pass.rst>`_, low-power gate groups of 32 and 40 bits, sign-off ``slack``, ``clocks``, ``power``
     - 98b068b
     - sign-off, partial
     - +46.8 (32 bits)
     - 0
     - +10.2 (32 bits)
     - --
     - --
     - --
   * - `Second pass on the repairs <2026-12-23-second-pass.rst>`_, recorded ``make signoff``: SIGNOFF PASS on six configurations, second ECO stage over its cell limit (sign-off's figures)
     - 3dd3194
     - sign-off
     - +21.9 (ECO, metal) to +46.8 (low-power)
     - 0
     - +10.2 (low-power) to +14.5 (ECO, metal)
     - --
     - 0
     - 7,890.5 (base)
   * - `Restart credit <2026-12-24-restart-credit.rst>`_, ECO stage on the base that dropped the rst_n port buffer, stage's report after swaps
     - 2651c0d
     - routing
     - -36.2
     - -1,192.1
     - +32.4
     - --
     - --
     - --
   * - `Restart credit <2026-12-24-restart-credit.rst>`_, recorded ``make signoff``: SIGNOFF PASS on six configurations, second ECO stage over its cell limit (sign-off's figures)
     - 442467b
     - sign-off
     - +24.9 (metal) to +63.4 (base)
     - 0
     - +11.6 (base, ECO, metal) to +13.5 (compact)
     - --
     - 0
     - 7,407.9 (base)
