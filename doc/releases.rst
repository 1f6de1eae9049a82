.. ------------------------------------------------------------------
.. releases.rst  Release history of Quirpon-RTS
.. ------------------------------------------------------------------

=======================================
Quirpon-RTS release history
=======================================

Quirpon-RTS has been released five times, from the base and ECO
revisions of release 1.0 to the six configurations of release 2.2. A
release is named by the commit of its sources and the commit of its
recorded figures, and the README (section 5) lists both for every
release with the way it is rebuilt. The sections below follow the
releases in order. Each gives what the release added, its recorded run
and release runs, the findings it closed and the weaknesses that it
listed first.

A weakness stays listed under the release that first listed it, with the
figures of the latest release that measured it. Every weakness below is
open at release 2.2, and the README (section 2) names each of them in
one line. The sign-off command's list of open items, ``signoff/pending``,
was empty at every release.

1. Release 1.0, base and ECO revisions
======================================

1.1 Revisions
-------------

Release 1.0 has two revisions of the block, with the same ports, pins
and outline.

* The base revision is built from the frozen RTL and serves an expiry
  check ahead of an ACK of the same connection at a bank arbiter.
* The ECO revision grants such an ACK first and lets the check re-read
  the updated record, which removes a spurious retransmit request
  (specification, section 6.2). It is made from the base's routed
  database by a scripted stage, with its RTL change as a patch in
  ``eco/``.

The RTL of the base revision is frozen at 31d910e, and the outline at a
die of 161.622 x 193.05 um. No later release changed the RTL of
``rtl/``.

1.2 Recorded run and release runs
---------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
34d352b built both revisions from the RTL to GDS in 65 minutes, ran the
sign-off command and the project's checks on each and wrote their
hand-off views. It ended with ``signoff: both revisions, failed: none``
and the lines below.

::

  SIGNOFF PASS quirpon_rts: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures were committed at 96b0e88. The sign-off command's release
runs (``--release``) on that commit and the same built files ended with
``SIGNOFF PASS quirpon_rts: 29 passed`` and ``SIGNOFF PASS
quirpon_rts-eco: 30 passed``, the lock and record checks included. The
run records followed at d4016d0 (run record of the release of both
revisions).

1.3 Findings closed
-------------------

The findings of the review of the ECO revision (design review, rows E1
to E8) and of the reading of the routed base before hand-off (rows C1 to
C5) were closed in release 1.0, and they stay closed.

1.4 Weaknesses listed
---------------------

The weaknesses below were first listed with release 1.0. They were found
by runs, by the mutation check, by reviews or by reading the design, and
are not fixed.

* The 1:1 workload figure of 1.027 lies 2.7% above the goal, and rates
  over short slices vary by 3 to 5%. At saturation the walk slots still
  limit ACKs to a quarter of the accepted events (specification, section
  10.1).
* The ACK commit latency equals its bound of 6 cycles, with no margin.
* The ECO adds 309 logic cells, not the requirement's estimate of
  about 80 gates, because the edit rebuilds the engines' request selects
  as synthesis of the patched arbiter gives them. It stays within the 500
  allowed.
* The ECO acts only on the ACK at the head of its bank's queue. An ACK
  behind another ACK, or still in the pin register, loses to the check in
  every revision (design review, E1). A yield to a duplicate ACK cannot
  be told apart at the pins, several yields in one bucket, a full engine
  in the yield slot and a chain result between ACK and check are not
  tested, and no RTL assertion checks the grant spacing of section 6.1 of
  the specification.
* The lateness bound's 4-tick share covers no wait for walk credit or for
  a walk of the check's own connection, in any revision (specification,
  section 10.4).
* Four mutants survive in each revision. The executor's error for an
  EXTEND of a flushed page and the walk table's APPEND to an empty entry
  are unreachable while TX events wait for walk slots. The clock-gate
  enable held open and the counter crossing's capture change no output:
  an idle engine changes no state on the extra edges, and the capture
  differs only on the first edge after a core reset, where every counter
  reads zero. These arguments were made by reading the design, and no
  formal run proves them (run record of the mutants of release 1.1).
* The skid buffers of ingress and egress and the engine's two output
  FIFOs repeat the same logic and are not one shared module, because the
  RTL was not reopened.
* A restart that moves a deadline earlier inside the 64-tick unit of the
  current entry can expire up to 63 ticks late, and the wheel can stall an
  engine when all 4,096 entries are in use (specification, sections 3.3,
  4 and 13.1).
* The abstract blocks M1 to M8 over the whole die, no top-level route to
  it was tried, and no scan-mode timing model is written (integration
  notes). Timing of the SRAM paths rests on typical-only views, and at
  1 GHz their read margin is an estimate (specification, section 14.4).

2. Release 1.1, metal revision
==============================

2.1 Revision added
------------------

Release 1.1 places 552 spare cells in the base after placement and
before the clock tree, so that a later change can be made in metal. The
base and ECO revisions were therefore rebuilt on the base with spares
and went through sign-off again, and a third revision was added.

* The metal revision is the ECO revision with a least tick period of 32
  cycles in place of 16 (specification, section 6.3). It is made from the
  ECO revision's routed database by rewiring spare cells in the metal
  layers alone.

2.2 Recorded run and release runs
---------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
74c459c rebuilt the three revisions from the RTL to GDS in 168 minutes
and ended with the lines below (run record of release 1.1).

::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed on the three layouts. The sign-off command's
release runs (``--release``) on the commit of those figures, a0afc38,
ended with ``SIGNOFF PASS quirpon_rts: 29 passed``, ``SIGNOFF PASS
quirpon_rts-eco: 31 passed`` and ``SIGNOFF PASS quirpon_rts-metal: 30
passed``, the lock and record checks included.

2.3 Findings closed
-------------------

Release 1.1 closed the findings below, which were made on the layouts
and tests of release 1.0.

* Port skew was set by the wheel's SRAM clock taps, whose wire loaded the
  first net below the wheel's coarse gate (run record, Closure findings
  F3, F4 and F6). Each macro tap is now a buffer of the root buffer's size
  beside the driver of its parent net, and port skew fell from 29.1 ps to
  21.3 ps.
* Hold buffers are counted by class on every revision.
* The frozen exceptions of the ECO revision are written from the ECO
  stage's change list, and a committed list that differs from it fails.
* The idle-power check also measures a parked window after a workload,
  with every connection armed and rounds counting down, and holds the
  larger of its two figures to the limit.
* A new test in the wheel run catches the mutant of the wheel's scan
  increment, which survived in release 1.0. The mutants of the clock-gate
  enable and of the counter crossing's capture still survive, and change
  no output (section 1.4).
* A directed run of ``TICK`` checks the least period of the revision that
  the bench's revision switch selects.

The spare cells and the metal revision were reviewed before the metal
RTL patch was written (design review, rows P1 to P8), and each finding
is fixed.

2.4 Weaknesses listed
---------------------

The weaknesses below were first listed with release 1.1 and are not
fixed.

* The ECO revision keeps +23.1 ps of setup slack on the base with
  spares, against +29.1 ps in release 1.0, and a later change near its
  late paths starts from that margin.
* No hold buffer can be added in metal, so hold on the paths through the
  seven nets that the metal revision routes again rests on those wires as
  the router left them. Sign-off judges them, but a new route of the same
  change can give other figures.
* Every spare cell is LVT, and the mix of a cluster is fixed. A metal
  change can't swap a spare's threshold or type, so it must be built
  from the cells of that mix.
* A spare flop's clock pin is tied low. A change that uses one must move
  that pin onto a leaf of the frozen clock tree and time every path of
  that leaf at SS and FF, and no metal change has yet done so.
* The metal revision's equivalence job on the whole block has not been
  seen to tell two designs apart: its control, the unchanged ECO netlist
  against the metal RTL, ended with no answer after 1,134 s of its
  1,800 s, with one compare point of ``u_tick`` undecided and 5,908
  registers unpaired. The control decides only on the tick unit's cone,
  where the RTL change lies (run record of the metal equivalence
  control).
* The idle-power check simulates the routed netlist through the parked
  window and takes about 25 minutes for each revision.

3. Release 2.0, 1 GHz speed grade
=================================

3.1 Configuration added
-----------------------

Release 2.0 adds a speed grade to the three 900 MHz revisions.

* The 1 GHz speed grade ``quirpon_rts_1ghz`` has the metal revision's
  function, RTL and bench, and is built in full from that RTL with
  ``clk`` at 1.000 ns (specification, section 14). It is a drop-in for
  the 900 MHz part: ports, pin order and pin shapes, die, macros, clocks,
  modes and scan chains are the part's. It runs the part's layout
  settings unchanged, with its own constraints and clock patch.

3.2 Recorded run and release runs
---------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
319894a built the four configurations from the RTL to GDS in 129
minutes, ran the sign-off command and the project's checks on each and
wrote their hand-off views, and ended with ``signoff: four
configurations, failed: none`` and the lines below.

::

  SIGNOFF PASS quirpon_rts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts-eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS quirpon_rts-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS quirpon_rts_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three 900 MHz revisions rebuilt to release 1.1's recorded figures,
row for row. Every project check passed on the four routed netlists, and
the grade's abstract passed the drop-in check against the metal
revision's. The sign-off command's release runs (``--release``) on the
commit of those figures, b5a69dc, ended with ``SIGNOFF PASS quirpon_rts:
29 passed``, ``SIGNOFF PASS quirpon_rts-eco: 31 passed``, ``SIGNOFF PASS
quirpon_rts-metal: 30 passed`` and ``SIGNOFF PASS quirpon_rts_1ghz: 29
passed``, the lock and record checks included (run record of release
2.0).

3.3 Findings closed
-------------------

Release 2.0 closed the findings below, which were made by reading
release 1.1.

* The speed grade ``quirpon_rts_1ghz`` is planned in the specification's
  section 14, reviewed (design review, rows V1 to V8, each with its fix
  and the run that covers it), tried at placement with its worst paths
  by class (run record of the 1 GHz trial) and built in full from the
  metal revision's RTL at 1.000 ns. No class of path asked for an RTL
  change, so the grade runs the metal revision's RTL and bench unchanged.
  Its recorded run ended with ``SIGNOFF PASS`` at +51.7 ps of setup and
  +12.8 ps of hold, and every project check passed, the idle check's
  bound in milliwatts included (run record of the grade's full pass).
* The grade's abstract is checked against the metal revision's by
  ``scripts/check_drop_in.py`` for outline, pin names, layers and pin
  shapes, beside the pin-order check of each view.
* The idle-power check runs the bench at the grade's period and bounds
  both idle windows in milliwatts against the metal revision's full load
  from the same check, as well as by share.
* The README of release 1.1 said in its section 2 that new tests catch
  the mutants of the clock-gate enable and of the counter crossing's
  capture. Both survive, as section 1.4 says, and section 2.3 now says
  so.
* The metal revision's equivalence control, the unchanged ECO netlist
  against the metal RTL, now ends with a decision on the tick unit's
  cone: the ECO netlist differs from the metal RTL at ``tick_soon``
  (exit 1) and the metal netlist passes the same job (exit 0). On the
  whole block the control still ends with no answer (section 2.4, and
  the run record of the metal equivalence control). ``make metal`` runs
  the control.
* The README picture shows the routed base without its wiring, so that
  the macros, the channels, the units and the data flow can be seen.

3.4 Weaknesses listed
---------------------

The weaknesses below were first listed with release 2.0 and are not
fixed.

* The grade's drop-in check compares the abstract alone. The clock
  insertion delay lies outside it, and the grade's differs from the
  part's (integration notes, section 12), so the NIC's tree must be
  balanced to the figure of the part that is placed.
* ``TICK`` counts core cycles, so software must write 1.111 times its
  900 MHz value on the grade to keep real time. The block cannot tell
  which part it is (specification, section 14.1).
* The grade's spare cells are placed as in the base, but no metal change
  has been made on the grade.
* The grade's parked window draws 1.931 mW against its bound of
  2.085 mW, 0.154 mW or 7.4% below it, so a later change to the grade has
  little room for leakage or switching (specification, section 14.5).

4. Release 2.1, compact derivative
==================================

4.1 Configuration added
-----------------------

Release 2.1 adds a derivative for the NIC's narrower slot.

* The compact derivative ``quirpon_rts_compact`` has the metal
  revision's function, RTL, bench and constraints at 900 MHz, and is
  built in full from that RTL in the NIC's slot, a die of 151.740 x
  193.050 um, 6.1% smaller than the part (specification, section 15).
  Its west and east pins lie at the part's heights and its south pins in
  the part's order.

4.2 Recorded run and release runs
---------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
80f0ba5 built the five configurations from the RTL to GDS in 153
minutes, ran the sign-off command and the project's checks on each and
wrote their hand-off views, and ended with ``signoff: five
configurations, failed: none`` and the line below for the compact, with
the four released configurations' lines and recorded figures unchanged
(run record of release 2.1).

::

  SIGNOFF PASS quirpon_rts_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The compact's abstract passed the pin check against the metal revision's.
The sign-off command's release runs (``--release``) on the commit of
those figures, 8e7b46c, ended with ``SIGNOFF PASS`` on all five
configurations (29, 29, 31, 30 and 29 checks passed on the compact, base,
ECO, metal and grade), the lock and record checks included (run record of
release 2.1).

4.3 Findings closed
-------------------

Release 2.1 closed the findings below, which were made by reading
release 2.0.

* The compact ``quirpon_rts_compact`` is planned in the specification's
  section 15 with its width budget, utilization band, pins and spare
  grid, reviewed twice (design review, rows W1 to W11, each with its fix
  and the check that covers it), tried at placement in three floorplans
  (run record of the compact's trial) and built in full from the metal
  revision's RTL in the NIC's slot. The floorplan that halves the
  margins, keeps the halos on the SRAM pin faces and narrows the
  channels gave the best slack and the least wire. Its first sign-off
  failed on two slews of the constant ``scan_mode`` tree, which now takes
  stronger buffers above its leaves in the compact (run record of the
  compact's full pass).
* The compact's abstract is checked against the metal revision's by
  ``scripts/check_slot_pins.py``: pins, layers and shapes, west pins in
  place, east pins at the part's heights, south pins in the part's order,
  die height and width.
* The floorplan check also checks that each core chain's scan pins lie
  below its eighth of the core, and reports the cell density of each
  channel. The spare report fails a layout that keeps other than 24
  clusters.
* The grade's layout settings file held no setting. It is dropped, and
  the grade runs the part's layout settings unchanged.
* The hold buffers are split by cause at FF by ``make
  report-hold-causes``. The grade's rise on ports came from its transmit
  capture flops and its reference register further under the mean, and
  the SRAM derate takes no share of the SRAM inputs, whose class follows
  the skew from the writing register to the macro clock pin (run record
  of hold buffers by cause).

4.4 Weaknesses listed
---------------------

The weaknesses below were first listed with release 2.1 and are not
fixed.

* The compact's south pins keep the part's order but not its positions,
  and its insertion delay (311.7 ps at SS against the metal revision's
  327.0 ps) and pin timing are its own, so a top takes both from the
  compact's views (integration notes, section 13).
* The compact carries 1,854 hold buffers against the metal revision's
  1,678. On SRAM inputs they rose from 310 to 569 because 474 inputs lie
  near the hold bound against 217: about 176 of them from skew at the
  SRAMs of engines 1 and 2, whose macro clocks lost their lead over the
  writing registers, and about 124 from less data delay, mostly at the
  wheel's SRAMs (run record of the hold buffers and data-path delay). The
  compact's repair also left 9.1% SLVT cells, and on a copy of its routed
  database 3,275 of them went back to RVT or LVT at a 20 ps setup margin,
  which would save 0.033 mW of leakage (run record of the SLVT swaps).
* The compact's channels hold 59% to 65% of cells over the columns'
  height after placement, against 53% to 57% in the part, and its free
  core places at 62.4% and routes at 66.8%. A later change to it has
  less room than in the part.

5. Release 2.2, low-power revision
==================================

5.1 Revision added
------------------

Release 2.2 adds a revision that drops into the part's place with less
standard-cell power.

* The low-power revision ``quirpon_rts_lp`` has the metal revision's
  function and bench and is built in full from its RTL with a power
  patch (``eco/0006-low-power-gating.patch``): fine clock gates on the
  event counters, the engines' request registers and the walk table's
  chain outputs, ingress heads that load only with an event, and
  synthesis gates on enables of 8 to 64 bits (specification, section
  16). It is a drop-in for the part, and in functional mode every output
  carries the metal revision's value in every cycle of every bench test.

5.2 Recorded run and release runs
---------------------------------

One ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
a5cc4d9 built the six configurations from the RTL to GDS in 168 minutes,
ran the sign-off command and the project's checks on each and wrote
their hand-off views, and ended with ``signoff: six configurations,
failed: lp-targets``, with the line below for the low-power revision and
the five released configurations' lines and recorded figures unchanged
(run record of release 2.2).

::

  SIGNOFF PASS quirpon_rts_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failed step is the revision's power-target check
(``lp-targets``). Its mean ``clk`` insertion delay at SS is 12.2 ps
above the metal revision's, against the project's bound of 10 ps, a
miss that stays listed after four attempts (section 5.4, specification
section 16.5). Its standard cells draw 10.61 mW on sign-off's window
against the metal revision's 12.62 mW (-15.9%, bound 11.10 mW), 1.003 mW
parked and 0.982 mW idle (bound 1.40 mW), and 64.99 mW in total (goal
65.50 mW). Every other project check passed on it, its port traces
equal the metal revision's in every bench test, and its abstract passed
the drop-in check against the metal revision's.

The sign-off command's release runs (``--release``) on the commit of the
recorded figures, 04256b8, on the same built files ended with ``SIGNOFF
PASS`` on all six, with 29, 29, 31, 30, 29 and 29 checks passed on the
low-power revision, the base, the ECO, the metal revision, the grade and
the compact, the lock and record checks included (run record of release
2.2, section 5).

5.3 Findings closed
-------------------

Release 2.2 closed the findings below, which were made by reading
release 2.1.

* The static IR drop of the base (0.94%) lies at a local weakness of the
  grid, the west end of the engine channel's rails 3.84 um past their
  first M5 strap, under two BUFx12 clock buffers. The grade's and the
  compact's lower figures come from where their clock buffers fell
  (run record of the static IR drop maps, integration notes section 6).
* The hold-cause report gives each class's data-path delay at FF and
  times every SRAM input. The compact's larger SRAM class comes from 474
  inputs near the bound against 217, about 176 of them from skew and 124
  from less data delay (run record of the hold buffers and data-path
  delay).
* The compact's extra SLVT cells came from the clock-tree and
  global-route repairs. On a copy of its routed database 3,275 of them
  went back at a 20 ps setup margin, worth 0.033 mW of leakage (run
  record of the SLVT swaps). Leakage is 0.29% of the standard cells'
  power, so the low-power revision takes no threshold step.
* Sign-off's power and the idle-power check are reconciled. Sign-off
  takes the whole workload run with propagated clocks and its own
  extraction, the idle check the steady window with ideal clocks, and
  1.289 mW of sign-off's 1.33 mW of leakage is the SRAMs' (run record of
  the power split, ``make report-power-split``).
* The low-power revision is planned in section 16 of the specification,
  reviewed twice (design review, rows X1 to X16), built from the metal
  revision's RTL with a power patch and judged at each step. Its port
  traces match the metal revision's in all 12 bench tests (``make
  lp-compare-port-traces``), and its abstract passes the drop-in check.
* CI at release 2.2's run-records commit, on an otherwise idle machine,
  takes 11 minutes, within the 20 minutes it is held near (README,
  section 3). Earlier figures were taken on shared machines: 23 minutes
  at 9a05704 and 31 minutes at 28b67ee.

5.4 Weaknesses listed
---------------------

The weaknesses below were first listed with release 2.2 and are not
fixed.

* The low-power revision's mean ``clk`` insertion delay at SS is 12.2 ps
  above the metal revision's, against a bound of 10 ps (TT +8.3 ps, FF
  +6.0 ps). The gated units' registers arrive later under the same trunk,
  the wheel's most, and four attempts did not bring it within the bound
  (specification, section 16.5). Its port timing moves too: the west
  inputs need up to 72 ps less setup at SS and the east outputs leave up
  to 35 ps later, so a top takes both from the revision's own models
  (integration notes, section 14).
* The revision's new clock gates take ``scan_mode`` as their test
  enable, as every gate of the part does, so no scan pattern sees their
  functional enables (design review, X13).
* Sign-off's mutation check on the revision passed with survivors the
  bench cannot reach, among them a carry bit of a counter and the test
  enable of a fine gate, which only scan mode uses. The bench may not
  change for the revision, so no test was added.
* The revision carries 2,409 hold buffers against the metal revision's
  1,678, more on scan paths (1,000) and between gates (509), and its
  static drop on VDD is 1.19% (8.31 mV), the largest of the configurations
  in the part's place, at the same local weakness of the grid.
* The revision's RTL is not proved equal to the metal revision's. An
  equivalence job of the metal revision's synthesized netlist against
  the revision's RTL ended with no answer after 838 s of its 900 s,
  having found no relation between the registers, since the ingress
  heads hold other values than the metal revision's while empty, which
  no output sees. The port trace compare stands in over the bench.

6. Release 2.3, second functional ECO (in progress)
===================================================

6.1 Revision added
------------------

Release 2.3 adds the second ECO revision ``quirpon_rts-eco2``, the metal
revision with every queued ACK of a connection that restarts or closes
it granted ahead of the connection's expiry check (specification,
section 6.4). Every check moves into a holding register beside its
arbiter, the compares beside the bank queues give the position of the
last matching ACK, and a check that waited for ACKs is granted without
walk credit. The revision is made by ``make eco2`` on the metal
revision's routed database: 952 cells added against at most 1,000, none
moved, 286 removed and 284 swapped to SLVT. Its own sign-off run with
``--record`` on the build of commit 2c44bd1 gave SIGNOFF PASS with 30
checks passed, setup +25.0 ps and hold +10.8 ps, and every project check
passed (run record of the second ECO revision's sign-off). Its
equivalence job and both controls gave their expected codes (run record
of the second ECO revision's equivalence).

6.2 Findings closed
-------------------

* K1: the low-power revision's skew rise comes from wide gates that
  raised the level the tree is balanced to and from the wheel's four SRAM
  taps on its smallest clock gate. A buffer that feeds those taps, now
  in the revision's settings, gave a mean insertion of +7.6, +4.7 and
  +3.0 ps at SS, TT and FF, skew 42.4 ps and 10.745 mW of standard cells
  on a rebuild (run record of the low-power clock tree). No recorded run
  has confirmed it yet.
* K2: the README holds what the design is, its targets and releases,
  and this document holds the history.
* Design review rows Z1 to Z4, Z5 to Z15 from a second reading before the
  first layout, and Z16 from the trial layouts.
* The models follow the revision's rule, each term shown to matter, and
  the bench patch 0008 adds the queued-ACK cases with another bank's
  lateness.

6.3 Not done
------------

The recorded ``make signoff SIGNOFF_ARGS=--record`` of the seven
configurations and their ``--release`` runs have not been made, so the
release table has no row for release 2.3, and the low-power revision's
rows in ``runs/signoff.csv`` are still release 2.2's.

7. Repairs of three defects in every revision (in progress)
===========================================================

7.1 Defects
-----------

Three defects were found in the RTL that every configuration shares,
after release 2.3's revision had passed its own sign-off.

* An ACK could be granted ahead of a TX of its connection that the block
  had accepted first. A covered chain result then disarmed the timer
  before the TX appended its page, and the block retransmitted and
  aborted a connection whose every byte was acknowledged. ACKs arriving
  every 8 cycles or less also kept renewing their connection's walk, so
  the TX stream behind it waited for up to 3,800 cycles.
* A counter read at a core reset could return 0, a count that the core
  never held, and a configuration word could be captured while an APB
  reset changed it.
* On a nearly full wheel the inputs stopped for tens of thousands of
  cycles, and an insert held on a full wheel could deadlock the block
  (the risk that specification section 13.1 used to list).

7.2 Repairs
-----------

The repairs are in the base RTL, and the patches of the later revisions
were regenerated on it: the pin order of a TX and a later ACK of one
connection (specification sections 5.4 and 6.2), held crossing data that
no reset of one side changes (section 7), and for the wheel a zone
search that bounds every insert at 28 cycles, a bound on stale entries
that keeps 1,016 entries free, one event grant in five while checks back
up at an arbiter, and one insert after four scans in a row (sections 4,
6.2, 10.3, 13.1 and 13.2). The metal stage now takes its change from the
synthesized difference. The figures before and after are in the run
record of the defect repairs.

7.3 Layouts of the repaired RTL
-------------------------------

In the first trial (2939139) the ECO revision missed setup by 26.7 ps,
because the share's mask took the late ``event_ok`` into the check's
grant and the engine's SRAM address, and the metal stage stopped on a
difference that no spare gives. The mask now takes the registered
``event_ok_q`` (specification 6.2), and the metal stage writes such gates
as NAND or NOR gates and frees a net's old driver (specification 6.3).
The compact's utilization band was restated by its rule for the larger
netlist, and its floorplan keeps every scan pin below its eighth
(specification 15.3 and 15.4). In the second trial (f9daa6f) all seven
layouts passed sign-off's placement, electrical and slack checks, with
setup from +22.2 to +60.1 ps and hold from +10.6 to +14.4 ps; the
second ECO stage added 808 cells. The crossing's unit testbench drives
the new enable and checks that the destination loads only at a capture
(run record of the defect repairs, section 4).

7.4 Recorded run
----------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of aef37d2 gave
SIGNOFF PASS on all seven configurations. The bench reads a counter
before the parked window, since the counter crossing's held data has no
reset and stayed unknown there. The grade's idle power in milliwatts
missed its bound (2.321 against 2.104 mW), so its synthesis gates groups
of 8 to 64 flops (specification 14.5), and its layout, sign-off run with
``--record`` and checks were made again at 7b24240 (SIGNOFF PASS,
1.933 mW). The low-power revision's mean insertion delay at SS is 13.4 ps
above the metal revision's, against 10 ps (run record of the defect
repairs, section 5).

7.5 Not done
------------

The ``--release`` runs of the seven configurations, the low-power
revision's insertion delay at SS, and the message model's stale bound.

8. Second pass on the repairs (in progress)
===========================================

8.1 Defects
-----------

Two causes remained in the RTL of every configuration after the repairs
of section 7, and the low-power revision missed its insertion target.

* A TX accepted after an ACK of its connection was granted first while
  the ACK waited, for a walk slot, behind other ACKs or in the pin
  register. A close then flushed a page that a later append had added,
  and a covering ACK that waited restarted the timer on its own RTO
  after a later extend.
* Restarts that move a deadline earlier stopped inserting at 1,024 stale
  entries, while the wheel still had room, so 126 of 1,150 restarts at
  one a tick expired 1,856 ticks late.
* The low-power revision's gates of up to 64 bits put its mean ``clk``
  insertion delay at SS 13.4 ps, and on the repaired RTL 18.3 ps, over
  the metal revision's.

8.2 Repairs
-----------

The TX at a bank queue head waits while an ACK of its connection with a
zero TX-ahead count is queued (specification 6.2, interface 7.1).
Restarts keep their later entry only at 2,040 stale entries, or at 1,024
while an insert of their engine has waited 8 cycles for the sequencer
(specification 13.1). The wheel reads the zones beside the target from
rotated copies of its zone vector, since the simulator left them unknown.
The low-power revision gates at most 32 bits behind one gate
(specification 16.5). The bench has a case for each defect, and each
failed before the repair in the base, ECO and second ECO revisions. The
second ECO stage exceeds its limit on the repaired RTL, so that revision
is not laid out again. The figures are in the run record of the second
pass on the repairs.

8.3 Recorded run
----------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 3dd3194 gave
SIGNOFF PASS on the base, ECO, metal, grade, compact and low-power
configurations, with every project check passing, the low-power
revision's power targets met (+2.2 ps at SS, 10.908 mW) and the hand-off
views made afterwards in the same clone. The second ECO stage stopped at
its cell limit (run record of the second pass on the repairs, section
4).

8.4 Not done
------------

The second ECO revision's layout, the ``--release`` runs of the
configurations, and the message model's stale bound.

9. Restart credit (in progress)
===============================

9.1 Defect
----------

From 1,024 stale entries on, a restart that moves a pending deadline
earlier kept its later entry whenever the insert at the head of its
engine's queue had waited 8 cycles for the sequencer. At 16 cycles a
tick this happens inside the wheel-rate budget, when the re-inserts of
three expiries meet, and such restarts expired more than 1,000 ticks
late.

9.2 Repair
----------

A restart credit gains one a tick up to 7 and loses one for each arm and
each restart that moves a deadline earlier; it is spent from zero until
it is back at 7. From 1,024 stale entries on a restart keeps its later
entry only while the credit is spent and its engine's insert queue holds
an insert, which does not happen inside the budget (specification 13.1).
The bench's wheel run has a case of restarts beside waiting re-inserts
that failed before the repair in the base and ECO revisions. The figures
and the forms tried are in the run record of the restart credit.

9.3 Recorded run
----------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 442467b gave
SIGNOFF PASS on the base, ECO, metal, grade, compact and low-power
configurations, with every project check passing and the low-power
revision's power targets met (10.878 mW, +2.7 ps at SS); the hand-off
views and their pin-order, drop-in and slot pin checks were made
afterwards in the same clone. On the way, the grade's placement repair
was held to the utilization band and placement keeps its port buffers
(run record of the restart credit, section 4). The second ECO stage
stopped at its cell limit, 1,193 new cells against 1,000.

9.4 Not done
------------

The second ECO revision's layout, the ``--release`` runs, the message
model's stale bound, and tests for the mutant survivors, among them the
queue term of the TX wait.

