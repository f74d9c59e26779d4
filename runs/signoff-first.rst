..
   ============================================================================
   signoff-first.rst : first routed layout and its sign-off, run route-82k
   ============================================================================

=====================================
Sign-off Run Record: route-82k
=====================================

1. Design and flow
==================

Run route-82k takes the RTL from synthesis to GDS, flat on ASAP7 at 850 MHz,
and runs the whole sign-off on the result. The synthesis inputs had changed
since run place-81k, so the run starts from a fresh netlist of 81,897 cells
and 17,426 registers (81,556 and 17,361 before). That netlist placed at
-15.4 ps (TNS -30.5 ps) on a core of 312.12 x 156.06 um (311.85 x 156.06
in run place-81k).

After global placement the flow stitches the scan chains, builds the clock
trees, repairs timing at two corners, routes globally and in detail, fills
the rows, merges the GDS and draws the layout. Every stage restarts from the
saved database of the one before it, under ``make cts``, ``make route``,
``make gds`` and ``make signoff``. From the clock tree on, the stages read
the slow (SS 0.63 V 100 C) and fast (FF 0.77 V 0 C) LVT libraries, with the
SRAMs' typical views in both, and a layout SDC that sources the functional
one and frees ``scan_en`` and ``test_mode``. Shift and capture paths are then
repaired together. Sign-off still times each mode with its own SDC.

The run times on eight pinned cores are given in the table below.

==============================  ==========
Step                            Time (s)
==============================  ==========
Synthesis                       40
Floorplan to scan swap          8
Global placement                33
Scan stitching                  2
Clock tree and repair           43
Global routing and repair       38
Detailed routing                50
Filler cells                    10
Extracted timing                14
GDS merge                       12
Routed picture                  20
Sign-off, whole run             6,080
==============================  ==========

The four constraint audits of the sign-off (``sdc``, ``constrained``,
``exceptions`` and ``clocks``) took 100 of its 101 minutes. They trace every
port after the exceptions, which ran at about 22 ports a minute on the routed
design, against all 1,618 ports in under two minutes on the placed one.

2. Scan chains
==============

The stitching script traces each scan flop back to ``clk`` or ``ring_clk``
through buffers, inverters and clock gates, and fails if a flop reaches
neither. The ring domain forms chain 0. The core domain is cut into seven
columns of equal flop count, one chain each from west to east, and each
chain runs through bands of 12 rows from south to north, turning at each
band's end. The first and second stages of the four two-stage synchronizers
(the request and acknowledge flags and the two reset crossings) are
stitched as one unit, first then second, so that no chain ends on a first
stage or leaves one towards another flop. The four set/reset flops of the
two reset synchronizers have no scan twin and stay off the chains.

The SDFH flops have only QN, so each flop passes on the inverse of what it
holds, and flop k of a chain (counted from 0) holds ``scan_in`` inverted k
times. The port cell at ``scan_out`` is a buffer on a chain of even length
and an inverter on one of odd length, so that every chain passes ``scan_in``
to ``scan_out`` unchanged. The chains are listed below. Their lengths are
the same in run route-82k-b, whose first and last flops are kept in
``scan_chains.csv`` beside this record.

=======  ==========  =======  =============
Chain    Domain      Flops    Port cell
=======  ==========  =======  =============
0        ring_clk    330      BUFx2
1        clk         2,442    BUFx2
2        clk         2,441    INVx2
3        clk         2,442    BUFx2
4        clk         2,442    BUFx2
5        clk         2,442    BUFx2
6        clk         2,441    INVx2
7        clk         2,442    BUFx2
=======  ==========  =======  =============

The check in the script failed as intended on a copy of the placed database
with one flop's clock pin cut (``stitch: 1 scan flops outside both clock
domains``).

3. Clock tree
=============

Both trees are built with a BUFx12 root and BUFx4 to BUFx12 branches, clock
wires estimated on M5 and a skew bound of 25 ps. The twelve SRAM clock pins
are taken off their gate outputs for the build and put back after it, so
each SRAM hangs on the register tree one gate delay behind its neighbours.
In a first trial the ICGx1 that drives each SRAM clock pin (25 fF) took
140 ps, and bank 2's tag SRAM was clocked 190 ps after the flops that write
it, which left -130 ps of hold at its data pins. Those gates are now ICGx5.
After the tree the SDC is read again with ``::clock_tree_built`` set, so
that the port delays count from the mean arrival.

Hold is repaired with 15 ps in hand over both corners. The tree left
9,272 endpoints under that margin, at -51.4 ps and -67.9 ns in all. In a
sample of the worst 2,997 of them, the client ingress registers behind port
inputs took 34 ns of the total and the SRAM write-data pins 36 ns. Repair
added 14,548 hold buffers after the tree and 1,984 more at global routing,
about a fifth of the cell count.

4. Timing by stage
==================

The figures of each stage are given in the table below. Stages up to
global routing use estimated wires. The last two rows use extracted wires,
the flow's own SPEF read into each corner and the sign-off's extraction.

=============================  ==========  ==========  ==========  ==========  ============
Stage                          WNS (ps)    TNS (ps)    Hold (ps)   Hold TNS    Area (um2)
=============================  ==========  ==========  ==========  ==========  ============
Global placement               -15.4       -30.5       not read    not read    26,669
Clock tree, before repair      -75.8       -471.1      -51.4       -67,903     27,531
Clock tree, repaired           +84.3       0           +15.0       0           28,772
Global routing, first          +27.6       0           -0.5        -0.5        28,772
Global routing, repaired       +86.0       0           +11.9       0           28,992
Routed and extracted           +89.4       0           +8.5        0           28,992
Sign-off (SS setup, FF hold)   +97.2       0           +5.0        0           28,992
=============================  ==========  ==========  ==========  ==========  ============

The first extracted report read -51.6 ps of hold at the fast corner. One
extraction had annotated the slow corner alone, and the fast one timed with
pin loads only (1.1 fF on ``clk`` against 9.7 fF in the sign-off SPEF). The
report now writes the SPEF and reads it into each corner. It then read
+89.4 ps of setup and +8.5 ps of hold, against the sign-off's +97.2 ps and
+5.0 ps.

5. Routing
==========

Signal nets are routed on M2 to M7, with M1 used for pin access only, and
clocks on M4 to M7. A quarter of each layer's tracks is held back in global
routing, as the platform does. Global routing ended without overflow. 1,323
gcell edges exceed the adjusted capacity, all within their real tracks.
Detailed routing went from 16,157 violations after the first pass to 0 in
the fifth, and stayed there. The routed design has 1,173,272 um of signal
wire and 1,436,975 vias, and 111,859 placed cells besides fill and taps.

The layout picture of the routed design is ``layout_routed.png`` in the
documents folder. The bank columns stand along the north edge, the walker
memories at the east end and the ring region at the middle of the west edge.
Wires of the upper layers cover the whole logic area south of the banks,
and the channels between the bank columns fill with logic up to about half
their height, as at placement. The upper channel ends and the west strip
beside the ring region stay nearly empty.

6. Sign-off
===========

The verdict of the whole run is given below.

::

  SIGNOFF FAIL gtt (not signed off): 24 passed; failed: mutants, crossings,
  sdc, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

The layout checks passed: placement, grid, routing (0 router violations),
drc, lvs, ir (2.32% against a bar of 2.4%), power (66.6 mW), slack, clocks,
electrical, equiv and rtl. The drc deck ran on 109 of the die's 544 windows
and found no marker outside the 16 rules that stock blocks break too
(70,529 markers there, not judged). The main figures are given in the table below.

=================================  ==============
Figure                             Value
=================================  ==============
Setup slack, SS func               +97.2 ps
Hold slack, FF func and shift      +5.0 ps
Clock latency, clk at SS           287 ps
Clock skew                         25.9 ps
Port skew                          13.9 ps
Clock slew                         33.1 ps
Core area                          48,709 um2
Cell area (no fill or taps)        16,837 um2
Utilization                        59.5%
IR drop                            2.32%
Power                              66.6 mW
=================================  ==============

The failing items are listed below.

::

  FAIL  crossings    6 of 7 items passed, 458 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
        u_ring_node.entry_address[32] (ring_clk) to scan_out[0] (clk).
  FAIL  mutants      1 of 2 items passed, 4217 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
  FAIL  sdc          19 of 21 items passed, 6080 s
        fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.42] ns against
        the mean clock arrival at SS)
        fail output_delay/func: scan_out[1], scan_out[2], scan_out[3] and 4 more:
        no [[timing.port]] gives output_ns (the SDC has [0, 0.42] ns ...)
  FAIL  goals        2 of 3 items passed, 0 s
        fail bench_grant_pct: 94 (at least 95)
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for gtt

7. Diagnosis and fixes
======================

**crossings.** Chain 0 holds the ring domain and ends on ``scan_out[0]``,
but the functional SDC timed every scan port on ``clk``. The crossing check
then saw a ring register feeding a core-clock output. ``scan_in[0]`` and
``scan_out[0]`` are now timed on ``ring_clk`` in both SDCs, with the ring
budget in function and the scan budget in shift. The other scan ports stay
on ``clk``.

**sdc.** Before stitching the scan ports drove nothing, so their delays
bound no path. Now the chains reach them, and the functional mode times
them with no budget in the configuration. An entry for ``scan_*`` in
function, with the AXI budget that the SDC already applies, is added to the
sign-off configuration. It does not loosen any locked limit.

**mutants** and **goals** belong to the bench and the arbitration, not to
the layout. Seven mutants survive: the bank victim step, the BIST settle
count, a detiling pitch, the ring crossing address, the client answer and
drain conditions, and the walker's busy logic. The grant figure of 94% is
one point under its bar.

**record.** The project has no row in ``runs/signoff.csv`` yet. The first
whole run after the two fixes above should be made with ``--record``.

8. Follow-up run
================

Run route-82k-b carries the two fixes through the flow from synthesis. Its
netlist is the same, 81,897 cells. Its timing is given in the table below.

=============================  ==========  ==========  ==========  ============
Stage                          WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)
=============================  ==========  ==========  ==========  ============
Global placement               +44.2       0           not read    not read
Clock tree, repaired           +46.0       0           +15.0       28,896
Global routing, repaired       +31.0       0           +12.3       29,110
Routed and extracted           +42.3       0           +4.9        29,110
=============================  ==========  ==========  ==========  ============

Placement of the same netlist in the same core read +44.2 ps here and
-15.4 ps in run route-82k, so a single placement says little about a
setting at this size. Repair added 15,539 hold buffers after the tree and
2,115 at global routing. Global routing again ended without overflow, and
detailed routing went from 17,630 violations to 0 in six passes, with
1,219,479 um of wire and 1,458,006 vias. The DEF, GDS and picture of this
run replace those of run route-82k.

Only the crossings check was run again on this layout, in a sign-off of its
own (``--only crossings``, 281 s). The unlisted crossing is gone, and the
check failed only on its own pending row, which is now removed.

::

  FAIL  crossings    7 of 8 items passed, 276 s
        fail pending/unlisted/func: nothing fails under the pending row
        gtt:crossings:unlisted/func: remove the row

The sdc check was run again in an early sign-off on the stitched placement
of this run (``--early``, 601 s), since on the routed layout its audits take
about 100 minutes. It passed, so its two pending rows are removed as well.
The early run also no longer finds ``scan_in[0]`` and ``scan_out[0]`` timed
by the crossing bounds alone.

::

  PASS  sdc          21 of 21 items passed, 600 s
  PASS  constrained  19 of 19 items passed, 597 s
        note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n

9. Open items
=============

* The scan chains are not flushed in simulation, since sign-off does not
  trace them. A shift test on the routed netlist is still needed.
* Hold repair added 16,532 buffers. The worst 2,997 of the 9,272
  endpoints under the margin held almost all of the negative slack, so most
  of the rest lay within the 15 ps margin, and their kind was not read. The
  client input registers sit behind gated branches that arrive later than
  the mean, and the SRAMs are clocked one gate delay after their write
  registers. Stitching within clock gate groups, a smaller margin away from
  the SRAMs, and an earlier tap for the SRAM gates should each be judged
  after the clock tree before the next route.
* Placement runs on eight threads and is not repeatable: the same netlist
  read -15.4 ps and +44.2 ps in two draws.
* IR drop stands at 2.32% against the bar of 2.4%, with the SRAMs at their
  full-load power.
* The SRAM cells are empty in the GDS, since the kit ships abstracts only.
  drc and lvs take them as black boxes by their LEF pins.
* The equivalence target (``make equiv``) still compares the placed
  netlist. The sign-off's own equiv and rtl checks passed on the routed one.
* The constraint audits make a whole sign-off take 101 minutes. Set
  ``patience`` if a later run times out.
* The bench gained tests for the surviving mutants after this run, so the
  mutants row of the pending list must be checked against the next whole
  run.
* The stitching and stage report scripts were tidied after run route-82k-b
  (a report folder made, the stage summary written once), so the next
  ``make route`` runs again from stitching. Run route-82k held the
  detailed router to a time limit of 45 minutes, and run route-82k-b to 30
  iterations, a bound that any OpenROAD build takes.

10. Own checks
==============

``make cell-check`` (``scripts/check_cells.py``) measures two targets that
the sign-off command does not, on the routed netlist of run route-82k-b
(``build/flow/6_final.v``, written from ``6_final.odb``). 93.7% of flops sit
behind clock gates (16,334 of 17,426, against at least 90%); the other
1,092 take the root clocks, 1,060 ``clk`` and 32 ``ring_clk``. SLVT cells
are 0% of the standard cells (0 of 112,680, against at most 25%). The
synthesized netlist (``build/flow/synth/gtt.v``) gives the same 93.7% and
0 of 81,886 cells.

``make reset-x-check`` (``tests/cases/reset_x_tb.sv``) runs the same routed
netlist of run route-82k-b in four states from X, with the kit's cell models
(through LVT wrappers written into ``build/reset_x``), the SRAM models of
``tb/macros`` and no timing. It passes: from the first edge in reset of
each clock to 400 core cycles after release, no control output
(``cl_req_ready``, ``cl_rsp_valid``, ``axi_arvalid``, ``axi_rready``,
``ring_out_valid``, ``ring_out_first``) is X or Z, and all 16
``cl_req_ready`` rise at the 260th core edge after the core reset is
released and stay at 1. A copy of the netlist whose 16 client
``cl_rsp_valid`` flops lose their reset fails at the first core edge.
