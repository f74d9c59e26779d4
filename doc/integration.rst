==========================
Orographic-GTT Integration
==========================

1. Overview
===========

Orographic-GTT is placed in the GPU top level as one hard block, module
``gtt``, with a die of 316.44 x 160.38 um. It has one supply (VDD, VSS) and
two asynchronous clocks, ``clk`` at 850 MHz and ``ring_clk`` at 100 MHz. The
client and AXI4 pins lie along the south edge in the memory hub's order, the
ring, reset and test pins on the west edge, and ``clk`` on the north edge.
Ports, registers and protocols are given in the Orographic-GTT Interface.

The layout figures are those of run release-1.0-r2, the release run of
release 1.0 on layout route-82k-e8, and each table names its source. The
clock arrivals at the port registers and at the clock gates that port inputs
reach (section 2.4) come from the hand-off's arrival report of that layout,
with the flow's own extraction, and the pins and the power grid were read
from its routed database for this document. The other figures come from the
release sign-off and from the checks of the routed netlist that run ahead of
it.

2. Clocks
=========

2.1 Clock pins
--------------

The two clock pins are given in the table below, from the routed layout of
run release-1.0-r2. Positions are the centre of the pin shape in die
coordinates, and each shape is 0.024 x 0.192 um.

============  =====  =====  ==============  ===========  ============  ======================================
Clock         Layer  Edge   Position (um)   Period func  Period shift  Contents
============  =====  =====  ==============  ===========  ============  ======================================
``clk``       M5     North  x = 157.212     1.176 ns     10 ns         Everything except the ring node
``ring_clk``  M4     West   y = 107.052     10 ns        10 ns         Ring node and ring side of the crossing
============  =====  =====  ==============  ===========  ============  ======================================

``clk`` enters 1 um west of the middle of the north edge, in the gap between
bank columns 1 and 2, and ``ring_clk`` is the northernmost west pin, beside
the ring node. No clock is divided or generated inside the block. The two
clocks are asynchronous, and every path between them passes the register
crossing or a reset synchronizer (Orographic-GTT Specification, section 10),
so the top need not balance one against the other.

2.2 Insertion delay of the trees
--------------------------------

Each clock drives its own tree from its pin. Arrival is taken as the sign-off
takes it, midway between the early and the late arrival at a register's
clock pin with the 5% derates of the functional constraints. Clock gates and
SRAMs are not counted. The table gives the mean arrival over all registers
of each domain, from the sign-off of run release-1.0-r2.

============  =========  =======  =======  =======
Clock         Registers  SS (ps)  TT (ps)  FF (ps)
============  =========  =======  =======  =======
``clk``       17,094     343.4    250.7    197.8
``ring_clk``  332        131.4    96.4     76.2
============  =========  =======  =======  =======

The same sign-off reads a clock skew of 36.0 ps over the whole ``clk`` tree,
a port skew of 20.1 ps against its window of 58.8 ps (at
``u_walker.ar_valid_q``, one of the two registers moved to an earlier tap)
and a clock slew of 23.2 ps. The flow's own extraction reads the means
about 1 ps earlier.

2.3 Early taps
--------------

The tree builder balances the register clocks. Before hold repair the flow
then moves the clocks of two groups of clock gates up their own tree, through
buffers only and never past another clock gate, so that every register keeps
its gated clock (Orographic-GTT Specification, section 12.5).

* The clock gate of each SRAM takes its clock from the tree level that
  clocks the SRAM ahead of the registers that write it, by the hold time
  that its worst input needs plus 10 ps and no more than the setup slack of
  its inputs at SS.
* The clock gates of the input-port registers move up as far as keeps each
  port register within 25 ps of the mean at SS. No tree net takes more than
  eight moved pins.

A minimum input delay of 0 at the mean leaves an input path only its port
buffer against the flop's hold time, the hold uncertainty and the derates
of the unshared clock path, about 35 ps in all at FF, and a lead gives part
of that back on the clock side. One tree level is 25 to 45 ps at SS, so on
the layout of run release-1.0-r2 the port taps moved only two AXI input
registers, ``u_walker.ar_valid_q`` and ``u_walker.r_valid_q`` (section 2.4),
and the other input paths are padded with hold cells. The budgets of
section 3.1 and the balancing of section 2.5 do not change.

2.4 Port registers
------------------

The port registers are the flops that a port input reaches, or a port output
comes from, through logic alone. ``make port-arrivals`` finds them by
tracing the routed netlist from each port of an interface and measures their
clock arrival at each corner, one corner a session, with the functional
constraints and the SPEF of the flow's extraction, into
``reports/port_arrivals_SS.txt`` and its TT and FF twins of the hand-off.
Arrival is taken as in section 2.2. The figures below are those of the
release layout (run route-82k-e8). The table gives the lowest, highest and
mean arrival of each interface and the spread between the lowest and the
highest. The second stage of the core reset synchronizer also drives client
and AXI outputs through logic and is not counted.

======  ==============  ============  =====  ===========  ============  =========  ===========
Corner  Interface       Clock         Flops  Lowest (ps)  Highest (ps)  Mean (ps)  Spread (ps)
======  ==============  ============  =====  ===========  ============  =========  ===========
SS      Client inputs   ``clk``       1,616  334.6        354.4         342.6      19.8
SS      Client outputs  ``clk``       693    335.9        354.4         342.5      18.5
SS      AXI inputs      ``clk``       38     321.3        336.5         335.2      15.2
SS      AXI outputs     ``clk``       54     321.3        338.1         335.1      16.8
SS      Ring inputs     ``ring_clk``  210    127.5        150.0         131.4      22.5
SS      Ring outputs    ``ring_clk``  18     130.4        132.0         131.4      1.6
TT      Client inputs   ``clk``       1,616  243.7        258.9         249.8      15.2
TT      Client outputs  ``clk``       693    243.4        259.3         249.4      15.9
TT      AXI inputs      ``clk``       38     236.3        247.0         246.2      10.7
TT      AXI outputs     ``clk``       54     236.3        248.4         246.3      12.1
TT      Ring inputs     ``ring_clk``  210    93.7         108.7         96.4       15.0
TT      Ring outputs    ``ring_clk``  18     95.5         96.5          96.1       1.0
FF      Client inputs   ``clk``       1,616  189.8        204.9         196.9      15.1
FF      Client outputs  ``clk``       693    189.6        204.9         196.3      15.2
FF      AXI inputs      ``clk``       38     187.4        195.5         194.9      8.1
FF      AXI outputs     ``clk``       54     187.4        197.1         195.1      9.7
FF      Ring inputs     ``ring_clk``  210    74.0         85.3          76.1       11.4
FF      Ring outputs    ``ring_clk``  18     75.1         76.4          75.6       1.3
======  ==============  ============  =====  ===========  ============  =========  ===========

The spread within an interface is covered by the block's own sign-off
(section 2.5). At SS the client input registers lie between 8.2 ps ahead of
and 11.7 ps behind the mean of the same extraction, and the client output
registers between 6.8 ps ahead and 11.7 ps behind. The earliest port
registers are the two that the port taps moved (section 2.3). The table
gives their lead on the mean at each corner. ``u_walker.ar_valid_q`` also
drives an AXI output and is the earliest of the AXI inputs and of the AXI
outputs at every corner.

=========================  =========  =========  =========
Register                   SS (ps)    TT (ps)    FF (ps)
=========================  =========  =========  =========
``u_walker.ar_valid_q``    21.5       13.6       9.5
``u_walker.r_valid_q``     21.0       13.1       8.9
=========================  =========  =========  =========

Every port register lies within 25 ps of the mean at every corner. The
latest, a ring input register, trails the ``ring_clk`` mean by 18.3 ps at SS.

Some inputs also reach the enables of clock gates, whose clocks arrive
earlier than the flops'. The slice gates and the ingress gates of each
client take their enables from ``cl_req_valid``. The table gives the arrival
at these gates, measured in the same way.

======  ================  =====  ===========  ============  =========
Corner  Clock gates       Gates  Lowest (ps)  Highest (ps)  Mean (ps)
======  ================  =====  ===========  ============  =========
SS      Slice gates       16     159.3        194.9         176.5
SS      Ingress gates     224    287.7        301.7         294.8
SS      AXI input gates   6      289.4        289.7         289.5
SS      Ring input gates  35     80.7         102.9         83.2
TT      Slice gates       16     114.1        143.6         129.4
TT      Ingress gates     224    209.6        222.5         215.5
TT      AXI input gates   6      213.3        213.6         213.4
TT      Ring input gates  35     59.6         76.4          61.6
FF      Slice gates       16     88.4         114.4         102.4
FF      Ingress gates     224    162.7        177.5         170.3
FF      AXI input gates   6      169.2        169.6         169.4
FF      Ring input gates  35     47.2         60.9          49.0
======  ================  =====  ===========  ============  =========

The enables of these gates are timed against the gates' own arrivals within
the budgets of section 3.1. On the same extraction the mean over all
registers of ``clk`` is 342.8 ps at SS, 249.9 ps at TT and 196.9 ps at FF,
and that of ``ring_clk`` 131.7, 96.5 and 76.2 ps. The ``clk`` tree thus
arrives 24.5 ps later at SS than in the layout of run route-82k-d (318.3 ps),
and the top must balance against the new mean. The sign-off's own
extraction gives the means of section 2.2.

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
driver to each input.

3.3 South edge
--------------

The 1,676 client and AXI pins lie on M5 along the south edge, west to east
in the memory hub's order (Orographic-GTT Interface, section 2), from
x = 3.996 um to x = 312.444 um. They stand on the M5 track grid (0.048 um
pitch, offset 0.012 um), 0.144 to 0.192 um apart. The table gives the span of
each group in the routed layout of run release-1.0-r2, and the pin file of
section 9 gives every pin.

==============  ====================  =====================
Client          Request, x (um)       Response, x (um)
==============  ====================  =====================
0               3.996 to 13.932       14.124 to 21.516
1               21.660 to 31.644      31.788 to 39.180
2               39.372 to 49.308      49.500 to 56.844
3               57.036 to 66.972      67.164 to 74.508
4               74.700 to 84.636      84.828 to 92.220
5               92.412 to 102.348     102.540 to 109.884
6               110.076 to 120.012    120.204 to 127.548
7               127.740 to 137.676    137.868 to 145.260
8               145.404 to 155.388    155.532 to 162.924
9               163.116 to 173.052    173.244 to 180.588
10              180.780 to 190.716    190.908 to 198.252
11              198.444 to 208.380    208.572 to 215.964
12              216.156 to 226.092    226.284 to 233.628
13              233.820 to 243.756    243.948 to 251.292
14              251.484 to 261.420    261.612 to 269.004
15              269.148 to 279.132    279.276 to 286.668
==============  ====================  =====================

The AXI read address channel follows from x = 286.860 to 299.388 um and the
read data channel from x = 299.532 to 312.444 um. A request group holds 55
pins, a response group 41, the address channel 69 and the data channel 71.

3.4 West edge
-------------

The 57 west pins lie on M4, 0.96 um apart, from ``ring_clk`` at
y = 107.052 um down to ``scan_out[7]`` at y = 53.292 um. The groups follow
the order of the Orographic-GTT Interface, section 2. The bits of the two ring
data buses are not in numerical order, and the top must connect them as
placed. The table gives the order from north to south in run release-1.0-r2.

=====================  ======================================================
Group                  Pins from north to south
=====================  ======================================================
Ring clock             ``ring_clk``
Ring input             ``ring_in_valid``, ``ring_in_first``, ``ring_in_data``
                       bits 0, 10, 6, 7, 8, 9, 11, 12, 13, 14, 15, 1, 2, 3,
                       4, 5
Ring output            ``ring_out_valid``, ``ring_out_first``,
                       ``ring_out_data`` bits 0, 10 to 15, 1 to 9
Resets and test        ``rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``
Scan                   ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
                       ``scan_out[7]``
=====================  ======================================================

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

The master must send its next access to this node only after the previous
one has been answered, by a READ_RESPONSE or a WRITE_ACK. The node holds one
access in the crossing at a time, and writes are performed in ring order
only under this rule. An access takes about 8 ring cycles from its last flit
to the first flit of its answer with this node alone on the ring.

An access can be dropped without an answer by a reset (section 4.1), so the
master must time out and send it again. The timeout must be longer than a
FLUSH or DIR_BASE access held while BIST runs, which is the drain and then
about 340 ring cycles. Repeating a write is safe, and a repeated FLUSH or BIST start
repeats its action.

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
the flops along a chain therefore differs from that of earlier layouts, and
test patterns must be generated from the netlist of run release-1.0-r2. The
table gives the lengths, which the second stitch keeps.

=====  ============  =====  =================================
Chain  Shift clock   Flops  Ports
=====  ============  =====  =================================
0      ``ring_clk``  330    ``scan_in[0]``, ``scan_out[0]``
1      ``clk``       2,442  ``scan_in[1]``, ``scan_out[1]``
2      ``clk``       2,441  ``scan_in[2]``, ``scan_out[2]``
3      ``clk``       2,442  ``scan_in[3]``, ``scan_out[3]``
4      ``clk``       2,442  ``scan_in[4]``, ``scan_out[4]``
5      ``clk``       2,442  ``scan_in[5]``, ``scan_out[5]``
6      ``clk``       2,441  ``scan_in[6]``, ``scan_out[6]``
7      ``clk``       2,442  ``scan_in[7]``, ``scan_out[7]``
=====  ============  =====  =================================

The chains hold 17,422 flops. The four flops of the two reset synchronizers
are left off, and the SRAMs are tested by the memory BIST of section 6.3
instead. Each flop inverts, so flop *k* of a chain, counted from 0 at
``scan_in``, holds the shifted bit inverted *k* times. The port cell at
``scan_out`` restores the polarity, and each chain returns its input
uninverted after exactly its length. The scan check of run release-1.0-r2
shifts every chain this way on the routed netlist (PASS, 2,698 shift clocks
and 4,170 bits compared), and
the shift mode's setup slack at SS is +902.8 ps.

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

The result codes are given in the table below. Several failing macros set
several bits.

==========================  ==========================================
``BIST_STATUS`` (hex)       Failing macro
==========================  ==========================================
000                         None
001, 002, 004, 008          Tag SRAM of bank 0, 1, 2, 3
010, 020, 040, 080          PTE SRAM of bank 0, 1, 2, 3
100                         Miss-slot register file
200                         Directory-entry cache
400                         Directory bases
==========================  ==========================================

The BIST check of run release-1.0-r2 reads 000 on the routed
netlist with the SRAM models and 040 with a stuck cell in the
model of bank 2's PTE SRAM. It must read 000 and 040.

7. Power
========

7.1 Rails and mesh
------------------

The block has one supply, VDD and VSS, at 0.70 V, with no switched domain.
Signals route no higher than M7, and M8 and M9 carry only the power mesh,
onto which the chip's bumps land directly. The table gives the mesh of run
release-1.0-r2.

=====  ==========  ==========  =================  ===================================  ===================================
Layer  Direction   Width (um)  Pitch of a rail    VSS strap centres (um)               VDD strap centres (um)
=====  ==========  ==========  =================  ===================================  ===================================
M8     Horizontal  1.6         50 um              y = 13.86, 63.86, 113.86             y = 38.86, 88.86, 138.86
M9     Vertical    1.6         50 um              x = 13.86 + 50 k, k = 0 to 6         x = 38.86 + 50 k, k = 0 to 5
=====  ==========  ==========  =================  ===================================  ===================================

The two rails alternate 25 um apart on both layers. Each rail's bump sites
stand on a 50 um pitch both ways, where its M9 strap crosses its M8 strap.
The sign-off's IR analysis feeds the grid at the 18 VDD sites (x = 38.86 to
288.86 um, y = 38.86 to 138.86 um) and the 21 VSS sites (x = 13.86 to
313.86 um, y = 13.86 to 113.86 um), and the chip's bump map must place its
bumps on these sites.

Below the mesh the grid carries the supply to the cells and to the SRAMs'
M4 pins, as the table gives for run release-1.0-r2 (Orographic-GTT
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
x = 297.9 to 314.1 um, and are joined to the M6 straps. These memories draw
up to three times the bank SRAMs' power for their area, and the 5.4 um pitch
gave each of their M4 supply pins only one or two vias a rail.

7.2 Power of each window
------------------------

The table gives the power of the three loads of the Orographic-GTT
Specification, section 13.2, at TT over a window of 2,500 cycles, from the
activity check of run release-1.0-r2 on the routed netlist and its extracted
parasitics. The check runs each load from the random starts 1 and 2, and the
table gives start 1, as the power report of the hand-off
(``reports/power.txt``) does. Macro power is that of the SRAMs' typical
views.

=============  =====================  ======================  =====================  =====================
Window         Standard cells (mW)    Macros (mW)             Total (mW)             Cells, share of full
=============  =====================  ======================  =====================  =====================
Full load      23.67                  20.04                   43.71                  100%
Idle           2.77                   1.42                    4.19                   11.7%
Display only   4.37                   3.07                    7.43                   18.4%
=============  =====================  ======================  =====================  =====================

The limits are 15% for the idle window and 30% for the display window. The
whole sign-off of the same layout reads 63.6 mW at TT on its own
full-load workload, of which 48.9 mW is macro power from
the SRAMs' views and the upper-bound macro figures of the locked limits, and
its IR analysis used that power.

7.3 IR drop
-----------

The static IR drop of the block at full load is given in the table below,
from the sign-off of run release-1.0-r2, with ideal supplies at the bump sites
of section 7.1.

=====  ================  ================  ==========================================
Rail   Drop              Limit             Worst point
=====  ================  ================  ==========================================
VDD    2.08% (14.6 mV)    2.4% (16.8 mV)    Miss-slot register file pins, (310.1, 63.7) um
VSS    2.10% (14.7 mV)    2.4% (16.8 mV)    Directory-base SRAM pins, (307.0, 42.5) um
=====  ================  ================  ==========================================

This is the drop from the bumps to the cells alone, the block's own share of
the chip's budget. The drop above the bumps, in the package, the bumps and
the chip's supply, adds to it, so the chip's budget must hold the sum. The
block's limit of 2.4% at full load is its 3% at 1.25 times full load.

8. Routing and timing views
===========================

8.1 Routing layers
------------------

The block's layers are given in the table below, as the layout of run
release-1.0-r2 uses them.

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
``gtt_slow.spef``, ``gtt_fast.spef``  Parasitics at SS and FF
``gtt_func.sdc``, ``gtt_shift.sdc``   Constraints of the ``func`` and ``shift`` modes, standing
                                      alone, with the port budgets counted from the reference
                                      register of section 2.5
``gtt_pins.txt``                      Every pin with its edge, layer, direction and position, the
                                      south edge in the memory hub's order
``reports/``                          Setup and hold by mode and corner, timing and port timing
                                      by mode, the power of the full-load, idle and display
                                      windows, and the IR drop of each rail with its maps
``reports/port_arrivals_*.txt``       Clock arrival at the port registers and at the clock gates
                                      that inputs reach at SS, TT and FF (section 2.4), built
                                      by ``make port-arrivals``
``manifest.txt``                      Every file of the hand-off with its checksum
====================================  ===========================================================

``gtt.lef``, ``gtt_slow.lib``, ``gtt_fast.lib``, ``gtt_func.sdc``,
``gtt_shift.sdc`` and ``gtt_pins.txt`` are also committed under ``views/``,
and the sign-off compares them with the ones just built.

10. Open items and known limits
===============================

The open points of run release-1.0-r2 and the limits that bear on integration
are listed below.

* Paths from input ports take the largest class of hold cells, 2,506 of the
  3,688 in the layout by the flow's count, because the minimum input delay
  of 0 at the mean arrival leaves each input path about 35 ps short against
  the derates (section 2.3).
* ``grant_pct`` holds its limit of 95 on every seed from 1 to 30, but its
  lowest window reads exactly 95, so the margin on a single window is small
  (Orographic-GTT Specification, section 13.4).
* The ring data bits on the west edge are not in numerical order, and the
  top must connect them as placed (section 3.4).
* The SRAMs have typical timing views only, and the figures that involve
  them are estimates (section 8.2). Their power is taken from the same views
  and from upper-bound figures.
* The DRC deck of the sign-off runs on a sample of the die's windows, not on
  the whole die.
* LVS traces metal to cell pins without device extraction, because this kit
  gives no device-level LVS.
* The port-register and clock-gate arrivals of section 2.4 were measured
  with the flow's extraction, not the sign-off's.
