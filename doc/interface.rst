========================
Orographic-GTT Interface
========================

1. Ports
========

Orographic-GTT has sixteen client ports, one AXI4 read port to the memory
hub, a register ring, two clocks with their resets, and scan ports. Client
ports are packed arrays indexed by client number (``cl_req_va`` is
``[15:0][39:0]``). The timing budget of each interface is given in the table
below as the external delay taken from the period of its clock. An input
arrives that long after the edge, and an output must be valid that long
before the next edge.

=================  ============  ============  ============  ================
Interface          Clock         Input delay   Output delay  Mode
=================  ============  ============  ============  ================
Client ports       ``clk``       600 ps        600 ps        func
AXI4 read          ``clk``       420 ps        420 ps        func
Ring               ``ring_clk``  4 ns          4 ns          func
Scan data          both          not budgeted  not budgeted  shift
=================  ============  ============  ============  ================

The limits give no budget for ``scan_in`` and ``scan_out``. They are timed in
the shift mode against the 10 ns period.

Control outputs (``cl_req_ready``, ``cl_rsp_valid``, ``axi_arvalid``,
``axi_rready``, ``ring_out_valid`` and ``ring_out_first``) are defined from
the first edge of their clock in reset. Data outputs (``cl_rsp_page``,
``cl_rsp_attr``, ``cl_rsp_fault``, ``cl_rsp_id``, the read address and its
attributes, and ``ring_out_data``) are undefined while their valid is low and
must be ignored then.

The two-bank revision has the ports, pin order, clocks, modes, port budgets,
register map and ring packets of release 1.0. The bank count shows only in the
outcomes where requests meet (section 8), the BIST_STATUS bits (section 6.5),
PERF_GRANTS (section 6.6) and the flush time (section 6.4).

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below.

================  =====  ====  ====================================================
Signal            Width  Dir   Description
================  =====  ====  ====================================================
``clk``           1      in    Core clock, 850 MHz
``rst_n``         1      in    Core reset, active low, also the AXI port's reset
``ring_clk``      1      in    Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``    1      in    Ring reset, active low
``scan_en``       1      in    Scan shift enable, static in each mode
``test_mode``     1      in    Test mode, static in each mode. Bypasses the reset
                               synchronizers
``scan_in``       8      in    Scan chain inputs
``scan_out``      8      out   Scan chain outputs, low until scan insertion
================  =====  ====  ====================================================

What a reset of each domain does, and the rule that no port accepts a
transfer while the logic behind it is in reset, are given in the
Orographic-GTT Specification, section 2.2.

1.2 Client request
------------------

Each client has the request signals in the table below.

====================  =====  ====  ==============================================
Signal                Width  Dir   Description
====================  =====  ====  ==============================================
``cl_req_valid[c]``   1      in    Request valid
``cl_req_ready[c]``   1      out   Request accepted at an edge where both are high
``cl_req_va[c]``      40     in    Surface virtual address
``cl_req_ctx[c]``     6      in    Context
``cl_req_id[c]``      6      in    ID, returned with the response
``cl_req_tiled[c]``   1      in    Tiled surface, detiled by the client's fence
====================  =====  ====  ==============================================

1.3 Client response
-------------------

Each client has the response signals in the table below. There is no ready.

====================  =====  ====  ==============================================
Signal                Width  Dir   Description
====================  =====  ====  ==============================================
``cl_rsp_valid[c]``   1      out   Response valid for one cycle
``cl_rsp_page[c]``    28     out   Physical page number, zero on a fault
``cl_rsp_attr[c]``    4      out   Page attributes, zero on a fault
``cl_rsp_fault[c]``   2      out   Fault code (section 4)
``cl_rsp_id[c]``      6      out   ID of the request
====================  =====  ====  ==============================================

1.4 AXI4 read address
---------------------

The read address channel has the signals in the table below.

=================  =====  ====  ==================================================
Signal             Width  Dir   Value or use
=================  =====  ====  ==================================================
``axi_arvalid``    1      out   Low in reset
``axi_arready``    1      in
``axi_araddr``     40     out   Byte address of one 8-byte entry
``axi_arid``       2      out   Walk slot, 0 to 3
``axi_arlen``      8      out   0, one beat
``axi_arsize``     3      out   3, eight bytes
``axi_arburst``    2      out   1, INCR
``axi_arlock``     1      out   0
``axi_arcache``    4      out   ``WALK_ATTR.CACHE`` when the address was loaded
``axi_arprot``     3      out   ``WALK_ATTR.PROT`` when the address was loaded
``axi_arqos``      4      out   ``WALK_ATTR.QOS`` when the address was loaded
=================  =====  ====  ==================================================

1.5 AXI4 read data
------------------

The read data channel has the signals in the table below.

=================  =====  ====  ==================================================
Signal             Width  Dir   Value or use
=================  =====  ====  ==================================================
``axi_rvalid``     1      in
``axi_rready``     1      out   High whenever the core is out of reset
``axi_rdata``      64     in    Directory or page entry (section 5.2)
``axi_rid``        2      in    Walk slot of the read
``axi_rresp``      2      in    Any value other than 0 gives fault 3
``axi_rlast``      1      in    Not used, since every read is one beat
=================  =====  ====  ==================================================

1.6 Ring
--------

The ring ports are listed in the table below. Both directions use the same
format.

=====================  =====  ====  ============================================
Signal                 Width  Dir   Description
=====================  =====  ====  ============================================
``ring_in_valid``      1      in    Flit valid
``ring_in_first``      1      in    First flit of a packet
``ring_in_data``       16     in    Flit
``ring_out_valid``     1      out   Flit valid
``ring_out_first``     1      out   First flit of a packet
``ring_out_data``      16     out   Flit
=====================  =====  ====  ============================================

2. Pin placement
================

The client ports and the AXI4 port lie on the south edge in the memory hub's
pin order. From west to east the groups are as follows.

1. Client 0 request, client 0 response, client 1 request, client 1 response,
   and so on to client 15 response.
2. AXI read address channel.
3. AXI read data channel.

Within a group the signals follow the order of their table in section 1, and
each bus runs from bit 0 upward, west to east. The south edge carries 1,676
pins: 55 for each client request, 41 for each client response, 69 for the read
address channel and 71 for the read data channel.

The ring clock, ring, reset and test pins lie on the west edge, in the order
``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_n``, ``ring_rst_n``,
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` from north to south.
``clk`` lies at the middle of the north edge.

3. Client protocol
==================

A request is accepted at the edge at which ``cl_req_valid`` and
``cl_req_ready`` are both high. A request that has not been accepted may be
changed or withdrawn. ``cl_req_ready`` does not depend on ``cl_req_valid``.
It is low in reset, during the tag clear that follows a core reset or BIST,
while BIST drains the block, and while the slice's ingress FIFO is full.

Every accepted request receives one response, unless a core reset comes
first. A response is a single cycle of ``cl_rsp_valid`` with its fields. A
client always accepts it, and the block returns at most one response
to a client in one cycle. Responses to one client may return in any order,
and the ID tells them apart, so a client that needs to match them must not
reuse an ID until its response has arrived. Latency is counted as in the
Orographic-GTT Specification, section 3, which gives that of an uncontended
hit. A request that faults on its fence is answered in 3 cycles when the
output register is free, and a miss takes as long as its walk.

A tiled request is checked and detiled by its client's fence (Orographic-GTT
Specification, sections 4.2 and 4.3). An untiled request is translated as
given. The response carries only the physical page. The client forms the
byte address itself from that page and the in-page offset, bits [11:0] of the
detiled address, which for a tiled request differ from VA[11:0]. The table
gives those bits for each pitch code *p*.

=====  ================================  =========================================
*p*    X tile, lin[11:0]                 Y tile, lin[11:0]
=====  ================================  =========================================
9      VA[11:0]                          {VA[6:4], VA[13:12], VA[11:9], VA[3:0]}
10     {VA[10:9], VA[12], VA[8:0]}       {VA[5:4], VA[14:12], VA[11:9], VA[3:0]}
11     {VA[9], VA[13:12], VA[8:0]}       {VA[4], VA[15:12], VA[11:9], VA[3:0]}
12-15  {VA[14:12], VA[8:0]}              {VA[16:12], VA[11:9], VA[3:0]}
=====  ================================  =========================================

Each entry is a concatenation from bit 11 down to bit 0.

4. Fault codes
==============

The fault codes are listed in the table below. A faulted response carries
page and attributes zero. Faults are not cached, and a request that meets a
fault walks again.

====  ============  ==============================================================
Code  Name          Cause
====  ============  ==============================================================
0     None          Translated
1     Fence         Tiled request with its fence disabled, an illegal pitch, or a
                    page outside [base, limit]. No SRAM is enabled
2     Not present   Directory base not valid, directory entry or page entry with
                    bit 0 clear
3     Bus           ``axi_rresp`` not 0 on either read of the walk
====  ============  ==============================================================

5. AXI4 read use
================

5.1 Reads
---------

The walker issues one read address at a time, and at most four reads are
outstanding, one per ID. Read data may return in any order by ID.
``axi_arvalid`` and the address are held until ``axi_arready``. Because
``rst_n`` is also the reset of this port, the hub drops outstanding reads at
a core reset, and IDs are reused after it.

5.2 Table format
----------------

The page table has two levels. The directory covers VPN[27:9] and each page
table covers VPN[8:0]. The table gives the address of each read, where
``{P, 12'b0}`` is the byte address of page P.

================  ====================================================
Read              Address
================  ====================================================
Directory entry   ``{DIR_BASE[ctx], 12'b0} + VPN[27:9] * 8``
Page entry        ``{table page, 12'b0} + VPN[8:0] * 8``
================  ====================================================

The entries are 64 bits wide, with the fields in the table below. Other bits
are ignored.

================  =========  ===================================
Entry             Bits       Field
================  =========  ===================================
Directory entry   [0]        Present
Directory entry   [39:12]    Table page
Page entry        [0]        Present
Page entry        [4:1]      Attributes
Page entry        [39:12]    Physical page
================  =========  ===================================

A directory entry that is present and was read over AXI without a bus error
is kept in the directory-entry cache, and a later walk in the same 2 MB region
of the same context may read only the page entry.

6. Registers
============

6.1 Register map
----------------

Registers are 32 bits wide at byte addresses in a 24-bit space. An address
matches only exactly, with bits [1:0] zero, and offset 0xC of each fence
block is not mapped. A write to an address not in the map is acknowledged and
ignored, and a read of one returns 0. Reserved bits read 0. Registers are
reset by the core reset, and none by the ring reset. The map is given in the
table below, where c is the client 0 to 15 and ctx the context 0 to 63.

=====================  ===============  ======  ==========  ===================
Address                Name             Access  Reset       Section
=====================  ===============  ======  ==========  ===================
0x000000 + 0x10 * c    FENCE_BASE c     RW      0           6.2
0x000004 + 0x10 * c    FENCE_LIMIT c    RW      0           6.2
0x000008 + 0x10 * c    FENCE_CTRL c     RW      0           6.2
0x001000 + 0x4 * ctx   DIR_BASE ctx     RW      VALID 0     6.3
0x002000               FLUSH            RW      0           6.4
0x002004               BIST_CTRL        RW      0           6.5
0x002008               BIST_STATUS      RO      0           6.5
0x00200C               WALK_ATTR        RW      0           6.6
0x002010               STATUS           RO      live        6.6
0x002014               ID               RO      0x47545401  6.6
0x002018               PERF_CTRL        RW      0           6.6
0x00201C               PERF_CYCLES      RO      undefined   6.6
0x002020               PERF_GRANTS      RO      undefined   6.6
=====================  ===============  ======  ==========  ===================

6.2 Fences
----------

Each client's fence has the fields in the table below. FENCE_BASE and
FENCE_LIMIT are shadow copies. A write of FENCE_CTRL loads both shadows and
the written control into the active fence in one cycle, so no request sees
half of an update. FENCE_BASE and FENCE_LIMIT read the shadows, which may
differ from the active bounds, and FENCE_CTRL reads the active fields.

=============  =======  ============  ==============================================
Register       Bits     Field         Meaning
=============  =======  ============  ==============================================
FENCE_BASE     [27:0]   BASE          First page of the surface, inclusive
FENCE_LIMIT    [27:0]   LIMIT         Last page of the surface, inclusive
FENCE_CTRL     [0]      ENABLE        Fence enabled
FENCE_CTRL     [1]      Y_TILE        1 for Y tiles, 0 for X tiles
FENCE_CTRL     [5:2]    PITCH_LOG2    Pitch is 2^PITCH_LOG2 bytes, legal 9 to 15.
                                      Codes 0 to 8 give fault 1
=============  =======  ============  ==============================================

The detiling bit maps are given in the Orographic-GTT Specification,
section 4.3.

6.3 Directory bases
-------------------

Each context has one DIR_BASE register with the fields in the table below.

=======  =======  ======  ===============================================
Bits     Field    Access  Meaning
=======  =======  ======  ===============================================
[27:0]   BASE     RW      Page of the directory. A read gives the stored
                          value even while VALID is 0, and that value is
                          undefined after a core reset or BIST
[31]     VALID    RO      Set by a write, cleared by core reset and BIST
=======  =======  ======  ===============================================

A DIR_BASE read or write waits in the crossing while BIST is busy.

6.4 Flush
---------

FLUSH has the fields in the table below.

=======  =======  ======  ===============================================
Bits     Field    Access  Meaning
=======  =======  ======  ===============================================
[5:0]    CTX      RW      Write starts a flush of this context. Read gives
                          the context of the last flush started
[31]     BUSY     RO      Flush running, from the cycle in which it starts
=======  =======  ======  ===============================================

BUSY stays set until the sweep has ended in both banks. Each bank rewrites
its 256 sets in both halves at once, which takes 1,025 core cycles from the
start with no fill, as in release 1.0. Fills during the sweep lengthen it
(Orographic-GTT Specification, section 8).

A FLUSH write waits in the crossing while BIST is busy. A FLUSH write while
a flush runs is treated in section 8.

6.5 BIST
--------

BIST_CTRL and BIST_STATUS have the fields in the table below.

=============  =======  ======  =========================================
Register       Bits     Access  Meaning
=============  =======  ======  =========================================
BIST_CTRL      [0]      W       Writing 1 starts BIST. Ignored while busy
BIST_CTRL      [0]      R       BUSY, from start to the end of the clear
                                (Orographic-GTT Specification, section 9.2)
BIST_CTRL      [1]      R       DONE, a test has ended since the last start
BIST_STATUS    [10:0]   R       FAIL, one bit per macro
=============  =======  ======  =========================================

The FAIL bits are assigned by storage unit, as the table gives them, and
the code is the value that BIST_STATUS reads when that macro alone fails.
Storage unit *u* = 2\ *h* + *b* is half *h* of bank *b*, and holds the pages
with VPN[1:0] = *u*. Several failing macros set several bits, and 000 means
that every macro passed.

=====  =============================================  ====  ====  ===========
Bit    Macro                                          Bank  Half  Code (hex)
=====  =============================================  ====  ====  ===========
0      Tag SRAM of storage unit 0                     0     0     001
1      Tag SRAM of storage unit 1                     1     0     002
2      Tag SRAM of storage unit 2                     0     1     004
3      Tag SRAM of storage unit 3                     1     1     008
4      PTE SRAM of storage unit 0                     0     0     010
5      PTE SRAM of storage unit 1                     1     0     020
6      PTE SRAM of storage unit 2                     0     1     040
7      PTE SRAM of storage unit 3                     1     1     080
8      Miss-slot register file                                    100
9      Directory-entry cache                                      200
10     Directory bases                                            400
=====  =============================================  ====  ====  ===========

In release 1.0 bits 0 to 7 named the tag and PTE SRAMs of banks 0 to 3, and
bank *u* held the same pages as storage unit *u*, so each bit covers the same
pages in both designs.

6.6 Walker attributes, status and ID
------------------------------------

The remaining registers have the fields in the table below.

=============  =======  ==============  =====================================
Register       Bits     Field           Meaning
=============  =======  ==============  =====================================
WALK_ATTR      [3:0]    CACHE           ``axi_arcache``
WALK_ATTR      [6:4]    PROT            ``axi_arprot``
WALK_ATTR      [10:7]   QOS             ``axi_arqos``
STATUS         [0]      INIT_DONE       Tag clear ended, ports may accept
STATUS         [1]      FLUSH_BUSY      Flush running
STATUS         [2]      BIST_BUSY       BIST running
STATUS         [3]      WALKER_IDLE     No walk, read or response pending
ID             [31:0]   ID              0x47545401
PERF_CTRL      [0]      RUN             Write 1 clears both counters and
                                        starts them, write 0 stops them
PERF_CYCLES    [31:0]   CYCLES          Core cycles counted while RUN is 1
PERF_GRANTS    [31:0]   GRANTS          Sum over the two banks of the cycles
                                        in which a bank granted any requester
                                        (client, fill, flush or clear),
                                        counted while RUN is 1
=============  =======  ==============  =====================================

The two counters are undefined from reset until the first start, and they
wrap at 2^32. A bank's grant is counted in the cycle after the arbitration
that made it. PERF_GRANTS grows by at most 2 a cycle, and the share of bank
cycles that granted is PERF_GRANTS / (2 x PERF_CYCLES). In release 1.0 the sum
ran over four banks.

6.7 Programming rules
---------------------

Software must follow these rules.

* After a core reset, write the fences and directory bases before traffic.
  After BIST, rewrite the directory bases.
* After changing page tables or a directory base of a context, flush that
  context. A DIR_BASE write touches neither the banks nor the
  directory-entry cache, which keep translations from the old tables until
  the flush.

7. Ring
=======

7.1 Packets
-----------

A packet is four flits in consecutive ring cycles, the first with
``first`` high. The flits are given in the table below.

=====  ========  ===============================
Flit   Bits      Content
=====  ========  ===============================
0      [15:12]   Operation
0      [11:8]    Node
0      [7:0]     Address[23:16]
1      [15:0]    Address[15:0]
2      [15:0]    Data[15:0]
3      [15:0]    Data[31:16]
=====  ========  ===============================

The operations are listed in the table below. The ring master is node 0, and
this block is node 1 (parameter ``NODE_ID`` of ``gtt_ring_node``).

====  ===============  ==============================================
Op    Name             Use
====  ===============  ==============================================
1     WRITE            Master to node, data to write
2     READ             Master to node, data ignored
3     READ_RESPONSE    Node to master, read data
4     WRITE_ACK        Node to master, data 0
====  ===============  ==============================================

7.2 Node behaviour
------------------

The node forwards each flit one ring cycle later and does not stall the ring.
A WRITE or READ whose node field is 1 is consumed when, at its first flit,
the two-entry request FIFO has room and the node sees the core out of reset.
Its four flits then leave as idle cycles (``ring_out_valid`` low). Otherwise
the packet is forwarded unchanged, and the master retries it when it comes
back. All other packets are forwarded unchanged.

Each consumed access is answered once the core has performed it, by a
READ_RESPONSE with the read data or a WRITE_ACK. The answer is addressed to
node 0 and carries the access's address in flits 0 and 1. An answer starts
only in a cycle whose incoming flit is idle and while the bypass buffer is
empty, and it is sent as four consecutive flits. Flits that arrive meanwhile
enter a four-flit bypass buffer. While the buffer holds flits, incoming
flits pass through it, and it drains one flit a cycle, so packets stay
contiguous and in order.

The node holds up to two consumed accesses and performs and answers them in
the order consumed. An access that arrives while both entries are full is
passed on. An entry is free again once the core has performed its access,
before its answer is sent.

A master may keep a second access to this node in flight only when that
access does not depend on the first, because the first can be passed on or
dropped (section 7.3) and then sent again after the second. For example, a
FENCE_BASE write that arrives while the node sees the core in reset is passed
on, a FENCE_CTRL write behind it is consumed and loads the old base, and the
FENCE_BASE write sent again then changes only the shadow. A ring reset can
reorder two accesses in the same way. The system's ring master sends its next
access only after the previous one is answered, so accesses to this node
complete in ring order. The testbench keeps independent accesses in flight
together, in the ``ring`` run's bursts and in its polls of FLUSH.

A consumed access is handed to the core on the ring edge after its fourth
flit, or, when it waits behind another access, once the answer of that
access has left the node. The core takes it through a two-flop synchronizer
and performs it on the third core edge after the first core edge that
follows the hand-over. A read returns the register as it stood in the core
cycle before that edge. The testbench places the sample of each read of
FLUSH by these rules.

7.3 Accesses without an answer
------------------------------

An access is dropped without an answer in these cases.

* The node sees a core reset while it receives the packet, while the access
  waits in the request FIFO or while it is in the crossing. The node sees a
  core reset two ring cycles after the core does, so an access consumed in
  those two cycles is dropped too. The rest of a packet cut short this way is
  still taken off the ring.
* A ring reset arrives while it is in the node or the crossing. Flits that
  reach the node during a ring reset, in the two ring cycles after
  ``ring_rst_n`` rises, or after that before the next flit with ``first``
  high, are lost.
* A flit with ``first`` high arrives inside a consumed packet. The packet is
  abandoned.

If the core performed a dropped access before the reset, its effect stays.

The ring master must follow these rules.

* After a ring reset, send no flit to the node before the third ring cycle
  after ``ring_rst_n`` rises. The ring reset also clears the node's copy of
  the core reset, so a packet that starts in the third or fourth ring cycle
  is passed on unconsumed and must be sent again (section 7.2).
* Time out and reissue an access that is never answered. The timeout must be
  longer than the longest legal wait, a FLUSH or DIR_BASE access held while
  BIST runs, which lasts at most 224 (2\ *L* + 31) + 4 core cycles of drain
  and then about 340 ring cycles, where *L* is the memory's longest read
  latency in core cycles (Orographic-GTT Specification, section 9.2).
  Reissuing any write is safe, and a repeated FLUSH or BIST start repeats its
  action.

8. Requests that meet on one address or resource
================================================

The table gives the outcome wherever two requests can meet, or states that
the order is free. X is a context and P a page of it. A storage unit is one
half of one bank, given by VPN[1:0], and S is a set of a storage unit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Requests of several clients for one bank in one cycle
     - The bank grants one request a cycle, whichever half it addresses,
       round-robin over the clients, after any fill, flush window or clear
       of the bank. The order of the responses is free.
   * - Requests of one client for both banks
     - Each bank can grant one of them in the same cycle. The order of the
       responses is free.
   * - Results from both banks for one client in one cycle
     - Both are delivered, one a cycle, in either order.
   * - Two requests of one client for P, the first a miss
     - One walk. The second lookup finds the client's miss slot busy and
       waits until the first is answered, then hits the filled page. The
       two responses may leave in either order.
   * - Misses of one client on different pages
     - The client has one miss slot per storage unit, so up to four misses
       are outstanding, one in each unit. A miss in a unit whose slot is
       busy waits until that slot is answered and then looks up again. The
       order of the responses is free.
   * - Requests of two clients for P
     - One walk while the first is in flight. A miss that finds a walk of P
       in flight waits for it, and a miss that finds the answered slot of P
       is answered from it without a walk. A second walk of P starts only if
       the first is stale, answered with a fault, or its slot has been
       reused. Its fill then rewrites the way that holds P. Response order
       between the clients is free.
   * - A page that faults, requested again
     - Walked again for each request, because faults are not cached and a
       faulted slot is not merged. Clients waiting for the page take turns,
       one walk each in slot order (Orographic-GTT Specification, section
       7.1), and each request is answered.
   * - Fill and lookup on S
     - A lookup sees S wholly before or wholly after the fill, because both
       lines are written at one edge. A miss answer reaches its client only
       after its fill is written. A request made after that answer finds
       the page unless a later fill has evicted it.
   * - Fill in one half and lookup in the other half of a bank
     - No effect on either result. The bank grants nothing in the fill's
       write cycle, so the lookup's read and the fill's write never fall in
       one cycle.
   * - Fill or lookup against the flush sweep on S
     - One read-modify-write is in flight per bank, over both halves, so a
       fill and the sweep do not overlap on S. A fill of another context is
       kept by the sweep. A fill of X written before the sweep reaches S is
       cleared by it, and no fill of X is granted once the flush has started.
       A lookup of X that reads S before the sweep may hit the old entry.
   * - Request of X and a flush of X
     - A request of X accepted before the FLUSH write may be answered with
       the translation from before the flush. A request of X accepted after
       the flush completes (FLUSH BUSY clear) is always translated from the
       page tables.
   * - Flush of X against walks and fills of X
     - Walks of X in flight at the flush start, and walks of X that start
       during it, are stale. They answer their clients from what they read,
       but fill nothing and write no directory-entry cache entry. The whole
       directory-entry cache is cleared at the flush start. Other contexts
       keep translating and walking.
   * - Flush of X against misses of other contexts
     - Not held up. Miss slots are served in any order.
   * - Fence rewrite under traffic
     - A request uses the active fence of the cycle in which it leaves the
       ingress FIFO, old or new as a whole. A request accepted after the
       WRITE_ACK of the FENCE_CTRL write uses the new fence, and so may a
       request accepted before it that was still in the ingress FIFO.
   * - DIR_BASE write during a walk of its context
     - The walk uses whichever base it read. The order is free.
   * - Two writes to one register
     - Performed in ring order, because the second depends on the first and
       is sent only after the first is answered (section 7.2).
   * - FLUSH write while a flush runs
     - Waits in the crossing until the running flush ends, then starts.
       Its WRITE_ACK follows the start, so the wait can last a whole flush
       (Orographic-GTT Specification, section 8).
   * - BIST start while a flush runs or misses wait
     - BIST stops the client ports and waits until the block is idle and
       the flush has ended.
   * - Miss response and hit for one client in one cycle
     - Both are delivered, the miss response first, in successive cycles.
