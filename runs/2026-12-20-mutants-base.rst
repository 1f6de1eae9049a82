=======================================
Mutation check, base run
=======================================

The first run of the sign-off's mutation check, on the RTL of ad23273,
stopped before drawing mutants::

  OPEN  mutants      0 of 1 items passed, 86 s
        error run: with no mutant on, run test=timers of quirpon_rts_tb does
        not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR
        22311.724 ns cycle 20064: conn 8: no retransmit request by its
        lateness bound (head page 1476, retry 0)

The same runs passed on the RTL in Verilator and in the four-state
simulator, and on the placed netlist from synthesis. In the mutation
flow's own build, every run with an expiry failed in the same way.

Diagnosis took three steps. Opening every clock gate in that build changed
nothing. Keeping the wheel and the tick counter out of the mutation flow
made the base run pass, and the check then drew its mutants. A
cycle-by-cycle comparison of the wheel as written against the wheel as
that flow reads it differed from the first repeated insert into one
bucket: the reading overwrote one slot of the word instead of filling the
free one. Replacing the variable part-select on the left of

::

  place_word[16*free_slot[place_bank] +: 16] = {...};

by a loop over the four constant slot positions made the two readings agree
(36,403 mismatching cycles before, none after, in 40,000 cycles of random
inserts). Commit dcc9932 carries that change and packs the arrays on unit
ports.
