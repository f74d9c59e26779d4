============================
Orographic-GTT Specification
============================

1. Overview
===========

Orographic-GTT is the graphics translation table of an integrated laptop GPU.
It translates 40-bit surface virtual addresses from sixteen engine clients
into 28-bit physical page numbers of 4 KB pages. A request passes through its
client slice, where a fence bounds and detiles tiled surfaces, and then
through a per-bank arbiter and crossbar into one of two address-interleaved
translation banks. Each bank has two halves of 4 ways by 256 sets and makes
one lookup a cycle, so the block holds 4,096 translations and peaks at two
hits a cycle. A miss is queued for a page walker with four walks outstanding,
which reads a two-level table over a 64-bit AXI4 read port and fills the bank
before it answers. Fences, directory bases, flushes and memory BIST are
reached over a daisy-chained register ring.

The block is one flat level, module ``gtt``, on ASAP7 at 850 MHz. It is
planned at 63,200 standard cells, the size of the netlist of release 2.2,
and has 11 SRAM macros, with one supply (VDD, VSS) and no switched domain. The
requirements estimate about 50,000 cells. Section 13.7 gives the reason for
the difference from the cells of each unit. Ports, registers and packet formats are
given in the Orographic-GTT Interface.

This is the specification of the two-bank revision. Release 1.0, with four
banks of 4 ways by 256 sets, remains the signed-off design until the revision
is signed off. Its figures are kept in this document where they still serve,
and each is marked as release 1.0's.

The main parameters are listed in the table below. They are set in the
package ``gtt_pkg``.

=================  =====  ===================================================
Parameter          Value  Meaning
=================  =====  ===================================================
``NUM_CLIENTS``    16     Client ports and slices
``NUM_BANKS``      2      Translation banks, interleaved on VPN[0]
``HALVES``         2      Halves per bank, chosen by VPN[1]
``UNITS``          4      Storage units, one per half of a bank
``WAYS``           4      Ways per set
``SETS``           256    Sets per half, indexed by VPN[9:2]
``TAG_W``          18     Tag, VPN[27:10], stored with the 6-bit context
``CONTEXTS``       64     Contexts, each with a directory base
``ENTRIES``        8      Request table entries per client slice
``MISS_SLOTS``     64     Miss slots, one per client and storage unit
``WALK_SLOTS``     4      Walks outstanding, one AXI ID each
``PDE_SETS``       128    Directory-entry cache entries, direct-mapped
``MACROS``         11     SRAM macros
``SCAN_CHAINS``    8      Scan chains
=================  =====  ===================================================

Pages are 4 KB and the VPN is VA[39:12]. A lookup splits the VPN into the
fields given in the table below.

=============  ========  ==================================================
Field          VPN bits  Use
=============  ========  ==================================================
Bank *b*       [0]       Arbiter, pipeline and miss FIFO
Half *h*       [1]       Tag and PTE SRAMs within the bank
Storage unit   [1:0]     *u* = 2\ *h* + *b*, numbers the miss slot, the BIST
                         fail bits and the SRAM wrappers
Set            [9:2]     Line within the half
Tag            [27:10]   Stored with the context in the way entry
=============  ========  ==================================================

Storage unit *u* holds the sets, ways, word layout and victim counter that
bank *u* held in release 1.0, so a page maps to the same unit and set in both
designs. Each tag SRAM word holds four 32-bit ways, way *w* at bits
[32w+31:32w], with the valid bit at [24], the context at [23:18], the tag at
[17:0] and bits [31:25] zero. Each PTE SRAM word holds four 32-bit entries
with the page at [31:4] and the attributes at [3:0].

Release 1.0 kept four banks after its first synthesis, because the trial
with two banks then halved the translations held as well as the peak. With
capacity and macros held, two banks hold the same translations, and only the
peak falls from four hits a cycle to two. The whole-block synthesis of that
trial gave 57,118 cells against 81,955 with four banks, which is the nearer to
the planned 50,000. The client slices give nearly two thirds of the saving,
because each slice builds its grant, lookup and result paths once for every
bank, and a slice falls from about 3,600 to 2,650 cells. Section 13.5 gives
the cells of each unit in both builds, and section 13.6 the planned and
measured figures of the revision, which holds the capacity that the trial
gave up.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two asynchronous clock domains. The table gives them as the
constraints name them.

============  ============  ===========  ============  ======================================
Clock         Port          Mode func    Mode shift    Contents
============  ============  ===========  ============  ======================================
``clk``       ``clk``       1.176 ns     10 ns         Everything except the ring node
``ring_clk``  ``ring_clk``  10 ns        10 ns         Ring node and ring side of the crossing
============  ============  ===========  ============  ======================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup is
timed at SS 0.63 V 100 C with maximum RC and 5% OCV, and hold at SS and at FF
with minimum RC. No clock is divided or generated inside the block.

Clock gates are integrated clock-gate cells behind the wrapper
``gtt_clock_gate``, with ``scan_en`` as their test enable. Synthesis infers a
gate only for a flop whose enable is not under a synchronous reset. Data and
payload flops therefore have no reset and load only under narrow enables.
Control flops keep their reset, and those that would otherwise stay ungated
(the grant and control registers of each bank and the fence registers) are
clocked through gates instantiated in the RTL. The ingress clock gates of the
client slices sit at the leaf level next to their pins, because their enables
come from ``cl_req_valid`` with about half the period spent (section 13.1).

Each client slice has a gate ahead of all of these (``u_slice_gate``), which
stops the whole branch of the clock tree below it. A slice gate is open while
the slice holds a request, a walker answer or a response, the valid of its
output register included, and in every cycle in which its ``cl_req_valid`` or
its walker response valid is asserted or the synchronized core reset is
active. The slice gates are those of release 1.0. The slice registers clear
from the synchronized reset alone, so these gates need no delayed copy of it.
The miss register file keeps the free clock, because its macro has a gate of
its own.

The miss queue has a gate of the same kind (``u_queue_gate``), open while a
miss FIFO holds an entry and in every cycle with a push, an answer, a clear
or the reset. In an idle block of release 1.0 the clock therefore ran only up
to these gates and in the banks, the walker and the register side. Two banks
halve the peak throughput, and with it much of the full-load power, while the
clock that runs in idle shrinks only with the flop count. The clock power
split of section 13.3 puts 0.71 mW of the idle clock in the walker, 0.32 mW
in the banks at two-bank scale and 0.16 mW in the register side, and only
0.007 mW below the queue gate. The revision therefore gives each bank, the
walker and the register side a unit gate ahead of their leaf gates, and the
miss queue keeps the gate of release 1.0. A unit gate is open in every cycle
in which any of the following holds.

* The unit's own registered busy state is set.
* A registered signal that hands the unit work is asserted.
* The synchronized core reset, or its copy one cycle behind it, is active.
* BIST is active, or ``clear_start`` is asserted, in a unit that holds SRAM
  wrappers (the banks and the walker).

The table gives the busy state and the work signals of each unit gate.

=============  ======================================  ========================================
Unit           Busy while                              Work handed to the unit
=============  ======================================  ========================================
Bank           An operation is in the pipeline, an     A grant in the grant register (client,
               RMW is in flight, or the flush or       fill, flush or clear), ``fill_valid``,
               clear engine runs                       ``flush_start``
Walker         A walk is in progress, a read address   A pending miss slot, ``flush_start``,
               waits or a response or fill is offered  a directory-base access
Register side  An access is in the core side of the    The synchronized crossing request, a
               crossing, or PERF_CTRL.RUN is set       directory-base access in progress
=============  ======================================  ========================================

The register side counts as busy while PERF_CTRL.RUN is set, because the
performance counters count every cycle. The delayed reset copy is in the
enable because the registers that software reads back with a reset value
clear from it (section 2.2). BIST and the clear start are in the enable of
the banks and the walker because the BIST drain waits until the units are
idle, which would otherwise close the gates of the SRAM wrappers before the
March test. The register side holds no SRAM and no register that BIST or the
clear loads, so its enable leaves them out.

A bank's arbiter and grant register stay ahead of its unit gate, on the clock
that runs in idle. The gate opens from the grant register, so a hit keeps the
7 cycles of section 3. The crossing synchronizer of the core domain stays on
the free clock, so that a ring access can open the gate of the register side.

2.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Each is synchronized in its domain by
``gtt_reset_sync``, which asserts at once and releases on the second clock
edge. Control flops (valid bits, states, pointers, counts and busy flags)
take the synchronized reset synchronously, because the kit's scan flops have
no asynchronous reset. Data flops have no reset, and none of them reaches a
control decision or a port valid before it has been loaded. The registers
that software reads back with a reset value (fences, FLUSH, WALK_ATTR and
BIST_STATUS) clear through their enables from a registered copy of the reset,
one cycle behind it at both ends. The two synchronizer flops are asynchronous
set and reset cells left off the scan chains.

A core reset must be held for at least 4 ring cycles. The ring side sees the
core reset through a two-stage synchronizer, and a pulse shorter than about 3
ring cycles may pass it unseen, in which case an access waiting in the ring
node is not dropped as the Orographic-GTT Interface, section 7.3, states.

No port accepts a transfer while the logic behind it is in reset.
``cl_req_ready``, ``axi_rready`` and ``axi_arvalid`` are ANDed with the
synchronized core reset and fall as soon as ``rst_n`` falls. The ring
node consumes no flit while its domain is in reset, and it consumes no packet
while it sees the core in reset.

A core reset alone (``rst_n`` low, ``ring_rst_n`` high) does the following.

* All core control state is cleared: request tables, miss slots and FIFOs,
  walk slots, the 64 directory-base valid flops, the 128 directory-entry
  cache valid flops, fences (disabled), FLUSH, BIST state and ``WALK_ATTR``.
* Requests outstanding at the client ports are lost. A client must treat
  its outstanding requests as lost and ignore ``cl_rsp_valid`` while
  ``rst_n`` is low.
* ``rst_n`` is also the reset of the AXI port. The memory hub drops the
  reads outstanding at its assertion, and AXI IDs are reused freely after it.
* SRAM contents are kept but are not trusted. After release the banks clear
  the tag lines of both halves at once (256 cycles), and ``cl_req_ready`` stays low until the clear
  has ended. The PTE SRAMs are not cleared, because the tags decide validity.
* The ring keeps running. Packets for this node are forwarded unconsumed while
  the node sees the core in reset, and an access waiting in the request FIFO
  or in the crossing is dropped without an answer. Register accesses are
  served again from two ring cycles after the synchronized core reset has
  released, during the tag clear too.
* Software must rewrite the fences and directory bases after a core reset.

A ring reset alone (``ring_rst_n`` low, ``rst_n`` high) does the following.

* The ring node and the ring side of the crossing are cleared. The core side
  of the crossing is cleared through ``ring_rst_n`` synchronized into the
  core domain. An access half-way across is dropped on both sides without an
  answer. If the core had already performed it, its effect stays.
* While in reset, for two ring cycles after ``ring_rst_n`` rises, and then
  until a flit with ``ring_in_first`` high arrives, the node forwards nothing
  and consumes nothing. Flits that pass it in that time are lost.
* Translation, flushes and BIST go on. Core registers keep their values. A
  directory-base access already handed to the walker completes there.

In test mode (``test_mode`` high) both synchronizers are bypassed and the raw
reset ports drive the logic, so that the tester controls them. The bypass is
built from instantiated cells (an inverter and an AND-OR gate), so that case
analysis on ``test_mode`` cuts the raw reset from the core in the functional
mode.

2.3 Modes
---------

The block has the two modes given in the table below. Capture is timed as
``func``.

=========  ===========  =============  ======================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ======================================
``func``   0            0              ``clk`` 850 MHz, ``ring_clk`` 100 MHz
``shift``  1            1              Both at 100 MHz
=========  ===========  =============  ======================================

Full scan is inserted after synthesis into eight chains. They are first
stitched by location after the first global placement and stitched again in
the order of the clock tree once it is built (section 12.5). The scan ports
stand in the RTL with ``scan_out`` tied low until insertion. SRAM macros are
not scanned. They are tested by the memory BIST of section 9.2. The table
gives the chains of the frozen netlist of release 1.0.

=============  ============  =====  ============================================
Chain          Clock         Flops  Contents
=============  ============  =====  ============================================
0              ``ring_clk``  330    Ring node and the ring side of the crossing
1, 3, 4, 5, 7  ``clk``       2,442  Core, one of seven columns of equal flop count
2, 6           ``clk``       2,441  Core, one of seven columns of equal flop count
=============  ============  =====  ============================================


3. Data flow and pipeline
=========================

A request passes through its client slice, a per-bank arbiter, the request
crossbar and a bank, and its result returns over the bank's result bus to the
same slice. Edge E0 is the clock edge at which the request handshake
completes. The table gives the stages of an uncontended hit.

====  ==========  ==============================================================
Edge  Unit        Registered at this edge
====  ==========  ==============================================================
E0    Slice       Request in the two-entry ingress FIFO
E1    Slice       Fence check and detiling done, request in a free table entry
E2    Arbiter     Grant (``grant_q``). The slice marks the entry in flight
E3    Bank        Bank input register, the crossbar mux of 16 slices by grant
E4    Bank        Tag and PTE SRAMs of the addressed half read
E5    Bank        Compare, way select, miss detection, result register
E6    Slice       Output register at the pins, loaded from the result bus
E7    Client      Client samples ``cl_rsp_*``
====  ==========  ==============================================================

Latency is counted from the request handshake edge E0 to the edge at which
the client samples the response. A hit therefore takes 7 cycles against the
limit of 8. At most one repeater stage may be added, and only on all
slice-to-bank paths or on all bank-to-slice paths together, so that E2 to E6
takes the same number of cycles for each client and bank. The paths must stay
equal because the crossbar selects all slices by the registered grant one
cycle after arbitration and the response port has no ready.

The arbitration cycle, from E1 to E2, is the one path that goes from a slice
to an arbiter and back in one cycle, because the grant is combinational into
the slice. It sets the placement of the arbiters (section 12.3). All other
crossings of the outline are registered at both ends.

4. Client slice
===============

4.1 Ingress
-----------

Each slice (``gtt_client``) has a two-entry ingress FIFO of flops written from
its port. ``cl_req_ready`` comes from the occupancy flops, the synchronized
reset and ``accept_enable``, which is low until the tag clear has ended and
while BIST drains the block. ``accept_enable`` stops only new requests, and
requests already in the FIFO go on. The data flops load only on a handshake.
A request leaves the FIFO when a table entry is free, and it takes the
lowest-numbered free entry.

4.2 Fence check
---------------

Each client has one fence: a base page, a limit page, a pitch of 2\ :sup:`p`
bytes and a tile mode. An untiled request (``cl_req_tiled`` low) is used as
given and does not involve the fence. A tiled request completes with fault 1
when its fence is disabled, when its pitch code is 0 to 8 (the legal codes
are 9 to 15), or when VA[39:12] is outside [base, limit]. The bounds are
inclusive page numbers compared on the address before detiling. A fault-1
request enters the table already done, with page and attributes zero, and
enables no SRAM.

4.3 Detiling
------------

A tiled request inside its fence is detiled to a linear address by a
permutation of address bits. Software places a fenced surface at a multiple of
its tile-row size (the pitch times 8 for X tiles, times 32 for Y tiles), and no
addition is needed. The lookup then uses VPN = lin[39:12].

The X tile is 512 bytes by 8 rows. Its map rotates the field VA[p+2:9] right
by 3 bits, as the table shows.

=====================  =====================
Linear bits            Taken from
=====================  =====================
lin[39:p+3]            VA[39:p+3]
lin[p+2:p]             VA[11:9]
lin[p-1:9]             VA[p+2:12]
lin[8:0]               VA[8:0]
=====================  =====================

The Y tile is 128 bytes by 32 rows, stored in 16-byte columns. Its map is
given in the table below.

=====================  =====================
Linear bits            Taken from
=====================  =====================
lin[39:p+5]            VA[39:p+5]
lin[p+4:p]             VA[8:4]
lin[p-1:7]             VA[p+4:12]
lin[6:4]               VA[11:9]
lin[3:0]               VA[3:0]
=====================  =====================

At *p* = 9 the X map is the identity, because one tile fills a row.

4.4 Request table
-----------------

Each slice holds an eight-entry request table. An entry holds its state, the
lookup (VPN, context, ID) and, once done, the result. The states are listed
in the table below.

============  ===========================================================
State         Meaning
============  ===========================================================
FREE          Unused
WAIT          Wants the bank given by VPN[0]
INFLIGHT      Granted, result not yet back
BLOCKED       Returned by its bank because the client's miss slot for its
              storage unit is busy. Becomes WAIT when the slot is answered
DONE          Result held, waiting for the output register
============  ===========================================================

For each bank the slice presents its oldest WAIT entry for that bank, by
allocation order. A grant from the bank's arbiter, combinational in the same
cycle, moves that entry to INFLIGHT and registers its index. In the next
cycle the slice drives the entry's lookup to the crossbar, where it stays
stable because INFLIGHT entries do not change. A slice can take one grant
from each bank in a cycle.

In each cycle the slice examines the two result buses. A hit for one of its
entries makes the entry DONE, a miss frees it (the miss now waits in its miss
slot), and a retry makes it BLOCKED.

A BLOCKED entry stays BLOCKED for at least one cycle and becomes WAIT at the
first edge at which its miss slot is not busy.

The output register at the pins is loaded in each cycle from, in order of
priority, the one-entry miss-response register, the oldest DONE entry by
allocation, or a hit arriving on a result bus in that cycle (lowest bank
first). The chosen source is freed. At most one response leaves a slice in a
cycle. The walker offers a response only while the miss-response register is
empty, and the register drains before it can take the next, so a slice takes
at most one walker response every two cycles.

The table depth is derived as follows. An entry is allocated at E1 and, for an
uncontended hit, freed at E6 when its result is loaded into the output
register, which makes five cycles. A client streaming one hit a cycle into one
bank therefore holds five entries. The other three hold results that must wait
for the output register, because a miss response takes it first and both banks
can return results for one client in one cycle, and requests BLOCKED on a busy
miss slot. Under full load a slice is granted about once in eight cycles, so
nearly all eight entries wait, three or four for each bank, and a bank seldom
idles while a request for it waits behind a request for the other bank. The
depth of release 1.0 is kept. When the table is full the ingress FIFO holds
its requests and ``cl_req_ready`` falls.

5. Banks
========

Each bank (``gtt_bank``) serves the pages whose VPN[0] is its number. It has
one arbiter, one pipeline and two halves (``g_half[0]`` and ``g_half[1]``),
each a storage unit of one tag SRAM, one PTE SRAM and a victim counter of its
own. The bank starts at most one operation a cycle. A lookup or a fill uses
the half given by VPN[1] and leaves the other half's SRAMs disabled, while a
flush window or a clear step uses the same set in both halves.

5.1 Arbitration
---------------

Each bank has a round-robin arbiter over the 16 client ``want`` lines,
starting from client 0 after reset, and three internal requesters with fixed
priority above them: CLEAR, then FILL, then FLUSH, then the clients. Clients
are not granted while the bank's ``miss_hold`` is high or while CLEAR runs.
The arbiter does not look at the half, so the lookups of both halves share
the bank's one grant a cycle. The grant to the slices is combinational in the
arbitration cycle, and the registered one-hot ``grant_q`` selects the
crossbar into the bank input register.

The requirement that each bank grants every cycle is read as a rule on its
arbiter: no bank cycle passes without a grant while an eligible request
waits. A client request is eligible unless ``miss_hold`` is high, CLEAR runs
or the cycle is the write slot of an RMW (section 5.2). A fill, a flush
window or a clear step is eligible while no RMW is in flight, that is,
unless a fill or flush window was granted at one of the three edges before.
The priority above chooses among eligible requests and does not bear on the
rule. ``grant_pct`` (section 13.4) counts every bank cycle of its window, so
its losses are cycles in which nothing eligible waits: fill write slots,
cycles with no request for the bank from any slice, and entries waiting for
a retry. The bank asserts the rule in every cycle after reset
(``a_grant_when_eligible``), so every bench run checks it.

5.2 Read-modify-write slot
--------------------------

A fill or flush is a read-modify-write (RMW) of one set. A fill reads and
writes its set in one half. A flush RMW reads and rewrites the same set in the
tag SRAMs of both halves. An RMW granted at edge *g* reads the set at SRAM
edge *g*\ +2, registers the new lines at *g*\ +3 and writes them at SRAM edge
*g*\ +4, which is the SRAM slot of a grant at *g*\ +2. The arbiter therefore
grants nothing at *g*\ +2 and no other RMW at *g*\ +1.

The RMW rules of release 1.0 hold per bank, over both halves together.

* One RMW is in flight in the bank at a time, which also removes all set
  conflicts between fills and the flush sweep.
* Nothing is granted in the write slot of an RMW.
* A fill is granted ahead of the flush (section 5.1).
* No fill of the flushed context is granted from the flush start on
  (section 7.3).

Because nothing is granted in the write slot, a read of one half never shares
a cycle with a write of the other.

5.3 Lookup, fill, flush and clear
---------------------------------

The SRAM chip enables are high only for a valid operation, and a half that
the operation does not name keeps its SRAMs disabled. The table gives what
each operation does.

==========  ==============  ==============  ========================================
Operation   Tag SRAM        PTE SRAM        Work at E5
==========  ==============  ==============  ========================================
LOOKUP      Read, VPN[1]    Read, VPN[1]    Hit if a way is valid with equal context
                                            and tag. On a miss, push to the miss slot
                                            if it is free (result MISS), else RETRY
FILL        Read, write,    Read, write,    Choose the way, write both lines at the
            VPN[1]          VPN[1]          RMW slot
FLUSH       Read, write,    Not enabled     Clear valid in each way of the context,
            both halves                     in both lines
CLEAR       Write zero,     Not enabled     None, one set a cycle
            both halves
==========  ==============  ==============  ========================================

A fill uses the way that already holds its context and tag if there is one,
else the lowest invalid way, else the way given by the 2-bit victim counter of
its half, which then increments. A core reset sets each victim counter to 0,
and a clear leaves it unchanged. ``fill_done`` pulses in the cycle after the
write edge. Faults are answered without a fill.

A flush engine in each bank sweeps sets 0 to 255 with one RMW window a set,
256 windows in all, each reading and rewriting that set in the tag SRAMs of
both halves. It requests every other slot: after a flush RMW granted at *g*
its next request is at *g*\ +4, so slots *g*\ +1 and *g*\ +3 go to clients and
*g*\ +2 is its write. Lookups of other contexts go on in the client slots. A
``flush_start`` during a sweep is ignored, because the register block never
sends one.

The clear engine writes zero lines to all 256 sets of the tag SRAMs of both
halves at once, one set a cycle, after a core reset and at the end of BIST. It
starts once no RMW is in flight, and a ``clear_start`` during a clear restarts
it at set 0. Its busy output is high out of reset for 258 cycles and falls at
the edge of the last write, and ``init_done`` is low meanwhile.

6. Miss slots and miss FIFOs
============================

The miss queue (``gtt_missq``) has 64 miss slots, one per client and storage
unit, numbered client x 4 + VPN[1:0]. A client therefore has at most one
outstanding miss per storage unit, two per bank and four in all, as in release
1.0. A bank's push is registered at E5 and sets the slot's busy flop at the
next edge, and the walker's answer clears it. The slot already reports busy
while the push is in flight, to keep the bank's next lookup of that client
from pushing a second miss into the slot. A lookup that misses while its slot
is busy returns RETRY, and its entry waits BLOCKED. This includes a miss that
reaches E5 on the edge at which its slot is answered.

Each bank pushes the misses of both its halves into its own eight-entry FIFO
of flops. One head of the two FIFOs a cycle, chosen round-robin, is written
into the 64x64 register file at the address of its slot, client x 4 +
VPN[1:0], which marks the slot pending for the walker. The register file
therefore never overflows, and the FIFOs only cover the single write port.

A bank's ``miss_hold`` is high while its FIFO holds four or more entries, from
a registered count, and stops client grants. The depth is derived from the
lookups in flight. A lookup granted at E2 pushes its miss at E5, so when the
count first reaches four, the grants made in the three cycles before the
arbiter saw it can still push three misses. Without any drain the FIFO then
holds at most seven entries, and the eighth is margin. The count does not
depend on the number of halves, because a bank has at most one lookup a cycle.
On a cold cache both banks miss every cycle against one register-file write a
cycle. The banks then slow down to about one grant in two cycles, and no
request is lost.

7. Walker
=========

7.1 Walk slots and merging
--------------------------

The walker (``gtt_walker``) has four walk slots. The AXI ID of a read is its
slot number. A slot is FREE, WALKING or ANSWERED, and holds the context, VPN,
origin miss slot, result and a stale flag. The walker scans the pending miss
slots round-robin and reads one from the register file (one cycle). It then
applies these rules in order.

1. If a slot that is not stale is WALKING the same context and VPN, the miss
   is skipped for now and taken up again after that walk has answered.
2. If a slot that is not stale, and answered with fault 0, is ANSWERED with
   the same context and VPN, the miss is answered from it. No walk and no fill
   follow, because that page was filled before the slot answered.
3. Otherwise a walk starts in a FREE or ANSWERED slot if there is one. If
   there is none the miss stays pending.

A slot that answered with a fault is not used for merging. A fault is
therefore walked again for each request that meets it. A walk takes the
lowest FREE slot, else the lowest ANSWERED slot that cannot be merged (stale
or faulted), else the lowest ANSWERED slot.

The scan handles one miss at a time. It takes about 4 cycles for a merge and
6 for a walk start, and it runs only while some walk slot is FREE or
ANSWERED. It passes over a miss slot whose walk is in progress, and for one
cycle over a slot just answered. A miss skipped under rule 1 is parked
behind that walk until the walk answers, or until a flush starts, which
wakes every parked miss. Woken misses are scanned ahead of all other misses,
in slot order starting after the miss slot that the walk answered, so
misses that wait for one faulting page take turns.

7.2 Walk
--------

A walk reads the directory base of its context from the 64x28 SRAM together
with its valid flop. An invalid base ends the walk with fault 2. It then looks
up the directory-entry cache, indexed by VPN[15:9] and tagged with the context
and VPN[27:16]. On a cache miss it reads the directory entry over AXI and
writes it into the cache if the entry is present, was read without a bus error
and the slot is not stale. It then reads the page entry.
The entry formats and addresses are given in the Orographic-GTT Interface,
section 5. A register access to the directory bases has priority over walks
for the SRAM port.

A walk that is neither faulted nor stale requests a fill from bank VPN[0], for
half VPN[1], waits for ``fill_done`` and then answers. One fill is offered at
a time across both banks, and the next is offered only after the last one's
``fill_done``. A faulted walk, and a walk that is stale before its fill is
granted, answers at once without a fill. A walk whose fill has been granted
waits for its ``fill_done`` even when it has become stale since, because
``fill_done`` carries no slot number and would otherwise be taken by the next
fill (the counterexample of the Orographic-GTT protocol models, section 5). An
answer sends the response to the origin client's miss-response register (one
response a cycle for the walker) and clears the miss slot. The slot then
becomes ANSWERED.

7.3 Stale slots and flushes
---------------------------

At the start of a flush of context X, all walk slots of X become stale,
ANSWERED slots included, and all 128 directory-entry cache valid flops are
cleared. A slot becomes unmergeable in the cycle of ``flush_start`` itself.
A stale slot is not merged, does not fill and does not write the cache. A
fill of X that is offered but not granted in the cycle of ``flush_start`` is
withdrawn at that edge, and one granted in that cycle goes ahead (section 8).
A cache write in the cycle of ``flush_start`` is blocked, so the clear leaves
the entry invalid. A walk of X that starts in the cycle of ``flush_start`` or
while ``flush_busy`` is high starts stale: it bypasses the cache, fills
nothing and writes no cache entry, but it still reads the page tables and
answers its client. Walks of other contexts go on normally and refill the
cache.

7.4 AXI use and throughput
--------------------------

The walker issues one read address at a time and accepts read data for all
four slots in any order by ID. Full load has 2 lookups a cycle with 1% misses,
or 0.02 walks a cycle, and four slots carry that rate if a mean walk takes at
most 200 cycles. The table gives the estimated cycles of a walk whose
directory entry is cached.

========================================  ==========
Step                                      Cycles
========================================  ==========
Scan and miss-slot read                   2
Directory-base read                       2
Directory-entry cache read and compare    2
Read address issue                        1
AXI read latency                          L
Page-entry decode and fill request        1
Wait for an RMW slot                      up to 3
Fill to ``fill_done``                     5
Response to the slice                     1
Total                                     L + 17
========================================  ==========

Release 1.0, at 0.04 walks a cycle, needed a mean walk of at most 100 cycles,
so full load assumes a mean AXI read latency of at most 80 cycles with the
directory entry cached. The revision keeps that assumption, which leaves the
walker about twice the rate that two banks need. The testbench memory answers
in 32 to 80 cycles. A cache miss adds one read. Right after a flush all
directory entries miss, because the cache is cleared as a whole.

8. Flush
========

A flush of context X is started by a write of FLUSH. It starts in both banks
at once with ``flush_start``, and ``flush_busy`` is high from the next cycle
until the edge of the last sweep write in the later bank. The flush counts as
complete at that edge. Lookups of all contexts, and walks and fills under the
rules of section 7.3, go on meanwhile. Lookups of X are not held, and one that
reads a set before the sweep may still hit the old entry.

The outcomes seen at the ports, for requests of X and for a FLUSH write
while a flush runs, are given in the Orographic-GTT Interface, section 8.

With no fill the sweep takes 256 windows at one RMW every 4 cycles, 1,025
cycles from ``flush_start`` to the last write. Each window reads and rewrites
one set in the tag SRAMs of both halves, so the count is that of release 1.0.
A fill has priority over the flush, and each fill granted in a bank during its
sweep takes a whole RMW window and delays that bank by 4 cycles. A bank that
takes *f* fills a cycle therefore sweeps in about 1,025 / (1 - 4\ *f*) cycles.
Full load gives 0.02 walks a cycle, about 0.01 fills a cycle in each bank, and
about 1,070 cycles. Because the walker offers one fill at a time, a fill can
take at most every other RMW window of a bank, which bounds the sweep at about
2,050 cycles. The condition under which the limit on ``flush_cycles`` holds is
given in section 13.4.

A fill of X granted in the cycle of ``flush_start`` is written at *g*\ +4,
before the sweep's first read, because one RMW is in flight per bank, and the
sweep clears it in its half. No fill of X is granted after that cycle. A
fill of another context into one half during the sweep takes a whole RMW
window of the bank, so it never overlaps a sweep window on either half.

9. Reset clear and BIST
=======================

9.1 Reset clear
---------------

The reset clear runs after a core reset and at the end of BIST. The banks
clear the tag lines of both halves at once in 256 cycles (section 5.3), and
the directory-entry cache valid flops and the directory-base valid flops are
cleared. The directory bases are stored in the 64x28 SRAM with one valid flop
each, which a DIR_BASE write sets. Software rewrites the directory bases after
either event.

9.2 Memory BIST
---------------

A write of BIST_CTRL starts a March C- test on all 11 SRAMs through the muxes
in their wrappers. The sequence is as follows.

1. ``drain`` rises and ``accept_enable`` falls, which stops the client
   ports.
2. The controller waits until slices, banks, miss slots and walker are idle
   and no flush runs. It samples the idle signal through a register and only
   from the second drain cycle on, after the last request a client could
   hand over has reached its ingress FIFO.
3. The March C- elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
   down(r1,w0) and up(r0) run over addresses 0 to 255 on all macros in
   parallel. Wrappers of smaller macros take part only at addresses inside
   their depth. Each wrapper compares its read data one cycle after a read
   and holds a sticky fail flag. BIST active holds the unit gates of the
   banks and the walker open (section 2.1), so the test reaches every macro
   although the units are idle.
4. Three cycles after the last read the fail flags are captured into
   BIST_STATUS, and ``done`` rises together with a ``clear_start`` pulse. The
   pulse reruns the tag clear and clears the miss slots, the walk slots, the
   directory-entry cache and the directory-base valid flops.
5. ``busy`` and ``drain`` fall 260 cycles after the clear starts, after the
   tag clear has ended.

The March C- takes 10 operations at 256 addresses, 2,560 step cycles, so
``busy`` falls about 2,826 cycles after the block has become idle. On a block
that is already idle, the client ports stay closed for exactly 2,825 cycles:
two drain cycles that sample the idle signal, the 2,560 steps, three settle
cycles and the 260 cycles of the clear.

The drain lasts until every accepted request has been answered, so its length
grows with the memory's longest read latency *L*, counted in core cycles from
the first cycle of ``axi_arvalid`` to the cycle of ``axi_rvalid`` for the same
read. When the ports close, each client holds at most 14 requests that have not
been answered: 2 in its ingress FIFO, 8 in its request table and 4 in its miss
slots. The 16 clients hold at most 224. Each of them can miss, and each miss is
answered by one walk or by a merge. Walks of different pages overlap, up to
four at a time, but the misses of one faulting page are walked one after
another, because a miss that meets a walk of its page is parked behind it and,
when that walk faults, is scanned again and walks itself. The bound on the
drain therefore takes the 224 requests in series. The table gives the cycles
of one request served alone, counted from the RTL, from the answer that frees
its miss slot to its own answer, with a walk that reads both entries over AXI
and fills.

===================================================  ===========
Step                                                 Cycles
===================================================  ===========
Lookup, miss push and miss-slot write                8
Scan and walk start (section 7.1)                    6
Directory-entry read, from address to decode         *L* + 3
Page-entry read, from address to decode              *L* + 3
Fill request, wait for an RMW slot, fill             10
Response to the slice                                1
Total                                                2\ *L* + 31
===================================================  ===========

A hit, a merge, a fence fault or a walk that faults takes fewer cycles, and
requests served together overlap, which only shortens the drain. The
controller leaves the drain 4 cycles after the last answer, when it has seen
the block idle. The drain therefore ends at most 224 (2\ *L* + 31) + 4 core
cycles after it starts. A flush that runs when BIST starts ends within about
2,050 cycles (section 8), inside that bound. With the testbench memory's
longest latency of 80 cycles the bound is 42,788 core cycles, about 5,030
ring cycles.

10. Register ring and crossing
==============================

The ring node (``gtt_ring_node``) runs on ``ring_clk`` and forwards each
flit one ring cycle later. Its packet format and behaviour are given in the
Orographic-GTT Interface, section 7. The core-domain registers are in
``gtt_regs``, and the register map is in the Orographic-GTT Interface,
section 6.

A consumed access enters a two-entry request FIFO in the ring domain and
crosses by a four-phase handshake. The ring side loads ``cross_write``,
``cross_address`` and ``cross_write_data`` from the FIFO head into registers
at the edge that raises ``cross_request`` and holds them for the whole
handshake. The core side synchronizes the request in ``gtt_sync`` and then
copies the payload into held core registers, so that every decode and enable
it uses comes from core flops. This costs one core cycle per access. It then
performs the access, loads ``cross_read_data`` one cycle before it raises
``cross_ack``, and holds both until ``cross_request`` falls. The ring side
synchronizes ``cross_ack``, captures the read data, pops the FIFO, queues the
answer packet and drops ``cross_request``, and waits for ``cross_ack`` to
fall before the next access. Only one access is in the crossing or in its
answer at a time. After a ring reset the core side starts no new access while
a directory-base access it handed to the walker is still pending.

The crossing data buses are stable for at least two cycles of the capturing
clock before the synchronized flag that qualifies them. Each of them is therefore
constrained with a maximum datapath delay of one period of the capturing
clock instead of being left unconstrained. The flags and the reset
crossings pass through two-stage synchronizers only.

An access takes about 8 ring cycles from its last flit to the first flit of
its answer, with this node alone on the ring.

11. Memories
============

Each SRAM is behind a wrapper (``gtt_sram`` or ``gtt_regfile``) that adds
the BIST mux and a clock gate on its clock pin. Read data is valid in the
cycle after the read edge. The table lists the 11 macros, which are the same
as in release 1.0.

=====================  ======================  =====  =============  ==========  ======================
Use                    Macro                   Count  Size (um)      Area (um2)  Enabled for
=====================  ======================  =====  =============  ==========  ======================
Bank tags              ``fakeram_256x128``     4      16.72 x 84.00  5,617.9     Lookup and fill of its
                                                                                 half, flush, clear
Bank PTEs              ``fakeram_256x128``     4      16.72 x 84.00  5,617.9     Lookup and fill of its
                                                                                 half
Miss slots             ``fakeregfile_64x64``   1      8.36 x 28.00   234.1       Miss write, walk
Directory-entry cache  ``fakeram7_128x64``     1      16.72 x 21.60  361.2       Walk
Directory bases        ``fakeram7_64x28``      1      14.63 x 6.00   87.8        Walk, register
Total                                          11                    11,918.9
=====================  ======================  =====  =============  ==========  ======================

Each macro is found by its wrapper instance, which the table gives with the
macro's bit in BIST_STATUS. Storage unit *u* = 2\ *h* + *b* is half *h* of bank
*b* (section 1). The bits are those of release 1.0, in which storage unit *u*
was bank *u*.

=============================================  ============  ==============
Wrapper instance                               Storage unit  BIST fail bit
=============================================  ============  ==============
``g_bank[b].u_bank.g_half[h].u_tag_sram``      *u*           *u*
``g_bank[b].u_bank.g_half[h].u_pte_sram``      *u*           4 + *u*
``u_missq.u_regfile``                          none          8
``u_walker.u_dir.u_cache_sram``                none          9
``u_walker.u_dir.u_base_sram``                 none          10
=============================================  ============  ==============

Entries use the words as follows: a tag way 25 of 32 bits, a directory-entry
cache word 46 of 64 bits (context, VPN[27:16], table page), a miss slot 40 of
64 bits (VPN, context, ID) and a directory base 28 of 28 bits.

The project writes its own simulation model for each macro, because the
kit's models are missing, have other ports or OR their writes. The macros have
a typical timing view only, so their paths carry a 10% derate, and the
figures that rest on them are estimates.

12. Floorplan
=============

12.1 Outline
------------

The outline is a rectangle of 2:1 with the long edge south, sized for 53%
starting utilization from the standard-cell area of the netlist and the macro
area of section 11. Flops count at the size of their scan twins. The
two-bank revision was planned from about 10,700 um2 of standard cells after
scan and 11,919 um2 of macros, which at 53% need a core of about 42,700 um2,
or about 292 x 146 um. Its first netlist measured 10,929 um2, which gives a
core of 293.76 x 146.88 um on the placement grid. The outline was fixed at the
revision's RTL freeze (section 14.4) from the frozen netlist of 61,280 standard cells,
which starts at 53.0% in it, and the floorplan check holds the layout to it.
The 63,170 cells of release 2.2 start at 53.5% in the same outline.

The table gives the outline of both designs.

==========================  ====================  ====================
Item                        Release 1.0           Two banks
==========================  ====================  ====================
Core                        312.12 x 156.06 um    293.76 x 146.88 um
Core margin                 2.16 um               2.16 um
Die                         316.44 x 160.38 um    298.08 x 151.20 um
Standard cells at freeze    13,939 um2            10,930 um2
Macros                      11,919 um2            11,919 um2
Starting utilization        53.1%                 53.0%
==========================  ====================  ====================

12.2 Pins
---------

All client ports and the AXI4 port are on the south edge, in the memory hub's
pin order given in the Orographic-GTT Interface, section 2. The 1,676 south
pins are placed on M5 and M7 (the vertical signal layers above M3), which
across the planned 292 um offer about 6,080 M5 and 4,560 M7 tracks at their
48 and 64 nm pitches. Each client's 96 pins take about 16.7 um. The ring,
reset and test pins are on the west edge with ``ring_clk``, which clocks only
the ring node there. ``clk`` enters at the middle of the north edge.

12.3 Placement
--------------

The client slices stand in pin order along the south edge, each about 16.7 um
wide, with the walker's AXI logic at the east end. The arbiter and crossbar
row lies above the slices. Both arbiters sit together in the middle of that
row, below the point where ``clk`` enters, so the arbitration loop of section
3 reaches no farther than about 140 um each way (about 125 um with the four
arbiters of release 1.0). The registered grant drives each bank's crossbar,
an AND-OR tree that runs towards the bank input register below the bank's two
columns.

The four storage-unit columns lie along the north edge. Bank 0 takes the two
western columns and bank 1 the two eastern ones, with half 0 to the west of
half 1 in each bank. The table gives the columns from west to east.

======  ============  ====  ====  ==========================================
Column  Storage unit  Bank  Half  Tag and PTE wrappers under
======  ============  ====  ====  ==========================================
0       0             0     0     ``g_bank[0].u_bank.g_half[0]``
1       2             0     1     ``g_bank[0].u_bank.g_half[1]``
2       1             1     0     ``g_bank[1].u_bank.g_half[0]``
3       3             1     1     ``g_bank[1].u_bank.g_half[1]``
======  ============  ====  ====  ==========================================

Each column holds its tag SRAM mirrored so that its pins face east, a logic
channel of 22 um, and its PTE SRAM unmirrored with pins facing west. The
walker's three SRAMs sit at the east end above the AXI pins, with pins facing
west, and the ring node, registers, crossing and BIST controller at the west
end beside the ring pins. The macros keep a 2 um halo. The floorplan script
computes every macro origin from the outline and finds each macro by its
master and instance name. The table gives the orientations.

=================================================  ======  =========
Macro                                              Orient  Pins face
=================================================  ======  =========
Tag SRAM                                           MY      East
PTE SRAM                                           R0      West
Directory-entry cache, directory bases, miss-slot  R0      West
register file
=================================================  ======  =========

The bank row spans 230.76 um, four columns at a pitch of 58.44 um, and is
centred. In the planned 292 um core it leaves about 30 um at each end, for the
walker's SRAMs in the east and the ring zone in the west, and it puts the gap
between the two banks, between columns 1 and 2, at the middle of the north
edge, where ``clk`` enters. A placement region in the west zone holds the ring
node beside its pins, because in release 1.0 the placer otherwise pulled it and
the register file toward the walker at the east end, 260 um from the ring pins.

12.4 Power grid and routing layers
----------------------------------

Signals route on M1 to M7. M8 and M9 carry only power, from bumps on one
50 um array over the block, VDD and VSS alternating along each row and each
column. Because the bumps land on the block's own mesh, no upper grid lies
between them and the cells, and the whole IR limit applies to this grid. The
table gives the grid.

=====  ==========  ======================================  ==========  ===========
Layer  Direction   Use                                     Width (um)  Pitch (um)
=====  ==========  ======================================  ==========  ===========
M1     Along rows  Rails on every row                      0.018       0.54
M2     Along rows  Rails on every row                      0.018       0.54
M5     Vertical    Straps, over the bank SRAMs too (M4)    0.12        5.4
M5     Vertical    Straps over the walker and miss-queue   0.12        1.35
                   SRAMs
M6     Horizontal  Straps                                  0.288       5.4
M7     Vertical    Straps                                  0.544       10.8
M8     Horizontal  Mesh, VSS and VDD pairs 6 um apart      2.0         12.5
M9     Vertical    Mesh, VSS and VDD pairs 6 um apart      2.0         12.5
=====  ==========  ======================================  ==========  ===========

The pitch of each row gives the distance between two straps of one rail. On
M8 and M9 each pair has its VSS strap 3 um below or west of the pair's centre
line and its VDD strap 3 um above or east of it. The straps are 2.0 um wide,
the widest that the kit allows on M8. The bump array has six columns at
x = 36.54 + 50 i um and three rows at y = 38.10 + 50 j um, each on the centre
line of every fourth pair, so a bump of either rail stands over a strap of its
own rail on both layers. A bump is VDD where i + j is even and VSS where it is
odd, nine of each. The vias are limited to arrays of 7 by 7 cuts between M8
and M9 and of 10 by 7 cuts between M7 and M8, about 70,000 cuts in all. Such
an array has about 0.13 ohm, against 2 ohm for 10 um of a 2.0 um strap at the
0.4 ohm a square that the analysis takes for M7 to M9.

The static IR analysis takes each bump as a 16 um pad that meets the M9 strap
of its own rail 3 um from the bump's centre, and feeds that strap at four
points 4 um apart under the pad. The kit gives no resistance for M8 or M9, so
the grid's IR margin is not derived by hand and rests on that analysis.

The walker's two directory SRAMs and the miss-slot register file at the east
end are 8 to 17 um wide and draw up to three times the bank SRAMs' power for
their area, while the 5.4 um strap pitch gives each of their M4 supply pins
only one or two vias a rail. Their own M5 straps at a quarter of that pitch,
joined to M6, feed the pins at four times as many points. The worst drop
lies at these memories. On layout route-62k-a the sign-off reads 1.64%
(11.5 mV) on VDD at the directory-base SRAM (288.6, 42.9 um) and 1.15%
(8.0 mV) on VSS at the miss-slot register file (291.7, 63.7 um), against the
limit of 2.4% (run record-2.2).

12.5 Clock tree and hold
------------------------

The tree builder balances the register clocks, and every hold path it
leaves short is padded by hold repair. Three groups of paths would take most
of that padding, so the flow first moves their clocks, after the tree is
built and before repair. A clock pin moves up its own tree through buffers
only, never past a clock gate, so that every register keeps its gated clock.

* SRAMs. An SRAM input needs about 50 ps of hold at FF, and the SRAM's clock
  gate hung on the register tree one gate delay behind the registers that
  write it. Each SRAM's gate now takes its clock from the tree level that
  clocks the SRAM ahead of those registers by its worst input's hold need
  plus 10 ps, up to the setup slack of its inputs at SS. The read path out of
  the SRAM gains the same time.
* Port inputs. A minimum input delay of 0 at the mean clock arrival leaves an
  input path its port buffer alone against the flop's hold time, the 8 ps of
  uncertainty and the early and late derates of the unshared clock path,
  about 35 ps in all at FF. The port registers were found at the mean, not
  later. Their clock gates may move up the tree as far as keeps each port
  register within 25 ps of the mean at SS, inside the port skew window of
  58.8 ps, and no tree net takes more than eight moved pins. An output path
  has the same minimum delay of 0, so a register that launches one never
  moves, nor does a clock gate above such a register. An input register
  below such a gate (a slice gate, the walker's unit gate) moves by its own
  clock pin. One tree level is 25 to 45 ps at SS, so most input paths are
  padded by hold cells.
* Scan shift. Each chain is stitched again in the order of the clock tree:
  the flops of one leaf net together, the leaves in depth-first order of the
  tree, siblings from the latest arrival to the earliest. Most hops then
  share their clock path down to the leaf.

A moved pin can take the last load off a tree buffer, and such a buffer
would still load its parent net and switch with the clock. The flow removes
every tree buffer left without loads after the moves.

Hold repair keeps 3 ps in hand, from the measured gap between the flow's
extraction and the sign-off's (about 2 ps), and may use the kit's hold cells
(``HB1xp67`` to ``HB4xp67``), which the rest of the flow does not. It runs
after the tree and on the routed layout, not on the global routes, whose
estimate puts the clock tree 27 to 53 ps later than the extraction does. The
flow counts the hold cells of the routed layout by the endpoint they pad
(``reports/hold_buffers.txt``) and traces those of the port classes to their
registers (``reports/hold_trace.txt``).

13. Budgets
===========

13.1 Stage timing
-----------------

The table gives the timing budget of a stage at SS. Flop figures are for LVT
cells at moderate load, and the SRAM clock-to-output is the typical view's
218 ps plus the 10% derate.

======================================================  =========
Item                                                    Value
======================================================  =========
Period                                                  1,176 ps
Setup uncertainty                                       30 ps
Available                                               1,146 ps
Flop clock to output                                    75 ps
Flop setup                                              25 ps
Logic and wire, flop to flop, after 5% OCV              996 ps
Design target, flop to flop (about 25 gate levels)      900 ps
SRAM clock to output (218 ps + 10%)                     240 ps
SRAM address and enable setup (50 ps + 10%)             55 ps
SRAM output to result register (E4 to E5), after OCV    839 ps
Bank input register to SRAM (E3 to E4), after OCV       968 ps
Client input to first flop or gate enable, after OCV    496 ps
Client output flop to pin, after OCV                    449 ps
AXI input to first flop, after OCV                      668 ps
AXI output flop to pin, after OCV                       620 ps
Ring input to first flop, after OCV                     5,662 ps
Arbitration loop, E1 to E2 (estimate)                   800 ps
======================================================  =========

Each line after OCV is the available time less the launch and capture terms,
divided by 1.05. The port delays are those of the Orographic-GTT Interface,
section 1. Input ports go straight to a flop or a clock-gate enable,
and outputs come straight from a flop, apart from the AND with the
synchronized reset on the ready and ``axi_arvalid`` outputs. LVT is the main
flavour, and SLVT is held to 25% of cells. SRAM hold at FF is met by clocking
each SRAM ahead of the registers that write it (section 12.5).

The arbitration loop is estimated for the reach of about 125 um in release
1.0. With the two arbiters of the revision the loop reaches about 140 um
(section 12.3), and the placement timing of the revision's floorplan must
show that it still closes at SS.

13.2 Load definitions
---------------------

Power, IR and the throughput figure use the loads defined in the table
below. Each load starts after the reset clear, with the fences and
directory bases written.

===============  ==============================================================
Load             Definition
===============  ==============================================================
Full load        All 16 clients issue every cycle, spread evenly over the four
                 storage units, with 1% of lookups missing. AXI reads take 32
                 to 80 cycles
Idle             No client request, no ring access, no AXI read. Clocks run
Display only     Clients 14 and 15 each issue one request every 6 cycles,
                 client 14 through a linear surface and client 15 through an
                 X-tiled one. The other clients are idle
===============  ==============================================================

The display rate comes from display bandwidth. Two panels of 7680 x 4320 at
60 Hz and 4 bytes a pixel read 8.0 GB/s each, which at one 64-byte line a
request is 124 million requests a second, or 0.15 a cycle at 850 MHz. Each
display client therefore issues one request every 6 cycles. At one request a
cycle the two displays alone would take the whole capacity of the two banks
(half of the four in release 1.0), and the ratio could not reach 30%.

13.3 Power and IR
-----------------

The table gives the power and IR limits.

==================================================  ==============================
Quantity                                            Limit
==================================================  ==============================
Standard-cell power, idle                           At most 15% of full load
Standard-cell power, display only                   At most 30% of full load
Flops behind clock gates                            At least 90%
SRAMs enabled, idle                                 None
SRAMs enabled, display only                         Addressed banks, and on a miss
                                                    the miss slots and walker
Static IR drop per rail at 1.25 x full load         Under 3%
Static IR drop per rail at full load                2.4% (16.8 mV at 0.70 V)
==================================================  ==============================

Macro power for IR is taken with all macros accessed in each cycle, which
bounds full load from above: 4.0 mW for each 256x128, 1.5 mW for the 128x64,
2.0 mW for the 64x64 and 0.8 mW for the 64x28, 36.3 mW in all. A disabled
macro takes 0.05 mW. Standard-cell power comes from the activity of the
routed netlist in the matching run.

13.3.1 Clock power by branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-split`` splits the clock power of release 1.0 (layout
route-82k-e8) by branch of its routed clock tree. It reads the design,
parasitics and activity windows of random start 1 as the activity check of
section 14.3 does. Each clock is followed from its port through buffers and
clock gates to the flop and macro clock pins. A sink belongs to its unit. A
buffer or gate belongs to the unit of all the sinks below it, or to the trunk
when these lie in more than one unit. In this layout the ingress gates of
each slice hang below its slice gate, so the trunk reaches the slices only at
their 16 slice gates. The register side is ``u_regs`` with the synchronizer
of the ring reset into the core domain, and the ring node branch is the whole
``ring_clk`` tree.

The buffers and gates make up the clock group of the power report, and their
branches add up to it in every window (2.185 mW idle, 3.003 mW display and
9.756 mW at full load, the figures of the activity check). The power of a
buffer or gate includes the switching of the net that it drives, so the wire
and pin capacitance of the tree is counted there. The internal power of the
flops' clock pins belongs to the sequential group and is given beside it.
sta reports power by instance, so a second pass holds every other pin of each
flop at its duty without toggles and takes the power that is left as the
clock pin's. In the idle window this is all of the flops' internal power
(0.441 mW), as it must be with the data quiet. The macros' clock pins carry
the whole access energy of the kit's SRAM views, which belongs to the macro
group, so they are left out.

The table gives the split in mW, with the buffers and gates (cells) and the
flops' clock pins (pins) of each branch apart.

================  =======  =====  ======  =====  =====  =======  =======  =========  =========
Branch            Buffers  Gates  Flops   Idle   Idle   Display  Display  Full load  Full load
                                          cells  pins   cells    pins     cells      pins
================  =======  =====  ======  =====  =====  =======  =======  =========  =========
Root and trunk    138      0      0       0.999  0      0.999    0        0.999      0
Client slices     2,116    1,472  10,048  0.026  0.000  0.634    0.126    5.960      1.675
Banks (4)         534      348    2,420   0.613  0.026  0.812    0.134    2.063      0.859
Miss queue        315      227    1,581   0.004  0.003  0.011    0.005    0.086      0.027
Walker            142      88     894     0.354  0.355  0.357    0.356    0.378      0.368
Register side     344      76     2,102   0.162  0.032  0.162    0.032    0.242      0.098
Ring node         70       52     332     0.020  0.004  0.020    0.004    0.020      0.004
BIST, core reset  10       6      49      0.008  0.021  0.008    0.021    0.008      0.021
Total             3,669    2,269  17,426  2.185  0.441  3.003    0.679    9.756      3.051
================  =======  =====  ======  =====  =====  =======  =======  =========  =========

In the idle window the clock runs in the trunk (1.00 mW in 138 buffers), the
walker (0.71 mW), the banks (0.64 mW, 0.14 to 0.18 mW each) and the register
side (0.19 mW). Half of the walker's share is the clock pins of 333 flops on
the free clock, among them the 128 valid flops of the directory-entry cache,
the 64 directory-base valid flops and the 64 flags of parked misses. These
take the synchronous reset, so synthesis infers no gate for them (section
2.1). The banks' share is mostly their tree up to the clock pins of their 87
leaf gates each. Behind their closed gates the slices and the miss queue take
0.03 and 0.01 mW.

The split is projected to two banks branch by branch. The part of a window
that the idle window also holds is scaled by the size of its branch, and the
part above it by the load that the branch carries with two banks. The table
gives the factors.

======  =====  ==============================  ================================================
Factor  Value  Scales                          Source
======  =====  ==============================  ================================================
b       0.5    Banks, and at full load also    Two banks of four, each lookup pipeline as in
               their load                      release 1.0 (Orographic-GTT Architecture Plan,
                                               section 12.1)
s       0.975  Client slices                   9,792 of 10,048 slice flops, from
                                               ``make unit-cells`` on the two-bank RTL
g       0.5    At full load, the load below    Two hits a cycle instead of four
               the slices' leaf gates, of the  (Orographic-GTT Architecture Plan, section 12.4)
               miss queue and walker, and the
               combinational logic
c       0.708  Combinational leakage           About 58,000 of 81,955 cells (Orographic-GTT
                                               Architecture Plan, section 12.4)
======  =====  ==============================  ================================================

The other branches are unchanged, and so is the load of the display window,
which sends the same requests to two banks instead of four. The table gives
the projection in mW.

================  ========  ========  ========  ========  =========  =========
Part              Idle      Idle      Display   Display   Full load  Full load
                  1.0       two       1.0       two       1.0        two
================  ========  ========  ========  ========  =========  =========
Root and trunk    0.999     0.999     0.999     0.999     0.999      0.999
Client slices     0.026     0.025     0.761     0.741     7.634      6.267
Banks             0.638     0.319     0.946     0.611     2.922      1.461
Miss queue        0.007     0.007     0.017     0.017     0.113      0.060
Walker            0.710     0.710     0.713     0.713     0.746      0.730
Register side     0.194     0.194     0.194     0.194     0.340      0.340
Ring node, BIST   0.053     0.053     0.053     0.053     0.053      0.053
Flops, data       0.051     0.047     0.117     0.112     1.528      0.829
Combinational     0.094     0.067     0.565     0.539     9.337      4.684
Standard cells    2.771     2.420     4.365     3.979     23.672     15.424
Share of full     11.7%     15.7%     18.4%     25.8%     100%       100%
================  ========  ========  ========  ========  =========  =========

Branch rows hold the cells and clock pins, and the flops row holds the rest
of the flops' power. With two banks the idle ratio becomes 15.7% against the
limit of 15%, and the display ratio 25.8% against 30%. Scaled by their flops
(1,492 of 2,420 bank and arbiter flops, 0.617) instead of their count, the
banks would raise idle to 16.2%.

A unit gate above the leaf gates of a unit stops everything below it that
toggles in the idle window. Each bank's arbiter and grant register and the
synchronizers of the crossing stay ahead of the gates, and so does any buffer
that also feeds them. The table gives what each gate stops at two-bank scale,
added in order of size, against the need of about 0.5 mW (Orographic-GTT
Architecture Plan, section 12.3).

==============  ========  =======  ==========
Unit gate       Stops     Idle     Idle ratio
==============  ========  =======  ==========
None                      2.420    15.7%
Walker          0.710     1.710    11.1%
Both banks      0.318     1.392    9.0%
Register side   0.163     1.228    8.0%
Miss queue      0.007     1.222    7.9%
==============  ========  =======  ==========

The walker's gate alone stops more than the 0.5 mW needed, and the bank and
register gates stop 0.48 mW more, which is the margin for the tree that the
tree builder adds below each new gate. The split therefore calls for unit
gates on the walker, the banks and the register side. A unit gate on the miss
queue stops almost nothing in idle, because the queue gate already stops its
branch. The trunk stays on in every case. Its buffers also reach the leaf
gates of these units, and if the new gates took their units' inputs off it,
it would shed up to a further 0.64 mW, shared out by the inputs that each
unit hangs on it. In the display window the walker and register gates stop
about as much as in idle, and the bank gates less, because the display
requests open them. These figures are projections from the tree of release
1.0, and the ratios are measured on the revision's first layout with a clock
tree.

13.4 Figures
------------

The testbench prints three figures, as the table gives them.

==========================  ========  =====================================================
Figure                      Limit     Measurement
==========================  ========  =====================================================
``grant_pct``               >= 95     Run ``workload``. PERF_GRANTS / (2 x PERF_CYCLES),
                                      the grants of both banks over their bank cycles,
                                      over a window of at least 2,500 cycles in steady
                                      state at full load and 1% misses, in percent
                                      rounded down. The counters are started and read
                                      over the ring
``hit_latency_cycles``      <= 8      Run ``latency``. Edges from E0 to the edge at which
                                      the response is sampled, for a hit that is alone in
                                      the block, on clients 0 and 15 into each half of
                                      each bank. Every probe must give the same count,
                                      and the largest is printed
``flush_cycles``            <= 1,500  Run ``flush``. Core cycles from the first flit of
                                      the FLUSH write to the answer of the first FLUSH
                                      read that shows BUSY clear, with reads of FLUSH sent
                                      back to back. Two flushes are measured under hit
                                      traffic from all clients, one with ``axi_arready``
                                      held low throughout and one with walks and fills of
                                      the context across the sweep. The larger is printed
==========================  ========  =====================================================

``grant_pct`` is the share of bank cycles in which a bank granted a
requester, measured by the counters of the Orographic-GTT Interface, section
6.6. PERF_GRANTS sums the grants of the two banks, so each core cycle counts
as two bank cycles. The workload run also prints, as a note, the responses
per cycle at the ports divided by the number of banks, which is a lower bound
on the same share, because retries and fills take bank cycles that produce no
response.
Each fill takes two bank cycles and grants in only one of them, so at 1%
misses about 1% of bank cycles cannot grant. The workload makes no request
that faults on its fence and no flush.

In the workload each request of a client first draws one of the four storage
units (VPN[1:0]) with equal chance, and then a page of its working set in that
unit. One request in a hundred takes a new page of the drawn unit instead,
which misses and joins the working set once it is answered. Before the streams
start, every context walks one page in each of the 16 directory entries that
its new pages can fall in, so a miss in the window reads its page entry alone.
Each bank therefore takes half of the requests, a quarter of all requests in
each of its halves. In release 1.0 each storage unit was a bank of its own,
and the same stimulus gave each of the four banks a quarter of the requests.

The rest of this section gives the measurements of release 1.0, with four
banks. The two-bank figures are taken with the same runs and seeds. Over
seeds 1 to 30 a release 1.0 window held 78 to 116 walks, no eviction and no
directory-entry miss.
An earlier stimulus, in which a client drew a page first and placed new pages
in its sparest bank, left the bank shares between 23.5% and 26.2% at the
window start and missed the directory-entry cache on 6 to 14 walks a window.
It was not the full load of section 13.2, and it read 94 on seed 2.

The table gives the bank cycles of release 1.0 without a grant by cause, as
a share of all bank cycles in the window over seeds 1 to 10
(``make grant-seeds``).

================================================  ======  ================
Cause                                             Mean    Range
================================================  ======  ================
No waiting request for the bank in any slice      1.34%   0.37% to 2.30%
Fill write slot                                   1.00%   0.91% to 1.11%
Entry for the bank blocked for a retry            0.04%   0 to 0.20%
``miss_hold``, clear or flush, other              0       0
================================================  ======  ================

The fill share follows the miss rate, because each fill takes two bank cycles
and grants in one. The loss with no waiting request comes from the random bank
of each request. In release 1.0 one bank could be asked for more than its
quarter over a stretch of the window (up to 26.3% over a whole window in seeds
1 to 30). Its backlog then took all eight entries of each slice's request
table, and the other three banks found no request waiting. The arbitration
model of the Orographic-GTT protocol models, section 7, gives a mean of 97.18%
for this load at four banks.

The table gives the ``grant_pct`` of release 1.0 over two sets of seeds.

============  =====  ======  =======  ============
Seeds         Mean   Lowest  Highest  Seeds at 95
============  =====  ======  =======  ============
1 to 10       97.2   96      98       0
11 to 30      97.15  95      98       1
============  =====  ======  =======  ============

No seed of release 1.0 read below the limit, but the lowest window read
exactly 95, so the margin on a single window was small. The request table
stays at eight entries. A ten-entry table was measured on release 1.0 at a
mean of 97.3 (95 to 98) over 60 seeds with the earlier stimulus. It left the
lowest window at 95 and would add about 2,000 flops.

``flush_cycles`` is an upper bound on the flush time, because it also holds
the ring transit, the crossing and the polling interval. With this node alone
on the testbench ring these add up to about 25 ring cycles, about 220 core
cycles. The limit therefore holds while the sweep of section 8 ends within
about 1,280 cycles, that is while fills into any one bank stay below about
0.05 a cycle during the flush.

13.5 Figures from the first synthesis
-------------------------------------

The first trial synthesis of the whole block of release 1.0, before the
clock-gating rework of section 2.1, gave 97,066 cells with 11.6% of the flops
behind clock gates. The table gives the figures of release 1.0's whole-block
synthesis after the clock-gating rework, at the slow corner before scan
insertion.

===============================================  ==============
Figure                                           Release 1.0
===============================================  ==============
Cells                                            81,556
Flops                                            17,361
Flops behind inferred clock gates                14,134
Flops behind the RTL's own gates in the banks    248
Flops behind the fence registers' own gates      1,888
Flops behind clock gates, in all                 93.7%
Area, including the macros of section 11         24,250 um2
===============================================  ==============

The frozen RTL of release 1.0 gives 81,944 standard cells and 17,426 flops
in the whole-block synthesis. The frozen RTL of the two-bank revision gives
61,280 standard cells and 15,516 flops, 99.6% of them behind clock gates (``cell-check`` on
the routed netlist). Cells by unit are counted by a second synthesis that
keeps each unit as a module of its own (``make unit-cells``). Logic is not
optimized across unit boundaries there, so that run gives 84,607 cells for
release 1.0 (3.2% above the whole-block synthesis) and 65,082 for the
revision (6.2% above), with the same flops. Most of the difference is
inverters and two-input gates at the boundaries. The table gives the cells
by unit of both frozen designs, and in its last column the trial of release
1.0's RTL with ``NUM_BANKS`` = 2, in which the capacity and the macro count
fell with the bank count. The arbiters are counted apart from the banks that
contain them, and the top level holds the reset synchronizers and the glue
between units.

=================  ===========  ========  ========  ==========  ==========  ==========
Unit               Instances    Cells     Cells     Registers   Registers   Trial with
                   (1.0, two)   1.0       two       1.0         two         two banks
=================  ===========  ========  ========  ==========  ==========  ==========
Client slices      16, 16       57,554    42,931    10,048      9,792       42,407
Banks              4, 2         10,906    8,009     2,272       1,418       5,438
Arbiters           4, 2         1,060     507       148         74          515
Miss queue         1, 1         3,433     2,222     1,581       856         1,807
Page walker        1, 1         5,173     4,992     894         893         4,498
Registers          1, 1         5,270     5,267     2,100       2,100       5,236
Ring node          1, 1         790       814       328         328         802
Memory BIST        1, 1         201       203       47          47          190
Top level          1, 1         220       137       8           8           135
Total                           84,607    65,082    17,426      15,516      61,028
=================  ===========  ========  ========  ==========  ==========  ==========

The slices lose a quarter of their cells with two banks, because each slice
builds its grant, lookup and result paths once a bank, while their request
tables keep their flops. The two banks keep 62% of the bank flops of four,
because each holds the pipeline state of two halves, and the miss queue
halves with its FIFOs. The revision's whole-block count is 3,300 cells above
the plan's 58,000, and 4,200 above the trial, which had half the
translations.

In that trial the whole-block synthesis gave 57,118 cells, 15,128 flops and
15,486 um2, with four SRAM macros fewer and half the translations. The copy of
the RTL had ``BANK_W``, ``TAG_W``, ``MISS_SLOT_W``, ``MACROS`` and the tag
word layout follow the bank count, and it was synthesized but not simulated.
Halving only the banks and arbiters of the table would predict about 78,600
cells, because that misses the per-bank paths inside the client slices.

13.6 Figures of the two-bank revision
-------------------------------------

The table sets the figures planned for the two-bank revision, and those
measured on its first layout (route-61k-b) and in its first full pass
(pass-61k-b) and on the release layout of release 2.0 (route-61k-f, runs
record-61k-f and release-2.0), beside those of release 1.0. The cells and
flops were planned from the trial of section 13.5 with the capacity and the
macros restored.

=============================  ==================  ==================  ==================  ==================
Item                           Release 1.0         Two banks, planned  First pass          Release 2.0
=============================  ==================  ==================  ==================  ==================
Standard cells                 81,944              about 58,000        61,280              61,280
Flops                          17,426              about 15,100        15,516              15,516
Peak hits a cycle              4                   2                   2                   2
Hit latency                    7 cycles            7 cycles            7 cycles            7 cycles
``grant_pct``, seeds 1 to 10   96 to 98            at least 95         96 to 99            96 to 99
Flush, bench figure            1,191 cycles        1,500 cycles at     1,190 cycles        1,190 cycles
                                                   most
Core                           312.12 x 156.06 um  about 292 x 146 um  293.76 x 146.88 um  293.76 x 146.88 um
Idle and display ratios        11.7%, 18.4%        at most 15% and     3.6%, 18.7%         3.5%, 19.0%
                                                   30%
=============================  ==================  ==================  ==================  ==================

The cells exceed the plan by 3,300, because the trial had half the
translations and its banks held one storage unit each. Section 13.7 corrects
the plan to the measured size. The idle ratio lies
far below the projection of section 13.3.1, because the unit gates of
section 2.1 stop the banks, the walker and the register side while idle, and
the tree built for the gated units hangs fewer buffers on the free trunk.

13.7 Planned size
-----------------

The planned size of the block is corrected to the measured size of the
frozen two-bank netlist. Cells are counted as the sign-off counts them, as
standard cells of the synthesized netlist without the 11 macros of section
11. The earlier count of 61,291 took the macros in. The walker of release
2.2 adds 198 flops (the parked misses' walk slots, the woken flags and their
pointer, section 7.1) and the logic that selects the woken misses, 1,890
cells in all. The table gives the requirements' estimate, the plans and the
measured counts.

=====================================  ============  ==============================================
Size                                   Cells         Source
=====================================  ============  ==============================================
Estimate of the requirements           about 50,000
Plan for two banks before the freeze   about 58,000  Trial of section 13.5, capacity restored
Plan, corrected                        63,200        Netlist of release 2.2, rounded up to the next
                                                     hundred
Measured at the freeze                 61,280        Whole-block synthesis of the frozen RTL
Measured, release 2.2                  63,170        Whole-block synthesis of the RTL of release
                                                     2.2 (run record-2.2)
Measured, release 2.2, buffers and     62,998        The same netlist without its buffers and tie
ties aside                                           cells
Ceiling of the limits                  100,000
=====================================  ============  ==============================================

The sizing parameter is ``NUM_BANKS``, and two banks is its lowest accepted
value, because capacity and the 11 macros are held. The cells by unit of
section 13.5 show where the size lies. The sixteen client slices take 42,931
of the 65,082 cells of the unit-kept synthesis, about 2,680 a slice. Each
slice keeps 612 flops for its request table, fence and detiler, which the
requirements give every client and which do not scale with the banks. The
two banks, their arbiters, the miss queue and the walker take 15,730 cells,
and the registers, the ring node and BIST 6,284. No unit is padded, and
reaching the estimate would need a cut in what every client slice holds.

The budgets hold at the measured size. The outline of section 12.1 was
fixed from the frozen netlist, and the timing, power and IR figures of the
revision were measured on its layout. The combinational leakage factor of
section 13.3.1 (0.708) is a projection made before the freeze, from the
plan's 58,000 cells.

14. Verification
================

14.1 Testbench runs
-------------------

The self-checking testbench drives all clients, the AXI memory and the ring,
and checks each response against a reference model. The reference model
takes the bank, half, set and tag of a page from the functions of
``gtt_pkg``. Runs that spread their pages place them by storage unit
(VPN[1:0]), so that both halves of both banks are used. The table lists the
runs.

===============  ==============================================================
Run              Traffic and checks
===============  ==============================================================
``workload``     Full load. Prints ``grant_pct`` and gives activity for power
``latency``      Uncontended hits on clients 0 and 15 into each storage unit,
                 each raising ``cl_rsp_valid`` for one cycle. Prints
                 ``hit_latency_cycles``
``flush``        Flushes under hit traffic with walks and fills of the
                 context across the sweep, one with ``axi_arready`` held low
                 throughout, a FLUSH write while a flush runs, the flush
                 against a granted fill in each half of bank 0, and fills of
                 another context in both halves of bank 1 during the sweep.
                 Prints ``flush_cycles``
``reset_core``   Core reset alone in mid-traffic, with reads outstanding and a
                 read address waiting, and an access in the first cycle after
                 the reset ends. Then a core reset of an idle block, after
                 which pages that were valid before it must miss
``reset_ring``   Ring reset alone in mid-packet and mid-crossing, and an access
                 in the first cycle after the reset ends
``fences``       X and Y detiling at every legal pitch, bounds, and a fence
                 rewritten under traffic
``faults``       Each fault code, repeated faults, and no merge from a fault.
                 Ends with the fault turns case
``ring``         Back-to-back writes, a read between other nodes' packets,
                 packets passed on unconsumed, all registers and reset values.
                 STATUS polled during the tag clear after a second reset
``bist``         BIST started in mid-traffic, then again on the idle block,
                 where the ports must stay closed for 2,825 cycles. A failing
                 macro is shown by the BIST check of section 14.3
``idle``         Idle load, gives activity and counts SRAM enables. Then
                 single events into the idle block
``display``      Display-only load, gives activity and counts SRAM enables
``miss_stress``  Cold start of all clients on new pages, two clients missing
                 on one page with AXI reads counted, all four miss slots of a
                 client busy, and misses of other contexts during a flush.
                 Also one client streaming hits into one bank, which must
                 give at least 475 responses in 500 cycles, and each client
                 alone with hits and fence faults mixed at random beside held
                 and BLOCKED misses. Ends with a fence fault made to wait as
                 a DONE entry in every table entry of every client
``fault_turns``  The fault turns case alone: four clients requesting one
                 faulting page beside the walks of twelve others. Prints the
                 answers to each client, the worst turn count and the worst
                 wait
===============  ==============================================================

Every run checks that a response raises ``cl_rsp_valid`` for one cycle. A
response ID seen in two successive cycles fails, and at the end of each run
the requests accepted from every client must equal its responses, the
requests lost in a core reset and those still open. The ``latency`` run also
counts the valid cycles of each probe, which must be exactly one, and
compares the valid cycles at each port with the requests accepted there.

The testbench takes the core period from ``+period_ns``, which the build
sets from the design description, and a run without it fails. The ring clock
runs at 10 ns, asynchronous to the core clock. The fill cases of the
``flush`` run need the first flit of a FLUSH write at one phase of the core
clock, and for them the testbench stretches the ring clock's low phases by
at most 90 ps each until a rising edge falls 0.265 of a core period after a
core edge. The ring clock then runs at 10 ns again. Each run's watchdog is a
budget of core cycles plus a budget of ring cycles counted at the run's
period. Every bounded check prints its smallest margin as a ``MARGIN`` line.
``make bench-seeds`` runs every test at random starts 1 to 10 in both
simulators at core periods of 1.176, 1.000 and 1.053 ns, and tables the
passes and the smallest margin of each check. Its short form,
``make bench-seeds-short``, runs starts 1 and 2 in the project's simulator
at the three periods in CI.

After its idle window the ``idle`` run sends the events of the table below,
each after the ports have been silent for 40 cycles, so that every unit has
been idle for at least 20 cycles when the event arrives.

===========================  ==================================================
Event                        Effect checked
===========================  ==================================================
Miss in each storage unit    Walked and answered, with one page-entry read
Hit in each storage unit     Answered in 7 cycles without a page-entry read
Fence writes of client 3     Each of the base, limit and control writes is
                             taken at once and answered within 30 ring cycles
                             of its first flit. The control reads back, and
                             tiled requests inside and just outside the new
                             bounds translate and fault
FLUSH of that context        BUSY is read, the flush takes at least the
                             1,025 cycles of the sweep, and each page then
                             misses and returns its new frame
DIR_BASE write of context 5  Answered and read back valid, and the next walk
                             reads the directory under the new base
===========================  ==================================================

The ``ring`` run resets both domains a second time after its start. A host
then polls STATUS as the Orographic-GTT Interface, section 7.3, allows, with
its first flit on the ring in the third ring cycle after ``ring_rst_n``
rises. Every STATUS read of the run is judged against the end of the tag
clear, which the testbench takes as the cycle in which the client ports
open, with one cycle allowed either way. A read is placed between the
arrival of the last flit of its access at the node and the departure of the
first flit of the answer. The run starts no flush and no BIST, so
FLUSH_BUSY, BIST_BUSY and the reserved bits must read 0 throughout. The
other bits are judged as the table below gives.

=============================  ===============================================
Read                           STATUS
=============================  ===============================================
Wholly inside the tag clear    0x00000008
Across the end of the clear    INIT_DONE either value
Wholly after the clear         INIT_DONE set
=============================  ===============================================

WALKER_IDLE is free after the clear, but must be set in any read that ends
before the first request is accepted. The host's first read must fall wholly
inside the clear, and the run prints its distance from the end as
``MARGIN ring_status_clear`` in core cycles. The figure was 118 at a core
period of 1.176 ns, 101 at 1.053 ns and 94 at 1.000 ns, because the clear is
counted in core cycles and the host in ring cycles.

The ``reset_core`` run ends with a core reset of an idle block, held for 100
cycles. A page of each storage unit is in the banks before the reset and is
mapped to a new frame under it. After the directory bases are written again,
each page must miss, read its page entry and return the new frame.

The RTL carries assertions that every run checks, among them a bank result
only for an INFLIGHT entry, no push into a busy miss slot, no overflow of a
miss FIFO, one RMW in flight per bank and one walker response at a time. The
walker also asserts that a bank pulses ``fill_done`` only while the walker's
fill waits for that bank. On a copy of the walker that withdraws a granted
fill at the flush, the fault of the Orographic-GTT protocol models, section 5,
this assertion fires in the ``flush`` run.
The testbench drives the block's inputs from its own flops or at the falling
edge, because an input that changes at the rising edge races the gated clocks
in simulation.

In the ``flush`` run's second flush of context 5, under walks and fills of
that context, client 3 also sends misses of context 4, three at each of four
points of the sweep, and the first nine must be answered while the flush
runs. The testbench keeps two reads of FLUSH in flight and finds the core
cycle in which the block sampled each of them from the ring and core edges
that it sees (Orographic-GTT Interface, section 7). A read raises
``cross_request`` on the ring edge after its fourth flit, or, when it waits
behind another read, on the edge at which the master takes the last flit of
that read's answer. The core loads the read value three core edges after the
first core edge that follows, and a core edge within 10 ps of the ring edge
is counted both ways. A miss answered no later than the last sample showing
BUSY passes. One answered between that sample and the first showing idle,
about 68 cycles later, is undecided and fails, as does one answered after it.
The misses wait behind their own client's hit stream, because every client
streams hits with 24 outstanding and a bank grants clients in two of every
four cycles during the sweep (section 5.2). A miss can also wait for a miss
of the flushed context in its miss slot (section 6), and the walker then
serves it at once. The check's margin therefore depends on the random draw,
and the two simulators order the testbench's calls of its one random
generator differently. In run bench-seeds-c, over random starts 1 to 10 in
both simulators at 1.176, 1.000 and 1.053 ns, its smallest margin ran from
-43 to 37 cycles by simulator and period, and 4 of the 60 runs failed. In
each of the four, miss 6, sent 426 to 450 cycles into the flush, waited
behind its client's stream and then behind a walk of the flushed context in
its miss slot, and was answered in the last 28 cycles of the flush or at its
end, after the last sample showing BUSY. They are listed misses, traced in
run bench-trace-c.

The same run bounds a walk of a new page sent 300 cycles after the streams
begin. The request waits in its client behind older lookups of the client's
own stream, which no rule bounds, so the 250 cycles of the bound are counted
from the walk's first read at the AXI port to the answer. Its margin ran
from 106 to 205 cycles in both simulators in run flush-seeds-b.

The ``flush`` run ends with the flush against a granted fill of the
Orographic-GTT protocol models, section 5, in bank 0. Client 0 misses on page
P of context 0, whose page entry is then remapped to a new frame, and a FLUSH
of context 0 is written. The memory holds the page-entry data of the walk and
releases it a chosen number of cycles after the first flit of the FLUSH
write, which is sent at one phase of the core clock so that the count to
``flush_start`` does not move. The testbench checks that each held read
returns its data at the ports in the cycle that its release gives. Client 0
requests P again as soon as the response arrives. P lies in the upper half of
the sets, which the sweep reaches more than 500 cycles after ``flush_start``,
so that this request hits exactly when the fill of P was written.

The last offset at which the fill of P is still written is found by
bisection with P in half 0. Seven cases then place ``flush_start`` from two
cycles before to four cycles after the fill grant, once with P in half 0 and
once in half 1, so that the cases one cycle before and at the grant find the
same boundary again in each half. The whole search is made twice, once for
client 0 alone and once with client 1 missing on page Q of context 4. Q is P
with VPN[1] inverted, so it has P's set and tag in the other half of the
bank, and its data is released two cycles after that of P. The table gives
the outcome that each case must show, with the distance counted from the
fill grant to ``flush_start``.

==============  ============  ================================================
Distance        Fill of P     Response of P, counted from its data
==============  ============  ================================================
-2 and -1       None          Sooner than that of a walk that fills
0 to +4         Written       As late as that of a walk that fills
==============  ============  ================================================

In every case the miss must return the frame read before the remap, and
every request of the case must be answered exactly once. Q must not be
answered before its own fill. Its response therefore comes no sooner after
its data than that of a walk that fills, and, when P was filled, at least six
cycles after the response of P, because the fill of Q is offered only after
the ``fill_done`` of P and a ``fill_done`` comes five cycles after its grant.
After the flush Q must hit, with its own frame and no memory read. The flush
must complete, and requests for P accepted after it must return the new
frame.

The ``flush`` run then flushes context 0 twice more against fills of
context 4 in both halves of bank 1, in sets 32, 72, 112 and 152, the first
fill in half 0 on one flush and in half 1 on the other. The page-entry data
of fill *k* in set *s* is released 4\ *s* + 5\ *k* cycles after the offset at
which a fill grant met ``flush_start``, because the sweep takes four cycles a
set and each earlier fill delays it by one window. The four fills therefore
meet the sweep's window of their own set, each at another of its four
cycles. Each fill must be
answered while the flush runs and must hit after it. Misses of context 0 in
both halves, sent once the FLUSH write is answered, must be answered and
must miss again after the flush.

The ``miss_stress`` run ends with a fence fault that waits as a DONE entry
in each of the eight table entries of each client. The client runs alone,
with one miss held at the memory in every storage unit. Each round adds one
more miss BLOCKED behind them, so that round *k* (0 to 5) holds entries 0 to
*k*\ -1. Two hits A and B are sent back to back, followed by two fence
faults G and F. G is sent so that it is DONE in the cycle in which the result
of B arrives. B then becomes DONE instead of bypassing, and F, allocated in
that cycle, waits one cycle behind B, the older entry. Each round runs the
case with and without A, which places the requests as the table below
shows. The testbench does not reach inside the block, so the entry of F
follows from the lowest-FREE allocation of section 4.4.

==============  ==========  ==========  ==========  ====================
Case            A           B           G           F waits in
==============  ==========  ==========  ==========  ====================
With A          *k*         *k* + 1     *k* + 2     *k*, freed by A
Without A       None        *k*         *k* + 1     *k* + 2
==============  ==========  ==========  ==========  ====================

The wait is seen at the ports. G, B and F are answered in three successive
cycles, although F was accepted one cycle after G. The gap from B to G that
gives this order is searched once, from 0 to 16 cycles, and kept while it
holds (4 cycles on the RTL). For each client the run prints the number of
waiting faults in each entry, and it fails when an entry held none. Every
request of the case must be answered exactly once with its page or fault.
On a copy of the slice that frees a DONE entry one cycle after it becomes
DONE, so that a response is lost whenever the entry waits, this case fails
for each of the 128 entries, client by client.

The fault turns case checks that misses waiting for one faulting page take
turns. The design description lists twelve runs, the most that the sign-off
command takes, so the case runs at the end of ``faults``, after the
directory bases of contexts 0 and 3 are written, and ``fault_turns`` runs it
alone after start-up. Page P of context 2 (VPN 0x2DDF049, storage unit 1)
has a present directory entry and a page entry with bit 0 clear, so every
walk of P ends with fault 2. Clients 0 to 3 hold ``cl_req_valid`` high with
untiled requests for P. Clients 4 to 15 each send a request with a chance of
0.05 a cycle, each for a page of contexts 0 to 3 that was never requested
before, and their misses keep the four walk slots busy. The memory answers
every read 50 to 100 cycles after its address. After 30,000 cycles the
streams stop and every request must be answered. Each answer of P must carry
fault 2 and the ID of an open request for P. The checks are listed in the
table below.

=========  ==================================================  ==============
Check      Counted                                             Bound
=========  ==================================================  ==============
Turns      Answers of P to the other three clients between     6
           two answers to one client, or since its last
           answer at the end of the 30,000 cycles
Share      Answers of P to each client in the 30,000 cycles    Half of the
                                                               largest count
Wait       Cycles from the acceptance of a request for P to    20,000
           its answer, and the age of the oldest request
           still open at the end of the 30,000 cycles
=========  ==================================================  ==============

P is answered in rounds. The scan takes up each client's next miss of P
once in a round over all pending miss slots, and the misses parked behind
the walk of P then take turns (section 7.1), so each client is answered once
a round. Which client goes first in a round depends on the answers of the
other walks, and a client that is first in one round and last in the next
sees 2 x 3 = 6 answers to the others. A request waits behind at most nine
older requests of its client, in the eight table entries and the two-entry
ingress FIFO, and is therefore answered within ten rounds. A round walks the
48 misses of clients 4 to 15 in the three walk slots that P leaves them. At
117 cycles a walk, the total of section 7.4 at a read latency of 100 cycles,
this takes about 1,900 cycles, and the bound allows 2,000 cycles a round.
The run prints the wait margin as ``MARGIN fault_turns_wait``.

In run fault-turns-a, at random starts 1 to 3 in both simulators, in
``faults`` and in ``fault_turns``, each client was answered 24 or 25 times,
the worst turn count was 5 and the worst wait was 14,634 cycles. Over starts
1 to 40 in Verilator the turn count stayed at 5 or below and the wait at
14,848 cycles or below. On the walker in which any answer woke every parked
miss, client 0 was answered 25 or 26 times and each other client 0 to 2
times, and a request was still open after 29,997 cycles. That
walker is the bad input of ``turns-check-bad`` (section 14.3).

The ``faults`` run opens with a case in which clients 2 and 9 park behind
client 5's walk of a faulting page at 200-cycle reads, and in run
order-case-a, at starts 1 to 3 in both simulators at 1.176 and 1.000 ns,
each was answered once with fault 2 in the slot order of section 7.1
(clients 5, 9, 2), while on the walker that does not reload its woken turn
at a wake client 2 came first.

14.2 Protocol models
--------------------

Two Murphi models check the ordering of fills, flushes and walks at the
smallest size at which requests collide. One follows the messages of one
storage unit, which the two-bank build leaves unchanged. The other runs one
bank cycle by cycle with both halves' tag and PTE contents, a victim counter
per half, the reset clear, the flush sweep and one miss slot a client in
each half, at two sets a half and two pages that differ only in VPN[1]. Their
runs, sizes, properties, results and what they leave out are given in the
Orographic-GTT protocol models. Both pass with the rule of section 7.2 for a
stale walk whose fill was granted, and without it both find the
counterexample of that document, section 5. They found no other
counterexample.

With the rules of section 5.2 kept for the bank as a whole, the bank model
shows that a lookup never hits a line of the other half although it has the
same set and tag, that the clear and every flush leave no line to be removed
in either half, that no fill of the flushed context is granted while the
flush runs, and that neither half is read on the edge of a write. Three of
its four runs also prove that every request is answered. The models required the decisions
stated in sections 6 to 8 and the following ones for the two halves.

#. One RMW is in flight per bank, so the next RMW after one granted at *g*
   is granted at *g*\ +4 at the earliest, and a fill delays the sweep by one
   window.
#. A client has one miss slot in each half, and a lookup returns RETRY only
   when the slot of its own half is busy.
#. A flush window reads, and later writes, the same set of both tag macros
   at one edge each and enables no PTE macro. A clear granted at *g* writes
   the same set of both halves at *g*\ +2.
#. A FLUSH write is served during the reset clear. Its sweep starts after the
   last clear grant, because the clear has priority over the flush.

14.3 Own checks
---------------

The sign-off command does not trace scan chains, run BIST on a netlist or
measure the power ratios of section 13.3, so the project checks these with
its own scripts on the routed netlist. The grant, ring and mutant checks,
the checks of the ``flush`` run's bounds and the fault turns check run on
the RTL. ``make signoff`` runs all of them ahead of the sign-off command, and
each fails when it cannot run. The targets ending in ``-bad`` run the checks
again on bad inputs, and each check must fail there. The table names the bad
input of each check. Those of the first four checks were seen to fail in
release 1.0. The BIST and activity inputs are those of the two-bank revision
and were seen to fail on its synthesized netlist.

=====================  ==========================================  ===================================
Target                 Check                                       Bad input that fails it
=====================  ==========================================  ===================================
``floorplan-check``    Outline, starting utilization (53 +- 2%),   A DEF with a 640 x 320 um die
                       pin sides, macro orientation and halos,
                       chains and routing layers of the placement
``cell-check``         At least 90% of flops behind clock gates    A netlist with most gate outputs
                       and at most 25% SLVT cells                  tied to the root clock
``reset-x-check``      No control output unknown after reset, in   A netlist whose response-valid
                       four states from X                          flops lose their reset
``scan-check``         Each chain returns its input after exactly  Two chains' inputs swapped, a chain
                       its length at 100 MHz in test mode          held low halfway, a length off by 2
``bist-check``         BIST over the ring reads FAIL 000 with the  The faulty PTE SRAM of storage unit
                       models, and a stuck cell in each of the 11  2 expected at 000, which reads 040
                       SRAMs sets that macro's bit alone
``activity-check``     SRAM enables in the idle and display        Five, given at the end of this
                       windows, judged by storage unit, and        section
                       standard-cell power of each window against
                       full load
``grant-check``        The grant rule of section 5.1 in every      An arbiter that holds the clients
                       test of the bench on the RTL, in both       for a whole RMW
                       simulators, with the cycles checked and
                       lost in each bank
``model-check``        Each port arc of both Liberty models of     A broken Liberty line, a stray line
                       the hand-off against the flat timing of     in the flat paths, a missing model
                       the routed block at SS and FF               and swapped corners
``ring-check``         The ``ring`` run's STATUS judgement at      A register block that shows
                       1.176, 1.000 and 1.053 ns, random starts 1  INIT_DONE during the tag clear
                       to 10 in Verilator and 1 to 3 in the
                       project's simulator
``flush-check-bad``    The ``flush`` run's misses of another       A walker that holds other contexts'
                       context answered during the flush           misses until the flush ends
``reuse-check-bad``    The ``flush`` run's reuse-page walk         A walker that holds each walk 250
                       within 250 cycles of its first AXI read     cycles before its fill
``turns-check-bad``    The turns, share and wait of the fault      A walker that wakes every parked
                       turns case in the ``faults`` run            miss at any answer and scans on
                                                                   from the last miss scanned
``mutant-proofs``      The BIST settle compare, a DONE compare     Faults in the same logic that reach
                       of client slice 7 and the clear term of     the ports
                       the walker's fill enable (sign-off
                       mutants 3, 16 and 102) proved equal to
                       the design at their units' ports from
                       reset
``bench-seeds``        Every bench run over starts, simulators     Eight altered logs, among them an
                       and core periods, with each check's margin  ERROR line, a crash, a time-out and
                                                                   a negative margin
=====================  ==========================================  ===================================

The mutant proofs run with SBY on a miter of each unit and its mutated copy,
both started from one arbitrary state and held in reset for two edges.
Mutant 2 is proved by PDR, and mutants 16 (each of the eight request table
entries of client 7) and 102 by k-induction at depth 4. The walker's
directory SRAMs are cut to a read value that both copies share. Of the bad
inputs, the BIST fault fails with a reachable trace, and the client and
walker faults fail the induction step without one. The bench fails those two
faults (run mutant-proofs-a).

The BIST check first runs BIST with the SRAM models, which must read 000. It
then runs BIST once for each of the 11 SRAMs, with a stuck cell in the model
of that macro alone, and each run must read that macro's bit and no other.
Every stuck cell holds 0, and in a bank SRAM it is bit 77 of word 0x5A. The
table gives the codes of the bank SRAMs by storage unit (section 11).

============  ====  ====  ================  ================
Storage unit  Bank  Half  Tag SRAM (hex)    PTE SRAM (hex)
============  ====  ====  ================  ================
0             0     0     001               010
1             1     0     002               020
2             0     1     004               040
3             1     1     008               080
============  ====  ====  ================  ================

The March test reaches the three smaller macros only at addresses inside
their depth, so their stuck cells are placed as the next table gives them,
each in a bit that the macro's entries use.

=======================  =================================  ============  ===  ==========
Macro                    Wrapper instance                   Word (hex)    Bit  Code (hex)
=======================  =================================  ============  ===  ==========
Miss-slot register file  ``u_missq.u_regfile``              2D            23   100
Directory-entry cache    ``u_walker.u_dir.u_cache_sram``    5A            41   200
Directory bases          ``u_walker.u_dir.u_base_sram``     2E            19   400
=======================  =================================  ============  ===  ==========

The activity check runs the ``workload``, ``idle`` and ``display`` runs of the
testbench on the routed netlist from random two-state starts 1 and 2, counts
the enabled clock edges of each SRAM over a window of 2,500 cycles of steady
load, and dumps the same window. Power comes from that dump with the routed
parasitics at the typical corner, and standard-cell power is the total less
the macros. In the idle window no SRAM may be enabled. In the display window
every enabled edge of a storage unit's SRAMs must fall between edge E0 + 4 and
the response edge less 3 of a request to that unit, with requests and
responses taken at the ports, and the miss-slot file and the walker's SRAMs
may be enabled only when a display request missed. The bank and half of each
storage unit come from the testbench's own map, and the check fails unless
the four units are the two halves of the two banks. No FLUSH or BIST write
may fall within 3,200 cycles of the window and no reset within 300, because
those accesses are not modelled edge by edge.

The bad inputs of the activity check are made from the logs of random start
1, as the table gives them, and each must fail on its own line. Storage unit
1 is addressed in the display window in the last three cases, but not at
every edge at which its PTE SRAM is then enabled.

=========  ===============================================  ======================================
Input      Made from the logs                               Must fail on
=========  ===============================================  ======================================
swapped    The full-load log and power given as the idle    The idle log holding the full-load
           ones                                             window
enabled    The idle count of storage unit 2's PTE SRAM      That SRAM enabled on 3 idle edges
           (bank 0, half 1) set to the first 3 edges of
           the window
stuck      Storage unit 1's PTE SRAM (bank 1, half 0)       That SRAM enabled at edges at which
           enabled on every edge of the display window      unit 1 was given no access
crossed    Unit 1's PTE SRAM given the display enables of   As for ``stuck``
           unit 0's, in the other bank
halves     Unit 1's PTE SRAM given the display enables of   As for ``stuck``
           unit 3's, in the other half of its own bank
=========  ===============================================  ======================================

A rule judged by bank instead of storage unit would pass the ``halves``
input, because units 1 and 3 are the two halves of bank 1.

14.4 RTL freeze
---------------

The RTL of release 1.0 was frozen with the slice and queue clock gates of
section 2.1, the last change that a report called for. The RTL of the
two-bank revision was frozen after its first full pass, in which no report,
review finding or failing test called for a change. The last RTL change before
it returned the miss queue to its gate of release 1.0, because the clock
split of section 13.3.1 gave a unit gate there nothing to save. The outline
of each design (section 12.1) was fixed from its frozen netlist, and the
floorplan check holds the layout to it. The table gives the figures at
freeze.

==================================  ===============  ===============
Figure                              Release 1.0      Two banks
==================================  ===============  ===============
Standard cells after synthesis      81,944           61,280
Registers                           17,426           15,516
Standard cells after scan           13,939 um2       10,930 um2
Core                                312.12 x 156.06  293.76 x 146.88
                                    um               um
Starting utilization                53.1%            53.0%
Line and branch coverage            97.2%, 97.3%     97.25%, 97.31%
Mutants caught, all and control     86.7%, 90.0%     93.3%, 95.0%
==================================  ===============  ===============

After a freeze, an RTL change needs a reason from a report, a review finding
or a failing test, and the run record that follows it names that reason.
