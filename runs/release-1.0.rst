..
   ============================================================================
   release-1.0.rst : record of the release run and of the closure before it
   ============================================================================

======================================
Orographic-GTT release 1.0, run record
======================================

1. Runs
=======

Release 1.0 took two release runs. The first (run release-1.0, layout
route-82k-e7) failed on a fault of the flow and on a stale record figure
(section 2). The fixed layout, route-82k-e8, was then recorded and released
in four steps on two clean checkouts with empty build folders:

* A whole sign-off with ``--record`` (``make signoff``) on a clean checkout
  of commit ``038fd0c``. The build to GDS, the own checks, their bad inputs
  and the hand-off views took 34 minutes, and the sign-off 5,707 s. It
  renewed twelve figures of ``runs/signoff.csv`` and ended ``SIGNOFF FAIL``
  with 22 checks passed. ``equiv``, ``rtl`` and ``gatesim`` failed only on
  their pending rows, which the fix had made void (``nothing fails under the
  pending row``), and ``record`` on the exceptions row for the same reason.
  The constraint audit of the ``func`` mode at SS had not finished after the
  one-hour time-out (three times the base), so ``clocks``, ``constrained``,
  ``exceptions`` and ``sdc`` ended in an error, and their four figures were
  left out of the record. Commit ``9b06c56`` holds the twelve figures, drops
  the five pending rows, and raises the configuration's patience to six.
* The four audit checks alone with ``--record`` on the same build. They
  passed in 5,178 s, of which the audit of each mode at SS took an hour
  alone, and wrote 16 exceptions, 3,056 excepted and 78,322 timed endpoints
  and 5.176 ns of max delays, the figures of run release-1.0. Commit
  ``427b007`` holds them.
* A clean checkout of ``9b06c56``, built to GDS with the own checks, their
  bad inputs (all failed as they must) and the hand-off views, in 35
  minutes. Its routed DEF equals that of the recorded build byte for byte
  (``runs/rebuild.rst``), and its GDS differs only in the dates of the
  library and structure headers.
* The whole sign-off with ``--release`` on that build, after the checkout
  was moved to ``427b007``, which changes only ``runs/signoff.csv``.

The release run took 5,804 s and ended ``SIGNOFF PASS gtt: 30 passed; not
applicable: frozen, antenna, levels, faults``, with nothing open in
``signoff/pending``. Release 1.0 is signed off.

2. The first release run
========================

The first release run built a clean checkout of commit ``4e9ed52``, recorded
with a partial run, and ran the whole sign-off with ``--release`` at
``d3781b9`` in 5,376 s. It ended ``SIGNOFF FAIL`` with 26 checks passed.
Three checks failed on one fault of the flow:

::

    FAIL  equiv        5 of 6 items passed, 889 s
            fail macros: 1 of 1367 macro inputs differ from the synthesised netlist:
              g_bank[3].u_bank.u_pte_sram.g_256x128.u_macro/wd_in[88]
    FAIL  gatesim      22 of 24 items passed, 1269 s
            fail final/test=fences: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors),
              after: ERROR: cycle 9167: client 1 id 45 va 002001179e ctx 2 tiled 1:
              got page a479ccd attr 1 fault 0, expected page a579ccd attr 1 fault 0
    FAIL  rtl          4 of 6 items passed, 1588 s
            fail macros: 1 of 1367 macro inputs differ from the RTL:
              g_bank[3].u_bank.u_pte_sram.g_256x128.u_macro/wd_in[88]

When the chains are stitched again after the tree, the new last flop of each
chain must take over the cells that carry the old last flop's bit to
``scan_out``. The stage took the first buffer or inverter on the path from
the old last flop. On chain 7 that was a repair buffer that also drove the
old last flop's functional loads, ``g_bank[3].u_bank.pte_line_q[88]`` towards
bit 88 of bank 3's PTE SRAM, so that bit was written from another flop. The
bench on the RTL and the synthesized netlist, the own checks and the shift
check of the chains could not see it, because the chains still shifted
correctly, and the equivalence check of CI compares the placed netlist,
which comes before the second stitch. The stage now walks back from the
``scan_out`` port and moves the input of the first cell whose input net has
other loads or is not driven by a buffer, and it stops if anything but
buffers stands between that pin and the old last flop (commit ``0ca46fa``,
layout route-82k-e8).

The fourth miss was the record: the run read 16 exceptions against the 20
of the record, because the partial record run before it left out the
exceptions check and kept the figure of run route-82k-d.

3. Closure before the release
=============================

3.1 Hold
--------

Run route-82k-d carried 19,503 hold buffers. They were counted by the
endpoint each pads, with the script the flow now keeps
(``flow/hold_buffers.tcl``, ``reports/hold_buffers.txt``), on a rebuild of
that run from its commit, which gave the same layout. Each class had its own
cause:

* SRAM inputs (8,170). The SRAM gates hung on the register tree one gate
  delay behind the write registers, while the macros ask about 50 ps of hold.
  After the tree is built, each SRAM's gate now takes its clock from the tree
  level that leads those registers by the SRAM's worst hold need plus 10 ps,
  capped by its inputs' setup slack at SS. The bank SRAMs moved 57 to 71 ps
  ahead at FF (119 to 150 ps at SS). The miss-queue register file stopped at
  23 ps, because its write data has 78 ps of setup slack at SS.
* Scan inputs (7,339). The chains ran by location through flops of many
  gated branches, and repair kept 15 ps in hand at every hop. Each chain is
  now stitched again after the tree in the tree's order: flops of one leaf
  net together, leaves depth first, siblings latest first. The chains keep
  their flops and lengths, and their wire grew from about 30 to about 76 mm.
  No lock-up latch was added: the 119 hold cells left on scan paths pad hops
  between leaves of different branches, one cell each.
* Port inputs (3,334). The port registers were not late: they sat within
  2 ps of the mean arrival at FF. A minimum input delay of 0 at the mean
  leaves an input path its port buffer alone against the flop's hold time,
  8 ps of uncertainty and the early and late derates of the unshared clock
  path, about 35 ps at FF. Their gates may move up the tree as far as keeps
  each port register within 25 ps of the mean at SS, inside the port skew
  window of 58.8 ps, at most eight moved pins a tree net. Moving them further
  put registers 60 ps (run route-82k-e4) and 55.6 ps (run route-82k-e6) ahead
  of the mean at SS on the extracted layout, about 20 ps more than the
  estimate before routing, and without the limit on pins a net the
  registers left behind came out 46 ps late. One tree level is 25 to 45 ps
  at SS, so at 25 ps only two AXI input registers moved, and the class is
  padded by hold cells: 2,942 on the release layout.
* Margin. Repair kept 15, 10 and 8 ps in hand at the tree, global routing
  and the routed ECO. The flow's extraction reads about 2 ps more hold slack
  than the sign-off's (route-82k-c: +4.9 against +2.8 ps; route-82k-e3:
  +8.1 against +6.1 ps), so every stage now keeps 3 ps.
* Hold cells. The kit's hold cells (``HB1xp67`` to ``HB4xp67``) fell under
  the flow's bar on weak cells. Hold repair alone may now use them, and one
  gives the delay of about three buffers.

The table gives the hold cells by class on the routed layout of each run.

=============  ===========  ============  ============  ============  ============  ============
Class          route-82k-d  route-82k-e3  route-82k-e4  route-82k-e6  route-82k-e7  route-82k-e8
=============  ===========  ============  ============  ============  ============  ============
SRAM input     8,170        763           617           713           664           563
Input port     3,334        3,149         3,980         2,818         2,942         2,506
Output port    240          (with input)  34            0             3             7
Scan input     7,339        282           193           143           119           114
Other          420          987           677           557           520           498
Total          19,503       5,181         5,501         4,231         4,248         3,688
Area (um2)     1,619        429           455           292           290           256
=============  ===========  ============  ============  ============  ============  ============

Runs route-82k-e3 and e4 used buffers alone, and runs e6 to e8 the hold
cells as well. Run route-82k-e3 counted input and output ports together.
The release layout (route-82k-e8) carries 18.9% of the hold cells of run
route-82k-d. The input ports hold two thirds of what is left, for the cause
above, which the locked port budget and the port skew window bound. SRAM
inputs keep one or two cells on some data pins, where the wire to the
earlier tap gave back part of the shift, and the miss-queue register file
stays short of its need for setup. The other class pads paths between
registers on different gated branches.

3.2 Bank grant share
--------------------

``grant_pct`` read 94 on seed 2. The idle bank cycles were counted by cause
on seeds 1 to 10 by an observer bound into the block (``make grant-seeds``).
Only the cycles with no waiting request varied between seeds, and the bench's
workload was not the specified load: new pages went to a client's sparest
bank, which left the bank shares between 23.5% and 26.2% at the window
start, and the warm-up skipped a quarter of the directory entries, so 6 to 14
walks a window also missed the directory-entry cache. The workload now draws
each request's bank with equal chance and warms every directory entry. Seeds
1 to 10 read 96 to 98 and seeds 11 to 30 read 95 to 98, and the RTL is
unchanged. A ten-entry request table was measured on a copy of the RTL at a
mean of 97.3 over 60 seeds with the old stimulus and would add about 2,000
flops, so it was not taken. The specification, section 13.4, gives the
causes and the spread.

3.3 Checks that can fail
------------------------

* The display rule of the activity check now compares every enabled edge of
  a bank's SRAMs with the edges that requests to that bank were given,
  observed at the ports. It fails on a bank SRAM enabled on every display
  edge (2,147 edges without an access) and on one carrying another bank's
  enables (228 edges). The idle and display windows run from random starts 1
  and 2.
* Mutant 20 (walk slot 3 left out of the scan of miss slot 35) is killed by a
  new ``miss_stress`` case that holds a walk in slot 3 and misses every
  client in every bank beside it. Mutants 18 and 103 are equivalent, for the
  reasons below, and survive.
* The flush against a granted fill of the protocol models is a directed case
  of the ``flush`` run, with ``flush_start`` from two cycles before to four
  after the fill grant. The walker asserts that ``fill_done`` comes only
  while its fill waits for that bank. On walker copies that answer a stale
  slot before its granted fill, or withdraw a granted fill, the case and the
  assertion fail.

Mutant 18, ``rtl/gtt_client.sv:401``, makes ``answer_load`` load the result
page and attributes into an entry whose hit goes straight to the output
register. That entry becomes FREE in the same cycle and can only be used
again through allocation, which reloads both fields. Every reader of the
fields is gated by a state reached only through allocation, and the grant
path reads them only in the cycle after a grant, when the entry is in flight
and unchanged. No port sees the written values.

Mutant 103, ``rtl/gtt_walker.sv:552``, inverts ``clear`` in the load enable
of the fill machine. The two differ only while the machine is idle and
takes no fill, where the mutant loads the idle state and a zero ``fill_valid``
instead of holding them, or holds where the original loads zeros. In every
reachable state ``fill_valid`` is zero while the machine is idle, so the
registers take the same values in both.

3.4 Rebuild, IR drop and size
-----------------------------

Two placements from clean build folders, a third at 4 threads and the
incremental build gave byte-identical DEFs, and so did the routed layout of
run route-82k-e8 from two clean checkouts and two working builds
(``runs/rebuild.rst``).

The worst IR point lay on the miss-queue register file at the east end, with
the walker SRAMs next. VSS, whose bump lies right above it, dropped as much
as VDD, so the cause was local: the 5.4 um strap pitch gave each supply pin
of these narrow memories one or two vias a rail. Their own M5 straps at a
quarter of the pitch took the drop from 2.33% to 2.10% (run route-82k-e3),
and both release runs read 2.10%.

The cells of each unit come from a synthesis with the units kept
(``make unit-cells``): the client slices hold 68% of them. The whole-block
synthesis of the RTL with two banks gives 57,118 cells, so two banks would
not reach the planned 50,000 either (specification, sections 1 and 13.5).

3.5 CI
------

CI runs the function, flow, equivalence, early and floorplan steps and
prints the time of each. The routed checks and their bad inputs run in
``make signoff``. A dry run of CI from a clean clone of ``f3ca7ff`` took
1,212 s for its six steps, of which the function step took 495 s and the
early sign-off 569 s.

4. Results
==========

The table compares run route-82k-d, the last whole sign-off before the
closure, with the two release runs.

=====================================  ============  ============  ===============
Figure                                 route-82k-d   release-1.0   release-1.0-r2
=====================================  ============  ============  ===============
Layout                                 route-82k-d   route-82k-e7  route-82k-e8
Hold cells                             19,503        4,248         3,688
Cell area (um2)                        17,172        15,907        15,803
Setup slack, func SS (ps)              +69.4         +51.0         +83.6
Setup slack, shift SS (ps)             +904.9        +891.7        +902.8
Hold slack, func FF (ps)               +11.0         +4.0          +9.0
Hold slack, shift FF (ps)              +11.0         +4.0          +9.0
IR drop, worst rail                    2.33%         2.10%         2.10%
Power, full load (mW)                  65.4          64.0          63.6
Idle, share of full load               10.8%         11.3%         11.7%
Display, share of full load            17.4%         17.9%         18.4%
``grant_pct``, seeds 1 to 10           94 to 98      96 to 98      96 to 98
Mutants, all and control               86.7%, 95%    90%, 95%      90%, 95%
=====================================  ============  ============  ===============

The slack of run release-1.0-r2 by mode and corner is given below, with the
endpoint of the worst setup path. Every worst hold path ends on the scan
input of a bank 0 flop.

=====  ======  ===========  ========  ================================================
Mode   Corner  Setup        Hold      Worst setup endpoint
=====  ======  ===========  ========  ================================================
func   SS      +83.6 ps     +28.3 ps  ``u_walker.scan_turn[3]`` D
func   TT      +227.3 ps    +15.5 ps  ``g_client[6].u_client.u_slice_gate.u_icg`` ENA
func   FF      +297.9 ps    +9.0 ps   ``g_client[6].u_client.u_slice_gate.u_icg`` ENA
shift  SS      +902.8 ps    +28.3 ps  ``u_regs.held_write`` D
shift  TT      +989.0 ps    +15.5 ps  ``u_regs.held_write`` D
shift  FF      +1,034.8 ps  +9.0 ps   ``u_regs.held_write`` D
=====  ======  ===========  ========  ================================================

The release run printed these check lines, in the order in which the checks
ended. frozen, antenna, levels and faults had nothing to judge in this
configuration.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 8 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  structure    7 of 7 items passed, 130 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 209 s
    PASS  placement    4 of 4 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 413 s
    PASS  grid         7 of 7 items passed, 415 s
    PASS  crossings    7 of 7 items passed, 469 s
    PASS  equiv        6 of 6 items passed, 565 s
    PASS  rtl          6 of 6 items passed, 1357 s
    PASS  lvs          7 of 7 items passed, 1405 s
    PASS  gatesim      24 of 24 items passed, 1781 s
    PASS  macros       19 of 19 items passed, 1941 s
    PASS  electrical   13 of 13 items passed, 2023 s
    PASS  parasitics   3 of 3 items passed, 2028 s
    PASS  slack        42 of 42 items passed, 2040 s
    PASS  corners      11 of 11 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2262 s
    PASS  power        4 of 4 items passed, 2340 s
    PASS  drc          3 of 3 items passed, 2354 s
    PASS  ir           2 of 2 items passed, 2930 s
    PASS  routing      6 of 6 items passed, 3467 s
    PASS  exceptions   3 of 3 items passed, 5774 s
    PASS  clocks       16 of 16 items passed, 5776 s
    PASS  constrained  19 of 19 items passed, 5776 s
    PASS  sdc          21 of 21 items passed, 5778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gtt: 30 passed; not applicable: frozen, antenna, levels, faults

5. Own checks
=============

The clean build of ``9b06c56`` ran the project's own checks on its routed
netlist, and then each of them on its bad input. The record run of
``038fd0c`` gave the same results. The table gives the result lines.

======================  ===================================================================
Check                   Result
======================  ===================================================================
``floorplan-check``     die 316.44 x 160.38 um, starting utilization 53.1%: passed
``cell-check``          97.5% of flops gated (16,984 of 17,426), 0% SLVT: PASS
``reset-x-check``       PASS, 400 core cycles after release
``scan-check``          PASS, 8 chains of 330 to 2,442 flops, 2,698 shift clocks,
                        4,170 bits compared
``bist-check``          PASS, 000 with the models, 040 with a stuck cell in bank 2's PTE
                        SRAM model
``activity-check``      PASS at starts 1 and 2: idle 11.7%, display 18.4% of 23.672 mW
                        (23.681 mW at start 2), no idle enable, no display enable off a
                        given edge
``scan-check-bad``      swapped, broken and mislengthed chains each failed as they must
``bist-check-bad``      the faulty model expected at 000 failed on ``BIST_STATUS`` 040
``activity-check-bad``  swapped window, enabled idle SRAM, stuck and crossed display
                        enables each failed as they must
======================  ===================================================================

The standard-cell power at full load fell from 24.500 to 23.672 mW with the
fixed layout, while the idle and display windows stayed within 0.03 mW, so
their shares rose by about half a point each.

6. Hand-off
===========

``make handoff`` built 31 files in ``build/handoff`` of the clean build. The
manifest gives commit ``9b06c56``. The lines below are the views that are
also committed in ``views/``, which the ``rebuilt`` check compares.

::

    # sha256                                                                 bytes  file
    eaedd2ae9ee03eb8943187d09ffdccec829a215db5bfe46f3cdeb8f3f4534bd7        935541  gtt.lef
    ec0c1f136ce0a41a2a4dda7d7ee562268000a4e281ac67f0fd789f5438ef5bc6       4392453  gtt_slow.lib
    17fe32b78e45dc5165550250ae170c4d2465c8d9ce93ab1150589362e50af6a4       4341612  gtt_fast.lib
    94ad74a438a8e02f610a1d40f07d8bebfbcce54d9e64d6c09f13ef67ddb517e9        810041  gtt_func.sdc
    e3d61f478c78dac6ccf369b23daff64b9f0637b61f2d5649b95b0d3a6786696b        810003  gtt_shift.sdc
    ffdf8d8487ebf804ea8d3d6732bcdd1c0992448c815c23d1ef94a0d13b1a9937        119986  gtt_pins.txt

The other files are the database (383,059,030 bytes), the GDS (216,276,400),
the netlists without and with physical cells, SPEF of each corner, and the
reports. The hand-off's own IR analysis of the full-load window of the
activity check (43.7 mW at TT) read 1.43% on VDD and 2.08% on VSS, the worst
point of VSS at (183.0, 157.1) um on the north edge. ``make port-arrivals``
on the same layout measured the clock arrivals at the port registers for the
integration notes (Orographic-GTT Integration, section 2.4).

7. What failed or went unchecked
================================

* The own checks, their bad inputs and the hand-off views ran on the clean
  build of ``9b06c56``, and the whole sign-off with ``--release`` on the
  same build at a later commit, because the sign-off command compares a
  release with the record and will not write both in one run, and the
  record had to be renewed in between.
* The constraint audit of the ``func`` mode runs for about an hour at SS,
  single-threaded, and the record run's audit was stopped at the one-hour
  time-out. The configuration now allows six times the base time-out.
* Hold at FF reads +9.0 ps. The flow's own extraction read +9.1 ps on this
  layout.
* DRC was run by the sign-off command on a sample of windows, and LVS traced
  metal and vias to the cell pins with no device extraction, because the kit
  has no LVS deck.
* Figures that involve the SRAMs rest on their typical-only timing views
  under the 10% derate, so they are estimates.
* The hand-off views were read back by the layout tool and a static timer,
  but not used at a top: no placement, flat timing or LVS with
  ``gtt_lvs.v``. The kit has one set of extraction rules, so the SPEF of the
  two corners are the same extraction. The model writer leaves out
  exceptions with ``-through`` or ``-to``, so the Liberty models may be
  tighter than the block.
* ``grant_pct`` reads 95 on seed 16, the lowest of seeds 1 to 30, so a single
  window has no margin to spare.
* Mutants 18 and 103 survive and are argued equivalent in section 3.3,
  without a proof by the sign-off command. Mutants 2 and 21 were shown
  equivalent in the record of run route-82k-d.
* The two-bank synthesis was not simulated or routed.
* Input ports hold 2,506 of the 3,688 hold cells. Their cause is the locked
  minimum input delay of 0 at the mean arrival, and the port skew window
  bounds the clock taps that could take it.
* The activity check ran from two random starts. The ring data pins on the
  west edge are not in numerical order (Orographic-GTT Integration, section
  3.4).
