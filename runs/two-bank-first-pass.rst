..
   ============================================================================
   two-bank-first-pass.rst : first full pass and RTL freeze of two banks
   ============================================================================

==============================================
Two-Bank Revision Run Record: first full pass
==============================================

1. Runs
=======

The two-bank revision reached its RTL freeze in the runs of the table below.
Each layout was built from an empty build folder at four threads, and the
flow gave the same routed DEF in two build folders for the same commit.

==================  =========  ==================================================
Run                 Commit     What it did
==================  =========  ==================================================
clock-split-e8      e7aa8af    Clock power of release 1.0 (route-82k-e8) by branch
route-61k-a         a48de3e    First two-bank layout, unit gates on the banks,
                               the miss queue, the walker and the register side,
                               with the own checks
route-61k-b         56715f3    The miss queue back to its release gate, routed
fn-61k-c            602fb23    Function checks of the sign-off (design, bench,
                               coverage, mutants) on the testbench of section 4
pass-61k-b          30fadab    Build of route-61k-b from an empty folder, own
                               checks, bad inputs, hand-off views, and the whole
                               sign-off with ``--record``
grant-61k           30fadab    ``make grant-seeds``, seeds 1 to 10
model-61k           30fadab    ``make model``, protocol and arbitration models
fn-61k-d            0732a2e    Function checks and netlist simulations after the
                               last testbench change
bist-61k            255adbc    ``make bist-check`` and ``bist-check-bad`` with
                               all 11 SRAMs, on the netlist of pass-61k-b
==================  =========  ==================================================

2. Power split and unit gates
=============================

Before the RTL changed, the idle, display and full-load windows of release
1.0's routed netlist were split by branch of the clock tree (``make
clock-split``, Orographic-GTT Specification, section 13.3.1). The branches add
up to the clock group of the activity check in every window. Scaled to two
banks, idle came to 15.7% of full load against the limit of 15%, and display
to 25.8%. In the idle window the walker kept 0.71 mW, half of it in 333 flops
on the free clock, the four banks 0.64 mW, the register side 0.19 mW and the
miss queue 0.007 mW.

The first two-bank RTL put unit gates on all four units. The split calls for
the walker, the banks and the register side, and gives the miss queue nothing
to save, so run route-61k-b returned the queue to its gate of release 1.0.
The table gives the activity check of both layouts, at random starts 1 and 2
with the same figures to 0.1 point.

==============================  ============  ============  ============
Standard cells, TT              route-61k-a   route-61k-b   Limit
==============================  ============  ============  ============
Full load (mW)                  16.60         16.58
Idle (mW)                       0.522         0.600
Display (mW)                    3.076         3.095
Idle, share of full load        3.1%          3.6%          15%
Display, share of full load     18.5%         18.7%         30%
SRAM enables, idle and display  as specified  as specified
==============================  ============  ============  ============

The ratios were met at the first attempt, so no second attempt was needed and
the revision goes on. The idle figure lies well below the split's 8.0% with
the three gates, because the tree built for the gated units hangs fewer
buffers on the free trunk than release 1.0's did. The miss queue's gate of
release 1.0 costs 0.08 mW against the unit gate of route-61k-a.

3. Layout route-61k-b
=====================

The first two-bank layout follows the floorplan of the Orographic-GTT
Specification, section 12: bank 0 on the two western half columns (storage
units 0 and 2), bank 1 on the two eastern ones (units 1 and 3), both
arbiters together at the middle of the row below the clock entry, the walker
and its memories at the east end, the ring node at the west end and the
slices in the memory hub's order along the south edge. The grid with the
narrow-memory straps, scan stitching in tree order, the SRAM clock taps, the
port-register taps and hold repair at the causes are those of release 1.0.

The placed layout is shown below, each unit by its registers: the bank
SRAMs along the north edge, bank logic red, arbiters orange at the middle,
client slices blue, walker green and miss queue purple at the east end, and
registers and ring node yellow. The routed layout is in
``doc/layout_routed.png``, and the placed cells and macros by name in
``doc/layout_placed.png``.

.. image:: ../doc/layout_floorplan.png
   :width: 560

The flow printed the figures of the table, at SS for setup and FF for hold
from its own extraction. Placed timing is before the clock tree, with scan
flops, clock gates, derates and uncertainty in.

=========================  ==========  =========  ==========
Stage                      Setup WNS   Hold WNS   Notes
=========================  ==========  =========  ==========
Placement                  +67.2 ps               5.7% of the period in hand
Clock tree                 +85.8 ps    +6.8 ps
Global route               +89.3 ps    +9.6 ps    no overflow
Routed, after the ECO      +88.5 ps    +9.5 ps    0 router violations
=========================  ==========  =========  ==========

Global routing reported no overflow; its only congestion notes were GRT-9010
lines (640 to 728 gcell edges above the adjusted capacity, each with free
tracks). Its congestion report lists 526 gcells, 57% of them between x = 180
and 240 um and y = 30 and 90 um, in the slices below bank 1's western column,
none of them above its capacity by more than 4 tracks.
The routed layout carries 2,767 hold cells (198.9 um2), counted by the
endpoint that each pads (``reports/hold_buffers.txt``):

=============  ============  ============
Class          route-82k-e8  route-61k-b
=============  ============  ============
SRAM input     563           199
Input port     2,506         1,513
Output port    7             540
Scan input     114           119
Other          498           396
Total          3,688         2,767
=============  ============  ============

SRAM and input-port hold cells fell by 65% and 40%, which was not traced to
its causes. The output-port class grew from 7 to 540. The port-tap
step moves the clock gates of whole slices up the tree, and on this layout
it put the client output registers of nine slices up to 22.5 ps ahead of the
``clk`` mean at SS (Orographic-GTT Integration, section 2.4), against an
output minimum delay of 0. That reading comes from the port-arrival report;
the 540 cells were not traced one by one to their registers.

The build of run pass-61k-b, from an empty build folder at four threads on
commit ``a7d1a46`` with the final report's rule added, gave the same routed
DEF (SHA-256 ``1a2757ce...``) as run route-61k-b, in about five minutes to
GDS.

4. Changes to the testbench and tests
=====================================

The testbench was not locked for the revision, because the bank organization
that it checks changed. No run, case, assertion or check was removed or
loosened. Every change to ``tb/`` and ``tests/`` since release 1.0 is listed
below with its reason. Where a change adds a check, its commit message gives
the faulty copy of the RTL or the bad input that the check was seen to fail
on.

==========  ===========================================  ==================================================
Commit      Files                                        Change and reason
==========  ===========================================  ==================================================
7b9a4c5     ``tb/gtt_tb.sv``, ``tb/gtt_ref_model.sv``    The reference model takes bank, half, storage
                                                         unit, set and tag from the package, so that it
                                                         follows the new organization. Every case that
                                                         placed pages by bank places them by storage unit
                                                         VPN[1:0], so that both halves of both banks are
                                                         used. New checks: one valid cycle a response and
                                                         no repeated ID in every run, requests balanced
                                                         against responses at each run's end (RV4); single
                                                         events into the idle block after 40 silent cycles
                                                         (RV1); a core reset of an idle block and lookups
                                                         of pages valid before it (RV2); fills in both
                                                         halves during the flush sweep
b5a6c87     ``tests/cases/fakeram_256x128_faulty.sv``    The BIST check runs a stuck cell in each of the
                                                         eight bank SRAMs by storage unit and expects that
                                                         macro's bit alone (RV3)
7f1d976     ``tests/grant/grant_observer.sv``,           The grant study took four banks as a constant and
            ``tests/grant/grant_seeds.py``               failed every two-bank seed; it now counts the
                                                         banks from the log
2479347     ``tests/cases/activity_tb.sv``               The activity check judges SRAM enables by storage
                                                         unit, so that a macro enabled for the other half
                                                         of its own bank fails (new bad input ``halves``)
44d05f5     ``tb/gtt_tb.sv``                             Two mutants survived in the slice's output path
                                                         (a DONE entry freed without its response, a hit
                                                         that cannot bypass the output register). Each
                                                         client now sends hits and fence faults alone beside
                                                         held and BLOCKED misses, so that DONE entries wait
                                                         in every table entry
79daa99     ``tb/gtt_tb.sv``                             The flush against a granted fill of the protocol
                                                         models (the model's counterexample as a directed
                                                         test) in both halves of bank 0, with a page of
                                                         another context in the other half; a walker that
                                                         answers a stale walk of half 1 before its granted
                                                         fill now fails the flush run
602fb23     ``tb/gtt_tb.sv``                             The search for the last offset that still fills
                                                         follows whether the fill was written, not the
                                                         response time, so that a faulty walker cannot move
                                                         the cases away from the fill grant
e6016e1     ``tb/gtt_tb.sv``                             ``miss_stress`` ends with a fence fault that waits
                                                         as a DONE entry in every entry of every client,
                                                         after mutant 16 survived (see below); a slice that
                                                         frees a waiting DONE entry now fails in all 128
                                                         entries
==========  ===========================================  ==================================================

On the frozen RTL with these changes (run fn-61k-c, ``signoff run --only
design,bench,coverage,mutants``) all 16 bench items passed in 165 s, and the
bench printed ``grant_pct`` 98, ``hit_latency_cycles`` 7 and
``flush_cycles`` 1,190. Lines were covered to 97.25% (1,132 of 1,164) and
branches to 97.31% (579 of 595). 28 of 30 mutants were caught (93.3%, one
more proved equivalent) and 19 of 20 control mutants (95%, two more proved
equivalent). The sign-off's proof left three survivors undecided, and each
was examined in the RTL and in the mutated netlist that the check writes:

* 2: ``u_bist.count[6]`` stuck at 0 in the settle compare of the BIST. The
  count is cleared at the last March step and counts from 0 to 2 in the
  settle state, which it leaves at 2, so bit 6 is 0 wherever the compare is
  read.
* 16: the DONE compare of entry 3 of client 7 never matches in the logic of
  the entry's state load. The load then falls to the default case and is
  enabled in DONE, but the next state still comes from the correct compare
  (FREE when drained, else DONE again), so an entry that waits reloads DONE
  and no port changes. The case that commit ``e6016e1`` adds makes a fault
  wait in that entry twice, and the run passes with the mutant on.
* 102: the clear term inverted in the walker's fill-gate enable. The two
  differ only in a clear while the fill is idle with no fill taken, where
  the mutant keeps the fill-valid register instead of clearing it. That
  register is zero in the idle state whatever came before, so no port
  changes.

No survivor was proved equivalent by a tool, and the design was not changed
for any of them. Mutant 16 was taken at first for the loss of a waiting DONE
entry, so commit ``e6016e1`` ends ``miss_stress`` with a fence fault made to
wait as a DONE entry in each of the eight entries of every client, judged at
the ports, failing if some entry never held one. A copy of the slice that
frees a DONE entry one cycle after it becomes DONE fails that case in all 128
entries, where the run before it missed client 14, entry 4. The run grows
from 39,219 to 64,785 cycles.

``make grant-seeds`` on the frozen RTL with these changes (run grant-61k)
read ``grant_pct`` 98, 98, 98, 96, 98, 99, 97, 99, 99 and 98 on seeds 1 to
10, mean 98.0. The lower seeds 4 and 7 lose 2.20% and 1.66% of their bank
cycles with no request waiting, the cause that also varied between seeds in
release 1.0. Fill slots take 0.90% to 1.13% on every seed.

5. Own checks and hand-off
==========================

Run pass-61k-b ran the project's own checks on the routed netlist of
route-61k-b, then each of them on its bad input, then the hand-off views, on
a build of commit ``a7d1a46`` with the final report's rule added. The
testbench changes of section 4 (up to ``602fb23``) were merged while the
checks ran, so ``make own-checks`` was run once more after the merge, which
simulated both random starts of the activity check again. Both runs gave the
same result lines and the same power to the microwatt. The table gives them.

======================  ===================================================================
Check                   Result
======================  ===================================================================
``floorplan-check``     core 293.76 x 146.88 um, aspect 2.00, starting utilization 53.0%,
                        die 298.08 x 151.20 um: passed
``cell-check``          99.6% of flops gated (15,453 of 15,516), 0% SLVT: PASS
``reset-x-check``       PASS, 400 core cycles after release
``scan-check``          PASS, 8 chains of 330 to 2,169 flops (15,512), 2,425 shift clocks,
                        3,896 bits compared
``bist-check``          PASS, 000 with the models, and with a stuck cell in each tag and
                        PTE SRAM exactly that macro's bit (001 to 080)
``activity-check``      PASS at starts 1 and 2: idle 3.6%, display 18.7% of 16.575 mW
                        (16.579 mW at start 2), SRAM enables as specified
``scan-check-bad``      swapped, broken and mislengthed chains each failed as they must
``bist-check-bad``      the faulty model expected at 000 failed on ``BIST_STATUS`` 040
``activity-check-bad``  swapped window, enabled idle SRAM, stuck, crossed and other-half
                        display enables each failed as they must
======================  ===================================================================

``make handoff`` built 31 files. The LEF, both Liberty files, both SDC files
and the pin file equal the committed views byte for byte. Its power report
and its IR analysis of the full-load window, fed at the bumps, read:

::

    window     run        internal  switching   leakage     total    macros     cells  of full
    full load  workload     17.630      8.164     1.538    27.332    10.756    16.575   100.0%
    idle       idle          0.296      0.169     1.553     2.018     1.418     0.600     3.6%
    display    display       3.220      1.394     1.548     6.162     3.067     3.095    18.7%

    rail      pins  worst_mV  worst_%  mean_mV  worst_x  worst_y
    VDD     625510      9.10    1.30%     3.15   150.61    56.97
    VSS     625510      7.66    1.09%     2.81   112.21    89.64

6. Protocol models
==================

The bank pipeline model was changed to two halves: a flush window reads and
writes both halves' tag memories, a fill one half, and one read-modify-write
is in flight a bank. Run model-61k (``make THREADS=4 model`` on the frozen
tree) ran every model of the Orographic-GTT protocol models, section 4. All
passing runs gave the state and rule counts of that document, and the two
runs of the rule as written before release 1.0 (a stale walk that does not
wait for its fill) failed as they must, at counts that vary with the threads.

===================  ===========  ===========  ======  ==================
Run                  States       Rules fired  Time    Result
===================  ===========  ===========  ======  ==================
messages             408,641      1,847,312    10 s    pass
messages_contexts    1,057,739    5,060,498    27 s    pass
pipeline             4,888,920    16,341,842   150 s   pass
pipeline_halves      1,796,556    6,632,752    56 s    pass
pipeline_contexts    10,248,729   27,992,799   88 s    pass
pipeline_conflict    2,403,840    6,451,984    47 s    pass
messages_as_written  4,406        13,280       0 s     fails, as it must
pipeline_as_written  78,671       186,203      1 s     fails, as it must
===================  ===========  ===========  ======  ==================

The models gave no new counterexample. The counterexample that release 1.0's
models had found, the flush against a granted fill, is the directed case of
the ``flush`` run in both halves of a bank (section 4). The main pipeline
run is cut down to stay inside its time limit: client 1 asks only for pages
of half 0, and ``pipeline_contexts`` proves no liveness. The arbitration
model of the same run gave a full-load grant share of 98.34% (1.967 grants
a cycle) against its expectation of at least 96%.

7. Whole sign-off
=================

The whole sign-off ran with ``--record`` at eight jobs on the build of
section 5, from commit ``30fadab``, and ended ``SIGNOFF PASS`` in 4,806 s
with 29 checks passed. It wrote 16 figures to ``runs/signoff.csv``, which
has nothing to compare against in a recording run. The check lines follow,
in the order in which the checks ended.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 7 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 142 s
    PASS  bench        16 of 16 items passed, 273 s
    PASS  crossings    7 of 7 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  coverage     3 of 3 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 836 s
    PASS  rtl          6 of 6 items passed, 856 s
    PASS  grid         7 of 7 items passed, 926 s
    PASS  placement    4 of 4 items passed, 1049 s
    PASS  power        4 of 4 items passed, 1569 s
    PASS  routing      6 of 6 items passed, 1892 s
    PASS  electrical   13 of 13 items passed, 1901 s
    PASS  parasitics   3 of 3 items passed, 1908 s
    PASS  slack        42 of 42 items passed, 1912 s
    PASS  corners      11 of 11 items passed, 1912 s
    PASS  ir           2 of 2 items passed, 2051 s
    PASS  gatesim      24 of 24 items passed, 2060 s
    PASS  macros       19 of 19 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 2620 s
    PASS  mutants      2 of 2 items passed, 2773 s
    PASS  exceptions   3 of 3 items passed, 4803 s
    PASS  clocks       16 of 16 items passed, 4804 s
    PASS  constrained  19 of 19 items passed, 4804 s
    PASS  sdc          21 of 21 items passed, 4806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gtt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The table gives the slack of each mode and corner with the endpoint of the
worst setup path.

=====  ======  ===========  ========  ==================================================
Mode   Corner  Setup        Hold      Worst setup endpoint
=====  ======  ===========  ========  ==================================================
func   SS      +98.6 ps     +21.0 ps  ``u_walker.scan_turn[5]`` D
func   TT      +255.7 ps    +16.0 ps  ``g_client[5].u_client.u_slice_gate.u_icg`` ENA
func   FF      +317.3 ps    +9.4 ps   ``g_client[5].u_client.u_slice_gate.u_icg`` ENA
shift  SS      +949.2 ps    +21.0 ps  ``u_regs.held_address[7]`` D
shift  TT      +1,018.1 ps  +16.0 ps  ``u_regs.held_address[7]`` D
shift  FF      +1,059.6 ps  +9.4 ps   ``u_regs.held_address[7]`` D
=====  ======  ===========  ========  ==================================================

The sign-off reads 10.1 ps more setup slack at SS than the flow's final
report (+88.5 ps), and the same hold slack at FF within 0.2 ps. The worst
hold paths end on scan inputs, at SS from ``scan_in[2]`` and at TT and FF
between two ingress registers of client 12. Its other figures were:

* IR drop at full load (53.5 mW at TT, with the macros' upper bounds), fed at
  the 18 bumps of each rail: VDD 1.80% (12.6 mV) at the miss-slot register
  file, VSS 2.00% (14.0 mV) at the directory-base SRAM, against 2.4%.
* Port skew at SS 24.8 ps on ``clk`` (window 58.8 ps, 2,381 port registers,
  mean arrival 354.1 ps) and 3.1 ps on ``ring_clk``; clock slew 24.6 ps at TT
  against 60 ps.
* Routing and LVS: no open, short or rule violation among 76,686 signal nets;
  DRC: 258 rules run on 96 of the die's 480 windows, with the markers in the
  14 rules that stock blocks break too left unjudged, as the check does.
* Timed endpoints 70,146, with 2,776 excepted by the 16 exceptions;
  61,151 cells by the size check (buffers and ties aside) and 61,280 by the
  sign-off's own synthesis.

The function checks were run again on the tree with the last testbench change
of section 4 (run fn-61k-d, ``--only design,bench,coverage,mutants,gatesim``
on ``0732a2e``). All five passed: bench 16 of 16, gate-level simulation 24 of
24 on the synthesized and the routed netlist, lines 97.25% and branches
97.31%, mutants 93.3% and 95% with the same three survivors, and
``grant_pct`` 98, ``hit_latency_cycles`` 7 and ``flush_cycles`` 1,190.

8. Against release 1.0
======================

The table compares the revision's first full pass with the release run of
release 1.0 (release-1.0-r2, layout route-82k-e8). Both whole sign-offs ran
on builds from an empty folder.

=======================================  ================  ================
Figure                                   Release 1.0       Two banks
=======================================  ================  ================
Cells, whole-block synthesis             81,955            61,291
Flops                                    17,426            15,516
Standard-cell area, sign-off (um2)       15,803            12,374
Die (um)                                 316.44 x 160.38   298.08 x 151.20
Setup slack, func SS / TT / FF (ps)      +83.6 / +227.3    +98.6 / +255.7
                                         / +297.9          / +317.3
Setup slack, shift SS / TT / FF (ps)     +902.8 / +989.0   +949.2 / +1,018.1
                                         / +1,034.8        / +1,059.6
Hold slack, SS / TT / FF, both modes     +28.3 / +15.5     +21.0 / +16.0
(ps)                                     / +9.0            / +9.4
IR drop, VDD and VSS, full load          2.08%, 2.10%      1.80%, 2.00%
Power, sign-off full load (mW)           63.6              53.5
Idle, share of full load                 11.7%             3.6%
Display, share of full load              18.4%             18.7%
``grant_pct``, seeds 1 to 10             96 to 98          96 to 99
``hit_latency_cycles``                   7                 7
``flush_cycles``                         1,191             1,190
Hold cells (SRAM, input, output, scan,   563, 2,506, 7,    199, 1,513, 540,
other)                                   114, 498          119, 396
Hold cells, total                        3,688             2,767
Flops behind clock gates                 97.5%             99.6%
Line and branch coverage                 97.2%, 97.3%      97.25%, 97.31%
Mutants caught, all and control          90%, 95%          93.3%, 95%
=======================================  ================  ================

9. RTL freeze
=============

No sign-off check or own check of this pass called for an RTL change, so
the RTL is frozen at the tree of run route-61k-b. Its whole-block synthesis
gives 61,291 cells and 15,516 flops, with 10,930 um2 of standard cells after
scan, which at 53% starting utilization with the 11,919 um2 of macros fixes
the core at 293.76 x 146.88 um and the die at 298.08 x 151.20 um. The
floorplan check holds the layout to that outline, and the Orographic-GTT
Specification gives it in sections 12.1 and 14.4.

10. What failed or went unchecked
=================================

* Nothing failed in the whole sign-off or the own checks. The run recorded
  its figures and compared nothing, so the revision is not released: a
  release run with ``--release`` against this record is still to come, and
  the locked limits do not yet hold the revision's die-area goal
  (298.08 x 151.20 um, 45,069.7 um2).
* The cell count, 61,291, is 3,300 above the plan's 58,000 for two banks and
  11,300 above the requirements' estimate of about 50,000.
* Output ports carry 540 hold cells against 7 in release 1.0. The cause given
  in section 3 was read from the port-arrival report, and the cells were not
  traced one by one.
* Three mutants survive (section 4), each argued from the RTL and the mutated
  netlist to change no port. None was proved by a tool: the sign-off's proof
  left each undecided.
* The BIST check of run pass-61k-b had faulty models only for the eight bank
  SRAMs. Commit ``255adbc`` added the three memories at the east end (the
  miss-slot register file and the walker's two directory SRAMs), and on the
  same routed netlist (run bist-61k) a stuck cell in each read 100, 200 and
  400 alone, while the good models read 000 and the bad input failed as it
  must. The whole sign-off was not run again for that change, which touches
  only the own check.
* The ``flush`` run fails in the project's simulator (``tools/README.rst``)
  on ``0732a2e``: miss 6 of another context in the flushing client was
  answered at cycle 5,918, 78 cycles after the last busy poll of the second
  flush, and the check wants it answered during the flush. In the sign-off's
  simulator the same run passes with 70 cycles in hand. The likely cause,
  not traced, is that the two simulators draw different random traffic from
  the same seed, so the check's margin depends on the draw. It stays in as
  a listed miss and was not changed, and whether the specification needs
  the answer inside the flush is open.
* The main pipeline model is cut down (client 1 on half 0 only), and
  ``pipeline_contexts`` proves no liveness (section 6).
* The register side's unit gate leaves out BIST and the clear start, which
  the Orographic-GTT Specification, section 2.1, gives as its reason.
* The whole-tree clock skew that release 1.0's notes gave was not printed by
  this version of the sign-off, which gives port skew and slew only.
* The SRAMs have typical timing views only, so every figure on an SRAM path,
  and the macro share of power and IR drop, is an estimate.
