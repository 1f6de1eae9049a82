==========================================
Equivalence control of the metal revision
==========================================

The metal revision's proof compares its routed netlist with the RTL of
patches 0001 to 0004, and it passes. Its control compares the unchanged
ECO revision's routed netlist (``build/eco/layout/final.v``) with the
same RTL. The two RTL versions differ only in ``PERIOD_MIN`` of
``qr_tick`` (16 against 32), so the control must end with a difference.
The runs were made on release 1.1's databases at 74c459c (all but the
earlier trial base's), in work folders outside the build, with 4
threads.

1. Whole block
==============

The control was first run in the metal proof's own form. The clocks are
``clk`` and ``pclk``, ``scan_out`` is removed, ``scan_en`` and
``scan_mode`` are held low, and the hints of the metal synthesis are
given. The command was::

    python3 tools/equiv.py --top quirpon_rts --lib <slow libraries> --clock clk pclk \
        --remove-port scan_out --hold scan_en=0 scan_mode=0 --threads 4 --budget 1800 \
        --netlist build/eco/layout/final.v --rtl <files of build/metal/src/design.json> \
        --hints build/metal/synth/hints --work <work folder>

It ended by itself after 1,133.9 s of its 1,800 s with no answer
(exit 2). The checker's report gives the cause. The guide built from the
synthesis stages left one compare point undecided (``_16917_[0]@1``).
``_16917_`` is the reference's register ``u_tick.last_cycle``, the one
register whose next state the patch changes. The checker then looked for
a relation between the registers of the whole block and found none.
Under the pairing that it tried, 5,908 registers had no partner. Runs
that made paired registers differ showed no difference at a port or a
macro pin, and 9,090 registers of the reference stayed unknown in them.
It named the missing reset as the likely gap, because without one the
netlist may start in a state that the RTL lacks. The run on the earlier
trial base had also ended with no answer, its search having used up its
share of the 600 s budget at 579 s. A budget of 3,600 s was not tried,
because this job stopped before its budget ran out.

Two other forms were tried on the whole block, and neither gave a
decision. Pairing register by register cannot let an x of the RTL take
any value (six x findings, four of them in the page executors), and even
the metal netlist then ended with no answer after 265.8 s, because 240
clock gates of the netlist and 16 registers of the RTL found no partner.
A search restricted to registers moved by retiming ended with no answer
after 42.7 s. A sweep of the compare points was refused, since it needs
paired registers and no hints.

2. Cone of the tick unit
========================

``tools/equiv.py`` takes a new option, ``--cone INSTANCE MODULE``, with
``--cut REGISTER=PORT``. The job then keeps the registers of the
instance and every gate before them, and ends the cone at the registers
that ``--cut`` names, whose outputs become the module's inputs. The
instance's own registers named by ``--cut`` drive its outputs. The
golden is the RTL module alone, placed in a wrapper under the instance's
name, so that registers are named as in the netlist. Held ports are
tied, and any other end of the cone becomes an input that the check
leaves free. Without ``--cone`` the job file and candidate are exactly
those of before, and the metal proof passed again with them (exit 0,
46 s). The cut of the tick unit is listed below.

.. list-table:: Cut of the tick unit
   :header-rows: 1

   * - Registers of the netlist
     - Port of ``qr_tick``
   * - ``u_config_crossing.destination_data[16:1]``
     - ``tick_period[15:0]``
   * - ``u_core_reset_sync.reset_stage2``
     - ``rst``, complemented (with ``scan_mode`` low)
   * - ``u_tick.now[12:0]``
     - ``now[12:0]``
   * - ``u_tick.last_cycle``
     - ``tick_soon``

The cone holds the 30 registers of ``u_tick`` and 267 gates of the ECO
netlist, or 269 of the metal netlist with the spare AOI21 and its tie.
Its seven free inputs are the scan inputs of six ``u_tick`` flops, which
come from flops outside the unit, and ``rst_n``, which reaches the reset
mux that ``scan_mode`` selects. A pass holds for every sequence on the
cut inputs. A difference could in principle need a sequence that the
block can't give, because the period may change in every cycle here, so
each difference was also checked with the period held at one value.

``make metal-equiv-control`` runs the metal netlist and then the ECO
netlist through the same cut, and it fails unless the first passes and
the second ends with a difference (exit 1). Its lines read::

    equiv: cone of u_tick: 30 registers, 269 gates, 18 inputs, 14 outputs, 7 free inputs, tied scan_en=0 scan_mode=0
    equiv: equivalent (exit 0); job and log in /var/cache/quirpon/g2/make_control/metal
    equiv: cone of u_tick: 30 registers, 267 gates, 18 inputs, 14 outputs, 7 free inputs, tied scan_en=0 scan_mode=0
    equiv: NOT equivalent (exit 1); job and log in /var/cache/quirpon/g2/make_control/eco

The target took 27.1 s for both jobs. For the ECO netlist the checker
reported a difference at ``tick_soon`` in frame 42, with the suspect
``_53639_`` (AND2x2), which drives ``u_tick.cycle_count[5]``. With the
period held at 20 the difference came in frame 40, and at 10 in frame
32. Both times the suspect was ``_54197_`` (OA332x1), the gate that
reads ``_29135_``, bit 4 of ``period - 1`` (Metal-only ECO of the tick,
section 1). At 48 the two designs agreed, as they must, because neither
clamp acts there. The ECO netlist against its own RTL passed the same
cut. Because the target was also run with the metal netlist in the place
of the ECO netlist, it was seen to fail when the control finds no
difference (``the ECO netlist was not told apart (exit 0)``).

3. Runs
=======

The runs tried are listed below. Wall time is the checker's own. Each
cone job took about 15 s in all, with its reference and cut.

.. list-table:: Runs of the control
   :header-rows: 1

   * - Job
     - Netlist against RTL
     - Budget
     - Exit
     - Outcome
     - Wall time
   * - Whole block, earlier trial base
     - ECO against metal
     - 600 s
     - 2
     - no answer, budget used up at 579 s
     - 581.6 s
   * - Whole block
     - ECO against metal
     - 1,800 s
     - 2
     - no answer, no relation between the registers
     - 1,133.9 s
   * - Whole block, registers paired
     - metal against metal
     - 600 s
     - 2
     - no answer, registers without partner
     - 265.8 s
   * - Whole block, moved registers only
     - ECO against metal
     - 600 s
     - 2
     - no answer
     - 42.7 s
   * - Cone of ``u_tick``
     - metal against metal
     - 600 s
     - 0
     - equivalent
     - 1.4 s
   * - Cone of ``u_tick``
     - ECO against metal
     - 600 s
     - 1
     - not equivalent, ``tick_soon`` in frame 42
     - 6.2 s
   * - Cone of ``u_tick``
     - ECO against ECO
     - 600 s
     - 0
     - equivalent
     - 1.3 s
   * - Cone, period held at 20
     - ECO against metal
     - 600 s
     - 1
     - not equivalent, ``tick_soon`` in frame 40
     - 1.2 s
   * - Cone, period held at 10
     - ECO against metal
     - 600 s
     - 1
     - not equivalent, ``tick_soon`` in frame 32
     - 1.3 s
   * - Cone, period held at 48
     - ECO against metal
     - 600 s
     - 0
     - equivalent
     - 1.3 s

4. Not checked
==============

The control covers the tick unit alone, so it shows that the job can
tell a change in ``u_tick`` apart, not a change elsewhere. The whole
block's control still ends with no answer. A whole-block job with the
reset named was not tried, because the tick period resets to 128 and a
period below 32 must first be written over APB and cross to the core
before any difference appears. The held periods were set by hand in the
cone's job file and are not part of the target. The build was read-only
for these runs, so the target was run with its work folder moved
(``METAL_CONTROL_DIR``) and with both routed netlists taken as they
stood (``make -o``). It has not yet written ``build/metal/equiv_control``.
