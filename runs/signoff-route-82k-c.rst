..
   ============================================================================
   signoff-route-82k-c.rst : whole sign-off pass, run route-82k-c
   ============================================================================

======================================
Sign-off Run Record: route-82k-c
======================================

1. Run
======

Run route-82k-c rebuilds the layout of run route-82k-b from a clean build
folder, with the outline fixed as a constant in the floorplan script, and
runs the whole sign-off on it with ``--record``. The RTL is that of run
route-82k (commit ``d2da828``), before the slice and queue clock gates of
run route-82k-d. The layout repeated exactly: the stitched chains, the
flow's extracted slack (+42.3 ps setup, +4.9 ps hold) and the cell count are
those of route-82k-b.

The whole run took 87 minutes on eight threads and ended in
``SIGNOFF PASS`` with 28 checks passed. The constraint audits (``sdc``,
``constrained``, ``exceptions`` and ``clocks``) took 5,200 s of it. The
figures were written to ``runs/signoff.csv`` by the run, with
``record`` not applicable because the file held no row before.

2. Figures
==========

The main figures of the run are given in the table below. Those that
involve the SRAMs rest on their typical-only views and are estimates.

=================================  ==============  ==============
Figure                             route-82k       route-82k-c
=================================  ==============  ==============
Verdict                            FAIL (5)        PASS
Setup slack, SS func               +97.2 ps        +51.5 ps
Hold slack, FF func and shift      +5.0 ps         +2.8 ps
Shift setup slack, SS              not read        +921 ps
Clock latency, clk at SS           287 ps          316 ps
Clock skew                         25.9 ps         30.9 ps
Port skew                          13.9 ps         22.6 ps
Clock slew                         33.1 ps         31.2 ps
Cell area (no fill or taps)        16,837 um2      16,955 um2
Utilization                        59.5%           59.8%
Wire length                        not read        1.22 m
Router violations, DRC             0, 0            0, 0
IR drop, full load                 2.32%           2.31% (16.2 mV)
Power, sign-off workload (TT)      not read        66.4 mW
Line and branch coverage           97.2%, 97.3%    97.2%, 97.3%
Mutants, all and control           old bench       86.7%, 85.0%
=================================  ==============  ==============

The power figure holds 49.7 mW of macro power, taken from the SRAM views
and the per-macro figures of the specification, and 16.8 mW of standard
cells, of which 7.5 mW is clock power.

3. Notes from the report
========================

A few lines of the report are quoted below.

::

    PASS  slack        42 of 42 items passed, 2154 s
    PASS  ir           2 of 2 items passed, 3064 s
            note: static, with ideal supplies: VDD at the 18 points of power.sources; VSS at the 21 points of power.sources
    PASS  drc          3 of 3 items passed, 2999 s
            note: the deck ran on 109 of the die's 544 windows; --seed draws others
            note: 71062 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3665 s
            note: survivor 2 (all): rtl/gtt_bist.sv:73: u_bist.count[6] stuck at 0 ...
            note: survivor 19 (all): rtl/gtt_client.sv:381: '!bypass[b]' stuck at 1 ...
            note: survivor 21 (all): bit 35 of 'or' stuck at 1, in the logic of u_walker.in_process ...
    SIGNOFF PASS gtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. What the run leaves open
===========================

The hold slack of +2.8 ps at FF has little margin. The flow repairs hold
with 15 ps in hand on its own extraction and read +4.9 ps, so sign-off is
about 2 ps harsher. Of the 17,740 hold buffers, 7,039 lie on chains that
end only at scan inputs, so shift paths carry two fifths of the repair.

The DRC deck ran on a sample of 109 windows out of 544, as the sign-off
command draws them, and LVS traced metal and vias to the cell pins with no
device extraction, because the kit has no LVS deck. The mutant survivors of
the RTL that followed are listed in the record of run route-82k-d.

The project's own power check (section 14.3 of the specification) ran on
this netlist and read an idle standard-cell power of about 30% of full load
against the limit of 15%. Most of it was clock power ahead of the 2,200 clock
gates and at the 1,060 free flops, of which the 16 client slices hold 1,456
gates and 480 flops. That report called for the slice and queue clock gates
of run route-82k-d.
