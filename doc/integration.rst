==========================
Orographic-GTT Integration
==========================

1. Overview
===========

Orographic-GTT is placed in the GPU top level as one hard block, module
``gtt``, with a die of 298.08 x 151.20 um (core 293.76 x 146.88 um). Sixteen
clients share two address-interleaved translation banks, chosen by VPN[0].
Each bank has two halves of 4 ways by 256 sets, chosen by VPN[1], and makes
one lookup a cycle, so the block holds 4,096 translations and peaks at two
hits a cycle. The four halves are the storage units *u* = 2\ *h* + *b* of
the Orographic-GTT Specification, section 1. The block has one supply (VDD,
VSS) and two asynchronous clocks, ``clk`` at 850 MHz and ``ring_clk`` at
100 MHz. The client and AXI4 pins lie along the south edge in the memory
hub's order, the ring, reset and test pins on the west edge, and ``clk`` on
the north edge. Ports, registers and protocols are given in the
Orographic-GTT Interface.

The layout figures of this document are those of the release layout,
route-62k-a, unless a table or sentence names another run. Its routed DEF
(SHA-256 beginning f72dc5ad) was rebuilt identical from an empty build folder.
Its pins, power grid, scan chains and hold cells were read from its routed
database and the flow's reports, and its pins match the committed pin file
(``views/gtt_pins.txt``) pin for pin. Its clock arrivals come from the flow's
clock report (run clk-62k-a) and from ``make port-arrivals`` (run pa-62k-a),
both with the flow's own extraction. The flow's final report gives the
functional mode +63.5 ps of setup slack at SS and +7.0 ps of hold slack at FF.

Layout route-62k-a holds the walker in which a parked miss waits for the walk
it met (Orographic-GTT Specification, section 7.1), and the power mesh and
bump array of the Orographic-GTT Specification, section 12.4. Its pins,
floorplan, clock structure and constraints are those of route-61k-f, the
layout of releases 2.0 and 2.1. A top built for release 2.1 therefore keeps
its wiring and port budgets, but must place the block's bumps on the new
array and balance its clocks against the means of section 2.2.

In this layout the clock-tap step moves no clock gate that clocks
output-port registers (section 2.3), hold is repaired after the clock tree
is built and on the routed layout only, the ring data buses of the west edge
are placed in numerical order (section 3.4), and tree buffers that the taps
leave without loads are removed.

The whole sign-off of route-62k-a with ``--record`` (run record-2.2) passed
with +77.1 ps of setup slack at SS and +6.8 ps of hold slack at FF in the
functional mode. The hand-off views of section 9, the port timing
of section 3.5 and the check of the Liberty models against the block
(section 8.3) come from run handoff-62k-a on route-62k-a. The full-load power
of section 1.1 and the scan and BIST checks of sections 6.2 and 6.3 come from
the own checks of run own-62k-a.

The port skew and clock slew of section 2.2, the sign-off's port slack of
section 3.5 and the IR drop of section 7.3 come from run record-2.2.

1.1 Changes from release 1.0
----------------------------

The ports, the order of the south-edge pins, clocks, modes, port budgets,
register addresses, capacity and the 11 SRAM macros are those of release 1.0.
The table gives what changed for the top level between release 1.0 and
layout route-62k-a, with the run or document behind each figure of
route-62k-a.

==========================  ======================  ========================  =========================
Item                        Release 1.0             Route-62k-a               Source
==========================  ======================  ========================  =========================
Banks                       4, one storage unit     2, two halves each        Specification, section 1
                            each
Peak hits a cycle           4                       2                         Specification, section
                                                                              13.6
Hit latency                 7 cycles                7 cycles                  Bench, record-2.2
``grant_pct``, seeds 1-10   96 to 98                96 to 99                  bench-seeds-d
``PERF_GRANTS``             Sum over 4 banks        Sum over 2 banks, at      Interface, section 6.6
                                                    most 2 a cycle
``BIST_STATUS`` bits 0-7    Tag and PTE SRAM of     Tag and PTE SRAM of       Interface, section 6.5,
                            bank *u*                storage unit *u*          own-62k-a
Die (um)                    316.44 x 160.38         298.08 x 151.20           Floorplan check,
                                                                              own-62k-a
``clk`` pin, north edge     x = 157.212 um          x = 148.044 um            route-62k-a
``ring_clk`` pin, west      y = 107.052 um          y = 102.492 um            route-62k-a
edge
Ring data bits, west        Input bus 0, 10, 6 to   0 to 15 on both buses     route-62k-a
edge, north to south        9, 11 to 15, 1 to 5,
                            output bus 0, 10 to
                            15, 1 to 9
South edge, one client      17.7 um                 16.6 um                   route-62k-a
Bump sites, VDD and VSS     18 and 21               9 and 9, one array        Specification, section
                                                                              12.4
Power at full load, TT      43.71 mW                27.10 mW                  Activity check,
                                                                              own-62k-a
IR drop, VDD and VSS        2.08%, 2.10%            1.64%, 1.15%              Sign-off, record-2.2
Setup SS, hold FF, func     +83.6 ps, +9.0 ps       +77.1 ps, +6.8 ps         Sign-off, record-2.2
Port skew on ``clk``, SS    20.1 ps                 22.5 ps                   Sign-off, record-2.2
Hold cells on output        7                       0                         route-62k-a
ports
Liberty models against      Not compared            Setup and hold equal,     handoff-62k-a
the block                                           clock to output without
                                                    derate (section 8.3)
==========================  ======================  ========================  =========================

Software sees the change in two registers. ``PERF_GRANTS`` counts the grants
of two banks, so the share of bank cycles that granted is ``PERF_GRANTS`` /
(2 x ``PERF_CYCLES``). Bits 0 to 7 of ``BIST_STATUS`` name the tag and PTE
SRAMs by storage unit, and storage unit *u* holds the pages that bank *u*
held in release 1.0, so each bit covers the same pages in both designs
(section 6.3).

2. Clocks
=========

2.1 Clock pins
--------------

The two clock pins are given in the table below, from the routed layout
route-62k-a. Positions are the centre of the pin shape in die coordinates,
and each shape is 0.024 x 0.192 um.

============  =====  =====  ==============  ===========  ============  ======================================
Clock         Layer  Edge   Position (um)   Period func  Period shift  Contents
============  =====  =====  ==============  ===========  ============  ======================================
``clk``       M5     North  x = 148.044     1.176 ns     10 ns         Everything except the ring node
``ring_clk``  M4     West   y = 102.492     10 ns        10 ns         Ring node and ring side of the crossing
============  =====  =====  ==============  ===========  ============  ======================================

``clk`` enters 1 um west of the middle of the north edge, in the 3 um gap
between the columns of bank 0 and those of bank 1 (x = 147.54 to 150.54 um),
and ``ring_clk`` is the northernmost west pin, beside the ring node. No clock
is divided or generated inside the block. The two clocks are asynchronous,
and every path between them passes the register crossing or a reset
synchronizer (Orographic-GTT Specification, section 10), so the top need not
balance one against the other.

2.2 Insertion delay of the trees
--------------------------------

Each clock drives its own tree from its pin. Arrival is taken as the sign-off
takes it, midway between the early and the late arrival at a register's
clock pin with the 5% derates of the functional constraints. Clock gates and
SRAMs are not counted. The table gives the mean arrival over all registers
of each domain in layout route-62k-a, from the flow's clock report (run
clk-62k-a) with the flow's extraction, beside the flow's figures of
route-61k-f (releases 2.0 and 2.1, run clk-61k-f) and the sign-off's figures
of release 1.0. ``make port-arrivals`` (run pa-62k-a) reads the same means.

============  ======================  =========  =======  =======  =======
Clock         Layout, extraction      Registers  SS (ps)  TT (ps)  FF (ps)
============  ======================  =========  =======  =======  =======
``clk``       route-62k-a, flow       15,382     333.8    244.6    193.6
``clk``       route-61k-f, flow       15,184     365.1    266.7    210.5
``clk``       Release 1.0, sign-off   17,094     343.4    250.7    197.8
``ring_clk``  route-62k-a, flow       332        130.9    95.6     75.2
``ring_clk``  route-61k-f, flow       332        122.9    89.9     71.1
``ring_clk``  Release 1.0, sign-off   332        131.4    96.4     76.2
============  ======================  =========  =======  =======  =======

On release 1.0's layout the flow's extraction read every mean within 1 ps of
the sign-off's (``clk`` 342.8 against 343.4 ps at SS). The ``clk`` tree of
route-62k-a arrives 31.3, 22.1 and 16.9 ps earlier than that of route-61k-f
at SS, TT and FF, and ``ring_clk`` 8.0, 5.7 and 4.1 ps later. A top that was
balanced for release 2.1 must therefore be balanced again against the new
means.

The table gives the spread of the arrivals, the highest less the lowest,
over the registers of each clock in the same report.

============  =======  =======  =======
Clock         SS (ps)  TT (ps)  FF (ps)
============  =======  =======  =======
``clk``       41.7     31.2     26.7
``ring_clk``  25.0     16.9     13.3
============  =======  =======  =======

The specification sets no budget for the skew of the whole tree, only the
port-skew window of 58.8 ps about the mean (Orographic-GTT Specification,
section 12.5). The sign-off prints no skew over the whole tree, where release
1.0's notes gave 36.0 ps. On ``clk`` the registers of bank 1 arrive latest
(``g_bank[1].u_bank.g_half[1].u_tag_sram.bist_expect_q`` at 361.9 ps at SS),
and the ingress write pointer of client 12 earliest (320.2 ps, section 2.3).
On ``ring_clk`` ten registers of the ring node's bypass buffer
(``u_ring_node.bypass_entry``) arrive 20.0 to 21.0 ps behind the mean at SS
and set the spread, and the other 322 lie between 4.0 ps ahead of the mean
and 3.4 ps behind it.

The sign-off of run record-2.2 reads on route-62k-a the port skew and clock
slew of the table, against the port-skew window of 58.8 ps on ``clk`` and
500 ps on ``ring_clk``, and a slew limit of 60 ps. Its port skew is the
largest distance of a port register's clock arrival from the mean, over 2,379
port registers on ``clk`` and 211 on ``ring_clk``. The farthest ``clk`` port
register is ``u_missq.u_regfile.bist_compare_q``, behind the mean at every
corner, and the farthest ``ring_clk`` one a register of the ring node's
bypass buffer (``u_ring_node.bypass_entry``).

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
``clk`` mean arrival        332.8 ps    244.2 ps    193.7 ps
``clk`` port skew           22.5 ps     16.9 ps     13.1 ps
``ring_clk`` mean arrival   130.9 ps    95.7 ps     75.4 ps
``ring_clk`` port skew      19.9 ps     12.8 ps     9.1 ps
Clock slew                              30.4 ps
==========================  ==========  ==========  ==========

On route-61k-f (run record-61k-f) the sign-off read a ``clk`` port skew of
26.0, 22.0 and 19.5 ps and a clock slew of 28.7 ps, and release 1.0's
sign-off 20.1 ps and 23.2 ps.

2.3 Early taps
--------------

The tree builder balances the register clocks. Before hold repair the flow
then moves two groups of clock pins, of clock gates or of single registers,
up their own tree, through buffers only and never past another clock gate,
so that every register keeps its gated clock (Orographic-GTT Specification,
section 12.5). A moved gate takes every register below it along.

* The clock gate of each SRAM takes its clock from the tree level that
  clocks the SRAM ahead of the registers that write it, by the hold time
  that its worst input needs plus 10 ps and no more than the setup slack of
  its inputs at SS.
* The clock gates of the input-port registers move up as far as keeps each
  port register within 25 ps of the mean at SS. A register that launches an
  output path stays at the mean, and so does every clock gate above one,
  because an output's minimum delay is 0 as well (section 2.5). An input
  register below such a gate moves by its own clock pin instead. No tree
  net takes more than eight moved pins.

A tree buffer that the moves leave without loads is removed, and so is its
parent once it has none either. The clock report of the routed layout finds
no tree cell without a load among the 5,061 of route-62k-a.

A minimum input delay of 0 at the mean leaves an input path only its port
buffer against the flop's hold time, the hold uncertainty and the derates
of the unshared clock path, about 35 ps in all at FF, and a lead gives part
of that back on the clock side. The budgets of section 3.1 and the
balancing of section 2.5 do not change.

In layout route-62k-a the SRAM taps move the clocks of the bank SRAMs 39.9
to 71.0 ps earlier at FF (83.9 to 141.0 ps at SS), those of the miss-slot
register file 73.1 and 73.5 ps (read and write gates), that of the walker's
directory-base SRAM 27.6 ps and that of its directory-entry cache SRAM
47.3 ps, as the flow's tap report (``reports/cts_taps.txt``) estimates them
before routing. The table gives the lead of each SRAM clock pin on the
``clk`` mean of section 2.2 in the routed layout, from the clock report of
run clk-62k-a. A negative lead is a clock pin behind the mean.

==========================================  =======  =======  =======
SRAM clock pin                              SS (ps)  TT (ps)  FF (ps)
==========================================  =======  =======  =======
Bank 0, half 0, tag SRAM                    66.6     46.3     34.7
Bank 0, half 0, PTE SRAM                    28.4     18.4     12.6
Bank 0, half 1, tag SRAM                    30.6     22.4     17.8
Bank 0, half 1, PTE SRAM                    31.2     22.9     18.3
Bank 1, half 0, tag SRAM                    69.0     51.2     41.2
Bank 1, half 0, PTE SRAM                    18.8     15.1     12.8
Bank 1, half 1, tag SRAM                    11.5     7.9      5.7
Bank 1, half 1, PTE SRAM                    8.8      5.8      4.0
Miss-slot register file, read clock         16.8     12.3     10.1
Miss-slot register file, write clock        16.4     12.0     9.8
Walker, directory-base SRAM                 -10.2    -6.3     -3.7
Walker, directory-entry cache SRAM          26.8     20.5     16.8
==========================================  =======  =======  =======

The port taps of route-62k-a move no clock gate. They move the clock pin of
one port register alone, the ingress write pointer (``ingress_write_q``) of
client 12, by 23.3 ps at SS and 11.4 ps at FF as the tap report estimates
it. On the routed tree the clock report places this register 13.6 ps ahead
of the ``clk`` mean at SS (section 2.4). In release 1.0 the port taps moved
two AXI input registers.

2.4 Port registers
------------------

The port registers are the flops that a port input reaches, or a port output
comes from, through logic alone. ``make port-arrivals`` finds them by
tracing the routed netlist from each port of an interface and measures their
clock arrival at each corner, one corner a session, with the functional
constraints and the SPEF of the flow's extraction, into
``reports/port_arrivals_SS.txt`` and its TT and FF twins of the hand-off.
Arrival is taken as in section 2.2. The figures below are those of layout
route-62k-a, from run pa-62k-a. The table gives the lowest, highest and mean
arrival of each interface and the spread between the lowest and the
highest. The second stage of the core reset synchronizer also drives client
and AXI outputs through logic and is not counted.

======  ==============  ============  =====  ===========  ============  =========  ===========
Corner  Interface       Clock         Flops  Lowest (ps)  Highest (ps)  Mean (ps)  Spread (ps)
======  ==============  ============  =====  ===========  ============  =========  ===========
SS      Client inputs   ``clk``       1,616  320.2        343.8         331.7      23.6
SS      Client outputs  ``clk``       691    324.6        346.3         331.3      21.7
SS      AXI inputs      ``clk``       38     334.5        337.4         335.5      2.8
SS      AXI outputs     ``clk``       54     330.7        335.5         333.0      4.7
SS      Ring inputs     ``ring_clk``  210    126.9        151.9         131.1      25.0
SS      Ring outputs    ``ring_clk``  18     128.1        133.0         130.0      4.9
TT      Client inputs   ``clk``       1,616  234.8        253.2         243.6      18.4
TT      Client outputs  ``clk``       691    237.7        253.2         242.8      15.4
TT      AXI inputs      ``clk``       38     244.5        247.1         246.3      2.6
TT      AXI outputs     ``clk``       54     243.2        245.8         244.0      2.6
TT      Ring inputs     ``ring_clk``  210    92.2         109.1         95.8       16.9
TT      Ring outputs    ``ring_clk``  18     92.2         96.9          94.8       4.7
FF      Client inputs   ``clk``       1,616  186.2        202.0         193.3      15.8
FF      Client outputs  ``clk``       691    188.2        202.0         192.5      13.8
FF      AXI inputs      ``clk``       38     193.0        195.7         195.2      2.7
FF      AXI outputs     ``clk``       54     192.3        194.2         193.1      1.9
FF      Ring inputs     ``ring_clk``  210    71.6         84.9          75.4       13.3
FF      Ring outputs    ``ring_clk``  18     71.6         76.3          74.6       4.7
======  ==============  ============  =====  ===========  ============  =========  ===========

The spread within an interface is covered by the block's own sign-off
(section 2.5). At SS the client input registers lie between 13.6 ps ahead of
and 10.0 ps behind the ``clk`` mean, and the client output registers between
9.3 ps ahead and 12.5 ps behind. The earliest port register, the ingress
write pointer of client 12, sits 13.6 ps ahead at SS, 9.8 ps at TT and
7.4 ps at FF. The latest at SS, ``g_bank[1].u_bank.clear_busy`` (which
reaches ``cl_req_ready``), trails the mean by 12.5 ps, and at TT and FF the
ingress registers of client 13 are the latest, 8.6 and 8.4 ps behind. Every
``clk`` port register lies within 13.6 ps of the mean at every corner, and
no register that drives an output lies more than 9.3 ps ahead of it. The AXI
port registers lie within 3.5 ps of the ``clk`` mean at every corner. The
ring output registers lie within 3.6 ps of the ``ring_clk`` mean, and the
ring input registers between 4.0 ps ahead of it and 21.0 ps behind at SS,
where the bypass buffer of section 2.2 arrives last.

The table gives the port register behind the moved clock pin of section
2.3, and its lead on the ``clk`` mean at each corner.

================================  ==========  =======  =======  =======
Moved clock pin                   Port flops  SS (ps)  TT (ps)  FF (ps)
================================  ==========  =======  =======  =======
Ingress write pointer, client 12  1           13.6     9.8      7.4
================================  ==========  =======  =======  =======

Some inputs also reach the enables of clock gates, whose clocks arrive
earlier than the flops'. The slice gates and the ingress gates of each
client take their enables from ``cl_req_valid``. The table gives the arrival
at these gates, measured in the same way.

======  ================  =====  ===========  ============  =========
Corner  Clock gates       Gates  Lowest (ps)  Highest (ps)  Mean (ps)
======  ================  =====  ===========  ============  =========
SS      Slice gates       16     173.4        181.3         176.4
SS      Ingress gates     224    275.6        287.4         283.4
SS      AXI input gates   6      288.8        289.3         289.0
SS      Ring input gates  35     79.4         85.0          82.5
TT      Slice gates       16     128.7        135.7         131.1
TT      Ingress gates     224    203.1        213.0         208.9
TT      AXI input gates   6      212.7        213.2         212.9
TT      Ring input gates  35     57.3         62.8          60.8
FF      Slice gates       16     102.2        109.8         105.0
FF      Ingress gates     224    161.5        171.0         166.5
FF      AXI input gates   6      169.1        169.6         169.3
FF      Ring input gates  35     44.5         49.9          48.2
======  ================  =====  ===========  ============  =========

The enables of these gates are timed against the gates' own arrivals within
the budgets of section 3.1.

2.5 Balancing at the top
------------------------

The budgets of section 3.1 count from a reference register of each clock
whose arrival lies nearest the mean of section 2.2. The block's own sign-off
therefore covers the spread of its port registers around that mean, the
lead of section 2.3 included, and the top must balance against the mean
alone.
The top's tree must reach the flops that launch into the block and capture
from it at the mean arrival of the corner, that is, it must treat the
``clk`` pin as one sink with that insertion delay. Any offset between the
top's flops and the mean comes out of the top's share of the budget. A late
top clock takes setup time from the inputs and hold margin from the
outputs, and an early one takes setup time from the outputs and hold margin
from the inputs, because the minimum delays of section 3.1 are 0.

``ring_clk`` is balanced in the same way. Its budgets of 4 ns in a 10 ns
period leave the top wide room on the setup side, and its minimum delays are
0 as for the core ports.

3. Ports
========

3.1 Budgets
-----------

The table gives the budget of each interface as the locked limits and the
functional constraints state it. An input arrives up to the maximum input
delay after the clock edge, and an output must be valid the maximum output
delay before the next edge, both counted from the mean arrival of section
2.2. The minimum delays are 0.

=========================  ======================================  ============  ============  ============
Interface                  Ports                                   Clock         Input delay   Output delay
=========================  ======================================  ============  ============  ============
Client ports               ``cl_req_*``, ``cl_rsp_*``              ``clk``       600 ps        600 ps
AXI4 read                  ``axi_*``                               ``clk``       420 ps        420 ps
Ring                       ``ring_in_*``, ``ring_out_*``           ``ring_clk``  4 ns          4 ns
Scan, chains 1 to 7        ``scan_in[7:1]``, ``scan_out[7:1]``     ``clk``       420 ps        420 ps
Scan, chain 0              ``scan_in[0]``, ``scan_out[0]``         ``ring_clk``  4 ns          4 ns
=========================  ======================================  ============  ============  ============

Setup is checked with 30 ps of clock uncertainty and hold with 8 ps. In the
shift mode both clocks run at 10 ns, every port keeps the budget above, and
the chain 0 scan ports take 420 ps on ``ring_clk``.

``rst_n`` is asynchronous. In the functional mode it reaches only the set
and clear pins of the core reset synchronizer and the test bypass gate, and
its path is bounded to one core period (1,176 ps) from the pin, so that an
assertion drops the ready and valid outputs within a cycle. ``ring_rst_n`` is
bounded to 4 ns. Neither has removal or hold checks, because the second
synchronizer stage retimes a release near an edge. In the shift mode both
resets are bounded to 4 ns. ``test_mode`` and ``scan_en`` are static in each mode and
are not timed.

3.2 Driver and load
-------------------

Every input, the clocks included, is timed as driven by an LVT
``BUFx4_ASAP7_75t_L``, and every output as loaded with 4 fF, which is four
LVT gate inputs and 2 fF of wire. A weaker driver or a larger load at the top
must be timed there. The Liberty views of section 9 are written from
constraints without the driving cell, so the top's timing applies its own
driver to each input, and section 8.3 compares them with the block.

3.3 South edge
--------------

The 1,676 client and AXI pins lie on M5 along the south edge, west to east
in the memory hub's order (Orographic-GTT Interface, section 2), from
x = 3.996 um to x = 294.060 um. They stand on the M5 track grid (0.048 um
pitch, offset 0.012 um), 0.144 to 0.192 um apart. The table gives the span
of each group in the routed layout route-62k-a, and the pin file of section 9
gives every pin. Every pin of the block stands where it stood in route-61k-f.

==============  ====================  =====================
Client          Request, x (um)       Response, x (um)
==============  ====================  =====================
0               3.996 to 13.356       13.548 to 20.460
1               20.604 to 29.964      30.156 to 37.068
2               37.260 to 46.620      46.764 to 53.724
3               53.868 to 63.228      63.420 to 70.332
4               70.524 to 79.836      80.028 to 86.940
5               87.132 to 96.492      96.636 to 103.596
6               103.740 to 113.100    113.292 to 120.204
7               120.396 to 129.708    129.900 to 136.812
8               137.004 to 146.364    146.508 to 153.468
9               153.612 to 162.972    163.164 to 170.076
10              170.268 to 179.628    179.772 to 186.684
11              186.876 to 196.236    196.428 to 203.340
12              203.484 to 212.844    213.036 to 219.948
13              220.140 to 229.500    229.644 to 236.604
14              236.748 to 246.108    246.300 to 253.212
15              253.404 to 262.716    262.908 to 269.820
==============  ====================  =====================

The AXI read address channel follows from x = 270.012 to 281.772 um and the
read data channel from x = 281.964 to 294.060 um. A request group holds 55
pins, a response group 41, the address channel 69 and the data channel 71.
A client takes 16.6 um of the edge, against 17.7 um in release 1.0.

3.4 West edge
-------------

The 57 west pins lie on M4, 0.96 um apart, from ``ring_clk`` at
y = 102.492 um down to ``scan_out[7]`` at y = 48.732 um. The groups follow
the order of the Orographic-GTT Interface, section 2, and each bus runs from
bit 0 in the north to its highest bit in the south. The table gives the
order from north to south in layout route-62k-a.

=====================  ======================================================
Group                  Pins from north to south
=====================  ======================================================
Ring clock             ``ring_clk``
Ring input             ``ring_in_valid``, ``ring_in_first``,
                       ``ring_in_data[0]`` to ``ring_in_data[15]``
Ring output            ``ring_out_valid``, ``ring_out_first``,
                       ``ring_out_data[0]`` to ``ring_out_data[15]``
Resets and test        ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``
Scan                   ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
                       ``scan_out[7]``
=====================  ======================================================

Release 1.0 and layout route-61k-b placed the data bits of the two ring
buses out of numerical order, the input bits as 0, 10, 6 to 9, 11 to 15,
1 to 5 and the output bits as 0, 10 to 15, 1 to 9 from north to south. Every
other west pin keeps its place in the order, so a top that was wired to
either must reconnect bits 1 to 15 of both buses. ``ring_in_data[0]`` lies
at y = 99.612 um and ``ring_out_data[0]`` at y = 82.332 um, and each next
bit lies 0.96 um further south.

3.5 Port slack
--------------

The table gives the worst slack of each interface against the budgets of
section 3.1 in the functional mode, the worse of SS and FF, from the
hand-off's port report (``reports/ports_func.txt``) of run handoff-62k-a on
layout route-62k-a. It is timed with the hand-off SPEF (section 8.4) and the
port delays counted from the reference register of section 2.5. The ports
that no path reaches are left out: VA[3:0] of each client, the read data bits
that the walker does not read, ``axi_rlast`` and the constant AXI outputs.

==============  =====  ===========  =====================  ==========  ======================
Interface       Ports  Setup (ps)   Worst setup port       Hold (ps)   Worst hold port
==============  =====  ===========  =====================  ==========  ======================
Client inputs   800    +163.7       ``cl_req_valid[10]``   +10.9       ``cl_req_va[449]``
Client outputs  672    +139.2       ``cl_req_ready[3]``    +16.6       ``cl_rsp_id[15]``
AXI inputs      39     +500.4       ``axi_arready``        +13.5       ``axi_rresp[1]``
AXI outputs     55     +315.5       ``axi_arvalid``        +15.3       ``axi_araddr[1]``
Ring inputs     18     +5,269.2     ``ring_in_data[8]``    +8.7        ``ring_in_data[13]``
Ring outputs    18     +5,760.6     ``ring_out_data[15]``  +39.1       ``ring_out_data[0]``
Scan inputs     8      +389.5       ``scan_in[6]``         +9.4        ``scan_in[0]``
Scan outputs    8      +234.7       ``scan_out[6]``        +46.7       ``scan_out[0]``
Resets          2      +1,001.7     ``rst_n``              none        no hold check
==============  =====  ===========  =====================  ==========  ======================

The output registers of route-62k-a stay at the mean, and hold repair added
no cell on an output path. The sign-off's slack check of route-62k-a
(run record-2.2), with its own extraction, reads the worst output setup
slack as +178.9 ps at SS (``cl_req_ready[3]``) and the worst output hold
slack as +39.7 ps at FF (``cl_rsp_page[358]``).

4. Resets
=========

4.1 Each domain alone
---------------------

Each domain has its own active-low reset, which asserts at once and releases
on the second edge of its own clock through a synchronizer in the block. The
table gives what each reset does when it is asserted alone (Orographic-GTT
Specification, section 2.2).

=====================  =========================================  ===========================================
Item                   ``rst_n`` low, ``ring_rst_n`` high         ``ring_rst_n`` low, ``rst_n`` high
=====================  =========================================  ===========================================
Core state             Cleared, fences disabled, directory        Kept. Translation, flushes and BIST go on
                       bases invalid
Client requests        Outstanding ones are lost                  Served
AXI reads              Outstanding ones are dropped by the hub,   Served
                       IDs are reused freely after it
SRAM contents          Kept, tags cleared after release in 256    Kept
                       cycles
Ring                   Keeps forwarding. Accesses for this node   Node and ring side of the crossing cleared.
                       pass unconsumed, and one waiting in the    Flits that reach the node meanwhile are lost
                       node or crossing is dropped
After release          Write the fences and directory bases       Nothing is forwarded for two ring cycles
                                                                  and then until a flit with
                                                                  ``ring_in_first`` high arrives. Send no
                                                                  flit before the third ring cycle
=====================  =========================================  ===========================================

A core reset must be held for at least 4 ring cycles (40 ns), because the
ring side sees it through a two-stage synchronizer and may miss a shorter
pulse.

4.2 Power-up
------------

The sequence at power-up is as follows.

1. Bring up VDD with ``rst_n`` and ``ring_rst_n`` low and with
   ``test_mode`` and ``scan_en`` held low.
2. Start ``clk`` and ``ring_clk`` and keep both resets low for at least 4
   ring cycles with both clocks running.
3. Release ``rst_n`` and ``ring_rst_n``. The order is free, because each
   domain's reset acts alone as section 4.1 gives.
4. The banks clear their tags for 256 cycles after the core release, and
   ``cl_req_ready`` stays low until the clear has ended. Register accesses
   are served from two ring cycles after the synchronized core reset has
   released, during the clear too.
5. Over the ring, read ``ID`` and poll ``STATUS`` until ``INIT_DONE`` is set,
   then write ``WALK_ATTR``, the directory bases and the fences (section 5.3).
6. Clients may send requests once their fences are written.

4.3 Ports in reset
------------------

The table gives what the outputs do while either reset is low. Data outputs
are undefined while their valid is low and must be ignored then.

=========================  ==============================================  ==============================
Output                     ``rst_n`` low                                   ``ring_rst_n`` low
=========================  ==============================================  ==============================
``cl_req_ready``           Low from the fall of ``rst_n``, and after the   As in operation
                           release until the tag clear has ended
``cl_rsp_valid``           Low from the first ``clk`` edge in reset.       As in operation
                           Clients ignore it while ``rst_n`` is low
``axi_arvalid``            Low from the fall of ``rst_n``                  As in operation
``axi_rready``             Low from the fall of ``rst_n``                  As in operation
``ring_out_valid``,        Flits forwarded as in operation                 Low from the first
``ring_out_first``                                                         ``ring_clk`` edge in reset
                                                                           until the node forwards again
                                                                           (section 4.1)
``scan_out``               No function in the functional mode              No function
=========================  ==============================================  ==============================

No port accepts a transfer while the logic behind it is in reset. The ring
node consumes no flit while its own domain is in reset, and no packet while
it sees the core in reset.

5. Register ring
================

5.1 Connection
--------------

The block is node 1 of the daisy-chained register ring, and the ring master
is node 0. ``ring_in_*`` comes from the previous node and ``ring_out_*`` goes
to the next, on ``ring_clk``. The node forwards each flit one ring cycle
later and never stalls the ring. A packet is four flits in consecutive ring
cycles, and its format is given in the Orographic-GTT Interface, section 7.

5.2 Access rule
---------------

The master may keep a second access to this node in flight only when that
access does not depend on the first, because the first can be passed on or
dropped and then sent again after the second (Orographic-GTT Interface,
section 7.2). A master that sends its next access only after the previous one
has been answered, by a READ_RESPONSE or a WRITE_ACK, has its accesses
performed in ring order. An access takes about 8 ring cycles from its last
flit to the first flit of its answer with this node alone on the ring.

An access can be dropped without an answer by a reset (section 4.1), so the
master must time out and send it again. The timeout must be longer than a
FLUSH or DIR_BASE access held while BIST runs, which lasts at most
224 (2\ *L* + 31) + 4 core cycles of drain and then about 340 ring cycles,
where *L* is the memory's longest read latency in core cycles
(Orographic-GTT Specification, section 9.2). Repeating a write is safe, and a
repeated FLUSH or BIST start repeats its action.

5.3 First registers
-------------------

A driver needs the registers in the table below first, and at bring-up it
takes them in the order given (Orographic-GTT Interface, section 6).

=========================  ====================  ===============================================
Register                   Address               Use at bring-up
=========================  ====================  ===============================================
``ID``                     0x002014              Reads 0x47545401
``STATUS``                 0x002010              Poll until ``INIT_DONE`` (bit 0) is set
``WALK_ATTR``              0x00200C              Cache, protection and QoS of the walker's reads
``DIR_BASE`` ctx           0x001000 + 0x4 * ctx  Directory page of each context in use, sets
                                                 ``VALID``
``FENCE_BASE`` c,          0x000000 + 0x10 * c,  Fence of each client that sends tiled
``FENCE_LIMIT`` c          0x000004 + 0x10 * c   requests. Base and limit are shadows
``FENCE_CTRL`` c           0x000008 + 0x10 * c   Loads the fence with its shadows
``FLUSH``                  0x002000              After a change of page tables or of a base
=========================  ====================  ===============================================

6. Test
=======

6.1 Modes
---------

``test_mode`` and ``scan_en`` select the mode and are held static in each.
The table gives their values.

=========  ===========  =============  ======================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ======================================
``func``   0            0              ``clk`` 850 MHz, ``ring_clk`` 100 MHz
``shift``  1            1              Both at 100 MHz
=========  ===========  =============  ======================================

``scan_en`` selects the scan inputs of every flop and opens every clock gate.
``test_mode`` bypasses both reset synchronizers, so that the tester drives
``rst_n`` and ``ring_rst_n`` straight into the logic. Capture is timed as the
functional mode. In the functional mode the top must tie both low.

6.2 Scan chains
---------------

Full scan is stitched into eight chains. Chain 0 holds the ring domain and
shifts on ``ring_clk``, and chains 1 to 7 hold the core domain and shift on
``clk``, both at 100 MHz. The chains are first stitched by location after
the first global placement and stitched again in the order of the clock tree
once it is built: the flops of one leaf net together, the leaves in
depth-first order of the tree, and siblings from the latest arrival to the
earliest (Orographic-GTT Specification, sections 2.3 and 12.5). The order of
the flops along a chain therefore differs from one layout to the next, and
test patterns must be generated from the netlist of the layout that is
handed off, whose manifest names its commit. The table gives the lengths in
layout route-62k-a, from the flow's stitch report, which the second stitch
keeps.

=====  ============  =====  =================================
Chain  Shift clock   Flops  Ports
=====  ============  =====  =================================
0      ``ring_clk``  330    ``scan_in[0]``, ``scan_out[0]``
1      ``clk``       2,197  ``scan_in[1]``, ``scan_out[1]``
2      ``clk``       2,197  ``scan_in[2]``, ``scan_out[2]``
3      ``clk``       2,197  ``scan_in[3]``, ``scan_out[3]``
4      ``clk``       2,198  ``scan_in[4]``, ``scan_out[4]``
5      ``clk``       2,197  ``scan_in[5]``, ``scan_out[5]``
6      ``clk``       2,197  ``scan_in[6]``, ``scan_out[6]``
7      ``clk``       2,197  ``scan_in[7]``, ``scan_out[7]``
=====  ============  =====  =================================

The chains hold 15,710 flops, against 17,422 in release 1.0. The four flops
of the two reset synchronizers are left off, and the SRAMs are tested by the
memory BIST of section 6.3 instead. Each flop inverts, so flop *k* of a
chain, counted from 0 at ``scan_in``, holds the shifted bit inverted *k*
times. The port cell at ``scan_out`` restores the polarity, and each chain
returns its input uninverted after exactly its length. The flow's final
report of layout route-62k-a gives the shift mode a setup slack of
+892.8 ps at SS and a hold slack of +7.0 ps at FF. The sign-off's slack
check (run record-2.2) reads +895.9 ps and +6.8 ps. The scan
check, which shifts every chain this way on the routed netlist, passed on
layout route-62k-a in run own-62k-a with 2,454 shift clocks and 3,930 bits
compared (release 1.0: 2,698 and 4,170).

6.3 Memory BIST
---------------

The March C- test of all 11 SRAMs is run over the ring as follows
(Orographic-GTT Specification, section 9.2).

1. With the core out of reset and ``INIT_DONE`` set, write 1 to
   ``BIST_CTRL`` (0x002004). A start while BIST is busy is ignored.
2. The block closes the client ports and waits until it is idle. On a block
   that is already idle the ports stay closed for exactly 2,825 cycles, and
   ``BUSY`` falls about 2,826 cycles after the block has become idle.
3. Poll ``BIST_CTRL`` until ``BUSY`` (bit 0) reads 0 and ``DONE`` (bit 1)
   reads 1.
4. Read ``BIST_STATUS`` (0x002008). ``FAIL`` in bits [10:0] holds one bit per
   macro, and 000 means that every macro passed.
5. Rewrite the directory bases, which the clear at the end of BIST
   invalidates. The fences are kept.

A failing macro sets its own bit, and several failing macros set several
bits. The eight bank SRAMs own bits 0 to 7 by storage unit, tag SRAM *u* at
bit *u* and PTE SRAM *u* at bit 4 + *u*, and the Orographic-GTT Interface,
section 6.5, gives the code of every macro with its bank and half.

The BIST check runs BIST on the routed netlist with the SRAM models, where it
must read 000, and once with a stuck cell in each of the 11 SRAMs, where it
must read that macro's code alone (Orographic-GTT Specification, section
14.3). On the routed netlist of layout route-62k-a (run own-62k-a) it read
000 with the models, and with a stuck cell in each of the 11 SRAMs the code
of that macro alone, 001 to 080, 100, 200 and 400, with BIST busy for 2,857
core cycles.

7. Power
========

7.1 Rails and mesh
------------------

The block has one supply, VDD and VSS, at 0.70 V, with no switched domain.
Signals route no higher than M7, and M8 and M9 carry only the power mesh,
onto which the chip's bumps land directly. The table gives the mesh of
layout route-62k-a, read from its routed database.

=====  ==========  ==========  =================  ===================================  ===================================
Layer  Direction   Width (um)  Pitch of a rail    VSS strap centres (um)               VDD strap centres (um)
=====  ==========  ==========  =================  ===================================  ===================================
M8     Horizontal  2.0         12.5 um            y = 10.10 + 12.5 k, k = 0 to 11      y = 16.10 + 12.5 k, k = 0 to 10
M9     Vertical    2.0         12.5 um            x = 8.54 + 12.5 k, k = 0 to 22       x = 14.54 + 12.5 k, k = 0 to 22
=====  ==========  ==========  =================  ===================================  ===================================

The straps run in pairs, VSS 6 um below or west of VDD. The bump map is one
array of 50 um pitch, six columns at x = 36.54 + 50 i um (i = 0 to 5) and
three rows at y = 38.10 + 50 j um (j = 0 to 2), each on the centre line of a
pair. A site is VDD where i + j is even and VSS where it is odd, so the two
rails alternate along every row and column, nine sites each. The table lists
the sites, and the chip's bump map must place its bumps on them.

====  ============================================================================
Rail  Bump sites (x, y) in um
====  ============================================================================
VDD   (36.54, 38.10), (136.54, 38.10), (236.54, 38.10), (86.54, 88.10),
      (186.54, 88.10), (286.54, 88.10), (36.54, 138.10), (136.54, 138.10),
      (236.54, 138.10)
VSS   (86.54, 38.10), (186.54, 38.10), (286.54, 38.10), (36.54, 88.10),
      (136.54, 88.10), (236.54, 88.10), (86.54, 138.10), (186.54, 138.10),
      (286.54, 138.10)
====  ============================================================================

A bump of either rail stands over a strap of its own rail on M9, 3 um east of
its centre for VDD and 3 um west for VSS, and over one on M8, 3 um north for
VDD and 3 um south for VSS. The sign-off's IR analysis takes each bump as a
16 um pad that contacts its M9 strap, and feeds that strap at four points
4 um apart under the pad, 36 points a rail.

Below the mesh the grid carries the supply to the cells and to the SRAMs'
M4 pins, as the table gives for layout route-62k-a (Orographic-GTT
Specification, section 12.4). The pitch is the distance between two straps
of one rail.

=====  ==========  ==================================================  ==========  ==========
Layer  Direction   Use                                                 Width (um)  Pitch (um)
=====  ==========  ==================================================  ==========  ==========
M1     Along rows  Rails on every row                                  0.018       0.54
M2     Along rows  Rails on every row                                  0.018       0.54
M5     Vertical    Straps over the core and the bank SRAMs             0.12        5.4
M5     Vertical    Straps over the miss-slot register file and the     0.12        1.35
                   walker's two directory SRAMs
M6     Horizontal  Straps                                              0.288       5.4
M7     Vertical    Straps                                              0.544       10.8
=====  ==========  ==================================================  ==========  ==========

The narrow straps cover the three memories at the east end, from
x = 279.5 to 295.8 um, and are joined to the M6 straps. These memories draw
up to three times the bank SRAMs' power for their area, and the 5.4 um pitch
gave each of their M4 supply pins only one or two vias a rail.

7.2 Power of each window
------------------------

The table gives the power of the three loads of the Orographic-GTT
Specification, section 13.2, at TT over a window of 2,500 cycles, from the
activity check of run own-62k-a on the routed netlist of layout route-62k-a
and its extracted parasitics. The check runs each load from the random starts 1
and 2, and the table gives start 1, as the power report of the hand-off
(``reports/power.txt``) does. Macro power is that of the SRAMs' typical
views. Release 1.0's figures are given beside them.

=============  ==============  ==============  ==============  ==============  ===================
Window         Cells (mW)      Macros (mW)     Total (mW)      Cells, share    Release 1.0 total
                                                               of full         and share (mW)
=============  ==============  ==============  ==============  ==============  ===================
Full load      16.35           10.76           27.10           100%            43.71, 100%
Idle           0.57            1.42            1.99            3.5%            4.19, 11.7%
Display only   3.09            3.07            6.16            18.9%           7.43, 18.4%
=============  ==============  ==============  ==============  ==============  ===================

The limits are 15% for the idle window and 30% for the display window. The
whole sign-off reads the power of its own full-load workload, which adds the
upper-bound macro figures of the locked limits (section 7.3).

7.3 IR drop
-----------

The table gives the static IR drop of layout route-62k-a at full load, from the
sign-off of run record-2.2, with ideal supplies at the 36 feed points of each
rail under its nine bumps (section 7.1) and the 53.5 mW of the sign-off's own
full-load workload at TT, which includes the upper-bound macro figures of the
locked limits. The drop of route-61k-f, fed at its 18 sites a rail, and of
release 1.0 is given beside it.

=====  ================  ================  ======================================  ===============  ===============
Rail   Drop              Limit             Worst point                             route-61k-f      Release 1.0
=====  ================  ================  ======================================  ===============  ===============
VDD    1.64% (11.5 mV)   2.4% (16.8 mV)    Directory-base SRAM, (288.6, 42.9) um   1.83% (12.8 mV)  2.08% (14.6 mV)
VSS    1.15% (8.0 mV)    2.4% (16.8 mV)    Miss-slot register file, (291.7, 63.7)  2.02% (14.1 mV)  2.10% (14.7 mV)
                                           um
=====  ================  ================  ======================================  ===============  ===============

The worst points lie at the east end, where the walker's and the miss
queue's memories draw the most power for their area. The directory-base
SRAM lies between the VSS bump at (286.54, 38.10) um and the VDD bump at
(286.54, 88.10) um, 39 um from the nearest VDD feed, so VDD drops more there.
On route-62k-a the hand-off's own analysis of the activity check's full-load
window (27.1 mW at TT) reads 1.03% (7.2 mV) on VDD and 0.89% (6.2 mV) on VSS
(``reports/ir_drop.txt``, run handoff-62k-a).

This is the drop from the bumps to the cells alone, the block's own share of
the chip's budget. The drop above the bumps, in the package, the bumps and
the chip's supply, adds to it, so the chip's budget must hold the sum. The
block's limit of 2.4% at full load is its 3% at 1.25 times full load.

8. Routing and timing views
===========================

8.1 Routing layers
------------------

The block's layers are given in the table below, as layout route-62k-a uses
them. Its signal wires lie on M2 to M7, and M1 holds only rails and the
vias to cell pins.

=====  ===========================================  ====================
Layer  Use in the block                             Pins
=====  ===========================================  ====================
M1     Rails only                                   None
M2     Signals, rails                               None
M3     Signals                                      None
M4     Signals, clock tree                          West edge
M5     Signals, clock tree, straps                  South edge, ``clk``
M6     Signals, clock tree, straps                  None
M7     Signals, clock tree, straps                  None
M8     Power mesh                                   VDD, VSS
M9     Power mesh under the bumps                   VDD, VSS
=====  ===========================================  ====================

Signals and clock wires fill M2 to M7 over the whole outline, and M8 and M9
hold the mesh under the bumps, so the top must route nothing across the
block and must reach each pin from outside its edge. The SRAMs lie inside
the outline with a 2 um halo each and need nothing from the top.

8.2 SRAM timing views
---------------------

The SRAM macros have a typical timing view only, which serves both the SS
and the FF corner. Their cell delays therefore carry a derate of 10% (0.90
early, 1.10 late), where the rest of the block carries 5%, and every figure
that involves an SRAM path is an estimate. The SRAM clock-to-output of the
stage budget is the typical 218 ps plus the derate, 240 ps. Port inputs go
straight to a flop or a clock-gate enable and outputs come straight from a
flop, so the port timing in the Liberty views passes through no SRAM.

8.3 Liberty models against the block
------------------------------------

The layout tool writes each Liberty model from the routed database in a
session of its own corner, with that corner's SPEF and the functional
constraints without the driving cell. ``make handoff`` then compares every
port arc of both models with the flat timing of the routed block at the same
corner, one corner a session, with the same SPEF and constraints
(``reports/model_check.txt``, and each arc in ``reports/model_ports.txt``).
The arcs are read at an ideal clock and data edge with 4 fF outside each
output. The block is timed with every port delay at 0 from the clock edge at
the clock port, which is where the arcs count from, once with its derates
and once without. The check fails on a missing view, a line that it cannot
read, a setup or hold arc more than 0.5 ps from the block, a clock-to-output
arc more than 2 ps from the block once derated as below, and an arc that
only one side has and no exception explains.

The table gives the model less the block in run handoff-62k-a on layout
route-62k-a, signed so that a positive value is a model tighter than the
block: a larger setup, hold or late delay, or a smaller early delay. The
check passed with no miss over 6,476 arcs at SS and FF.

==============  ========================  =====  ==================  ==================
Interface       Arc                       Arcs   SS (ps)             FF (ps)
==============  ========================  =====  ==================  ==================
Client inputs   Setup                     800    -0.1 to +0.1        -0.1 to +0.1
Client inputs   Hold                      800    -0.1 to +0.1        -0.1 to +0.1
Client outputs  Clock to output, late     672    -32.6 to -20.9      -18.8 to -12.0
Client outputs  Clock to output, early    672    -27.2 to -19.5      -15.1 to -11.4
AXI inputs      Setup                     39     -0.1 to +0.1        0.0 to +0.1
AXI inputs      Hold                      39     -0.1 to +0.1        0.0
AXI outputs     Clock to output, late     55     -32.7 to -20.6      -18.8 to -11.8
AXI outputs     Clock to output, early    55     -30.3 to -19.5      -17.3 to -11.3
Ring inputs     Setup                     18     -0.1 to +0.1        0.0 to +0.1
Ring inputs     Hold                      18     0.0                 0.0
Ring outputs    Clock to output, late     18     -14.7 to -11.3      -7.7 to -6.5
Ring outputs    Clock to output, early    18     -14.3 to -10.9      -7.7 to -6.2
Scan inputs     Setup                     8      0.0 to +0.1         0.0
Scan inputs     Hold                      8      -0.1 to +0.1        0.0 to +0.1
Scan outputs    Clock to output, late     8      -36.3 to -12.4      -20.5 to -6.9
Scan outputs    Clock to output, early    8      -35.5 to -12.1      -20.2 to -6.6
Resets          Setup                     2      model only          model only
==============  ========================  =====  ==================  ==================

The setup and hold arcs equal the block within the 0.1 ps to which the timer
reports, at both corners, and they hold the block's derates. The
clock-to-output arcs hold no derate, so the model is looser than the block
on every output: its late arcs are up to 36.3 ps short at SS and its early
arcs up to 35.5 ps long, which hides setup time and hold margin at the top's
capturing flops. The model's late arcs times 1.05 and early arcs times 0.95,
the cell derates of the functional constraints, give the block's figures
within 1.0 ps at SS and 0.5 ps at FF on every output. The top must therefore
derate the block instance's cell delays by 0.95 early and 1.05 late, as the
block's own constraints do, and must give its setup and hold arcs no check
derate, which would count the block's derates twice.

The two resets keep a setup arc in the models, the recovery check at their
synchronizers: ``rst_n`` -127.5 ps at SS and -76.5 ps at FF on ``clk``, and
``ring_rst_n`` -84.3 ps and -47.3 ps on ``ring_clk``. The block bounds both
by a maximum delay from the pin without clock latency and has no hold check
on them (section 3.1), so the model times them as synchronous inputs where
the block does not. The top constrains them as asynchronous inputs, as the
block does.

The model writer leaves out exceptions with ``-to`` or ``-through``. The
constraints hold four, all between the two clocks: the maximum delay of one
core period each way and the two false hold paths of the register crossing.
No port arc runs between the two clocks in the model or in the block, so
leaving them out changes no arc. 112 ports have no arc on either side: the
two test inputs under case analysis and the ports of section 3.5 that no
path reaches.

8.4 Parasitics
--------------

The hand-off holds one extraction of the routed layout. The layout tool
extracts it once with the kit's one set of extraction rules, the ASAP7
platform's ``rcx_patterns.rules``, which holds a single process model and no
minimum or maximum RC corner. The result is written as ``gtt_slow.spef`` and
copied to ``gtt_fast.spef``, so the two files are identical byte for byte
(``reports/parasitics.txt``) and the SS and FF views of the block differ
only in their cells. The Liberty models, the checks of section 8.3 and the
hand-off's timing reports all read this extraction, and the flow's final
report reads one made the same way.

The sign-off extracts the routed layout again with the same rules file and
its own settings, the via resistances among them, and also uses one
extraction at every corner. On route-61k-b, summed over the 76,575 nets
that both hold, the sign-off's SPEF of run pass-61k-b has 6.9% less capacitance and 1.7% more
resistance than the hand-off's (run spef-61k-b), so the hand-off SPEF times
the block's wires somewhat slower than the sign-off did. The SPEF of the
hand-off of route-62k-a (run handoff-62k-a) holds 76,714 nets with
183.2 pF in all, and its two files are identical. It has not been compared
with the sign-off's extraction.

9. Hand-off files
=================

``make handoff`` builds the views of the block from the routed database of
the run into ``build/handoff``, with a manifest of checksums that names the
commit and the run. The files are listed in the table below.

====================================  ===========================================================
File                                  Content
====================================  ===========================================================
``gtt.odb``                           Routed database after fill
``gtt.gds``                           GDS merged with the cell and SRAM layouts
``gtt.lef``                           Abstract with the outline, signal pins, obstructions over
                                      M1 to M7, and VDD and VSS pins on the M8 and M9 mesh
``gtt_slow.lib``, ``gtt_fast.lib``    Timing models at SS and FF in the functional mode, written
                                      from constraints without ``set_driving_cell``
``gtt.v``                             Netlist without physical cells
``gtt_lvs.v``                         Netlist with the tap and filler cells
``gtt_slow.spef``, ``gtt_fast.spef``  Parasitics for SS and FF, one extraction with the kit's
                                      rules under both names (section 8.4)
``gtt_func.sdc``, ``gtt_shift.sdc``   Constraints of the ``func`` and ``shift`` modes, standing
                                      alone, with the port budgets counted from the reference
                                      register of section 2.5
``gtt_pins.txt``                      Every pin with its edge, layer, direction and position, the
                                      south edge in the memory hub's order
``reports/``                          Setup and hold by mode and corner, timing and port timing
                                      by mode, the power of the full-load, idle and display
                                      windows, and the IR drop of each rail with its maps
``reports/model_check.txt``,          The Liberty models against the flat block by interface, and
``reports/model_ports.txt``           each port arc (section 8.3)
``reports/parasitics.txt``            Totals of both SPEF files and whether they are identical
``reports/port_arrivals_*.txt``       Clock arrival at the port registers and at the clock gates
                                      that inputs reach at SS, TT and FF (section 2.4), built
                                      by ``make port-arrivals``
``manifest.txt``                      Every file of the hand-off with its checksum
====================================  ===========================================================

``gtt.lef``, ``gtt_slow.lib``, ``gtt_fast.lib``, ``gtt_func.sdc``,
``gtt_shift.sdc`` and ``gtt_pins.txt`` are also committed under ``views/``,
and the sign-off compares them with the ones just built. Those of run
handoff-62k-a equal the committed views byte for byte.

10. Open items and known limits
===============================

The open points of layout route-62k-a and the limits that bear on integration
are listed below.

* The layout carries 1,475 hold cells by the flow's count, against 3,688 in
  release 1.0. Hold is repaired after the clock tree is built and again on
  the routed layout, not on the global routes. Paths from input ports take
  1,341 of the cells (2,506 in release 1.0), because the minimum input delay
  of 0 at the mean arrival leaves each input path about 35 ps short against
  the derates (section 2.3). Output ports take none (7 in release 1.0),
  because no register that drives an output is moved ahead of the mean. The
  SRAM inputs take 88, the scan paths 27 and the other paths 19.
* ``grant_pct`` read 96 to 99 on seeds 1 to 10 of the two-bank design
  (``make grant-seeds``, run grant-61k). Seeds 11 to 30 have not been run on
  it. In release 1.0 the lowest window of seeds 1 to 30 read exactly 95, so
  the margin on a single window is small (Orographic-GTT Specification,
  section 13.4).
* The SRAMs have typical timing views only, and the figures that involve
  them are estimates (section 8.2). Their power is taken from the same views
  and from upper-bound figures.
* The DRC deck of the sign-off runs on a sample of the die's windows, not on
  the whole die.
* LVS traces metal to cell pins without device extraction, because this kit
  gives no device-level LVS.
* The clock means of section 2.2 and the port-register and clock-gate
  arrivals of section 2.4 were measured with the flow's extraction, not the
  sign-off's.
* The Liberty models' clock-to-output arcs carry no derate and are looser
  than the block by up to 36.3 ps at SS unless the top derates the block
  instance (section 8.3). The resets' setup arcs are tighter than the
  block's bounds.
* Both SPEF files are one extraction with the kit's single set of rules, so
  the hand-off has no minimum or maximum RC corner. On route-61k-b its
  capacitance was 6.9% above the sign-off's own extraction (section 8.4),
  and the comparison has not been repeated on route-62k-a.
* The hand-off views were compared with the block alone and not used at a
  top: no placement of the LEF, timing of a top with the Liberty models or
  the SPEF, or LVS with ``gtt_lvs.v``.
