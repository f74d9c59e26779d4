=====================================
Orographic-GTT protocol models
=====================================

1. Design
=========

Two Murphi models check the ordering rules of the banks, miss slots, walker
and flush engine of the two-bank build before its bank RTL changes, and a
traffic model measures the arbitration. In this build the bank is VPN[0] and
each bank has two halves, chosen by VPN[1]. A half is one storage unit of a
tag macro, a PTE macro and a victim counter, and it holds the sets, ways and
word layout that a bank held in release 1.0 (Orographic-GTT Architecture
Plan, section 12.1).

``model/pipeline.m`` runs one bank one clock edge per step: the arbiter,
``grant_q``, P3, the SRAM edge, P5 and the RMW write, with the tag and PTE
contents of both halves, a victim counter per half, the clear engine and the
flush engine. A client has one miss slot in each half, and the walker is
reduced to one walk per miss slot. ``model/messages.m`` follows the messages
of lookup, miss, walk, fill and flush between client slices, one storage
unit, the miss queue, a two-slot walker and the flush engine, each message
taken as one atomic step. A storage unit exchanges the same messages as a
bank of release 1.0, so the message model is run unchanged.

The pipeline model enables the macros given in the table below at the SRAM
edge. An RMW granted at edge *g* reads at *g*\ +2 and writes at *g*\ +4, and a
clear granted at *g* writes at *g*\ +2.

.. table:: Macros of one bank enabled at the SRAM edge

   ==========  ====================================  ====================================
   Operation   Read                                  Write
   ==========  ====================================  ====================================
   LOOKUP      Tag and PTE of the addressed half     None
   FILL        Tag and PTE of the addressed half     Tag and PTE of the same half and set
   FLUSH       Tags of both halves, one set          Tags of both halves, the same set
   CLEAR       None                                  Tags of both halves, one set
   ==========  ====================================  ====================================

The read data of a macro that is not enabled is left undefined, so a step
that used the other half's data would stop the run with a read of an
undefined value. The arbiter keeps the rules of release 1.0 for the bank as a
whole: clear, fill and flush in fixed priority above the clients, one RMW in
flight, nothing granted in its write slot, and no client granted while the
clear runs.

A page of the model stands for VPN[27:1] of bank 0. Page *p* lies in half
*p* mod 2, set (*p* / 2) mod ``SETS``, with tag *p* / (2 x ``SETS``). Pages 0
and 1 therefore have the same set and tag in the two halves, and only the
half select keeps a lookup of one from hitting the line of the other. Each
way also records the page of the fill that wrote it. The bank stores no such
field, and the model uses it only to check that a hit found its own page.

The model starts just after a core reset, with every way of both halves
valid and holding context 0, tag 0 and a fault value that no fill writes.
This stands for the untrusted contents of the tag macros. The clear runs
first, and no request is accepted until it has ended.

Both models are built and run by the ``model`` target of ``model/model.mk``.
It compiles the verifiers with ``cc -O2 -mcx16``, runs them with four threads
and fails when a run that must pass finds an error, when a run that must
fail passes or fails for another reason, or when a run takes more than
300 s. Build products and logs are placed in ``build/model``. Idle fields
are left undefined so that equal states compare equal.

2. Size of each run
===================

The table gives the runs of the target in the order in which they run. A
constant changed from the file's default is given in the second column. The
figures are those of the second of two ``make model`` runs of these files
with four threads, on a machine shared with other jobs. The passing runs gave
the same counts both times, and their times differed by up to a third with the
load.

.. table:: Model runs, four threads

   ===================  ===============================  ===========  ===========  ======  =======
   Run                  Size                             States       Rules fired  Time    Result
   ===================  ===============================  ===========  ===========  ======  =======
   messages             2 clients, 1 context, 2 pages    408,641      1,847,312    12 s    pass
                        in set 0, 2 sets, 2 ways, 2
                        walk slots, 1 page-table write
   messages_contexts    CONTEXTS=2, PAGES=1, WAYS=1      1,057,739    5,060,498    34 s    pass
   pipeline             2 clients, client 1 on half 0    4,888,920    16,341,842   178 s   pass
                        only, 1 context, pages 0 and 1,
                        2 sets a half, 2 ways, 1
                        page-table write
   pipeline_halves      WIDE_CLIENTS=2, WRITES=0         1,796,556    6,632,752    65 s    pass
   pipeline_contexts    CLIENTS=1, CONTEXTS=2, no        10,248,729   27,992,799   102 s   pass
                        liveness
   pipeline_conflict    CLIENTS=1, PAGES=4, SETS=1,      2,403,840    6,451,984    56 s    pass
                        WAYS=1
   messages_as_written  STALE_WAITS_FILL=0               3,602        11,135       < 1 s   fails
   pipeline_as_written  STALE_WAITS_FILL=0, no liveness  53,710       117,405      < 1 s   fails
   ===================  ===============================  ===========  ===========  ======  =======

The times include the liveness proof, which takes about two thirds of each
pipeline run that has one. ``pipeline_halves`` lets both clients ask for
pages in both halves, and ``pipeline_contexts`` has a fill of one context
during the sweep of the other. In ``pipeline_conflict`` pages 0 and 2 share
the one way of set 0 in half 0, and pages 1 and 3 that of half 1, so fills
evict one another. A failing run stops at its first error, so its counts
vary with the threads. ``WIDE_CLIENTS`` is the number of clients that ask
for pages in both halves, and the others ask for pages in half 0 only.

The whole target took 10 min 26 s, including the traffic model of section 7.
For comparison, the release-1.0 pipeline model of one storage unit gave
6,450,072 states and 19,037,978 rules in 27 s on the same machine, without
liveness.

3. Properties
=============

The properties are stated once here. A request is checked for data when it
was accepted while its context was clean, that is, a flush of the context had
completed and no page-table write of the context had occurred since that
flush started. A page-table write while a request is outstanding removes that
request from the check, because it may then legally see either table. The
table gives each property and the models that check it, where "pipeline"
means all four passing pipeline runs.

.. table:: Properties and results

   ==== ============================================================== ===================== ========
   No.  Property                                                       Models                Held
   ==== ============================================================== ===================== ========
   P1   A checked request is answered with the current translation     both                  yes
        (hit, walked miss, merged miss)
   P2   While a context is clean, every valid line of it holds the     both                  yes
        current translation, and no fill writes an older one
   P3   No valid line holds a fault                                    both                  yes
   P4   One RMW per set: no RMW reads a set of a half while another    both                  yes
        RMW of that set and half is between its read and its write
   P5   A walked miss is answered only after its own fill is written,  both                  yes
        and its page is then in its half
   P6   A message a state does not expect is an error (fill_done with  both                  yes
        no fill waiting, a result for an entry not in flight, a push
        into a busy miss slot, an answer for a free slot)
   P7   One RMW in flight in the bank and nothing granted in its       pipeline              yes
        write slot. No macro is read and written on one edge, and no
        half is read on the edge of a write to the other
   P8   Every request is answered: from every reachable state a state  all but               yes
        with every client idle is reachable                            pipeline_contexts
   P9   A lookup hits only a line written for its own page, never one  pipeline              yes
        of the other half, and a fill reuses only the way of its own
        page
   P10  The reset clear leaves no valid line in either half, and no    pipeline              yes
        client is granted before it ends
   P11  Once a flush window has written a set, neither half holds a    pipeline              yes
        line of the flushed context in that set until the flush
        ends, and at its end neither half holds one anywhere
   P12  No fill of the flushed context is granted while the flush      pipeline              yes
        runs. A fill of another context during the sweep is written,
        and its page is in its half when its miss is answered (P5)
   P13  A page is held in at most one way of its set                   pipeline              yes
   ==== ============================================================== ===================== ========

In ``pipeline.m`` P2, P3 and P13 hold from the end of the clear. P7 is
stricter than in release 1.0, whose model only forbade an RMW one or two
edges after another. P8 is the Murphi ``liveness`` form (always, eventually
possible) and does not assume fairness. The clock rule of ``pipeline.m`` is
always enabled, so the run reports no stuck state, and P8 is what shows that
no request waits for ever. For ``pipeline_contexts`` the liveness proof took
381 s, so that run checks the other properties only.

Each check added for the halves was seen to fail once, on a copy of
``pipeline.m`` changed as the table below gives, at the default size unless
the table says otherwise.

.. table:: Checks seen to fail on a changed model

   =====================================================  ==================================================
   Change to the model                                    Check that failed
   =====================================================  ==================================================
   A lookup reads half 0 whatever its page                lookup returned a line of the other half
   A flush window writes the new lines of half 0 into     lookup returned a line of the other half
   both halves (CLIENTS=1, CONTEXTS=2)
   A fill writes the other half                           answered page not in the bank
   A lookup tests the client's miss slot of half 0        push into a busy miss slot
   The clear writes half 0 only                           clear left a valid line in a half
   A flush window writes half 0 only                      a swept set holds no line of the flushed context
   The same, with that invariant removed                  flush left a line of its context in a half
   The flush start makes no walk stale                    fill of the flushed context granted during the flush
   The same, with that assertion removed                  a swept set holds no line of the flushed context
   A fill may be granted three edges after an RMW         one RMW in flight in the bank
   The write slot is granted                              nothing granted in the write slot
   The same, with that invariant removed                  SRAM read and write on one edge
   The write slot of a fill takes lookups of the other    read of one half in the cycle of a write of the
   half, with that invariant removed                      other
   A fill does not look for its own page first            a page held in one way only
   =====================================================  ==================================================

4. Decisions not stated in the specification
============================================

The models had to settle the points below. Each is a rule that the
specification should record.

#. A walk slot that becomes stale after its fill was granted (fill_ready seen)
   keeps waiting for its fill_done and answers after it. Only a slot whose fill
   was not yet granted answers at once. This is the fix of section 5 and is
   ``STALE_WAITS_FILL=1`` in both models.
#. The walker presents at most one fill at a time and raises no fill_valid
   while a slot waits for a fill_done, because fill_done carries no slot
   number. The cost is one fill per bank every six cycles or so, far above the
   miss rate.
#. Lookups of the flushed context are not held during a flush. They may hit
   lines not yet swept, which is allowed because only requests accepted after
   the flush completes are bound to the new tables.
#. fill_valid is a flop and can still be granted in the cycle of flush_start.
   The fill then writes at *g*\ +4, and the first flush window is granted at
   *g*\ +4 at the earliest and reads at *g*\ +6, so the sweep removes the fill.
   P2 and P11 held with this timing.
#. One RMW in flight is taken as the bank RTL of release 1.0 implements it:
   after an RMW granted at *g* the next RMW can be granted at *g*\ +4. The
   release-1.0 model also allowed a fill at *g*\ +3, which the bank never
   grants, so a fill delays the sweep by exactly one window.
#. A client has one miss slot in each half (client x 4 + VPN[1:0]). A miss
   waiting in one half does not hold lookups of the client in the other half,
   and RETRY depends only on the slot of the addressed half.
#. A miss that arrives at P5 on the edge at which the walker answers its
   slot sees busy from before the edge and is returned (RETRY).
#. A flush window enables no PTE macro, and its read and its write each take
   one edge for both tag macros. The clear writes the same set of both halves
   at the SRAM edge of its P3.
#. A FLUSH write is served during the reset clear. The sweep waits behind the
   clear, which has the higher priority, and its first window is granted in
   the cycle after the last clear grant, so it reads after the last clear
   write.
#. flush_busy falls at the edge of the last sweep write, and the flush counts
   as complete from then.
#. Every walk slot of the flushed context becomes stale at flush_start,
   ANSWERED slots included. The merge rule relies on it. The models release
   stale and faulted slots as FREE after answering, which the scan treats the
   same as ANSWERED.
#. A walk of the flushed context that starts in the cycle of flush_start
   starts stale, as well as one that starts while flush_busy is high. The
   pipeline model computes stale = (flush_busy or flush_start) and ctx =
   flush_ctx at the walk start.
#. A directory-entry cache write and the flush_start clear on one edge must
   leave the entry invalid. The cycle model has no walker internals, so this
   was not checked.
#. A miss answered from an ANSWERED slot (merge rule 2) can find its page
   evicted since that slot's fill. P5 is therefore checked only for walked
   misses, and a later lookup after a merged answer may miss again.

5. Counterexamples
==================

The runs found one rule wrong, the same as in release 1.0: a stale walk slot
answers at once even when its fill has already been granted. The bank still
writes that fill and pulses fill_done, which no slot then waits for. A walker
that hands such a pulse to the next slot waiting for a fill answers that slot
before its own fill is written, which breaks P5. Rule 1 of section 4 fixes
it, and every run with it passes. Both ``as_written`` runs find the fault
again and must fail with ``fill_done with no fill waiting``. No run found any
other counterexample.

The message model (``messages_as_written``) gives this sequence, with client
1, context 0 and page 1 of a cold storage unit.

.. table:: Counterexample 1, message order

   ==== ============================================================
   Step Event
   ==== ============================================================
   1    Client 1 request (context 0, page 1) accepted
   2    Lookup misses, miss pushed into the slot of client 1
   3    Walker starts a walk in slot 1, non-stale
   4    Walk reads the directory entry (cache miss, cache written)
   5    Walk reads the page entry, present, and raises fill_valid
   6    Bank grants the fill (fill_ready), RMW reads the set
   7    FLUSH of context 0 starts. Slot 1 becomes stale and answers
        client 1 at once, and the directory-entry cache is cleared
   8    Bank writes the fill into way 0 and pulses fill_done
   9    fill_done arrives with no fill waiting (error)
   ==== ============================================================

The cycle model (``pipeline_as_written``, one thread for the shortest trace)
gives the same fault at its earliest timing. The table lists the edges from
the end of the clear, with *g* the edge of the fill grant.

.. table:: Counterexample 1, cycle by cycle in bank 0

   ================  ============================================================
   Edge              Event
   ================  ============================================================
   *e*               Client 0 lookup (context 0, page 0, half 0, set 0) granted
   *e*\ +3           P5: no valid way in half 0, miss pushed into slot (client
                     0, half 0)
   *e*\ +3 to *g*    Walk starts and returns with the page present, fill_valid
                     high. FLUSH of context 0 written, flush_start in this cycle
   *g* = *e*\ +4     Fill granted. flush_start: the walk becomes stale and
                     answers client 0 at once
   *g*\ +2           Fill reads the tag and PTE macros of half 0, set 0
   *g*\ +4           Fill writes half 0, set 0. First flush window granted
   *g*\ +5           fill_done taken with no walk waiting (error)
   ================  ============================================================

Test case for the top-level testbench (flush against a granted fill):

#. After reset and init, write DIR_BASE 0 and DIR_BASE 1, and page tables that
   map page P of context 0 to frame A, with VPN[0] of P equal to 0 (bank 0).
   Keep the tag macros cold.
#. Client 0 sends one untiled request of context 0 for page P.
#. Trace fill_valid and fill_ready of bank 0. Write FLUSH with context 0 so
   that flush_start pulses at each offset from two cycles before to four
   cycles after the cycle of fill_ready, one run per offset (seven runs), with
   page entry P changed to frame B before the FLUSH write.
#. Check in every run: the walker never sees fill_done without a slot waiting
   for it (assertion on the walker), the response to the request reaches
   client 0 exactly once and not before the fill_done of its fill, the flush
   completes, and a new request of context 0 for page P accepted after STATUS
   shows flush not busy returns frame B.
#. Run the seven offsets once with VPN[1] of P at 0 and once at 1, so that
   the fill lands in each half of bank 0 in turn.
#. Repeat with client 1 missing, just after the first fill is granted, on
   page Q of context 1 in the other half of bank 0 with the same set and tag
   (Q is P with VPN[1] inverted), mapped to frame C. Check that its response
   is not sent before its own fill is written, and that a request of context
   1 for Q after the flush returns frame C without an AXI read, because its
   fill is kept.

The ``flush`` run of the testbench holds this case, with context 4 in place of
context 1 for Q (Orographic-GTT Specification, section 14.1). The testbench
sees only the ports, so it finds the cycle of the fill grant by bisection
instead of tracing fill_ready.

The halves add the directed cases below, which the testbench should hold
although no run failed on them. Each follows a property of section 3.

#. Other half, same set and tag (P9). Map P (VPN[1] = 0) and Q (P with
   VPN[1] = 1) of one context to different frames, fill both, then send
   requests for P and Q back to back from two clients in both orders. Each
   must return its own frame. No run of the testbench holds this case yet.
#. Flush of both halves (P11, P12). Fill P and Q of context 0 and of context
   1. Flush context 0 while client 2 misses on a page of context 1 in half 1
   of the same bank and client 3 misses on a page of context 0 in half 0.
   After the flush, P and Q of context 0 must miss in both halves (AXI reads
   counted), those of context 1 must hit, the fill of context 1 must be kept,
   and client 3 must be answered without its page being filled. The
   ``flush`` run holds this case in two parts, the flush against a granted
   fill with page Q and the fills of another context beside the sweep.
#. Reset clear of both halves (P10). Fill P and Q, apply a core reset in
   mid-traffic, rewrite the directory bases, and request P and Q again. Both
   must miss (AXI reads counted), and no request may be accepted before the
   clear has ended. The ``reset_core`` run holds this case with the reset
   applied to an idle block and a page in each storage unit. It does not
   check when the first request is accepted against the end of the clear.

6. What the models leave out
============================

The models leave out the parts below. Each was either judged not to bear on
ordering or was cut to keep a run under five minutes.

* One bank of two halves. The other bank shares only the walker's one fill
  at a time and the flush start, and a flush here completes at the last
  write of this bank rather than of both.
* In ``pipeline`` client 1 asks for half 0 only. With both clients on both
  halves and a page-table write the run passed 53 million states without an
  error but did not finish in 600 s, so ``pipeline_halves`` puts both clients
  on both halves without the write.
* The victim counters never advance with more than one way: the runs with
  two ways hold at most one line of a context in a set, and
  ``pipeline_conflict`` has one way. The choice of victim is not a safety
  property, and each half's counter is written by that half's fills only.
* The miss FIFO, ``miss_hold``, the register file write port and the
  16-client round robin. One request-table entry per client.
* The ingress FIFO, fences, detiling, fault 1 and fault 3 (AXI error). Faults
  come only from a page entry that is not present.
* The miss-response register and output register are folded into delivery,
  because in this size they never hold more than one response.
* A core reset in mid-traffic, BIST and the clear at its end, and the
  register ring. The reset contents are one pattern.
* ``messages.m`` reads memory atomically at each walk step and has one
  directory entry per (context, page), so the direct-mapped index conflict is
  not modelled. At most one page-table write is made per run.
* ``pipeline.m`` has no merging and no directory-entry cache, and its walk
  reads the page table in one step.

7. Traffic model of the arbitration
===================================

``model/arbitration.py`` is a cycle-level traffic model, in Python 3 with the
standard library only, of the 16 client slices, the two bank arbiters, the
miss slots and the walker. It is written from the Orographic-GTT
Specification, sections 3 to 7 and 13, and the Orographic-GTT Architecture
Plan, section 12.1, and shares no code with the RTL. It gives the share of
bank cycles that grant under the loads of the Orographic-GTT Specification,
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
  *g*\ +2 and any RMW at *g*\ +1. A request draws its storage unit VPN[1:0],
  and its bank is VPN[0].
* Pipeline: grant at E2, compare at E5, output register at E6, loaded from
  the miss-response register, else the oldest DONE entry, else a bypass hit
  (lowest bank). One response a client a cycle. An uncontended hit holds its
  entry from E1 to E6.
* Misses: each request misses with a probability of 1%, drawn once, so a
  retried lookup misses again. The miss slot of each client and storage unit
  is busy from the compare to the answer. A miss on a busy slot returns
  RETRY, and the entry waits BLOCKED until the slot is free.
* Miss FIFOs: one per bank for the misses of both halves, ``miss_hold`` at
  four entries from the registered count, and one FIFO head a cycle written
  to the register file, round robin.
* Walker: four walk slots, one walk start per 6 scan cycles, 8 cycles of fixed
  walk steps and one AXI read of 32 to 80 cycles (uniform), one fill offered
  at a time across the banks, ``fill_done`` 5 cycles after the fill grant,
  and the answer in the next cycle into an empty miss-response register, one
  a cycle. The answer frees the walk slot and the miss slot.

The model leaves out the following:

* Tag contents. Hit or miss is drawn per request, a fill changes no later
  lookup, and there is no eviction or set conflict.
* Pages and contexts. Only the storage unit of a request is drawn, so misses
  never share a page: merging, parked misses and fault codes are not
  modelled, and pending misses are walked in order of writing instead of by
  the round-robin scan.
* Directory-entry cache misses (each walk makes one AXI read), the one read
  address at a time, and ``axi_arready``, taken as always high.
* Fences and detiling. Every request is untiled.
* Flush, clear, BIST, reset and the register ring. A run starts from an empty
  block, and 5,000 warm-up cycles replace the tag clear.

Each case below is measured over 50,000 cycles after the warm-up. The
``full_seq`` case is full load with each client's pages in sequence, so that
its storage units follow 0, 1, 2, 3 and its banks 0, 1, 0, 1. The other
full-load case draws each storage unit at random.

.. table:: Traffic model results, two banks, seed 1

   ============  =============  ========  ========  ===========  ========  =========
   Case          Load           Grants a  Grant     Client       Resp. a   Entries
                                cycle     share     grant share  cycle     held, max
   ============  =============  ========  ========  ===========  ========  =========
   full          Full load,     1.967     98.34%    97.28%       1.945     8
                 random units
   full_seq      Full load,     1.980     99.00%    98.01%       1.960     8
                 sequential
   display       Clients 14     0.337     16.87%    16.67%       0.333     3
                 and 15, one
                 in 6 cycles
   stream        Client 0,      1.000     50.00%    50.00%       1.000     5
                 bank 0, hits
   ============  =============  ========  ========  ===========  ========  =========

The bank cycles without a grant at full load, random units, fall into the
causes given in the table below.

.. table:: Bank cycles without a grant, full load, random units

   ============================================  ========
   Cause                                         Share
   ============================================  ========
   RMW write slot (*g*\ +2 of a fill)            1.06%
   No WAIT entry for the bank in any slice       0.60%
   ``miss_hold``                                 0.00%
   ============================================  ========

Seeds 1 to 5 give a full-load grant share of 98.34% to 98.70%. Retries take
0.02% of bank cycles, and 1.5 of the four walk slots are busy on average. The
four-bank model gave 97.18% for seed 1, 3.887 grants a cycle.

Two rules limit the grant share:

* Each fill costs its bank one cycle, the RMW write slot, which is about 1%
  of bank cycles at 1% misses, as with four banks.
* The request table bounds the requests waiting in a slice. At full load
  every table is full (7.88 entries held on average). With two banks the
  eight entries leave about four WAIT entries a bank, so a bank seldom finds
  none: this costs 0.60% of bank cycles, against 1.83% with four banks. Table
  depths of 6, 8, 10 and 16 entries give 97.90%, 98.02%, 98.20% and 98.24%
  over 30,000 cycles.

The streaming case holds five entries and gives one grant and one response a
cycle, above the 475 responses in 500 cycles of the ``miss_stress`` run.

The four cases take about 20 s on one core, which adds as much to the
``model`` target.
