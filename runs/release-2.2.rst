..
   ============================================================================
   release-2.2.rst : run record of release 2.2
   ============================================================================

======================================
Orographic-GTT release 2.2, run record
======================================

1. Runs
=======

Release 2.2 changes the walker's miss scan and the power grid's bump map, and
is laid out anew as route-62k-a. Misses that wait for one faulting page now
take turns, and the bumps of both rails stand on one 50 um array. The table
lists the runs of this release.

===================  ==========================================================
Run                  What it did
===================  ==========================================================
fault-turns-a        The fault turns case on the old and new walker, starts 1
                     to 3 (1 to 40 in Verilator), both simulators
mutant-proofs-b      ``make mutant-proofs`` and ``mutant-proofs-bad`` with the
                     walker's new registers in the miter
fn-mutants           Sign-off ``design``, ``bench``, ``coverage`` and
                     ``mutants`` on the new walker before the fault turns case
order-case-a         The woken-order case on the RTL and on the surviving
                     mutant of the new walker
ir-base-a            Sign-off ``ir`` on route-61k-f, the release 2.1 layout,
                     with its 36 bump sites
ir-bump-a            Sign-off ``ir`` on the first grid of the 50 um array
ir-bump-b            Sign-off ``ir`` on the grid of route-62k-a
bench-seeds-d        ``make bench-seeds`` on the new walker
bench-trace-d        The three failures of bench-seeds-d traced
own-2.2-a            ``make own-checks own-checks-bad model-check-bad`` on
                     route-62k-a
handoff-62k-a        ``make handoff`` on route-62k-a
record-2.2           The whole sign-off with ``--record`` on route-62k-a
release-2.2          A clean checkout of the release commit with an empty
                     build folder, ``make signoff SIGNOFF_FLAGS=--release``
===================  ==========================================================

The own checks and their bad inputs (run own-2.2-a) and the recording
sign-off (run record-2.2) ran on the working build of route-62k-a at
``8397e98``. The woken-order case (run order-case-a) and the document
changes came after them, so the release run of section 6 is the first whole
sign-off with that case.

2. Parked misses
================

The walker scans its 64 miss slots round-robin, and a miss that meets a walk
of its page in flight is parked (Orographic-GTT Specification, section 7.1).
Any walk's answer used to clear every parked flag, and the scan pointer went
on from the slot after the last miss scanned, also after a scan that ended
in a park. A miss parked behind a faulting page therefore lost its turn at
every wake, and at the wrap the lowest-numbered pending miss of that page,
often a client's next request sent after its own fault answer, was walked
first. Interface, section 3, promises every accepted request one response,
and the wait had no bound: with clients 0 to 3 requesting one faulting page
without pause beside the walks of twelve other clients, one client received
25 or 26 of the page's answers in 30,000 cycles, the others 0 to 2, and a
request was still open 29,997 cycles after it was accepted.

Each parked miss now records the walk slot that it met, and only that walk's
answer wakes it (a flush wakes every parked miss). Woken misses are scanned
ahead of all other misses, round-robin among themselves from the slot after
the miss that the walk answered (``d543c89``). The first woken miss of the
page starts the next walk and the others park behind it, so clients waiting
for the page take turns. The change adds 198 flops (``parked_walk``,
``woken``, ``woken_turn``) and 1,890 cells in all. The fault turns case,
written from the specification, runs at the end of the ``faults`` run, and
the woken-order case at its start checks the exact order of three clients.
The table gives the fault turns case on both walkers (run fault-turns-a,
starts 1 to 3 in both simulators, which gave the same figures).

==========================================  ======================  ===================
Figure                                      Release 2.1 walker      Release 2.2 walker
==========================================  ======================  ===================
Answers of the page to clients 0 to 3       25 or 26, 0 to 2,       24 or 25 each
                                            0 to 2, 0 to 1
Answers to others between two of one        26 to 30                3 to 5 (bound 6)
client
Longest wait of a request (cycles)          open after 29,997       14,634 (bound
                                                                    20,000)
==========================================  ======================  ===================

Over starts 1 to 40 in Verilator the new walker kept the turn count at 5 or
below and the wait at 14,848 cycles or below. ``make turns-check-bad`` runs
the ``faults`` run on the release 2.1 walker and passes only when the case
fails with its own message. The release 2.1 walker also fails the
woken-order case.

The walker's miter of the mutant proofs lists the three new registers, and
the proofs passed again (run mutant-proofs-b, 10 of 10). The faulty walker
copies of ``flush-check-bad`` and ``reuse-check-bad`` were rebased on the
new walker and fail as before. The sign-off's draw on the new RTL (run
fn-mutants, and again in run record-2.2) left four survivors: the three
proved ones, now numbered 3, 16 and 102, and mutant 2, which holds the
``|wake`` term of the ``woken_turn`` reload at 0. The mutated pointer stays
where the last woken pick left it, which changes the order at the ports
only when two or more woken misses wait at once and the fault turns case's
fresh misses are seldom parked then. The woken-order case has client 5 miss
first on a faulting page and clients 2 and 9 park behind its walk. The rule
gives the order 5, 9, 2, and the mutant answered 5, 2, 9 and failed at
starts 1 to 3 in both simulators (run order-case-a).

3. Bump map and power grid
==========================

The requirements place the bumps on a 50 um pitch over the block. Release
2.1 read that as 50 um for each rail: 18 VDD sites at (38.86 + 50 i,
38.86 + 50 j) um and 18 VSS sites at (13.86 + 50 i, 13.86 + 50 j) um, 36
sites at 35.4 um pitch, and its drop of 2.02% rests on that denser map. A
50 um array over the 298.08 x 151.20 um die holds 18 sites for both rails.
The mesh of release 2.1 put both rails' straps 25 um apart on M8 and M9, so
every point of a 50 um lattice lay on crossings of one rail, and no array
of that pitch could alternate the rails.

The bumps now stand on one array of six columns at x = 36.54 + 50 i um and
three rows at y = 38.10 + 50 j um, VDD where i + j is even and VSS where it
is odd. M8 and M9 run in VSS and VDD pairs 6 um apart, centred on the bump
rows and columns, so a bump of either rail stands over a strap of its own
rail on both layers. The table gives the three grids, each with the
sign-off's ``ir`` check on its own layout.

===================================  =================  =================  ==================
Item                                 route-61k-f        First grid         route-62k-a
                                     (ir-base-a)        (ir-bump-a)        (ir-bump-b)
===================================  =================  =================  ==================
Bump sites, VDD and VSS              18 and 18          9 and 9            9 and 9
Pitch of the bump array              35.4 um            50 um              50 um
M8 and M9 straps                     1.6 um, each rail  1.6 um, pairs      2.0 um, pairs
                                     every 50 um        every 25 um        every 12.5 um
Feed points a bump                   1                  1                  4, a 16 um pad
Drop VDD                             1.82%              2.44%              1.64%
Drop VSS                             2.02%              2.13%              1.15%
===================================  =================  =================  ==================

The first grid missed the limit on VDD, at the directory-base SRAM of the
walker (288.6, 42.9 um), 48 um below the nearest VDD bump. The drop map
rose everywhere, by 2 to 5 mV away from the bumps, so most of it lay in the
mesh itself. At 0.4 ohm a square, 48 um of a 1.6 um M9 strap has 12 ohm.
The second grid widens the straps to 2.0 um, the most that the kit allows
on M8, and doubles the pairs, which gives each rail five times the mesh
metal of release 2.1. A single feed point of 1.6 um also overstates the
resistance into the mesh, so the analysis now takes each bump as a 16 um
pad that meets its rail's M9 strap and feeds it at four points 4 um apart.
Both changes went into the one run. The vias are held to arrays of 7 by 7
cuts between M8 and M9 and 10 by 7 between M7 and M8, about 70,000 cuts.
The sign-off's lines of run record-2.2 read::

    PASS  ir           2 of 2 items passed, 1264 s
        drop/VDD  1.637 % (at most 2.4), 11.5 mV at u_walker.u_dir.u_base_sram.g_64x28.u_macro (288.605, 42.912)
        drop/VSS  1.1483 % (at most 2.4), 8.04 mV at u_missq.u_regfile.u_macro (291.74, 63.696)

4. Layout route-62k-a
=====================

The new RTL and grid were built from an empty build folder through the
unchanged flow, in about 5 minutes at four threads, and gave the routed DEF
``f72dc5ad...``, which a second build rebuilt identical. No ECO or metal
change of an earlier layout was needed or left out. The flow's final report
gives the functional mode +63.5 ps of setup slack at SS and +7.0 ps of hold
slack at FF. The worst setup path of the sign-off now ends in the walker's
scan pointer (``u_walker.miss_answer_slot[2]`` to ``u_walker.scan_turn[4]``).
The clock report's check stopped on two adder outputs with no load and no
wire, which the extraction leaves out. It now passes over such nets, and a
SPEF with a routed net removed still fails it (``clock-report-bad``).

5. Figures
==========

The table sets the figures of run record-2.2 on route-62k-a beside those of
run release-2.1 on route-61k-f.

=================================  ======================  ======================
Figure                             release-2.1             record-2.2
=================================  ======================  ======================
Setup slack func SS, TT, FF (ps)   +56.9, +246.5, +313.5   +77.1, +273.8, +335.6
Setup slack shift SS (ps)          +908.2                  +895.9
Hold slack SS, TT, FF (ps)         +20.4, +11.3, +3.6      +18.9, +11.8, +6.8
Port skew ``clk`` SS (ps)          26.0                    22.5
Clock slew (ps)                    28.7                    30.4
Static IR drop VDD, VSS (%)        1.83, 2.02              1.64, 1.15
Bump sites                         36 at 35.4 um pitch     18 at 50 um pitch
Power, full load (mW)              53.98                   53.52
Line and branch coverage (%)       98.54, 98.32            98.56, 98.52
Mutants, all and control (%)       93.3, 95                90.0, 95 (93.3, 95 in
                                                           release-2.2)
``grant_pct``                      98                      98
``hit_latency_cycles``             7                       7
``flush_cycles``                   1,190                   1,190
Standard cells (``synth_cells``)   61,280                  63,170
Wire length (um)                   1,030,450               933,010
Checks passed                      30                      29 (record not
                                                           applicable)
=================================  ======================  ======================

6. Release run
==============

A clean clone of ``7b87c06``, the release commit, with an empty build folder
then ran ``make signoff SIGNOFF_FLAGS=--release`` (run release-2.2). The
build to GDS took 2 minutes and gave the routed DEF of route-62k-a
(``f72dc5ad...``). The own checks passed, every bad input failed as it must
(``turns-check-bad`` among them), and the hand-off with its model check
passed, in 26 minutes more, with a CI run (run ci-2.2) beside them for 12
minutes. The sign-off took 31 minutes and ended::

    PASS  mutants      2 of 2 items passed, 1566 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gtt: 30 passed; not applicable: frozen, antenna, levels, faults

with nothing in ``signoff/pending``. Release 2.2 is signed off. Its figures
equal those of run record-2.2, except the mutants: with the woken-order case
the draw's mutant 2 is caught, 28 of 30 (93.3%) in all and 19 of 20 (95%) in
control logic, and the survivors are mutants 3, 16 and 102, which the
project's proofs show equivalent (run mutant-proofs-b).

7. What failed or went unchecked
================================

* The first grid missed the IR limit on VDD (run ir-bump-a). The grid of
  route-62k-a passes with 0.76 points of margin on VDD.
* The IR analysis takes each bump as a 16 um pad that feeds its strap at
  four points. A smaller pad or a single contact would read more drop, as
  the first grid's single points show. The pad size is the project's
  assumption, since the requirements give only the pitch.
* Three runs of the seed table fail the check of misses of another context
  during a flush, the same starts as on release 2.1 (run bench-seeds-d).
  Their traces (run bench-trace-d) match those of release 2.1 cycle for
  cycle, with no miss parked or woken, and break no rule. They stay listed
  misses.
* The fault turns case bounds the turns at 6 and saw 5, so one more race
  with another walk's answer would fail it. The bound allows the order of a
  round to start anywhere when two answers come within one scan.
* The woken-order case was seen to fail only through its order check. Its
  checks of a wrong fault code, a wrong ID or a double answer were not seen
  to fail on a bad input.
* Mutant 2 of the sign-off's draw survived runs fn-mutants and record-2.2,
  which ran before the woken-order case existed. The release run and run
  ci-2.2 catch it.
* The ``fences`` run posts a client's FENCE_BASE, FENCE_LIMIT and
  FENCE_CTRL writes back to back, which the ring access rule of the
  Orographic-GTT Interface, section 7.2, now allows only for independent
  accesses. It passes, but it does not keep the rule that it asks of a
  master.
* The bound on the BIST drain (Orographic-GTT Specification, section 9.2)
  is derived from the RTL and was not simulated at its worst case.
* ``grant-seeds``, ``flush-seeds`` and the bad inputs of the port-arrival
  report were not run on the new walker. The grant check and the seed
  table, which cover the same runs, were.
* What release 2.0 left open stands: the SRAM views are typical only, the
  hand-off's output hold differs from the sign-off's, and the SPEF
  capacitance gap was not rechecked.
