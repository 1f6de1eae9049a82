======================================
Equivalence of the second ECO revision
======================================

The second ECO revision (specification section 6.4) changes the bank
arbiters, the ACK compares beside the bank queues in the ingress channel,
the engines' walk rule for a held check and the engine gate request of
the top. Its routed netlist is proven equal to the RTL of patches 0001
to 0004 and 0007 by ``make eco2-equiv``, on the whole block as for the
ECO and metal revisions. ``make eco2-equiv-control`` runs the controls
of design review rows Z4 and Z13. The runs below were made on the trial
netlist of the stage (routed with the cell limit raised to 1,400, sha256
``c33130b7a9f0``), in work folders outside ``build/``, with 4 threads
and a budget of 600 s for each job.

Patch 0007 changed twice in the repository while the runs were made.
The trial netlist was made from the version with sha256
``60c5c469b5a1``, so the runs took the trial's own patched copy through
``ECO2_DESIGN``. The commands were::

    make -k eco2-equiv eco2-equiv-control ECO2_DIR=<scratch> ECO2_DESIGN=<trial copy>/design.json \
        ECO2_EQUIV_NETLIST=<trial>/layout/final.v ECO2_CONTROL_BASE=<metal copy>/final.v SYNTH_THREADS=4

``ECO2_EQUIV_NETLIST`` defaults to the stage's routed netlist and
``ECO2_CONTROL_BASE`` to the metal revision's, so on the final files the
two targets run with no setting.

1. Whole block
==============

The job is the metal revision's: clocks ``clk`` and ``pclk``,
``scan_out`` removed, ``scan_en`` and ``scan_mode`` held low, registers
free, and the hints of the patched copy's synthesis, which the target
brings up to date first. It passed::

    equiv: equivalent (exit 0); job and log in <scratch>/equiv/job
    revision   expected 0  exit 0      29.3 s

The checker's hint ladder served, and it dropped 4,149 instances of
the netlist, as many as the netlist holds tap, fill and decap cells.
The target was also seen to fail. An earlier run took the repository's
0007 of 17:01, which renames the holding register (``held_conn``) and
differs from the trial netlist. It ended with no answer after 275.7 s
(exit 2, no relation between the registers found), and the target
stopped with ``the revision's netlist is not proven equal to its RTL``.

2. Cut of the top at its registers
==================================

The metal revision's control narrowed the job to the tick unit, whose
inputs are registers. The change of this revision spans four arbiters,
the ingress channel and the engines, so ``tools/equiv.py`` takes a new
option, ``--keep PATTERN...``. The registers of the RTL are read from
the reference. Those that no pattern names are taken out of the netlist
and of the reference alike, and each becomes an input of the same name
in both designs. Each kept register bit that the netlist holds drives an
output of its own in both, and the original outputs are dropped. The
job then compares the next state of the kept registers and the macro
pins for any values of the cut registers. The kept registers are listed
below.

.. list-table:: Registers kept by the control's cut
   :header-rows: 1

   * - Pattern
     - Contents
   * - ``g_bank[*].u_arbiter.*``
     - ``ack_turn``, ``held``, ``held_valid``, ``count``,
       ``count_clear``, ``count_owner`` and ``held_free`` of each bank
   * - ``u_ingress.*``
     - pin registers, TX and ACK queues with their pointers and counts,
       ``check_copy``
   * - ``u_wheel.check*``
     - the wheel's check registers and their valid bits
   * - ``g_bank[*].u_engine.d_*``, ``c_*``, ``slot_*``
     - each engine's request and lookup stages and walk slots
   * - ``u_clock_control.gate_enable``
     - the six gate enables, the engines' included

Of the 10,455 register bits of the RTL, 4,079 are kept and 3,951 of
them are compared. The other 128 have no flop in the netlist and stay
unseen inside the reference. They are 32 bits of each engine:
``d_payload[10:3]``, ``c_payload[10:3]``, ``c_payload[58:47]`` and
``c_round_now[3:0]``. The netlist's 6,422 other flops are cut, 48 of
them spare flops with no register in the RTL, which nothing reads. The
netlist still holds the four ``check_yielded`` flops of the ECO
revision. The edit gave them new inputs and they drive new gates, so
the checker pairs them by behaviour inside the kept set. The compare points are the
3,951 register outputs and 962 macro pins.

3. Controls
===========

The target runs three jobs through the same cut and fails unless each
gives its expected exit code, so no answer (exit 2) fails it. Errors of
``tools/equiv.py`` itself now end with exit 6, so a job that cannot be
set up is never read as a difference. The tied copy is made by
``--tie 'u_ingress.check_copy[3]:u_ingress.ack_queue[0][=0'``, which
ties low the input that bit 3 of ``check_copy`` (bank 0, ``conn[5]``)
drives on the first gate that also reads an entry of bank 0's ACK
queue. On the trial netlist that is one of four such gates::

    equiv: pin B of _53800__eco942 (XOR2x2_ASAP7_75t_SL) tied to 0; the gate reads
    u_ingress.check_copy[3] and a register of u_ingress.ack_queue[0][, 4 such gates in all

The exit codes are listed below. Wall time includes the reference and
the cut.

.. list-table:: Runs of the equivalence job and its controls on the trial netlist
   :header-rows: 1

   * - Job
     - Netlist against the trial's RTL
     - Expected
     - Exit
     - Outcome
     - Wall time
   * - ``eco2-equiv``, whole block
     - revision
     - 0
     - 0
     - equivalent
     - 29.3 s
   * - Control, cut
     - revision
     - 0
     - 0
     - equivalent
     - 17.7 s
   * - Control, cut
     - metal revision
     - 1
     - 1
     - differs at ``g_bank[2].u_engine.u_sram.u_macro.ce_in`` in
       frame 2
     - 45.1 s
   * - Control, cut
     - revision, one compare input tied
     - 1
     - 1
     - differs at bank 0's ``count[1]`` in frame 150
     - 38.1 s
   * - Whole block, by hand, same hints
     - metal revision
     - --
     - 1
     - differs at ``g_bank[3].u_engine.u_sram.u_macro.ce_in`` in
       frame 4,166
     - 439 s
   * - Whole block, by hand, same hints
     - revision, one compare input tied
     - --
     - 2
     - no answer, no relation between the registers
     - 539 s

The metal netlist fails at an engine's SRAM enable, a pin that both
designs have, so its failure does not rest on the new flops alone
(design review, row Z13). The tied copy does not decide on
the whole block, so the target runs it on the cut, as row Z4 allows.
With the revision's netlist given in place of the metal netlist the
target failed as it must::

    metal      expected 1  exit 0      14.4 s
    eco2-equiv-control: unexpected exit code: metal

Against the 0007 of 17:01 the cut of the revision's trial netlist ended
with no answer after 62.6 s (exit 2), not with a difference, and the
target failed on it.

4. Final netlist
================

The stage's final structure keeps no copy of the connection beside the
queues, so the tie moved to the holding register's connection bit
``g_bank[0].u_arbiter.held[9]`` (bank 0, ``conn[9]``), on the first gate
that also reads an entry of bank 0's ACK queue. ``make eco2`` in the
project's build folder, with patch 0007 at sha256 ``6850d3b0303e`` and
the routed netlist at sha256 ``643d037b2ce7``, ran both targets with no
setting. The codes below are from ``exits.txt`` of that run::

    revision   expected 0  exit 0      21.3 s      (whole block)
    revision   expected 0  exit 0      14.9 s      (cut)
    metal      expected 1  exit 1      24.9 s      (cut)
    tied       expected 1  exit 1      16.4 s      (cut)

The cut kept 4,043 of 10,419 register bits and compared 3,915 of them.
The metal netlist differed first at ``ce_in`` of engine 2's SRAM and the
tied copy at ``addr_in[3]`` of engine 0's SRAM, after the tool tied pin
A2 of ``_41409_`` (OA222), one of five gates that read both registers.
Tying ``held[8]`` instead gave exit 0 on a scratch run, because its first
gate takes that bit on two inputs, which is why bit 9 is used. The
whole sign-off run of the revision also passed its own ``equiv`` and
``rtl`` checks on this netlist.

5. Not checked
==============

Sections 1 to 3 were run on the trial netlist and its RTL, section 4 on
the final ones. A pass
of the cut holds only where the netlist's cut flops equal the RTL's
registers of the same name. The whole-block job proves that, and the
cut adds nothing where it fails. A difference on the cut could in
principle need values of the cut registers that the block never
reaches. Both jobs compare from any power-up state with no reset named,
with ``scan_mode`` and ``scan_en`` low, and without the checker's rule on
clock and reset glitches. The kept bits that synthesis removed are not
compared. The tie was made at one place, tied low only, and the
difference that it gave was not traced back by hand.
