=====================================
Floorplan by channel load
=====================================

The first placement used the plan's equal 12 um channels. The page-chain
unit, about 2,700 um2 and the largest block of logic, had a 7.9 um channel
once the outline was sized by the 52% rule. It spilled into the wheel
channel, the engine channel and both core edges, and its bank-address
paths ran through 24 levels over up to 574 um of wire. Engines 2 and 3
(about 1,170 um2) did not fit their channel either, while the west channel
was oversized.

Commit 62e5bd6 sizes each channel from the cell area of the units that it
holds, turns the wheel column to face west into the engine channel back to
back with page-link strip 0 (which removes the wheel channel and gives its
width to the page-chain channel), and moves the ``clk`` pin under the
engine channel. It also adds placement repair before timing is judged.

Both plans were placed from one synthesized netlist (the RTL as it stood
between 8efde14 and 62e5bd6), with the flow's reports at the slow corner
and ideal clocks. The table below compares them.

.. list-table:: Old and new floorplan, same netlist
   :header-rows: 1

   * - Plan
     - WNS before repair (ps)
     - Failing endpoints before repair
     - WNS after repair (ps)
     - Die area over 100% at global route
   * - Equal channels
     - -420.6
     - 1,387
     - +55.7
     - 2.1%
   * - Channels by load
     - -168.0
     - 530
     - +103.6
     - 0.9%

After the change, 87% of the page-chain logic sits in its own channel. The
worst paths left are the walk-table lookup into the link macros' address
and write pins (22 levels, 267 um) and the counters' 32-bit increments
(30 levels, inside the counter block).
