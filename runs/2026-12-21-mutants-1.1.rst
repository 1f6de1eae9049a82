=======================================
Mutation check, release 1.1 bench
=======================================

At release 1.0 the sign-off's mutation check passed on both revisions
with five survivors each, the same five in both draws. Each survivor was
read against the mutated RTL that the check simulates and
either given a test or shown to change no output. The survivors are
listed below by their number in the base draw. The ECO draw holds the
same mutants, with the wheel's as number 109.

.. list-table:: Survivors at release 1.0
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 110
     - ``qr_wheel.sv:290``
     - bit 0 of ``window`` inverted on every evaluation step
     - killed by run ``wheel``
   * - 13
     - ``qr_clock_gate.sv:11``
     - ``ENA`` of engine 3's clock gate stuck at 1
     - changes no output
   * - 95
     - ``qr_cdc_handshake.sv:123``
     - ``capture`` inverted as the load condition of the counter
       crossing's ``destination_data``
     - changes no output
   * - 27
     - ``qr_page_executor.sv:225``
     - executor error of engine 1 stuck at 0
     - unreachable
   * - 94
     - ``qr_page_walk_table.sv:234``
     - case match of ``COMMAND_APPEND_EMPTY`` stuck at 0 for
       ``result_due_next``
     - unreachable

1. Wheel window
===============

In mutant 110 an insert whose first window of four buckets is full does
not move on to the second window. It searches a first window again,
three buckets back and with every bucket allowed, and places the entry
early. The check of that entry re-inserts it, and by then the bucket is
the one just scanned, so the entry goes in with three rounds to go and
expires about 3,000 ticks late. Run ``wheel`` never filled a first
window, because its burst is paced by the wheel's own insert rate and its
one-deadline group had sixteen arms, exactly the four buckets' room.

The group now has twenty arms, 16 ticks apart, with RTOs of 83 down to
64 units, so all twenty share one deadline. The last four must use the
second window, and land four ticks late within the run's allowance. With
the mutant in, the group counts 12 spills instead of 16 and those four
connections miss their lateness bound::

    20 arms on one deadline: 12 spills
    ERROR 45619.244 ns cycle 41024: conn 816: no retransmit request by its lateness bound (head page 1784, retry 0)
    ERROR 89738.400 ns cycle 80700: conn 816: 0 retransmit requests seen, 1 expected

2. Survivors that change no output
==================================

Mutant 13 clocks engine 3 on every edge. An idle engine holds all of its
registers unless it is granted a request, and the arbiter offers one only
from a source that opened the gate a cycle earlier (specification,
section 9): the pin register before a queue, the due slots before the
check register, and a held walk slot before a chain result, since results
come only from walk table entries whose slot the engine holds (section
5.2). The extra edges therefore meet an idle engine with no request, and
nothing changes.

Mutant 95 loads the request word into ``destination_data`` on every edge
but the capture edge. The source holds that word from the edge on which
the request rises, and the request needs two synchronizer edges to be
seen, so the word captured is the same. The one exception is a read
pending across a core reset, where the first edge after the release is
the capture edge and the mutant keeps the reset index (EVENTS). The
response is sampled on the next edge, when every counter and every pulse
register has just left the same reset, so both indexes read zero. Such a
read also ends in ``pslverr``, because ``core_ready`` falls before the
acknowledge can cross back.

3. Unreachable survivors
========================

Mutant 27 needs an EXTEND that finds its connection's walk entry stopped
and empty, and mutant 94 needs an APPEND that finds it so. Both requests
come only from TX events. A walk entry exists only while its connection
holds a walk slot, from the WALK or ABORT until the slot is freed after
the CLOSE (section 5.2), and while the slot is held the bank arbiter does
not grant that connection's TX events (sections 5.4 and 13.7). A TX event
granted before the WALK reaches the executor ahead of it through the
engine's in-order queue, and one granted after the free finds no entry.
Section 5.4 keeps the empty-entry rules only to make the append rules
complete.

4. Result
=========

The table below gives the check's counts before and after the bench
change, as mutants caught in the draw over all modules (30) and in the
draw over control logic (20). One mutant of the control draw was proved
to change no output and replaced in every run. The ECO revision's count
before the change is that of the release record.

.. list-table:: Mutation check
   :header-rows: 1

   * - Revision
     - Bench
     - All modules
     - Control logic
     - Survivors
   * - Base
     - release 1.0
     - 28 of 30
     - 17 of 20
     - 13, 27, 94, 95, 110
   * - Base
     - release 1.1
     - 28 of 30
     - 18 of 20
     - 13, 27, 94, 95
   * - ECO
     - release 1.0
     - 28 of 30
     - 17 of 20
     - the same five
   * - ECO
     - release 1.1
     - 28 of 30
     - 18 of 20
     - 13, 27, 94, 95

The commands were::

    signoff run signoff/quirpon_rts.toml --only mutants -j 3 --out OUT
    signoff run signoff/quirpon_rts_eco.toml --only mutants -j 4 -D eco=ECO --out OUT

where ``ECO`` held a copy of the sources with the ECO patches 0001 and
0002 applied, as ``make eco-src`` makes it. The wheel mutant was also run
alone with the check's own bench build, ``+test=wheel +signoff_mutant=110``,
which gave the lines of section 1.
Mutants 13 and 95 rest on the reading above. No formal run was made for
them or for mutants 27 and 94.
