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

The whole target takes about 2 min 45 s. The two ``as_written`` runs keep the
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
