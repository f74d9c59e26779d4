..
   ============================================================================
   flush-trace.rst : flush run checks traced to the end of the flush
   ============================================================================

=================================================
Orographic-GTT flush run checks, trace and rework
=================================================

1. Runs
=======

Two checks of the ``flush`` run failed at some random starts in release 2.0
(run flush-seeds-a). The runs below traced them and then tried the reworked
checks.

================  ============================================================
Run               What it did
================  ============================================================
flush-trace-b     The ``flush`` run of the bench at ``a3fb5af`` in a scratch
                  copy that prints the cycle at which ``flush_busy`` falls
                  inside the block, the send cycle of every read of FLUSH and
                  every AXI read. Failing starts in both simulators at
                  1.176 ns, and Verilator at start 1 and 1.000 ns
reuse-trace-b     The same copy at starts 2, 6 and 9 in the project's
                  simulator, waiting for the answer of the reuse-page
                  request after its bound had passed
flush-model-b     A scratch copy of the reworked bench that also prints the
                  cycle at which the block loads each FLUSH read value, on
                  starts 1 to 10 in Verilator, 1 to 3 and 9 in the
                  project's simulator, and start 1 in Verilator at 1.000
                  and 1.053 ns
flush-seeds-b     ``make flush-seeds`` and ``flush-seeds-bad`` on the
                  reworked bench (``419784c``), and starts 1 to 5 in
                  Verilator at 1.000 and 1.053 ns
flush-bad-b       ``make flush-check-bad`` and ``reuse-check-bad``
fn-flush          Sign-off ``design`` and ``bench`` on the reworked bench
bench-trace-c     A scratch copy of the bench at ``e3aca63`` that prints the
                  request table of client 3, its miss slots, the walk slots,
                  AXI reads, fills and bank grants. The four failing starts
                  of run bench-seeds-c in their simulators and periods
bench-trace-d     A scratch copy of the bench on the walker of ``d543c89``
                  that also prints the walker's scan picks, park decisions
                  and parked and woken flags. The three failing starts of
                  run bench-seeds-d, Verilator start 5 at 1.176 ns, and the
                  same runs on the walker of ``7bd5903``
================  ============================================================

2. Misses of another context during the flush
=============================================

2.1 Trace
---------

The check wanted each of the first nine misses of context 4 from client 3 to
be answered before the send cycle of the last read of FLUSH that showed
BUSY. A read is sampled by the core about 47 cycles after its send, and the
reads were 119 cycles apart at 1.176 ns, so the check could not credit the
last part of the flush. The table gives every failing start of run
flush-trace-b, in core cycles of the bench.

=========  ====================  ======  ====  ======  =========  ==========  ==========
Start      Simulator             Period  Miss  Answer  Last busy  First idle  ``flush_``
                                 (ns)                  send       send        ``busy``
                                                                              falls
=========  ====================  ======  ====  ======  =========  ==========  ==========
1          Project's simulator   1.176   6     5,918   5,840      5,959       5,981
3          Project's simulator   1.176   6     5,896   5,883      6,002       6,023
7          Project's simulator   1.176   6     5,833   5,823      5,942       5,964
9          Project's simulator   1.176   6     6,092   6,078      6,198       6,219
3          Verilator             1.176   6     5,944   5,883      6,002       6,023
4          Verilator             1.176   6     5,901   5,891      6,010       6,032
8          Verilator             1.176   7     5,993   5,968      6,087       6,112
9          Verilator             1.176   6     6,092   6,078      6,198       6,219
1          Verilator             1.000   6     6,153   6,128      6,268       6,248
=========  ====================  ======  ====  ======  =========  ==========  ==========

Every traced miss was answered 63 to 131 cycles before ``flush_busy`` fell,
so the design met the rule at each of these starts and the check failed on
its own observation.

2.2 Sample cycles
-----------------

The reworked check judges each miss against the core cycle in which the
block sampled a read, found from the edges that the bench sees. The node
commits a read with its fourth flit, four ring edges after the edge that
sends the first flit, and raises ``cross_request`` on the next ring edge. A
read queued behind another raises it instead on the ring edge at which the
bench takes the last flit of the answer before it. The core loads the read
value three core edges after the first core edge that follows, and that
value is ``flush_busy | flush_start`` of the cycle before. A core edge within
10 ps of the ring edge is counted both ways, which gives a window of two
cycles.

The bench keeps two reads of FLUSH in flight, which the node's two-entry
request FIFO takes, so that samples are 68 cycles apart at 1.176 ns instead
of 119. A miss answered no later than the last sample showing BUSY passes.
One answered at or after the first sample showing idle fails, and one in
between is undecided and fails as well.

In run flush-model-b the computed window held the cycle at which the block
loaded the read value for all 800 reads of each run at 1.176 ns, 701 at
1.053 ns and 28 at 1.000 ns, with no exception in either simulator. About 6%
of the windows at 1.176 ns were two cycles wide.

3. Reuse-page walk
==================

The request for a new page, sent 300 cycles after the hit streams begin, had
to be answered within 250 cycles of its issue. That bound allows for one walk
of two reads at the longest latency of the memory, but the count started in
the client, where the request waits behind older lookups of its own stream
for as long as the stream makes it. The table gives the failing starts of
run reuse-trace-b. Both simulators gave the same cycles, to within one cycle
of sampling.

=====  =======  ===========  ========  ===========  ===========
Start  Issued   First read   Answered  Issue to     First read
                (directory)            first read   to answer
=====  =======  ===========  ========  ===========  ===========
2      3,076    3,213        3,337     137          124
6      3,047    3,196        3,340     149          144
9      3,109    3,266        3,399     157          133
=====  =======  ===========  ========  ===========  ===========

The specification gives no bound on the wait in the client. The reworked
check counts the same 250 cycles from the walk's first read at the AXI port,
which the bench sees, to the answer.

4. Results
==========

The table gives the margins of run flush-seeds-b in cycles, the least of the
nine misses and the reuse-page walk, with negative values failing.

=====  ==================  =========  ==================  =========
Start  Project's           Reuse      Verilator,          Reuse
       simulator, misses   walk       misses              walk
=====  ==================  =========  ==================  =========
1      20                  205        28                  205
2      168                 126        144                 126
3      32                  158        24                  158
4      24                  151        192                 151
5      261                 112        -43                 112
6      249                 106        249                 106
7      24                  163        60                  163
8      236                 158        236                 158
9      -16                 117        48                  117
10     172                 165        216                 165
=====  ==================  =========  ==================  =========

The second read in flight makes the first flush end later in the bench, so
the traffic of the second flush differs from that of section 2.1. Two starts
fail and stay as listed misses. The table gives both, traced with the copy
of run flush-model-b.

=========  ====================  ======  ===========  ==========  ==========  ==========
Start      Simulator             Answer  Last busy    First idle  ``flush_``  Outcome
                                         sample       sample      ``busy``
                                                                  falls
=========  ====================  ======  ===========  ==========  ==========  ==========
5          Verilator             6,279   6,236        6,304       6,278       Undecided
9          Project's simulator   6,243   6,227        6,295       6,270       Undecided
=========  ====================  ======  ===========  ==========  ==========  ==========

At Verilator start 5 miss 6 (tag 65, accepted at 5,683) was answered one
cycle after ``flush_busy`` fell, so the design answered it after the flush
there, and where it waited was not traced further. At the project's
simulator's start 9 miss 6 was answered 27 cycles before ``flush_busy`` fell,
so the design met the rule, but the answer lay between two samples and the
check cannot tell it from a late one.

The table gives the margins in Verilator at two other core periods. Every
run at 1.000 ns then ended on the watchdog at cycle 160,000, later in the run,
and every run at 1.053 ns passed.

=====  ==============  ==============  ==============  ==============
Start  1.000 ns,       1.000 ns,       1.053 ns,       1.053 ns,
       misses          reuse walk      misses          reuse walk
=====  ==============  ==============  ==============  ==============
1      85              205             93              205
2      221             126             221             126
3      145             158             252             158
4      205             151             252             151
5      113             112             237             112
=====  ==============  ==============  ==============  ==============

In run fn-flush the sign-off's ``design`` and ``bench`` checks passed, with
14 and 16 items. Its twelve runs took 5.2 s together when repeated from its
model, 1.8 s of it in the ``flush`` run, which printed a least miss margin of
28 and a reuse-page walk margin of 205.

The faulty walker copies failed the run with each check's message (run
flush-bad-b):

::

    ERROR: cycle 6172: miss 4 of another context in the flushing client not
      answered during the flush (answered at 6170, after the flush, last busy
      sample 5963, first idle sample 6031)
    flush-check-bad: PASS the flush run failed on gtt_walker_hold_faulty.sv
      with the check's message
    ERROR: cycle 5812: reuse page walk: not answered 251 cycles after its
      first read at 5561, bound 250
    reuse-check-bad: PASS the flush run failed on gtt_walker_stall_faulty.sv
      with the check's message

The first copy parks every miss of another context while a flush runs. The
second holds each walk 250 cycles between its page-entry data and its fill.
A hold of 150 cycles left the reuse-page walk 37 cycles in hand.

5. What failed or went unchecked
================================

* Verilator start 5 and the project's simulator's start 9 fail the check of
  the other context's misses (section 4).
* A miss answered in the 68 cycles between the last busy and the first idle
  sample fails, even when the flush was still running. The ring allows no
  denser samples, because the node crosses one access at a time.
* The sample rule was checked against the block's own load of the read value
  only in the scratch copies of run flush-model-b, and on the RTL alone.
* The reuse-page request's wait in its client is not bounded by any check.
* The Orographic-GTT Interface, section 7.2, describes a master that sends
  its next access only after the previous answer. The bench keeps two reads
  in flight during a flush, as the ``ring`` run's bursts already do, and no
  read of FLUSH was refused in run flush-model-b.
* At 1.000 ns every run ended on the watchdog after both checks, so the rest
  of the ``flush`` run went unchecked at that period.
* Where miss 6 of Verilator start 5 waited was not traced.

6. Misses of another context in run bench-seeds-c
=================================================

6.1 Outcome
-----------

Run bench-seeds-c (``make bench-seeds`` on main after ``68aa62d``) passed 716
of its 720 runs. All four failures are the check of section 2.2 on miss 6 of
context 4 from client 3, issued at the 450-cycle point of the second flush:

::

    ERROR: cycle 6444: miss 6 of another context in the flushing client not
      answered during the flush (answered at 6279, undecided, last busy
      sample 6236, first idle sample 6304)

Run bench-trace-c repeated each failing start with the scratch copy and gave
the same cycles as run bench-seeds-c. The bench counts a response in the
cycle after the edge that loads the output register, and the table gives
both. ``flush_busy`` falls at the edge of the last sweep write of bank 0 in
every run, four cycles after bank 1, because bank 0 took five fills during
the sweep and bank 1 four.

=====  ===================  ======  ======  =========  ==========  ==========  ========  ===========
Start  Simulator            Period  Answer  Last busy  First idle  ``flush_``  Response  Answered
                            (ns)            sample     sample      ``busy``    loaded    against the
                                                                   falls                 end
=====  ===================  ======  ======  =========  ==========  ==========  ========  ===========
5      Verilator            1.176   6,279   6,236      6,304       6,278       6,278     At the end
7      Verilator            1.000   6,371   6,352      6,432       6,378       6,370     8 before
7      Project's simulator  1.000   6,375   6,352      6,432       6,378       6,374     4 before
9      Project's simulator  1.176   6,243   6,227      6,295       6,270       6,242     28 before
=====  ===================  ======  ======  =========  ==========  ==========  ========  ===========

At Verilator start 5 the response was loaded at the edge of the last sweep
write, so it reached the port in the first cycle after the flush and not
during it. Section 4 counted it one cycle after ``flush_busy`` fell, which
set the bench's cycle against the edge. The miss's own fill, granted at
6,270, took the last RMW window of bank 0 and moved the end of its sweep
from 6,274 to 6,278. The other three misses were answered while the flush
ran, 4 to 28 cycles before its end, but later than the last sample showing
BUSY.

6.2 Stages
----------

The table gives where the 596 cycles of miss 6 (tag 65) went at Verilator
start 5, the case with the least margin (-43), in edges of the core clock.

=======================  ======  ================  ===================================================
Stage                    Cycles  Run cycles        Cause
=======================  ======  ================  ===================================================
Ingress and table        31      5,683 to 5,714    Client 3's table held full by its own hit stream
allocation
Request table, waiting   251     5,714 to 5,965    Seven older bank-0 lookups of the same client
for bank 0                                         ahead of it, one grant to client 3 every 32 cycles
Lookup                   4       5,965 to 5,969    RETRY: the miss slot of client 3, unit 2, busy with
                                                   tag 63 (context 5), pushed at 5,937
BLOCKED                  136     5,969 to 6,105    Walk of tag 63, started stale at 5,942. Directory
                                                   read 71 cycles, page-entry read 81, answered
                                                   without a fill at 6,104
Second wait and lookup   24      6,105 to 6,129    Next bank-0 grant of client 3 at 6,125, miss pushed
                                                   at 6,129
Own walk                 139     6,129 to 6,268    Walk started at 6,134. The flush had cleared the
                                                   directory-entry cache, so a directory read of 48
                                                   cycles came before the page-entry read of 78
Fill                     6       6,268 to 6,274    Granted at 6,270, ``fill_done`` at 6,274
Response                 5       6,274 to 6,279    Walker answer at 6,277, output register loaded at
                                                   6,278, seen by the bench at 6,279
=======================  ======  ================  ===================================================

The same stages took the cycles of the next table in the other three runs.
Each miss was blocked behind the context-5 miss that client 3 issued at the
same point in unit 2, and each walk read the directory and the page entry.

========================  ==========  ==========  ==========  ==========
Stage                     Verilator   Verilator   Simulator   Simulator
                          5, 1.176    7, 1.000    7, 1.000    9, 1.176
========================  ==========  ==========  ==========  ==========
Issued after flush start  450         426         430         434
Ingress and allocation    31          25          47          63
Waiting for bank 0        251         245         251         251
Lookup                    4           4           4           4
BLOCKED                   136         139         137         93
Second wait and lookup    24          21          23          35
Own walk                  139         165         138         125
Fill                      6           8           7           8
Response                  5           5           5           5
Total                     596         612         612         584
========================  ==========  ==========  ==========  ==========

6.3 Cause
---------

No rule of the Orographic-GTT Specification, sections 4 to 8, was broken in
any of the four runs, and the waits came from the bench's traffic. Bank 0
granted clients in 524 of the 1,046 cycles of the flush, every cycle left by
the 256 sweep windows, five fills and the write slots of both, and
``a_grant_when_eligible`` stayed silent. Client 3 wanted bank 0 throughout
and was granted in 32 or 33 of them. Each BLOCKED entry became WAIT at the
first edge after its slot was answered, the walker started each walk five
cycles after its push, the memory answered in 39 to 81 cycles, and each fill
waited at most three cycles for an RMW slot. The context-5 walk started
stale and answered without a fill, as section 7.3 gives.

Miss 6 therefore needs two bank-0 turns behind seven older lookups, the whole
walk of the context-5 miss ahead of it and a walk of two reads of its own,
584 to 612 cycles in these runs. It is issued 426 to 450 cycles into a flush
of 1,045 cycles, which leaves it 595 to 619 cycles, so its response is loaded
0 to 28 cycles before ``flush_busy`` falls. The samples of FLUSH are 68 to 80
cycles apart, and the last one showing BUSY came 26 to 43 cycles before the
end in these runs, so this miss passes only when the draw is favourable, in
both simulators and at both periods.

6.4 What failed or went unchecked
---------------------------------

* Verilator starts 5 (1.176 ns) and 7 (1.000 ns) and the project's
  simulator's starts 7 (1.000 ns) and 9 (1.176 ns) fail the check of the
  other context's misses and stay listed misses.
* At Verilator start 5 miss 6 reached the port after the flush had ended.
  The specification bounds no wait of a miss of another context, so the
  design met its rules, but the bench's reading of section 14.1 is not met.
* Only miss 6 and the context-5 miss ahead of it were traced stage by stage.
  The other eight misses, bank 1 and the other clients were not.
* The sample cycles were not checked again against the block's load of the
  read value, as in run flush-model-b.
* The traces are of the RTL alone, in a scratch copy of the bench that is
  not committed.

7. Misses of another context in run bench-seeds-d
=================================================

7.1 Outcome
-----------

Run bench-seeds-d (``make bench-seeds`` on ``8397e98``) failed three of the
four runs of section 6, with the same cycles. The walker there parks a miss
behind the walk that it met and scans woken misses first (Orographic-GTT
Specification, section 7.1). Run bench-trace-d repeated the three runs with
the scratch copy, and each gave the failure of run bench-seeds-d:

::

    ERROR: cycle 6598: miss 6 of another context in the flushing client not
      answered during the flush (answered at 6371, undecided, last busy
      sample 6352, first idle sample 6432)

The table gives the stages of miss 6 (tag 65, client 3, unit 2) in each run,
in edges of the core clock, counted as in section 6.2.

========================  ==========  ==========  ==========
Stage                     Verilator   Simulator   Simulator
                          7, 1.000    7, 1.000    9, 1.176
========================  ==========  ==========  ==========
Issued after flush start  426         430         434
Ingress and allocation    25          47          63
Waiting for bank 0        245         251         251
Lookup                    4           4           4
BLOCKED                   139         137         93
Second wait and lookup    21          23          35
Own walk                  165         138         125
Fill                      8           7           8
Response                  5           5           5
Total                     612         612         584
========================  ==========  ==========  ==========

The next table gives the two walks behind these stages, with their start
and fill grant cycles and their AXI read latencies in cycles. The walk ahead
is the context-5 miss of client 3 in unit 2, which took the miss slot first
and started stale in walk slot 0.

==================  ======  =======  =========  =====  ========  =========  =====  =======  ==========
Run, start          Period  Walk     Directory  Page-  Own walk  Directory  Page-  Fill     ``flush_``
                    (ns)    ahead    read       entry  started   read       entry  granted  ``busy``
                            started             read                        read            falls
==================  ======  =======  =========  =====  ========  =========  =====  =======  ==========
Verilator, 7        1.000   6,006    77         78     6,198     73         79     6,362    6,378
Simulator, 7        1.000   6,038    71         81     6,230     58         67     6,366    6,378
Simulator, 9        1.176   5,950    46         63     6,110     39         71     6,234    6,270
==================  ======  =======  =========  =====  ========  =========  =====  =======  ==========

The responses were loaded 8, 4 and 28 cycles before ``flush_busy`` fell, as
in section 6.1. Each flush took 1,046 cycles, bank 0 took five fills and
bank 1 four, and client 3 was granted 33 times by bank 0.

7.2 Cause
---------

No rule of the Orographic-GTT Specification, sections 7 and 8, or of the
Orographic-GTT Interface, sections 3 and 8, was broken in the three runs.
The context-5 walk answered without a fill because it was stale (section
7.3), the BLOCKED entry became WAIT at the edge after ``miss_busy`` cleared,
the walker picked each miss two cycles after its push and loaded a walk slot
six cycles after it, the memory answered in 39 to 81 cycles, and each fill
was granted within three cycles of its offer. Every response was loaded
while ``flush_busy`` was high, so the misses of another context were not
held up by the flush.

The new scan order plays no part in these runs. No miss was parked or woken
during the second flush, and every scan took the round-robin order, because
the context-5 walk ahead of miss 6 was stale and a stale slot is never
merged, so rule 1 of section 7.1 could not park anything behind it. Miss 6
did not wait in the walker at all. It waited in client 3's request table,
BLOCKED in the bank on its own busy miss slot, which the walker's scan never
sees. Every request, answer and AXI read of the three runs was the same with
the walker of ``7bd5903``, so the failures are those of section 6.3: the
miss needs two bank-0 turns, the whole walk ahead and a walk of two reads,
and with samples of FLUSH 68 to 80 cycles apart its answer falls between the
last busy and the first idle sample.

Verilator start 5 at 1.176 ns, which failed in run bench-seeds-c, passes
with a margin of 141 cycles. Its run diverges from the walker of ``7bd5903``
at cycle 5,056, before the second flush. After the first flush clients 5
and 8 request the same page of context 5. Client 8's miss is now answered
4 cycles after client 5's, at 5,056, where the old walker answered it at
5,160, and the later traffic differs from then on. The project's simulator
at start 5 already differed from Verilator from cycle 1,403 on, through the
memory's read latencies, and passed in runs bench-seeds-c and
bench-seeds-d.

7.3 What failed or went unchecked
---------------------------------

* Verilator start 7 (1.000 ns) and the project's simulator's starts 7
  (1.000 ns) and 9 (1.176 ns) fail the check of the other context's misses
  and stay listed misses.
* Only miss 6 and the walk ahead of it were traced stage by stage.
* The probe printed the walker's decisions only from the second flush on.
  That client 8's miss at Verilator start 5 was parked and then merged is
  inferred from its page and its answer cycle, not seen in the trace.
* Why the simulators differ at start 5 from cycle 1,403 was not traced.
* The traces are of the RTL alone, in a scratch copy of the bench that is
  not committed.
