..
   ============================================================================
   release-2.0.rst : record of the two-bank release and its closure
   ============================================================================

======================================
Orographic-GTT release 2.0, run record
======================================

1. Runs
=======

Release 2.0 is the two-bank revision on layout route-61k-f: two banks of two
halves, the capacity and the 11 macros of release 1.0, a die of 298.08 x
151.20 um. It follows the first full pass of the revision (run pass-61k-b,
``runs/two-bank-first-pass.rst``), and closes what that pass left open. The
RTL freeze held, with one change that adds an assertion and leaves the
netlist unchanged (section 2.3). The table lists the runs of the closure and
of the release. Each layout was built at four threads.

====================  =======================================================
Run                   What it did
====================  =======================================================
flush-seeds-a         ``make flush-seeds``: the ``flush`` run on random
                      starts 1 to 10 in both simulators
reuse-trace-a         The ``flush`` run traced on starts 1 to 10 for its
                      reuse-page bound
route-61k-c to -e     Hold closure of the clock-tap step, pin order and
                      global routing (section 2.2)
grant-check-61k,      The grant rule checked in every test of the bench in
grant-check-61k-b     both simulators, first with the kit's cell models in
                      Verilator and then with the project's own
fn-grant-b,           The grant assertion in the bank through the sign-off's
grant-bad-b           design and bench checks, and on the faulty arbiter
grant-61k-b           ``make grant-seeds`` with the count of lost grants
clk-61k-b,            ``make clock-report`` on route-61k-b and route-61k-f
clk-61k-f
models-61k-b          Both Liberty models against the flat block
route-61k-f           The release layout: route-61k-e with the tree buffers
                      that the taps leave without loads removed
slack-61k-f           ``signoff run --only slack,electrical`` on route-61k-f
own-61k-f             ``make own-checks``, ``own-checks-bad``, ``handoff``
                      and ``model-check-bad`` on route-61k-f
record-61k-f          The whole sign-off with ``--record`` on route-61k-f
release-2.0           A clean checkout of the release commit with an empty
                      build folder, ``make signoff SIGNOFF_FLAGS=--release``
====================  =======================================================

Layout route-61k-f was built at four threads, and again from an empty build
folder to the same routed DEF (SHA-256 ``e18ac624...``). On that build make
ran the own checks (run own-61k-f), their bad inputs, the hand-off with its
model check and the model check's bad inputs, all of which passed, and the
hand-off views were committed (``ab5a6ea``). The sign-off command then ran
alone with ``--record`` at eight jobs (run record-61k-f). The commits made
during that run touched only documents and run rows. It ended ``SIGNOFF
PASS gtt: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` in 4,412 s and wrote 16 figures to ``runs/signoff.csv``, which
commit ``25b0f98`` holds.

A clean clone of ``25b0f98``, the release commit, with an empty build folder
then ran ``make signoff SIGNOFF_FLAGS=--release`` (run release-2.0). The
build to GDS took 5 minutes and gave the same routed DEF. The own checks,
their bad inputs, the hand-off and the model check's bad inputs took 29
minutes more, and all passed as they must. The sign-off took 4,427 s and
ended ``SIGNOFF PASS gtt: 30 passed; not applicable: frozen, antenna,
levels, faults``, with nothing in ``signoff/pending``, and its ``record``
check passed 18 of 18 items against the record. Release 2.0 is signed
off.

2. Closure
==========

2.1 The miss held across the flush
----------------------------------

The ``flush`` run failed in the project's simulator on one check: miss 6 of
context 4 from client 3, sent about 400 cycles into the second flush of
context 5, was answered 78 cycles after the send of the last read of FLUSH
that showed BUSY, where the check wants it answered before. It was
traced cycle by cycle on random start 1. The table gives where its 581 cycles
went.

==============================  ======  ================  ===========================================
Stage                           Cycles  Run cycles        Cause
==============================  ======  ================  ===========================================
Ingress and table allocation    70      5,337 to 5,407    Client 3's ingress and table held full by
                                                          its own hit stream
Request table, waiting for      237     5,407 to 5,644    Seven older bank-0 lookups of the same
bank 0                                                    client ahead of it
Lookup, then BLOCKED            101     5,644 to 5,745    Its miss slot held by a miss of the
                                                          flushed context, pushed at 5,616
Second lookup                   31      5,745 to 5,776
Walk, fill and response         142     5,776 to 5,918    Walker took the slot 2 cycles after the
                                                          push, fill granted 3 cycles after FILL
==============================  ======  ================  ===========================================

Every client streams hits with 24 outstanding, and during the sweep a bank
grants clients in two of every four cycles (Orographic-GTT Specification,
section 5.2). Bank 0 gave clients 524 of its 1,046 cycles during the flush,
and client 3 a grant about every 32 cycles. The walker, the miss queue, the
AXI port and the fill arbiter added nothing beyond their normal latency, so
the bench's own traffic holds the miss and not the design. The answer came
64 cycles before ``flush_busy`` fell, but the check compares with the send
cycle of the last busy poll, and polls are about 78 cycles apart. An excerpt
of the trace:

::

    4936  flush_start (ctx 5); flush_busy falls at 5982
    5337  tag 65 issued (va 0011e8a18d, ctx 4, unit 2)
    5407  allocated to request-table entry 6 (table full of stream hits)
    5644  first bank-0 grant
    5648  RETRY -> BLOCKED: miss slot (client 3, unit 2) busy with tag 63 (ctx 5)
    5744  tag 63 answered
    5776  miss pushed; 5781 walk slot 0 starts
    5785  DIR read 43 cycles; 5831 PTE read 74 cycles
    5909  fill granted; 5916 miss answer; 5918 response at the port

The two simulators order the bench's calls of its one random generator
differently within a cycle, so one start gives different traffic in each.
The table gives the cycles in hand of that check on each start of run
flush-seeds-a (negative fails).

=========  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Start      1     2    3    4    5    6    7    8    9    10
=========  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Simulator  -78   163  -13  14   63   30   -10  15   -22  79
Verilator  70    31   -61  -10  103  34   22   -25  -14  51
=========  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===

Four starts fail in each simulator. Verilator at start 1 is the sign-off's
run. A second failure on Verilator start 8 was traced too, and its miss
waited 217 cycles in its table behind the same client's stream to bank 1.
Starts 2, 6 and 9 also fail the run's 250-cycle bound on a reuse-page walk
in both simulators (run reuse-trace-a). That request waits 123 to 143 cycles
in its client behind six or seven older lookups of the client's stream, and
its walk then takes 137 to 157 cycles, while the bound counts from the queue
and allows for the walk alone. No rule of the specification is broken in
either trace. Both checks are unchanged and stay listed misses, and the
specification, section 14.1, gives the reading.

2.2 Hold cells by class
-----------------------

The final report now follows each port-class hold cell along its worst hold
path to the register it pads, and sets that register's clock arrival against
the ``clk`` mean (``reports/hold_trace.txt``). On route-61k-b, 513 of the 540
output-class cells padded registers below clock pins that the port taps had
moved: the response registers of clients 2 to 9 and 14, whose slice gates
moved 17.8 to 31.2 ps at SS, and the walker's AXI request registers. Each
slice gate had moved for three input registers on the slice tree, and took
the response registers, the table and the ingress gates of the slice along.
All 540 cells were added at global routing, whose repair also padded ends
that met hold by a few picoseconds.

The tap step now holds every register that launches an output path (763,
from the timer's fan-in of the outputs) and every clock gate above one (128)
at the mean, and an input register below such a gate moves by its own clock
pin. On route-61k-f it moved the ``ingress_write_q`` register of seven
slices alone. The global routes put the clock tree later than the extraction
does (worst SS latency 452.5 ps on the global routes against 399.2 ps routed
on route-61k-d), unevenly, so hold repair at global routing padded 2,242
cells that routing did not need. That repair was removed. Hold is repaired
after the tree, whose estimate lies within 4 ps of the extraction, and by
the routed ECO, which repairs every end under 3 ps. The clock report found
tree buffers that the taps had left without loads (15 on route-61k-b and 9
on route-61k-e), and the tree step now removes them (12 at the tree stage
of route-61k-f).

An input path is bounded by the locked minimum input delay of 0 at the
reference pin, which sits at the ``clk`` mean. At FF the capture register
lies about 24 ps late against the early reference after the 5% derates on
200 ps of clock path, with 8 ps of hold uncertainty, 4.1 ps of register hold
and the flow's 3 ps, against 16.3 ps of port buffer and input buffer, so
every input bit needs one or two hold cells at the mean. A tap can give
back at most the 25 ps lead that the port skew window leaves at SS, and the
230 ingress gates each asked 28.5 to 48.5 ps at FF, beyond their caps. The
repair lands most input paths 15 to 25 ps above its target, because the
kit's hold cells come in steps of 13 to 37 ps at FF.

The table gives the hold cells by class (``reports/hold_buffers.txt``) and
the sign-off's slack of each layout.

=============================  ===========  ===========  ===========  ===========  ===========
Figure                         route-61k-b  route-61k-c  route-61k-d  route-61k-e  route-61k-f
=============================  ===========  ===========  ===========  ===========  ===========
SRAM input                     199          219          54           42           48
Input port                     1,513        1,755        3,457        2,157        1,745
Output port                    540          328          0            0            0
Scan input                     119          130          121          33           27
Other                          396          300          294          86           79
Total                          2,767        2,732        3,926        2,318        1,899
Setup SS (ps)                  +98.6                                  +57.8        +56.9
Setup TT (ps)                  +255.7                                 +246.2       +246.5
Setup FF (ps)                  +317.3                                 +314.6       +313.5
Hold SS (ps)                   +21.0                                  +21.1        +20.4
Hold TT (ps)                   +16.0                                  +11.8        +11.3
Hold FF (ps)                   +9.4                                   +5.6         +3.6
Port skew ``clk`` SS (ps)      24.8                                   22.8         26.0
Port skew ``clk`` TT (ps)      19.4                                   20.1         22.0
Port skew ``clk`` FF (ps)      16.0                                   18.8         19.5
=============================  ===========  ===========  ===========  ===========  ===========

Route-61k-c and route-61k-d had no whole figures from the sign-off,
route-61k-e's come from run slack-61k-e (slack, electrical and clocks), and
route-61k-f's from run release-2.0. Setup at SS fell from +98.6 to +56.9 ps.
Its worst path ends at ``u_walker.scan_turn[5]`` in
both layouts, with clock arrivals within 3 ps and 37 ps more logic delay
from the setup repair, which the taps do not touch. The worst hold path at
FF is a scan hop into ``u_regs.dirbase_ctx[0]``.

2.3 Each bank grants every cycle
--------------------------------

The specification, section 5.1, now reads the requirement as a rule on the
arbiter: no bank cycle passes without a grant while an eligible request
waits. The rule was first written as a checker bound into each bank, but the
sign-off's design check refused it (``bench/inside``), because its bench may
not reach inside the design. The assertion therefore stands in the bank
(``a_grant_when_eligible``, commit ``8c801fe``), where every bench run
checks it, and the bound checker only counts the cycles for ``make
grant-check``. Synthesis drops assertions, and the netlist of that commit
equals the frozen one (SHA-256 ``7c73b62c...``).

On a faulty copy of the arbiter, which holds the clients for a whole RMW, the
assertion fired in both simulators (run grant-bad-b), where the bench
without it had passed (run grant-check-61k). The table gives ``grant_pct`` over seeds 1 to 10 beside the
cycles lost with an eligible request in the measured window (run
grant-61k-b).

=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Seed           1    2    3    4    5    6    7    8    9    10
=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
``grant_pct``  98   98   98   96   98   99   97   99   99   98
Lost cycles    0    0    0    0    0    0    0    0    0    0
=============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The Verilator build of ``make grant-check`` first took the kit's cell
models, and its ``ring`` run failed (run grant-check-61k). Verilator turns
the kit's model of ``DFFASRHQNx1`` into blocking writes, so both stages of
each reset synchronizer release on one edge, which no silicon does. It now
takes the project's own cell models. Every test then passes in Verilator,
and every test but ``flush`` (section 2.1) in the project's simulator, with
no lost grant (run grant-check-61k-b).

2.4 Clock tree figures
----------------------

``make clock-report`` measures both trees from the routed database at SS, TT
and FF, one corner a session, in both modes, over all sinks and by branch.
The shift mode gives the same arrivals as the functional one. The
specification sets no budget for the whole tree, only the port skew window
of 58.8 ps about the mean (section 12.5). The table gives the insertion
delay (minimum, mean and maximum arrival) and the skew of each branch of
route-61k-f in ps, in the functional mode (run clk-61k-f).

=========================  ======  ===================  ===================  ===================  ==================
Clock, branch              Sinks   SS min, mean, max    TT min, mean, max    FF min, mean, max    Skew SS, TT, FF
=========================  ======  ===================  ===================  ===================  ==================
``clk`` all sinks          15196   310.9, 365.1, 396.1  227.1, 266.6, 287.2  179.4, 210.5, 228.5  85.2, 60.1, 49.1
``clk`` registers          15184   340.6, 365.1, 396.1  248.7, 266.7, 287.2  196.2, 210.5, 228.5  55.5, 38.5, 32.3
Client slices              9792    340.6, 365.1, 379.7  248.7, 266.6, 278.0  196.2, 210.4, 220.2  39.1, 29.3, 24.0
Bank 0                     746     358.0, 372.0, 395.3  259.0, 270.7, 287.2  202.3, 212.8, 225.5  37.3, 28.2, 23.2
Bank 1                     746     367.5, 383.0, 396.1  269.3, 280.4, 287.1  212.1, 221.9, 228.5  28.6, 17.9, 16.3
Miss queue                 856     352.4, 355.9, 374.0  257.0, 260.0, 274.0  202.6, 205.6, 216.2  21.5, 17.0, 13.6
Walker                     893     355.9, 361.3, 385.1  259.0, 263.9, 282.9  203.6, 208.3, 225.3  29.2, 23.9, 21.7
Register side              2102    348.3, 361.5, 387.3  255.8, 264.7, 284.1  203.0, 209.3, 225.1  39.0, 28.2, 22.1
SRAM clock pins            12      310.9, 330.4, 361.0  227.1, 241.1, 262.4  179.4, 190.1, 206.3  50.1, 35.3, 27.0
No branch                  49      363.6, 368.9, 385.6  266.2, 270.4, 282.4  210.1, 213.6, 222.8  21.9, 16.2, 12.6
``ring_clk`` ring node     332     117.7, 122.9, 133.4  85.7, 89.9, 97.6     67.5, 71.1, 77.2     15.7, 11.8, 9.7
=========================  ======  ===================  ===================  ===================  ==================

Every ``clk`` register lies within 24.5 ps ahead of and 31.0 ps behind the
mean at SS (18.0 and 20.5 ps at TT, 14.3 and 17.9 ps at FF), inside the
window of 58.8 ps. Bank 1 is the latest branch and the client slices the
earliest. The SRAM clock pins come up to 54.2 ps ahead of the mean at SS,
as the SRAM taps of section 12.5 intend. The 49 sinks in no branch are the
BIST controller (47) and the core reset synchronizer (2). The report had
found 15 tree buffers without loads on route-61k-b and 9 on route-61k-e,
and none is left on route-61k-f. On route-61k-b the flow's own skew report read 302.5 ps on
``clk``, because it takes a clock gate's clock pin as a sink, so it is not
used.

2.5 Hand-off
------------

Both Liberty models were compared with the flat timing of the routed block,
arc by arc, at SS and FF (``make model-check``, run models-61k-b). Setup and
hold arcs of the inputs match within 0.1 ps. Clock-to-output arcs carry no
derate and are up to 39 ps looser than the block at SS, and within 1.1 ps
once the constraints' 1.05 and 0.95 derates are applied, so the integration
notes ask the top to derate the instance. The models give ``rst_n`` and
``ring_rst_n`` a setup arc, where the block bounds them by a maximum delay.
The four exceptions that the model writer leaves out lie between ``clk`` and
``ring_clk``, and no port arc crosses between them. The check fails on a
missing view, an unread line or an arc beyond its tolerance, and failed on
each of its four bad inputs.

The SPEF of both corners are one extraction with the kit's one set of rules,
copied under both names, and the notes say so. ``port_arrivals`` now reads
the tapped registers from the tap step's own report and checks it against
the database. The ring data pins on the west edge had been sorted by the
timer's object handles and ran 0, 10, 6 to 9, 11 to 15 and 1 to 5; they are
now placed in numerical order. The integration notes describe the two-bank
design and what changed against release 1.0.

2.6 Planned size
----------------

The specification, section 13.7, corrects the planned size to the measured
61,291 cells (plan 61,300), with the cells by unit of section 13.5 as the
reason: the sixteen client slices take 42,931 of the 65,082 cells of the
unit-kept synthesis, with 612 flops each that do not scale with the banks.
The design was neither padded nor cut.

3. Results
==========

The table sets the release figures against the limits, against release 1.0
(run release-1.0-r2 on layout route-82k-e8) and against the first full pass
of the revision (run pass-61k-b on layout route-61k-b). The figures of run
release-2.0 equal those of run record-61k-f, which the ``record`` check
compared.

=====================================  ===============  ==============  ============  ============
Figure                                 Limit            release-1.0-r2  pass-61k-b    release-2.0
=====================================  ===============  ==============  ============  ============
Layout                                                  route-82k-e8    route-61k-b   route-61k-f
Standard cells                         about 50,000     81,955          61,291        61,291
Cell area (um2)                                         15,803          12,374        12,430
Hold cells                                              3,688           2,767         1,899
Setup slack, func SS (ps)              >= 0             +83.6           +98.6         +56.9
Setup slack, shift SS (ps)             >= 0             +902.8          +949.2        +908.2
Hold slack, FF (ps)                    >= 0             +9.0            +9.4          +3.6
Port skew ``clk`` SS / TT / FF (ps)    <= 58.8          20.1 at SS      24.8 / 19.4   26.0 / 22.0
                                                                        / 16.0        / 19.5
Clock slew, TT (ps)                    <= 60            23.2            24.6          28.7
IR drop VDD, VSS                       <= 2.4%          2.08%, 2.10%    1.80%, 2.00%  1.83%, 2.02%
Power, sign-off workload (mW)                           63.6            53.5          54.0
Idle, share of full load               <= 15%           11.7%           3.6%          3.5%
Display, share of full load            <= 30%           18.4%           18.7%         19.0%
``grant_pct`` (bench)                  >= 95            98              98            98
``hit_latency_cycles``                 <= 8             7               7             7
``flush_cycles``                       <= 1,500         1,191           1,190         1,190
Lines, branches covered                >= 90%           97.2%, 97.3%    97.25%,       97.25%,
                                                                        97.31%        97.31%
Mutants, all and control               >= 85%, >= 70%   90%, 95%        93.3%, 95%    93.3%, 95%
Flops behind clock gates               >= 90%           97.5%           99.6%         99.6%
=====================================  ===============  ==============  ============  ============

The slack of run release-2.0 by mode and corner is given below, with the
endpoint of the worst path of each.

=====  ======  ===========  ========  ================================================  ==========================================
Mode   Corner  Setup        Hold      Worst setup endpoint                              Worst hold endpoint
=====  ======  ===========  ========  ================================================  ==========================================
func   SS      +56.9 ps     +20.4 ps  ``u_walker.scan_turn[5]`` D                       ``u_core_reset_to_ring.stage1`` SI
func   TT      +246.5 ps    +11.3 ps  ``g_client[12].u_client.u_slice_gate.u_icg`` ENA  ``g_client[12].u_client.state_q[3][0]`` SI
func   FF      +313.5 ps    +3.6 ps   ``g_client[12].u_client.u_slice_gate.u_icg`` ENA  ``u_regs.dirbase_ctx[0]`` SI
shift  SS      +908.2 ps    +20.4 ps  ``u_regs.held_address[6]`` D                      ``u_core_reset_to_ring.stage1`` SI
shift  TT      +995.5 ps    +11.3 ps  ``u_regs.held_address[6]`` D                      ``g_client[12].u_client.state_q[3][0]`` SI
shift  FF      +1,043.0 ps  +3.6 ps   ``u_regs.held_address[6]`` D                      ``u_regs.dirbase_ctx[0]`` SI
=====  ======  ===========  ========  ================================================  ==========================================

The release run printed these check lines, in the order in which the checks
ended. frozen, antenna, levels and faults had nothing to judge in this
configuration.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  structure    7 of 7 items passed, 78 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 209 s
    PASS  crossings    7 of 7 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  lvs          7 of 7 items passed, 890 s
    PASS  placement    4 of 4 items passed, 942 s
    PASS  grid         7 of 7 items passed, 991 s
    PASS  rtl          6 of 6 items passed, 1056 s
    PASS  parasitics   3 of 3 items passed, 1380 s
    PASS  electrical   13 of 13 items passed, 1380 s
    PASS  slack        42 of 42 items passed, 1384 s
    PASS  corners      11 of 11 items passed, 1384 s
    PASS  power        4 of 4 items passed, 1929 s
    PASS  macros       19 of 19 items passed, 2004 s
    PASS  gatesim      24 of 24 items passed, 2249 s
    PASS  routing      6 of 6 items passed, 2472 s
    PASS  ir           2 of 2 items passed, 2609 s
    PASS  drc          3 of 3 items passed, 2658 s
    PASS  mutants      2 of 2 items passed, 2855 s
    PASS  exceptions   3 of 3 items passed, 4424 s
    PASS  clocks       16 of 16 items passed, 4425 s
    PASS  constrained  19 of 19 items passed, 4425 s
    PASS  sdc          21 of 21 items passed, 4427 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gtt: 30 passed; not applicable: frozen, antenna, levels, faults

4. Own checks
=============

The own checks, their bad inputs, the hand-off and the model check ran on
route-61k-f in the recording build (run own-61k-f) and again in the release
run. The table gives what each read on route-61k-f. The bad inputs of
``make own-checks-bad`` and ``model-check-bad`` failed as they must, and the
first three checks have no bad input in that target.

====================  ==========================================  ======================================
Check                 Result on route-61k-f                       Bad inputs
====================  ==========================================  ======================================
``floorplan-check``   Die 298.08 x 151.20 um, core 293.76 x       Another die, seen to fail in release
                      146.88 um, aspect 2.00, 53.0% starting      1.0 and not run again
                      utilization
``cell-check``        99.6% of flops gated (15,453 of 15,516),    Seen to fail in release 1.0, not run
                      0% SLVT                                     again
``reset-x-check``     PASS, 400 core cycles after release         Seen to fail in release 1.0, not run
                                                                  again
``scan-check``        8 chains of 330 to 2,169 flops, 15,512      Swapped, broken and mislengthed
                      in all, 2,425 shift clocks, 3,896 bits      chains all caught
                      compared
``bist-check``        000 with the models, and a stuck cell in    The faulty model expected at 000
                      each of the 11 SRAMs sets its own bit       failed on 040
                      alone (001 to 080, 100, 200, 400)
``activity-check``    Idle 3.5%, display 19.0% of 17.275 mW at    All 5 bad inputs failed
                      starts 1 and 2, SRAM enables as
                      specified
``grant-check``       No bank cycle lost with an eligible         The faulty arbiter fired the
                      request, 12 tests in both simulators        assertion in both simulators
``model-check``       6,476 arcs at SS and FF, no miss            All 4 bad inputs failed
====================  ==========================================  ======================================

5. Hand-off and layout
======================

``make handoff`` rebuilt the views from route-61k-f. The LEF, both Liberty
models, both SDC files and the pin file are committed in ``views/``, and the
sign-off's ``rebuilt`` check compared them with those of the release run.
The ring data pins of the west edge now run 0 to 15, so a top wired to
release 1.0 must reconnect bits 1 to 15 of both ring buses (Orographic-GTT
Integration, section 3.4). The hand-off read these figures at the typical
corner:

::

    window     run        internal  switching   leakage     total    macros     cells  of full
    full load  workload     17.770      8.721     1.541    28.031    10.756    17.275   100.0%
    idle       idle          0.286      0.185     1.556     2.027     1.418     0.609     3.5%
    display    display       3.314      1.492     1.550     6.356     3.067     3.289    19.0%

    rail      pins  worst_mV  worst_%  mean_mV  worst_x  worst_y
    VDD     621976      8.07    1.15%     3.25   155.68    56.97
    VSS     621976      6.82    0.97%     2.91   128.25    84.24

    file                             nets  capacitance     resistance
    gtt_slow.spef                   75233      207.156       38182140
    (the slow and fast files are identical)

The placed layout of route-61k-f is shown below, each unit by its
registers, and ``doc/layout_routed.png`` shows it routed.

.. image:: ../doc/layout_floorplan.png
   :width: 560

The flow's own report of the routed layout, its hold cells by class and the
router's last line read:

::

    final: setup WNS 43.9 ps, setup TNS 0.0 ps, hold WNS 5.0 ps, hold TNS 0.0 ps
    [INFO GRT-9010] 703 gcell edges exceed the adjusted capacity by 708 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 nets routed again

    class     buffers
    sram           48
    input        1745
    output          0
    scan           27
    other          79
    total        1899
    area        152.2 um2

6. What failed or went unchecked
================================

* The ``flush`` run fails one check in the project's simulator at its
  default start, and at four of ten starts in each simulator (run
  flush-seeds-a). Starts 2, 6 and 9 also fail its reuse-page bound in both
  (run reuse-trace-a). Both were traced to the bench's own traffic
  (section 2.1), and both checks stay as they are, as listed misses.
* The ``ring`` run's check of STATUS reads scans the start-up polls too. A
  host that waits three ring cycles after the ring reset before its first
  poll, as the Orographic-GTT Interface, section 7.3, asks, gets STATUS 08
  during the tag clear, and the check then fails in the project's simulator
  (a scratch copy of the bench, run ring-late-a). The bench's own first poll
  comes sooner and is lost in the ring reset. The bench was not changed.
* Verilator releases both stages of the kit's model of ``DFFASRHQNx1`` on one
  edge, so a Verilator build with the kit's cell models fails the ``ring``
  run (run grant-check-61k). The project's Verilator builds take their own
  models of the four kit cells. The kit's clock-gate model was not examined
  for a similar race.
* Setup at SS fell from +98.6 ps on route-61k-b to +56.9 ps. The cause was
  read from the worst path on route-61k-c (37 ps more logic from setup
  repair, with the same clock arrivals) and not followed further.
* Hold at FF is +3.6 ps, on a scan hop into ``u_regs.dirbase_ctx[0]``,
  against +9.4 ps on route-61k-b. The flow keeps 3 ps, and little is left
  beyond that.
* The input-port class (1,745 cells) is bounded by the minimum input delay
  of 0 at the mean (section 2.2). About 600 of its cells on route-61k-e came
  from the setup repair on the global routes, against their late clock
  estimate, and the hold cells' steps overshoot most paths by 15 to 25 ps.
  Neither share was removed, and the global routes' late clock estimate was
  not traced beyond the buffer that carries most of it.
* Full-load standard-cell power rose from 16.58 mW (route-61k-b) to
  17.28 mW and the clock slew at TT from 24.6 to 30.0 ps (route-61k-e). The
  causes were not traced.
* The hand-off's port report gives ``axi_araddr[2]`` +15.2 ps of hold,
  while the sign-off's worst output hold is +38.5 ps at FF (on
  ``cl_rsp_page[393]``) and that port reads +54.4 ps at TT and +82.8 ps at
  SS. The difference was not looked into.
* The sign-off's extraction had 6.9% less capacitance than the hand-off's
  SPEF on route-61k-b. That comparison was not repeated on route-61k-f.
* No top used the LEF, the models, the SPEF or ``gtt_lvs.v``. The model
  check compares with the block alone, in the functional mode only.
* The grant assertion does not judge which eligible request wins, nor the
  round-robin order, and the netlist runs carry no assertion, because
  synthesis drops them.
* Mutants 2, 16 and 102 survive (93.3% of all caught and 95% of control, run release-2.0). Each was argued from the RTL to
  change no port, and none was proved by a tool.
* The main pipeline model is cut down, and ``pipeline_contexts`` proves no
  liveness (``runs/two-bank-first-pass.rst``, section 6).
* The register side's unit gate leaves out BIST and the clear start, as the
  specification, section 2.1, gives.
* The SRAMs have typical timing views only, so every figure on an SRAM path,
  and the macro share of power and IR drop, is an estimate.
* The block has 61,291 cells against the requirements' estimate of about
  50,000 (section 2.6).
* The bad inputs of ``floorplan-check``, ``cell-check`` and
  ``reset-x-check`` were seen to fail in release 1.0 and were not run again.
* The recording run took the own checks, their bad inputs and the hand-off
  from ``make`` on the same build just before it, and ran the sign-off
  command alone with ``--record`` (section 1). The release run ran ``make
  signoff`` whole.
