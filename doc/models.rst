=====================================
Orographic-GTT protocol models
=====================================

1. Design
=========

Two Murphi models check the ordering rules of the bank, miss queue, walker and
flush engine before the bank and walker RTL is trusted. ``model/messages.m``
follows the messages of lookup, miss, walk, fill and flush between client
slices, one bank, the miss queue, a two-slot walker and the flush engine, each
message taken as one atomic step. ``model/pipeline.m`` runs the bank pipeline
one clock edge per step (grant_q, P3, P4 SRAM read, P5 result or new line, RMW
write) with the arbiter, the tag table and the flush engine, and reduces the
walker to one walk per (client, bank) miss slot.

Both models are built and run by the ``model`` target of ``model/model.mk``,
which compiles the verifiers with ``cc -O2 -mcx16``, runs them with two threads
and fails when a run finds an error or runs past 300 s. Build products and logs
are placed in ``build/model``. Idle fields are left undefined so
that equal states compare equal.

2. Size of each run
===================

The runs below are the ones the target makes. A constant changed from the
file's default is given in the second column.

.. table:: Model runs (two threads)

   ======================== ==================================== ============ ========== ========
   Run                      Size                                 States       Run time   Result
   ======================== ==================================== ============ ========== ========
   messages                 2 clients, 1 context, 2 pages in     408,641      14 s       pass
                            set 0, 2 sets, 2 ways, 2 walk slots,
                            1 page-table write
   messages_contexts        CONTEXTS=2, PAGES=1, WAYS=1          1,057,739    36 s       pass
   pipeline                 2 clients, 1 context, 2 pages (page  6,450,072    55 s       pass
                            p in set p), 2 sets, 2 ways,
                            1 page-table write, no liveness
   messages_as_written      STALE_WAITS_FILL=0                   11,445       < 1 s      fails
   pipeline_as_written      STALE_WAITS_FILL=0, no liveness      100,868      1 s        fails
   ======================== ==================================== ============ ========== ========

The whole target takes about 3 min 10 s. The two ``as_written`` runs keep the
counterexample of section 5 and must fail with ``fill_done with no fill
waiting``; the target fails if they pass or fail for another reason.

3. Properties
=============

The properties are stated once here and checked in both models unless the
table says otherwise. A request is checked for data when it was accepted while
its context was clean, that is, a flush of the context had completed and no
page-table write of the context had occurred since that flush started. A
page-table write while a request is outstanding removes that request from the
check, because it may then legally see either table.

.. table:: Properties and results

   ==== ============================================================== ===================== ========
   No.  Property                                                       Models                Held
   ==== ============================================================== ===================== ========
   P1   A checked request is answered with the current translation     both                  yes
        (hit, walked miss, merged miss)
   P2   While a context is clean, every valid line of it holds the     both                  yes
        current translation, and no fill writes an older one
   P3   No valid line holds a fault                                    both                  yes
   P4   One RMW per set: no RMW reads a set while another RMW of that  both                  yes
        set is between its read and its write
   P5   A walked miss is answered only after its own fill is written,  both                  yes
        and its page is then in the bank
   P6   A message a state does not expect is an error (fill_done with  both                  yes
        no fill waiting, a result for an entry not in flight, a push
        into a busy miss slot, an answer for a free slot)
   P7   No SRAM read and write on one edge, and no RMW granted one or  pipeline              yes
        two edges after another
   P8   Every request is answered: from every reachable state a state  messages              yes
        with every client idle is reachable
   ==== ============================================================== ===================== ========

P8 is the Murphi ``liveness`` form (always, eventually possible) and does not
assume fairness. In ``pipeline.m`` the clock rule is always enabled, so no
deadlock is reported there and P8 was not proved (section 6).

4. Decisions not stated in the specification
============================================

The models had to settle the points below. Each is a rule the micro-architecture
contract should record.

#. A walk slot that becomes stale after its fill was granted (fill_ready seen)
   keeps waiting for its fill_done and answers after it. Only a slot whose fill
   was not yet granted answers at once. This is the fix of section 5 and is
   ``STALE_WAITS_FILL=1`` in both models.
#. The walker presents at most one fill per bank and raises no fill_valid for a
   bank while a slot waits for that bank's fill_done, because fill_done carries
   no slot number. The cost is one fill per bank every six cycles or so, far
   above the miss rate.
#. Lookups of the flushed context are not held during a flush. They may hit
   lines not yet swept, which is allowed because only requests accepted after
   the flush completes are bound to the new tables.
#. fill_valid is a flop and can still be granted in the cycle of flush_start.
   The fill then writes at g+4, before the first sweep read at g+5 or later, so
   the sweep removes it. P2 held with this timing.
#. A miss that arrives at P5 on the edge at which the walker answers that
   (client, bank) slot sees busy from before the edge and is returned (RETRY).
#. flush_busy falls at the edge of the last sweep write, and the flush counts
   as complete from then.
#. Every walk slot of the flushed context becomes stale at flush_start,
   ANSWERED slots included, as the contract says. The merge rule relies on it.
   The models release stale and faulted slots as FREE after answering, which
   the scan treats the same as ANSWERED.
#. A walk that starts in the cycle of flush_start sees flush_busy low and is
   not yet a slot of the context, so the contract leaves it non-stale. Its
   directory-entry lookup comes after the cache clear and its reads after the
   software writes, so no stale value was found, but the start condition
   should read stale = (flush_busy or flush_start) and ctx = flush_ctx to
   remove the case.
#. A directory-entry cache write and the flush_start clear on one edge must
   leave the entry invalid. The cycle model has no walker internals, so this
   was not checked.
#. A miss answered from an ANSWERED slot (merge rule 2) can find its page
   evicted since that slot's fill. P5 is therefore checked only for walked
   misses, and a later lookup after a merged answer may miss again.

5. Counterexamples
==================

One rule was found wrong: a stale walk slot answers at once even when its fill
has already been granted. The bank still writes that fill and pulses
fill_done, which no slot then waits for. A walker that hands such a pulse to
the next slot waiting on the bank answers that slot before its own fill is
written, which breaks P5. The rule in section 4, item 1 fixes it, and both
models pass with it.

The message model (``messages_as_written``) gives this sequence, with client 1,
context 0 and page 1 of a cold bank:

.. table:: Counterexample 1, message order

   ==== ============================================================
   Step Event
   ==== ============================================================
   1    Client 1 request (context 0, page 1) accepted
   2    Bank lookup misses; miss pushed into slot (client 1, bank)
   3    Walker starts a walk in slot 1, non-stale
   4    Walk reads the directory entry (cache miss, cache written)
   5    Walk reads the page entry, present; fill_valid raised
   6    Bank grants the fill (fill_ready); RMW reads the set
   7    FLUSH of context 0 starts; slot 1 becomes stale and answers
        client 1 at once; directory-entry cache cleared
   8    Bank writes the fill into way 0 and pulses fill_done
   9    fill_done arrives with no fill waiting (error)
   ==== ============================================================

The cycle model (``pipeline_as_written``) gives the same fault at its earliest
timing. Client 0 misses on (context 0, page 0); its result reaches P5 at E5.
The walk returns and raises fill_valid, and the FLUSH write makes flush_start
pulse in the same cycle in which the bank grants the fill (grant edge g). The
walk becomes stale at edge g and answers client 0. The fill reads set 0 at
g+2, the first flush RMW is granted at g+3, the fill writes at g+4 and
fill_done pulses in the next cycle with no slot waiting.

Test case for the top-level testbench (flush against a granted fill):

#. After reset and init, write DIR_BASE 0 and page tables that map page P of
   context 0 to frame A. Keep the tag cache cold.
#. Client 0 sends one untiled request of context 0 for page P.
#. Trace the bank's fill_valid and fill_ready for bank P[1:0]. Write FLUSH
   with context 0 so that flush_start pulses at each offset from two cycles
   before to four cycles after the cycle of fill_ready, one run per offset
   (seven runs), with page entry P changed to frame B before the FLUSH write.
#. Check in every run: the walker never sees fill_done without a slot waiting
   for it (assertion on the walker), the response to the request reaches
   client 0 exactly once and not before the fill_done of its fill, the
   flush completes, and a new request of context 0 for page P accepted after
   STATUS shows flush not busy returns frame B.
#. Repeat with a second client missing on another page of the same bank just
   after the first fill is granted, and check that its response is not sent
   before its own fill is written.

6. What the models leave out
============================

The models leave out the parts below. Each was either judged not to bear on
ordering or was cut to keep a run under five minutes.

* One bank and one miss slot per client. The miss FIFO, ``miss_hold``, the
  register file write port and the 16-client round robin are not modelled.
* One request-table entry per client. The ingress FIFO, fences, detiling,
  fault 1 and fault 3 (AXI error) are not modelled; faults come only from a
  page entry that is not present.
* The miss response register and output register are folded into delivery,
  because in this size they never hold more than one response.
* Reset, CLEAR, BIST and the register ring are not modelled.
* ``messages.m`` reads memory atomically at each walk step and has one
  directory entry per (context, page); the direct-mapped index conflict is not
  modelled. At most one page-table write is made per run.
* ``pipeline.m`` has no merging and no directory-entry cache, and its walk
  reads the page table in one step. The two-context configuration (CONTEXTS=2,
  PAGES=1) passed 12.4 million states without an error but did not finish in
  180 s on one thread, so it is not run. P8 was not proved at cycle level: the
  liveness proof of the run above needed more than 300 s.

7. Traffic model of the arbitration
===================================

``model/arbitration.py`` is a cycle-level traffic model, in Python 3 with the
standard library only, of the 16 client slices, the four bank arbiters, the
miss slots and the walker. It is written from the Orographic-GTT
Specification, sections 3 to 7 and 13, and the micro-architecture contract,
sections 1 to 4, and shares no code with the RTL. It gives the share of bank
cycles that grant under the loads of the Orographic-GTT Specification,
section 13.2. The ``model`` target runs it after the Murphi runs, with seed 1,
and fails when the full-load grant share is below 96% (``MODEL_GRANT``). The
log is placed in ``build/model/arbitration.log``.

The model holds the following:

* Per client: a request offered in each cycle of the load, a two-entry ingress
  FIFO that moves one request a cycle into the lowest free entry of an
  eight-entry request table (FREE, WAIT, INFLIGHT, BLOCKED, DONE), and the
  oldest WAIT entry of each bank presented to that bank.
* Per bank: round robin over the 16 clients from client 0, the fill above the
  clients, and the RMW rule: a fill granted at *g* blocks the slot at
  *g*\ +2 and any RMW at *g*\ +1. Bank is VPN[1:0].
* Pipeline: grant at E2, compare at E5, output register at E6, loaded from
  the miss-response register, else the oldest DONE entry, else a bypass hit
  (lowest bank). One response a client a cycle. An uncontended hit holds its
  entry from E1 to E6.
* Misses: each request misses with a probability of 1%, drawn once, so a
  retried lookup misses again. The miss slot of each client and bank is busy
  from the compare to the answer. A miss on a busy slot returns RETRY, and
  the entry waits BLOCKED until the slot is free.
* Miss FIFOs: one per bank, ``miss_hold`` at four entries from the registered
  count, and one FIFO head a cycle written to the register file, round robin.
* Walker: four walk slots, one walk start per 6 scan cycles, 8 cycles of fixed
  walk steps and one AXI read of 32 to 80 cycles (uniform), one fill offered
  at a time across the banks, ``fill_done`` 5 cycles after the fill grant,
  and the answer in the next cycle into an empty miss-response register, one
  a cycle. The answer frees the walk slot and the miss slot.

The model leaves out the following:

* Tag contents. Hit or miss is drawn per request; a fill changes no later
  lookup, and there is no eviction or set conflict.
* Pages and contexts. Only the bank of a request is drawn, so misses never
  share a page: merging, parked misses and fault codes are not modelled, and
  pending misses are walked in order of writing instead of by the
  round-robin scan.
* Directory-entry cache misses (each walk makes one AXI read), the one read
  address at a time, and ``axi_arready``, taken as always high.
* Fences and detiling; every request is untiled.
* Flush, clear, BIST, reset and the register ring. A run starts from an empty
  block, and 5,000 warm-up cycles replace the tag clear.

Each case below is measured over 50,000 cycles after the warm-up. The
``full_seq`` case is full load with each client's pages in sequence, so that
its banks follow 0, 1, 2, 3; the other full-load case draws each bank at
random.

.. table:: Traffic model results, seed 1

   ============  =============  ========  ========  ===========  ========  =========
   Case          Load           Grants a  Grant     Client       Resp. a   Entries
                                cycle     share     grant share  cycle     held, max
   ============  =============  ========  ========  ===========  ========  =========
   full          Full load,     3.887     97.18%    96.19%       3.845     8
                 random banks
   full_seq      Full load,     3.959     98.98%    98.01%       3.918     8
                 sequential
   display       Clients 14     0.337     8.44%     8.34%        0.333     3
                 and 15, one
                 in 6 cycles
   stream        Client 0,      1.000     25.00%    25.00%       1.000     5
                 bank 0, hits
   ============  =============  ========  ========  ===========  ========  =========

The bank cycles without a grant at full load, random banks, fall into the
causes given in the table below.

.. table:: Bank cycles without a grant, full load, random banks

   ============================================  ========
   Cause                                         Share
   ============================================  ========
   RMW write slot (*g*\ +2 of a fill)            0.99%
   No WAIT entry for the bank in any slice       1.83%
   ``miss_hold``                                 0.00%
   ============================================  ========

Seeds 1 to 5 give a full-load grant share of 97.18% to 97.76%. Retries take
0.06% of bank cycles, and 2.8 of the four walk slots are busy on average.

Two rules limit the grant share:

* Each fill costs its bank one cycle, the RMW write slot, which is 1% of bank
  cycles at 1% misses, as the Orographic-GTT Specification, section 13.4,
  states.
* The request table bounds the requests waiting in a slice. At full load
  every table is full (7.76 entries held on average), and with random banks
  the number of waiting requests for each bank drifts: when the tables and
  ingress FIFOs hold requests for the other banks only, a bank idles. This
  costs 1.83% of bank cycles, and 0.05% with sequential pages. The loss falls
  with the table depth: 6, 8, 10 and 16 entries give 96.73%, 97.18%, 97.57%
  and 98.29% (30,000 cycles for 6, 10 and 16). The two WAIT entries a bank in
  each slice of the Orographic-GTT Specification, section 4.4, hold on
  average only.

The streaming case holds five entries and gives one grant and one response a
cycle, above the 475 responses in 500 cycles of the ``miss_stress`` run.

The four cases take 22 s on one core, which adds as much to the ``model``
target.
