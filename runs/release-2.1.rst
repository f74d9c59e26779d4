..
   ============================================================================
   release-2.1.rst : run record of release 2.1
   ============================================================================

======================================
Orographic-GTT release 2.1, run record
======================================

1. Runs
=======

Release 2.1 is the design of release 2.0 with a new testbench. The RTL, the
constraints, the flow and the layout (route-61k-f) are those of release 2.0,
and the hand-off views are unchanged. The testbench now runs at any core
period, three of its checks observe at the ports what they judge, and the
three mutants that survived release 2.0 are proved equivalent at their
units' ports. The table lists the runs of this release.

===================  ==========================================================
Run                  What it did
===================  ==========================================================
flush-trace-b,       The old ``flush`` checks traced to the cycle at which
reuse-trace-b        ``flush_busy`` fell and to the walk's first AXI read
                     (``runs/flush-trace.rst``)
flush-seeds-b,       The reworked ``flush`` checks on random starts 1 to 10
flush-bad-b          in both simulators, and on faulty walkers
ring-check-a         ``make ring-check`` and ``ring-check-bad``
mutant-proofs-a      ``make mutant-proofs`` and ``mutant-proofs-bad``
                     (``runs/mutant-proofs.rst``)
bench-seeds-c        ``make bench-seeds``: every test at random starts 1 to
                     10 in both simulators at 1.176, 1.000 and 1.053 ns
bench-trace-c        The four failures of bench-seeds-c traced
fn-bench-2.1,        Sign-off ``design`` and ``bench`` at 1.176 ns, and at
fn-period-1000       1.000 ns on a scratch copy with the core clock of the
                     design description and the functional SDC set to
                     1.000 ns
bench-short-a        ``make bench-seeds-short``, the short form that CI runs
record-2.1           ``make signoff`` with ``--record`` on route-61k-f
release-2.1          A clean checkout of the release commit with an empty
                     build folder, ``make signoff SIGNOFF_FLAGS=--release``
===================  ==========================================================

The recording run, run record-2.1, ran ``make signoff`` with ``--record``
on the working build of layout route-61k-f at ``e3aca63``, whose testbench
equals the release commit's. Its own checks passed and their bad inputs
failed as they must, and the sign-off ended ``SIGNOFF PASS gtt: 29 passed;
not applicable: frozen, antenna, levels, faults, record``. The 16 figures it
wrote equal the committed ``runs/signoff.csv``, so the record was not
committed again. Coverage rose, but it is not among the recorded figures.

A clean clone of ``efe85fb``, the release commit, with an empty build folder
then ran ``make signoff SIGNOFF_FLAGS=--release`` (run release-2.1). The
build to GDS took 7 minutes and gave the routed DEF of release 2.0
(``e18ac624...``). The own checks passed, every bad input failed as it must,
and the hand-off with its model check passed, in 54 minutes more. The
sign-off took 5,138 s and ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gtt: 30 passed; not applicable: frozen, antenna, levels, faults

with nothing in ``signoff/pending``. Release 2.1 is signed off. The recording
run's sign-off ran until the first 25 minutes of the release run's sign-off,
so both took longer than alone.

2. Testbench
============

2.1 Any core period
-------------------

With the core period at 1.000 ns the ``flush`` run printed its flush time
and then stopped at its watchdog at cycle 160,000. The ring period is then
exactly ten core periods, so every ring edge falls at one phase of the core
clock. The fill cases of the run waited for a ring edge between 0.25 and
0.28 of a core period after a core edge, which never came. A probe printed
the phase of the next ring edge at every try, and it read 0.8000 each time
until the watchdog fired. At 1.176 ns the phase moves by about half a core
period each ring cycle, which is why the window was reached there.

The testbench now keeps the core period in whole picoseconds and steers the
ring clock when a fill case asks for the phase. The low phases of the ring
clock are stretched by at most 90 ps each, under 1% of its period, until a
rising edge falls exactly 0.265 of a core period after a core edge, and the
clock then runs at 10 ns again. At 1.176 ns every line of every run's log
equals that of release 2.0, apart from the new watchdog and margin lines and
the cycle count of the ``flush`` run. The watchdog of each run is a budget of
core cycles plus a budget of ring cycles counted at the run's period, and
every run prints its margin to it.

2.2 One core period
-------------------

The testbench and the benches of the BIST and reset-X checks took the core
period of 1.176 ns from their source. Every bench run now takes both clock
periods from the design description through the make variables
``CORE_PERIOD_NS`` and ``RING_PERIOD_NS``, and a run without them fails.
The grant, flush and grant seed studies, which passed no period before, now
pass it too. The locked limits, the functional SDC and the specification's
clock table still state 1.176 ns, as the sign-off needs.

2.3 Misses of another context during a flush
--------------------------------------------

The check wanted each of the first nine misses of context 4 from client 3 to
be answered before the send cycle of the last read of FLUSH that showed
BUSY. Reads were 119 cycles apart at 1.176 ns. Run flush-trace-b traced every
failing start of run flush-seeds-a and the 1.000 ns run, and every late miss
was answered 63 to 131 cycles before ``flush_busy`` fell
(Orographic-GTT flush run checks, trace and rework, section 2.1). The check
failed the design's correct behaviour.

What is judged stays: a miss of another context sent during the flush must
be answered before the flush ends. The testbench now places each read of
FLUSH at the core cycle in which the block sampled it, from the ring and
core edges that it sees and the crossing of the Orographic-GTT Interface,
section 7, and keeps two reads in flight, so that samples come about 68
cycles apart at 1.176 ns. A miss answered after the last sample that showed
BUSY fails, whether it came before the first sample that showed idle
(undecided) or after it. On scratch copies that print the block's own load
cycle, the computed window held it for every read (run flush-model-b). The
check fails on a walker that holds other contexts' misses until the flush
ends (``flush-check-bad``).

2.4 Reuse-page bound
--------------------

The 250-cycle bound on a walk of a new page counted from the request, which
waited 137 to 157 cycles in its client behind older lookups of its own
stream at starts 2, 6 and 9, while the bound allows for the walk alone. No
rule bounds that wait, so the bound now counts from the walk's first read
at the AXI port. The walks took 124 to 144 cycles from that read at the
failing starts, and the margin is 106 to 205 cycles over every start, period
and simulator of run bench-seeds-c. The check fails on a walker that holds
each walk 250 cycles before its fill (``reuse-check-bad``).

2.5 STATUS in the ring run
--------------------------

The ``ring`` run wanted INIT_DONE in every STATUS read since start-up. Each
read is now placed between the arrival of its request at the node and the
departure of its answer, and judged against the end of the tag clear, which
the testbench sees as the cycle in which the client ports open. A read
wholly inside the clear must give 0x00000008, one wholly after it must have
INIT_DONE, and FLUSH_BUSY, BIST_BUSY and the reserved bits must be 0. The
run resets both domains a second time, and a host that keeps to the
Orographic-GTT Interface, section 7.3, sends its first flit in the third
ring cycle after ``ring_rst_n`` rises and polls until INIT_DONE. Its first
read falls 118 core cycles before the end of the clear at 1.176 ns, 101 at
1.053 ns and 94 at 1.000 ns. That first packet is passed on once, because
the ring reset also clears the node's copy of the core reset (Orographic-GTT
Interface, section 7.3), and it is taken when it comes around. The check
fails on a register block that shows INIT_DONE during the clear
(``ring-check-bad``).

The testbench's own first poll is sent in the second ring cycle after the
ring reset, before the master may send, so its flits are lost and it is sent
again 60 ring cycles later. It is kept as a case of flits lost after a ring
reset (Orographic-GTT Design Review, finding TB6).

2.6 Surviving mutants
---------------------

Mutants 2, 16 and 102 of the sign-off's draw survived every bench run of
release 2.0. Each is now proved equivalent to the design at its unit's ports
from reset, by SBY on a miter of the unit and a mutated copy, both started
from one arbitrary state (run mutant-proofs-a, recorded in
``runs/mutant-proofs.rst``). Mutant 2 took 2.3 s by PDR, and mutant 16,
proved for each of the eight request table entries of client 7 because the
report does not name the entry, and mutant 102 took 55 to 99 s each by
k-induction at depth 4. The walker's directory SRAMs are cut to a read value
that both copies share. Of the three bad inputs, faults in the same logic,
the BIST fault fails its proof with a reachable trace, and the client and
walker faults fail the induction step without one. The bench fails both of
those faults. The sign-off's own mutation check does not read these proofs
and still lists the three as survivors.

3. Seed table
=============

Run bench-seeds-c ran every test of the testbench at random starts 1 to
10, in Verilator and in the project's simulator, at core periods of 1.176,
1.000 and 1.053 ns, on the testbench of this release (``7bd5903``, equal to
the release commit's in ``tb/``). It took 5 minutes at eight jobs. 716 of
the 720 runs passed. ``runs/bench-seeds-c.rst`` holds the whole table that
``make bench-seeds`` wrote, and ``runs/bench-seeds-c-margins.csv`` the
smallest margin of every check. The table below gives the failures of each
test and the smallest margin of its main checks over every start,
simulator and period, with the check that holds the smallest margin of
each other test.

===========  ========  ================================  =================
Test         Failures  Check                             Smallest margin
===========  ========  ================================  =================
workload     0         ``grant_pct`` against 95          1 (start 4)
latency      0         ``hit_latency_cycles`` against 8  1
flush        4         Misses of another context         -43 (start 5)
                       Reuse-page walk against 250       106
                       ``flush_cycles`` against 1,500    246 (1.053 ns)
reset_core   0         Walks after the idle reset        60
reset_ring   0         Drain after the ring resets       1,666
fences       0         Page between the fences           195
faults       0         Retry after mapping               808
ring         0         First STATUS poll in the clear    94 (1.000 ns)
bist         0         Request before the bases return   481
idle         0         Lone miss in a storage unit       64
display      0         Drain                             881
miss_stress  0         Victim test                       58
===========  ========  ================================  =================

The four failures are the check of section 2.3 on miss 6, and all four are
undecided: the answer falls after the last sample showing BUSY and before
the first showing idle. The table gives them with the cycle at which
``flush_busy`` fell inside the block, from the traces of run bench-trace-c
(Orographic-GTT flush run checks, trace and rework, section 6).

=====  ===================  ===========  ======  =========  ==========  ============  ================
Start  Simulator            Period (ns)  Answer  Last busy  First idle  ``flush_``    Response loaded
                                                 sample     sample      ``busy``      against the end
                                                                        falls
=====  ===================  ===========  ======  =========  ==========  ============  ================
5      Verilator            1.176        6,279   6,236      6,304       6,278         At the end
7      Verilator            1.000        6,371   6,352      6,432       6,378         8 cycles before
7      Project's simulator  1.000        6,375   6,352      6,432       6,378         4 cycles before
9      Project's simulator  1.176        6,243   6,227      6,295       6,270         28 cycles before
=====  ===================  ===========  ======  =========  ==========  ============  ================

Miss 6 is sent 426 to 450 cycles into a flush of about 1,045 cycles and
takes 584 to 612 cycles. It waits 245 to 251 cycles in client 3's request
table behind seven older bank-0 lookups of the client's own hit stream,
because a bank grants clients in two of every four cycles during the sweep,
then 93 to 139 cycles BLOCKED behind the walk of the flushed context's miss
that the same client sends at the same point into the same storage unit,
and then takes its own walk of 125 to 165 cycles, with a directory read
because the flush emptied the directory-entry cache. The walker, the memory
and the fill added only their normal latency, and no rule of the
specification was broken. At start 5 the response was loaded at the edge of
the last sweep write, so it reached the port in the first cycle after the
flush. The check is unchanged, and the four starts are listed misses.

The sign-off's own start passes at both core periods: runs fn-bench-2.1 at
1.176 ns and fn-period-1000 at 1.000 ns gave ``design`` 14 of 14 and
``bench`` 16 of 16, with ``flush_cycles`` 1,190 and 1,240 and the other
figures unchanged (``grant_pct`` 98, ``hit_latency_cycles`` 7). The short
form, ``make bench-seeds-short``, ran the 72 runs of starts 1 and 2 in the
project's simulator in 56 s at four jobs (run bench-short-a), and CI runs
it.

4. Checks and bad inputs
========================

The project's own checks of this release, with the bad input of each new
or changed check, are given in the table below. ``make signoff`` runs every
one of them ahead of the sign-off command, the checks through ``make
own-checks`` and the bad inputs through ``make own-checks-bad``, and each
bad input passes only when its check fails with the check's own message.

====================  =============================================  ========================================
Target                Check                                          Bad input
====================  =============================================  ========================================
``ring-check``        The ``ring`` run at 1.176, 1.000 and 1.053     ``gtt_regs_faulty.sv``, whose STATUS
                      ns, starts 1 to 10 in Verilator and 1 to 3     shows INIT_DONE during the tag clear
                      in the project's simulator
``flush-check-bad``   Misses of another context answered during      ``gtt_walker_hold_faulty.sv``, which
                      the flush                                      holds them until the flush ends
``reuse-check-bad``   Reuse-page walk within 250 cycles of its       ``gtt_walker_stall_faulty.sv``, which
                      first AXI read                                 holds each walk 250 cycles
``mutant-proofs``     Mutants 2, 16 and 102 equal to the design at   A settle compare without its state
                      their units' ports from reset                  term, a DONE entry freed on ``done``,
                                                                     a fill enable on its offer state
``bench-seeds-bad``   The seed table's reading of logs               Eight altered logs: an ERROR line, no
                                                                     verdict, a crash, a time-out, an
                                                                     unparsed and a negative margin, a
                                                                     figure over its limit, a missing log
``flush-seeds-bad``   The flush seed table's reading of logs         Five altered logs, among them a late
                                                                     miss and a slow reuse-page walk
====================  =============================================  ========================================

Runs ring-check-a, flush-bad-b, mutant-proofs-a and bench-seeds-c saw each
bad input fail as the table gives, and run release-2.1 ran them again from
an empty build folder. ``flush-seeds-bad`` is a study outside ``make
signoff`` and was run in run flush-seeds-b. The bad inputs of the scan, BIST,
activity, grant and model checks are those of release 2.0. Every Verilator
build of the testbench now takes one set of flags and the project's own cell
models, which also gives the flush and seed targets the testbench's
assertions.

5. Figures
==========

The table sets the figures of run release-2.1 beside those of run
release-2.0 on the same layout. Every layout and timing figure is the same,
and the new testbench raised line and branch coverage.

=================================  ======================  ======================
Figure                             release-2.0             release-2.1
=================================  ======================  ======================
Setup slack func SS, TT, FF (ps)   +56.9, +246.5, +313.5   +56.9, +246.5, +313.5
Setup slack shift SS (ps)          +908.2                  +908.2
Hold slack SS, TT, FF (ps)         +20.4, +11.3, +3.6      +20.4, +11.3, +3.6
Port skew ``clk`` SS (ps)          26.0                    26.0
Clock slew (ps)                    28.7                    28.7
Static IR drop (%)                 2.02                    2.02
Power, full load (mW)              53.98                   53.98
Line and branch coverage (%)       97.25, 97.31            98.54, 98.32
Mutants, all and control (%)       93.3, 95                93.3, 95
Surviving mutants                  2, 16, 102              2, 16, 102, proved
                                                           equivalent
``grant_pct``                      98                      98
``hit_latency_cycles``             7                       7
``flush_cycles``                   1,190                   1,190
Standard cells (``synth_cells``)   61,280                  61,280
Checks passed                      30                      30
=================================  ======================  ======================


6. What failed or went unchecked
================================

* Four runs of the seed table fail the check of misses of another context
  during a flush (section 3). No rule of the specification was broken, and
  they stay listed misses. A miss answered between two samples of FLUSH is
  undecided and fails, and samples come about 70 cycles apart, because the
  node crosses one access at a time.
* The reuse-page request's wait in its client, 137 to 157 cycles at the
  starts traced, is no longer bounded by any check.
* The ``ring`` run judges STATUS around the tag clear with four ring cycles
  of doubt at each end of a read, so one of the waiting host's reads falls
  across the end and its INIT_DONE is not judged. The end of the clear is
  taken from the ports, so a fault that moves the ports and INIT_DONE
  together would not be seen, and the length of the clear is printed but not
  checked. STATUS during a flush or a BIST is not judged by that run.
* The testbench's own first STATUS poll is lost and sent again in every run
  (Orographic-GTT Design Review, finding TB6).
* Outside the steered FLUSH writes, every ring to core crossing falls at one
  phase of the core clock at a whole ratio of the periods, as at 1.000 ns
  (Orographic-GTT Design Review, finding TB7).
* Where a ring edge and a core edge coincide, the testbench's count of the
  send cycle of an access can be off by one, depending on which of its
  processes runs first. The sample window of FLUSH reads allows 10 ps either
  way, and the steered FLUSH write avoids coinciding edges.
* The sample cycles of FLUSH reads were checked against the block's own
  load of the read value in scratch copies on the RTL (run flush-model-b),
  not on netlists.
* The mutant proofs run on the RTL with the project's cell models, with the
  walker's directory SRAMs cut, and with the core reset held for at least two
  edges. Two of the three bad inputs fail the induction step without a
  reachable trace, and the bench's failure on those two faults stands for
  one. The sign-off's mutation check still counts the three as survivors.
* The seed table does not fail a run that lacks an expected FIGURE line, and
  a wait in a loop keeps one margin name for all its calls.
* The figures of runs bench-seeds-c, fn-bench-2.1 and fn-period-1000 were
  made at ``7bd5903`` and ``39aeb69``, whose ``tb/`` equals the release
  commit's.
* The sign-off's own runs of the testbench are at the design period alone.
  The runs at 1.000 and 1.053 ns are the project's (runs bench-seeds-c and
  fn-period-1000).
* The recording run and the release run overlapped for 25 minutes of their
  sign-offs, and their times are longer than alone. CI took 27 minutes on a
  clean clone of the release commit beside a whole sign-off (run ci-2.1),
  and 23 minutes alone on a clean clone of ``d0fdb2d`` (run ci-2.1-b).
* What release 2.0 left open stands as it was: the SRAM views are typical
  only, the hand-off's output hold differs from the sign-off's, the SPEF
  capacitance gap was not rechecked, and the causes of the lower setup
  slack, the thin FF hold, the cell power and the clock slew of route-61k-f
  were not traced (Orographic-GTT release 2.0, run record, section 6).
