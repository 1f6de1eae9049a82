==============================
Hold cells by class
==============================

The routed base at d6561cb carried 5,955 hold buffers, 12.5% of its cells
and macros, against the 2,500 that the specification planned. The class
report (``make report-hold-cells``, on the routed database) put 3,323 of
them on scan shift paths and 1,774 on macro inputs. The chains were
stitched by location before the clock tree existed, so 838 to 1,084 of
each chain's 1,254 shift steps changed clock leaf, most of them across a
clock gate between two units. The worst unrepaired path into a macro
showed the writing flops under fine gates clocked at 167.6 ps at FF and
the macro clock at 212.6 ps, because the tap buffer drives the heavy
macro clock pin::

    167.5 ^ clkbuf_leaf_2__11435_/Y (BUFx4)            launch
    210.3 ^ g_bank[2].u_engine.u_sram.u_macro_clock_buffer/Y (BUFx4)
     50.0   library hold time       -22.0 slack (VIOLATED)

Two changes went into the flow at 185ae10. After the clock tree each
chain is reordered with its ends kept, by clock leaf, in 10 ps bands of
arrival at SS, latest band first, so that a shift step between bands
launches no earlier than it captures. The macro clock taps hang two
levels above the register leaves. The first complete route then failed
sign-off slew on the ``scan_mode`` tree (0.338 ns against 0.32 ns at the
clock gates' test pins), because repair had shrunk a repeater of that
constant net, and those repeaters are now kept out of repair. The steps
were judged at the clock-tree stage before routing, as listed below.

.. list-table:: Clock-tree stage, before repair
   :header-rows: 1

   * - Change
     - Hold buffers after the tree
     - Setup WNS before repair
   * - Base
     - 4,334
     - -41.3 ps
   * - Reorder by arrival, no bands
     - 1,937
     - -126.6 ps (long shift wires)
   * - 20 ps bands
     - 2,268
     - -30.6 ps
   * - 20 ps bands and higher tap
     - 1,092
     - -74.0 ps
   * - 10 ps bands and higher tap (kept)
     - 1,033
     - -75.3 ps

Repair after the tree recovered setup in every case. The routed totals
by class follow.

.. list-table:: Hold buffers on the routed database
   :header-rows: 1

   * - Class
     - d6561cb
     - 185ae10
   * - Scan shift paths
     - 3,323
     - 508
   * - SRAM macro inputs
     - 1,774
     - 251
   * - Flop to flop across clock gates
     - 88
     - 75
   * - From ports and resets
     - 770
     - 729
   * - Total
     - 5,955 (12.5%)
     - 1,563 (3.6%)

A whole sign-off run of the rebuilt base, on the working tree after
14c88c4, read +48.7 ps of setup and +13.4 ps of hold (d6561cb: +40.4 and +12.0), clock skew 51.2 ps and port
skew 29.1 ps of the 55.6 ps allowed (22.5 ps before). Placement is the same
as before, and the logic cells fell from 47,732 to 43,400. The port class
follows from the port budgets, which time the inputs from the mean clock
arrival with no minimum delay outside the block, and was left. The rise
in port skew was not traced.
