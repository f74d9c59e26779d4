..
   ============================================================================
   signoff-route-82k-d.rst : RTL freeze and its sign-off, run route-82k-d
   ============================================================================

=========================================
Sign-off Run Record: route-82k-d (freeze)
=========================================

1. Cause
========

Run route-82k-c passed the whole sign-off, but the project's own activity
check read the idle and display windows of its routed netlist at 29.9% and
34.1% of full-load standard-cell power, against 15% and 30%. The check's
power report split the figures as below.

================================  ==========  ==========  ==========
Standard cells (mW, TT)           Full load   Idle        Display
================================  ==========  ==========  ==========
route-82k-c, in all               23.369      6.985       7.968
route-82k-c, clock tree buffers   not read    4.88        5.09
route-82k-d, in all               24.161      2.615       4.204
route-82k-d, clock tree buffers   not read    1.80        not read
================================  ==========  ==========  ==========

With every client idle, the clock still ran through the tree up to all 2,200
leaf gates and 1,060 free flops. The 16 client slices held 1,456 of those
gates and 480 of the flops, and the miss queue 226 gates and 170 flops.

2. Fix
======

Each client slice and the miss queue got a clock gate ahead of their leaf
gates (Orographic-GTT Specification, section 2.1), so that an idle slice or
queue stops its whole branch of the tree. The bench passed unchanged
(``grant_pct`` 98, ``hit_latency_cycles`` 7, ``flush_cycles`` 1191), with
97.2% of lines and 97.3% of branches covered and 86.7% and 90% of the
mutants caught. Gated flops rose from 93.7% to 97.5%.

The new layout read +0.6 ps of hold on the flow's extraction, at the scan
input of chain 2's first flop, which had +11 ps on global routes. A hold
repair stage on the routed database now mends only endpoints under 8 ps.
Here it added one buffer and rerouted two nets, and the hold rose to
+9.7 ps.

3. RTL freeze
=============

The RTL is frozen at this run, with the clock gates of section 2 as the
last change that a report called for. The outline fixed at freeze is given
in the table below, from the frozen netlist with each flop at its scan
twin's size.

==========================  ====================
Item                        Value
==========================  ====================
Core                        312.12 x 156.06 um
Die                         316.44 x 160.38 um
Standard cells              13,939 um2
Macros                      11,919 um2
Starting utilization        53.1%
==========================  ====================

Later RTL changes need a reason from a report, a review finding or a
failing test, named in the run record that follows them.

4. Sign-off
===========

The whole sign-off ran with ``--record`` on this layout in 78 minutes on
eight threads and ended in ``SIGNOFF PASS`` with 28 checks passed, so the
pending list is empty and ``signoff/pending`` does not exist. The
figures are given in the table below, beside those of route-82k-c. Those
that involve the SRAMs rest on their typical-only views and are estimates.

=================================  ==============  ==============
Figure                             route-82k-c     route-82k-d
=================================  ==============  ==============
Cells after synthesis              81,886          81,944
Setup slack, SS func               +51.5 ps        +69.4 ps
Hold slack, FF func and shift      +2.8 ps         +11.0 ps
Shift setup slack, SS              +921 ps         +905 ps
Clock latency, clk at SS           316 ps          322 ps
Clock skew                         30.9 ps         38.6 ps
Port skew                          22.6 ps         20.5 ps
Clock slew                         31.2 ps         29.4 ps
Cell area (no fill or taps)        16,955 um2      17,172 um2
Utilization after routing          59.8%           60.2%
Router violations, DRC             0, 0            0, 0
IR drop, full load                 2.31%           2.33% (16.3 mV)
Power, sign-off workload (TT)      66.4 mW         65.4 mW
Clock power in that figure         7.5 mW          6.5 mW
=================================  ==============  ==============

::

    PASS  slack        42 of 42 items passed, 1815 s
    PASS  ir           2 of 2 items passed, 2868 s
    PASS  mutants      2 of 2 items passed, 3221 s
    PASS  sdc          21 of 21 items passed, 4622 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5. Own checks
=============

The project's own checks ran on the routed netlist of this run
(``make own-checks``) and all passed, as the table gives. Each failed on
its bad input (Orographic-GTT Specification, section 14.3).

==================  ==============================================================
Check               Result
==================  ==============================================================
floorplan           Die 316.44 x 160.38 um, starting utilization 53.1%
cells               97.5% of 17,426 flops gated, no SLVT cell of 114,475
reset_x             No control output unknown in 400 core cycles after release
scan_shift          8 chains of 330 to 2,442 flops, 2,698 shift clocks
bist                BIST_STATUS 000 with the models, 040 with the faulty model
activity            Idle 10.8% and display 17.4% of 24.161 mW, SRAM enables as
                    specified
==================  ==============================================================

The SRAM enables counted over each window of 2,500 cycles are given in the
table below.

===========================  ==========  ======  ========
Macro                        Full load   Idle    Display
===========================  ==========  ======  ========
Bank 0 tag and PTE           2,495       0       267
Bank 1 tag and PTE           2,500       0       109
Bank 2 tag and PTE           2,473       0       324
Bank 3 tag and PTE           2,498       0       172
Miss-slot register file      202         0       20
Directory-entry cache        116         0       13
Directory bases              104         0       10
===========================  ==========  ======  ========

6. Open points
==============

* The display rule for unaddressed banks cannot fail on this bench, because
  both display streams address every bank within any window.
* A miss in the display window is judged from the AXI reads between 500
  cycles before the window and 100 after, not from the miss queue itself.
* The activity runs use one random start (seed 1).
* The DRC deck runs on a sample of the die's windows, and LVS traces metal
  to cell pins without device extraction, as the sign-off command does on
  this kit.
* Four of 30 mutants survived over all modules and two of 20 in control
  logic. They are listed below as the report names them. After the run the
  ``bist`` run gained a second BIST on the idle block, timed at the ports,
  which kills mutant 107 (the ports reopen two cycles early). A mutant check
  with that bench (``--only lock,design,bench,coverage,mutants``) read 86.7%
  of all and 95% of control. Mutants 2 and 21 are equivalent: the settle
  count only takes the values 0 to 2, where bit 6 is always 0. The mutated
  DONE compare only moves that entry's state load to the default arm, which
  loads the same next state (FREE when drained, else the state it holds).
  Mutants 18, 20 and 103 have not been examined yet.

  ====  =========  ================================================================
  No.   Set        Mutant
  ====  =========  ================================================================
  2     all        ``u_bist.count[6]`` stuck at 0 in the settle count of the capture
  18    all        ``!bypass[b]`` stuck at 1 in a client's answer load
  20    all        Bit 35 of the walker's ``in_process`` OR stuck at 1
  21    all        Bit 0 of ``state_q[i]`` stuck at 1 in a client's drain load
  103   control    ``clear_start`` inverted in the walker's fill enable
  107   control    The BIST settle count compare stuck at 1
  ====  =========  ================================================================
* The IR drop of 2.33% leaves 0.07 points to the limit of 2.4%.
