..
   ============================================================================
   placement.rst : placement run record, run place-81k
   ============================================================================

===============================
Placement Run Record: place-81k
===============================

1. Design and netlist
=====================

Run place-81k takes the clock-gated RTL through synthesis, floorplan, scan
swap and global placement, flat on ASAP7 at the slow corner (SS 0.63 V
100 C, LVT) against the 1,176 ps core clock. It follows run place-100k, which
placed the RTL before the data registers lost their resets.

The synthesis figures of both runs are given in the table below.

======================================  ==============  ==============
Figure                                  place-100k      place-81k
======================================  ==============  ==============
Cells                                   100,098         81,556
Registers                               16,931          17,361
Area with the 11 macros (um2)           25,408          24,248
Inferred clock gates (bits)             310 (1,969)     2,174 (14,134)
RTL clock gates (bits)                  none            68 (2,136)
Gated registers                         11.6%           93.7%
Synthesis estimate of the clock slack   +12 ps          +1 ps
======================================  ==============  ==============

The inferred gates are counted by the synthesis note SEQ-011. The RTL gates
are the ``gtt_clock_gate`` instances (SRAM wrappers, miss-queue register
file, bank control, arbiter grant and the fence registers), counted by the
registers on their gated clocks in the netlist. The 1,091 free registers
include the four set/reset flops of the two reset synchronizers.

2. Outline
==========

The floorplan sizes the core from the netlist, with every flop counted at
the size of its scan twin, for 53% starting utilization at an aspect of 2:1.
The outlines of both runs are compared in the table below.

=========================  ==================  ==================
Figure                     place-100k          place-81k
=========================  ==================  ==================
Standard cells (um2)       14,986              13,857
Macros (um2)               11,919              11,919
Core (um)                  318.65 x 159.30     311.85 x 156.06
Die (um)                   322.97 x 163.62     316.17 x 160.38
Starting utilization       53.0%               53.0%
Placed utilization         55.2%               55.0%
=========================  ==================  ==================

The M9 strap at x = 313.86 um still lies inside the smaller die, so every
bump source in the sign-off configuration remains on the mesh.

3. Placed timing
================

Timing is read at SS with ideal clocks, 5% late derates on cells and nets
(10% on the SRAMs), 30 ps of setup uncertainty and parasitics estimated from
placement. The summary is given in the table below.

=====================================  ==========  ==========
Figure                                 place-100k  place-81k
=====================================  ==========  ==========
Setup WNS (ps)                         +15.1       +49.5
Setup TNS (ps)                         0           0
Setup WNS at global routing (ps)       not read    +5.4
Hold WNS, ideal clocks (ps)            not read    -7.0
Global placement overflow              0.0991      0.0994
=====================================  ==========  ==========

The worst setup endpoints of run place-81k are listed below.

::

  Endpoint                                        Required  Actual  Slack
  u_walker.rsp_valid[1]$_SDFFE_PP0P_/D             1108.9  1059.4   49.5
  u_walker.rsp_valid[10]$_SDFFE_PP0P_/D            1108.4  1058.8   49.6
  u_walker.rsp_valid[11]$_SDFFE_PP0P_/D            1108.8  1058.4   50.3
  u_walker.rsp_valid[9]$_SDFFE_PP0P_/D             1109.1  1058.7   50.4
  u_walker.rsp_valid[8]$_SDFFE_PP0P_/D             1107.9  1057.4   50.5

The worst path starts at ``u_walker.rsp_valid[2]``, whose SDFHx1 drives
33.8 fF with a 330 ps slew and takes 164 ps from the clock. Of the 1,176 ps,
30 ps go to uncertainty and 37 ps to the flop's setup time. Timing repair
will size that driver, which placement alone does not do.

The hold figure comes from client inputs with a minimum input delay of zero
against ideal clocks (``cl_req_va[147]`` into
``g_client[3].u_client.ingress_va_q[67]``). Hold repair after the clock tree
is expected to cover it.

4. Congestion and layout
========================

Global routing of the placed database (M2 to M7) ends with no overflow. The
table below compares run place-81k with run place-81k-a, an earlier
placement of the same RTL with the new pins and no ring region.

=====================================  ==============  ==============
Figure                                 place-81k-a     place-81k
=====================================  ==============  ==============
Track usage, M2 to M7                  22.5%           23.5%
Busiest layer (M4)                     33.0%           32.7%
Die area above 100% of a gcell         2.8%            4.9%
Tightest gcell                         119%            119%
Wire length (um)                       1,351,865       1,408,932
=====================================  ==============  ==============

The picture of the layout (``layout_placed.png`` in the documents folder) is
taken from run place-81k. The bank columns stand along the north edge with
logic filling their channels about half way up, and the walker memories stand
at the east end. The ring region is drawn as the grey box at the middle of
the west edge, beside the ring and test pins. The west strip above and below
the region and the upper ends of the bank channels stay empty.

5. Changes
==========

The ring clock now enters on the west edge, at the north end of the ring
pins. The west pins are placed from north to south in the order that the
Orographic-GTT Interface, section 2, gives. The earlier script placed them
from south to north. ``clk`` alone stays at the middle of the north edge. The
floorplan check holds ``ring_clk`` and that order, and failed on a layout of
this RTL placed with the old pins.

Run place-81k-a left the ring node and the core registers at the east end
beside the walker, about 260 um from the ring pins. Its placed WNS was
+25.7 ps, but global routing read -96.0 ps (TNS -350.9 ps) on the register
read path into ``u_regs.cross_read_data``, which gathers from the fence
registers along the whole south edge. A placement region in the 24 um west
zone now holds the ring node and the ring reset synchronizer. The core
registers followed them west, as the Orographic-GTT Specification, section
12.3, plans. The region is made in the placement script because the scan
swap replaces every flop by a new instance, which leaves any group made
before it. The floorplan check fails a layout whose ring node cells lie
outside the region.

The functional SDC now states that, with ``test_mode`` held low, ``rst_n``
reaches only the reset synchronizer and the bypass gate. Its 1,176 ps bound
and the dropped removal and hold checks remain. The early run confirms the
cut, since the exceptions now cover 3,020 endpoints instead of 66,028.

The placement checks now trace each scan and clock-gate test enable back to
``scan_en``, through the buffers and inverter pairs that placement inserts.
The first version compared the net name only and failed on the placed
database for that reason. The check reads 17,357 scan flops and 2,242 clock
gates on ``scan_en``, with the four synchronizer flops left off scan. It
fails on the database before the scan swap.

The sign-off configuration lists the unread inputs: ``cl_req_va`` bits
[3:0] of each client, ``axi_rdata`` bits [11:5] and [63:40], ``axi_rlast``
and ``scan_in``, 104 bits in all. These are exactly the input bits that
drive nothing in the synthesized netlist.

6. Run times
============

Each step was run from the previous step's results, pinned to eight cores.
The times of run place-81k-a are given in the table below. Run place-81k
differs only in the placement script and took the same times within a few
seconds.

=========================  ===========
Step                       Time (s)
=========================  ===========
Synthesis                  42
Floorplan                  1.1
Pins                       2.7
Macros                     1.4
Taps                       1.7
Power grid                 2.2
Scan swap                  2.5
Placement                  22
Placement checks           3.8
Floorplan check            7.1
Equivalence                45
Early sign-off             452
Total                      584
=========================  ===========

The early sign-off took 11 minutes on run place-100k, 7.5 on place-81k-a
and 8.5 on place-81k, where all five of its checks passed. Its two
constraint audits (one for each mode, at SS) are the longest part. A profile
of the functional one gave 67 s to read the views and the SDC, 84 s for the
first timing update and the register pins, 104 s to trace every port before
and after the exceptions, 12 s to match the eight path exceptions, and 4 s
for the port registers. A smaller exception set would therefore save seconds
at most. The six timing sessions (two modes, three corners) and then the two
audits run side by side, so any core count of six or more gives the same
time. The early target now passes ``-j`` with the thread count of the flow,
which keeps it to eight cores without slowing it. The patience setting only
scales the time-outs.

7. Open items
=============

* The Orographic-GTT Interface, section 2, and the Orographic-GTT
  Specification, sections 12.2 and 12.3, still place ``ring_clk`` at the
  middle of the north edge.
* The BIST controller (``u_bist``) stays at the east end, against the plan
  of the Orographic-GTT Specification, section 12.3, because the region
  holds only the ring domain.
* The structure check, run alone on the placed netlist of run place-81k,
  passes the unread inputs and finds every listed name. It fails on 22
  constant outputs (``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
  ``axi_arlock`` and ``scan_out``), which have no entry yet, and on the
  17,357 scan inputs that stay open until the chains are stitched.
* Timing is estimated from placement with ideal clocks, so no clock tree,
  timing repair, detailed routing or extraction stands behind these figures.
* The scan chains are not stitched. The equivalence check ties the open scan
  inputs to ``scan_en`` and holds ``scan_en`` low.
* The region raised the share of the die above full gcell capacity from 2.8%
  (run place-81k-a) to 4.9% (run place-81k), with the tightest gcell at
  (70.7, 77.5) um.
