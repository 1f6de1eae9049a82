==============================
Functional ECO stage
==============================

The ECO revision changes the four bank arbiters (specification, section
6.2). The stage starts from the base's routed database and never reruns
the flow. It synthesizes the patched copy with the base script, writes
the routed base netlist back in the form that synthesis gives (plain
flops, clock pins on their roots, no physical cells), and lets the
router's netlist edit turn that view into one whose every register,
macro and port sees the function of the ECO netlist. The difference
between the two views names routed cells and nets and becomes the edit of
the database.

The first attempt copied the fan-in cones of the changed registers from
the ECO synthesis by matching cells on their simulated functions. It
added 417 cells, was not equivalent to the patched RTL (first difference
at ``g_bank[1].u_engine.u_sram.u_macro.wd_in[17]``), and missed setup by
104 ps on the path from the check register through the new compare into
the engines' request register. The matching could not be made exact,
because synthesis restructures the whole flat netlist after a change to
one module. The edit on the routed cells' own view replaced it. The
patch was also changed after its design review, so that the compare sits
beside the walk-slot compare and no pick gains more than one level.

New flops are swapped to scan flops, hung on the clock leaf of their
arbiter's ``ack_turn`` flop and spliced into its chain behind it, so
chains 0, 1, 3 and 4 hold 1,255 flops. New cells start at the centroid of
their pins and are legalized with every base cell held. Base cells that
drive nothing after the edit are removed, and so is each cell that then
loses its last load. Nets that changed lose their wires and are routed
again incrementally. On extracted wires, each worst path through the
change is then swapped, one path at a time, to SLVT cells of the same
footprint until it holds 15 ps of slack. The figures below are from
``make eco`` at f65facd on the rebuilt base.

.. list-table:: ECO stage at f65facd
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells added (4 of them flops)
     - 293
   * - Base cells removed
     - 65
   * - Base cells moved
     - 0
   * - Base cells swapped to SLVT, same footprint
     - 275
   * - Fill added and removed
     - 611 and 380
   * - Nets rerouted
     - 504
   * - Router violations
     - 0
   * - Worst setup through the change, SS
     - +78.7 ps before, +15.5 ps after
   * - Block setup and hold, flow's final report
     - +15.5 ps (SS), +14.1 ps (FF)
   * - Equivalence, ECO netlist with the patched RTL
     - equivalent
   * - Equivalence, base netlist with the base RTL
     - equivalent
   * - Scan shift of the ECO netlist
     - passes, 1,539 shift cycles

On a copy of the earlier base, the edited layout missed setup by 190 ps
before the swaps, on the path from ``u_wheel.check`` into the flow-table
macro of bank 0. The worst path after the swaps at f65facd is the same
one::

    Startpoint: u_wheel.check[13]$_DFFE_PP_
    Endpoint: g_bank[0].u_engine.u_sram.u_macro
                                  15.5   slack (MET)

The 293 added cells are more than the requirement's estimate of about 80
gates. The edit rebuilds the selects of each engine's request
multiplexer as synthesis of the patched arbiter gives them, rather than
adding the 20 or so cells of the change beside the old selects. The count
stays within the limit of 500 added or moved instances, which the stage
enforces. The 65 removed base cells are named in the frozen table of the
ECO sign-off configuration. The sign-off runs of the ECO revision are in
the record of the release.
