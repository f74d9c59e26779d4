============================
Orographic-GTT Design Review
============================

1. Findings
===========

Before design work the architecture plan was reviewed against the
requirements by reviewers who had no part in it. They worked concrete cases
through it and reported only faults they could show. Findings R1 to R13 come
from that review, the Orographic-GTT Architecture Review. Cases C1 to C5 were
found later by working the plan and the requirements through case by case,
and they led to the architecture change A1. M1 and M2 come from the runs of
the Orographic-GTT protocol models, and D1 and D2 from the first testbench
and synthesis runs of the RTL. The fixes stated here are those of the
Orographic-GTT Specification. Bench runs are those of its section 14, and
model runs are named as in the Orographic-GTT protocol models, section 2.

Findings RV1 to RV8 come from the review of the two-bank revision of the
Orographic-GTT Architecture Plan, which was reviewed in the same way against
the requirements, the plan and the specification of release 1.0. Their fixes
belong to the revision, and the runs that cover them are made on its RTL and
layout.

Findings TB1 to TB7 are faults of the testbench of release 2.0, found while
it was made ready to run at other core periods. They change the testbench
alone, and the design of release 2.0 stands. Runs bench-seeds-c and
fn-period-1000 are described in the release 2.1 run record.

The table gives each case, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With four miss credits a client and a five-cycle grant-to-result
       loop, a display client streaming hits into one bank got four grants
       in five cycles.
     - Serious
     - No credits. A miss enters its slot only when the slot is free,
       otherwise the request returns to its slice and is issued again.
     - ``latency``, ``miss_stress``, ``pipeline`` model
   * - R2
     - With one entry a client presented to the arbiters, full load granted
       in 90.6% of bank cycles.
     - Serious
     - Each slice presents its oldest waiting entry for every bank and can
       take a grant from each bank in one cycle.
     - ``workload`` (``grant_pct``), and ``make grant-seeds`` over seeds 1
       to 10: 96 to 98, with the idle bank cycles by cause (Specification,
       section 13.4)
   * - R3
     - A client crossing into a new page started four walks for one page,
       the response could overtake its fill, and no memory latency was
       stated.
     - Serious
     - Misses are merged with walk slots. The answer follows the fill. Full
       load assumes a mean AXI latency of at most 80 cycles.
     - ``miss_stress``, ``workload``
   * - R4
     - On a cold cache each bank pushed a miss a cycle against one
       register-file write a cycle, and a FIFO reached 20 entries.
     - Serious
     - A bank stops granting clients while its eight-entry FIFO holds four
       or more misses.
     - ``miss_stress``, ``workload``
   * - R5
     - A fill of X written after the sweep passed its set, and a walk of X
       through an unscanned directory-entry cache line, left stale
       translations after a flush.
     - Serious
     - Walks and fills of X become stale at the flush start and fill
       nothing. The directory-entry cache is cleared at the flush start.
     - ``flush``, ``messages`` model
   * - R6
     - At one set in flight a set took six cycles, 1,536 in all, and waiting
       for walks made the flush depend on ``axi_arready``.
     - Serious
     - One read-modify-write every fourth cycle (Specification, section 8).
       The flush ends with the sweep and waits for no walk.
     - ``flush`` (``flush_cycles``), ``pipeline`` model
   * - R7
     - A read issued before a core reset returned after it under a reused
       ID, and the ready outputs stayed high for two edges.
     - Serious
     - ``rst_n`` is also the AXI reset. The ready outputs and
       ``axi_arvalid`` are gated by a synchronized reset that asserts at
       once.
     - ``reset_core``
   * - R8
     - BIST started with misses queued rewrote live miss slots and
       directory bases.
     - Serious
     - BIST drains the block first and ends with the reset clear.
     - ``bist``
   * - R9
     - Packets framed by counting were misread around a split response, a
       ring reset in mid-packet, and two writes four ring cycles apart.
     - Serious
     - ``first`` flag, answers as four consecutive flits with a bypass
       buffer, a two-entry request FIFO, and packets passed on unconsumed.
     - ``ring``, ``reset_ring``
   * - R10
     - An old base with a new limit let pages outside both fences through.
     - Minor
     - Shadow base and limit take effect on the control write.
     - ``fences``
   * - R11
     - Two display clients issuing every cycle use half of the banks, so
       the 30% ratio could not be met.
     - Serious
     - Display load taken from display bandwidth, one request every 6
       cycles.
     - ``display``, and the activity check of the routed netlist of run
       release-1.0-r2 at two random starts: 18.4% of full load, and
       no bank SRAM enabled on an edge that no request gave
   * - R12
     - Counted from handshake to sampling edge a hit takes 7 cycles, so two
       repeater stages would give 9.
     - Serious
     - At most one repeater stage, and the count is defined.
     - ``latency`` (``hit_latency_cycles``)
   * - R13
     - A stage added on one bank's path only brought two results for one
       client into one cycle at a port without ready.
     - Serious
     - A stage goes on all slice-to-bank or all bank-to-slice paths.
     - ``workload`` assertions
   * - C1
     - Two banks can return requests of one slice in one cycle, and a single
       retry register holds one of them, so the other is lost.
     - Serious
     - Eight-entry request table. A returned request stays BLOCKED in its
       entry.
     - ``workload``, ``miss_stress``, ``pipeline`` model
   * - C2
     - A slot that answered page P of X can answer a request made after a
       flush of X with the old page, and a slot that answered with a fault
       can repeat it after P is mapped.
     - Serious
     - Slots of X become stale at the flush start and are not merged. A
       slot that answered with a fault is not merged.
     - ``flush``, ``faults``, ``messages`` model
   * - C3
     - A walk of X in flight at the flush start can write its old directory
       entry into the cache after the flush has cleared it.
     - Serious
     - A stale walk writes neither the bank nor the cache. The whole cache
       is cleared at the flush start.
     - ``flush``, ``messages`` model
   * - C4
     - A write refused by a full FIFO goes round the ring while the next,
       dependent write is accepted, so they are performed out of order.
     - Serious
     - Each accepted write is answered with WRITE_ACK. A master keeps a
       second access to this node in flight only when it does not depend on
       the first, because the first can be passed on or dropped and then
       sent again after the second.
     - ``ring``
   * - C5
     - With a flush of X holding back walks of X, misses of other contexts
       queued behind them in the same client's FIFO wait for the whole
       flush.
     - Serious
     - Walks of X may start during the flush but start stale, bypass the
       cache and fill nothing. Miss slots are one per client and bank and
       are served in any order.
     - ``miss_stress``, ``flush``, ``messages`` model
   * - A1
     - Architecture change: request table in place of the lookup buffer,
       retry register and response queue; miss slots one per client and
       bank in place of per-client FIFO pointers; one read-modify-write in
       flight per bank in place of two flush sets in flight.
     - Change
     - Made for C1, C5 and the set conflicts between fills and the sweep.
       It needs the same review as the plan, by working concrete cases
       through the changed design, and C1 to C5 are the cases worked so far.
     - ``messages`` model, ``pipeline`` model, ``workload``, ``flush``,
       ``miss_stress``
   * - M1
     - A walk slot that became stale after its fill was granted answered at
       once. The bank still wrote the fill and pulsed ``fill_done``, which
       the walker handed to the next slot waiting on that bank, so that slot
       answered before its own fill was written.
     - Serious
     - A walk whose fill was granted waits for its ``fill_done`` even when
       stale. One fill is offered at a time (Specification, section 7.2).
     - ``messages`` and ``pipeline`` models, and ``messages_as_written`` and
       ``pipeline_as_written``, which must fail. ``flush``, whose directed
       case puts ``flush_start`` from two cycles before to four after the
       fill grant, and the walker's assertion ``a_fill_done_waited``, which
       fires on a walker copy that withdraws a granted fill
   * - M2
     - A walk of X starting in the cycle of ``flush_start`` saw
       ``flush_busy`` low and started non-stale. The models found no stale
       value from it, but nothing excluded one.
     - Minor
     - A walk of X also starts stale in the cycle of ``flush_start``, and a
       slot of X is excluded from merging from that cycle on (Specification,
       section 7.3).
     - ``flush``, which does not aim a walk start at that cycle. Not
       model-checked, because the models have no walker timing
   * - D1
     - The busy flop of a miss slot was set one edge after the bank's push,
       so the bank's next lookup of the same client could push a second miss
       into that slot. The assertion on pushes into a busy slot failed in the
       ``workload`` run.
     - Serious
     - The slot reports busy while its push is in flight (Specification,
       section 6).
     - ``workload``, ``miss_stress`` and the assertion
   * - D2
     - The first trial synthesis of the whole block gated 11.6% of the flops,
       because a flop whose enable lies under a synchronous reset keeps an
       enable multiplexer and gets no gate.
     - Serious
     - Data flops have no reset, control flops keep it, and the bank and
       fence registers that need a reset have gates in the RTL
       (Specification, sections 2.1, 2.2 and 13.5).
     - The whole-block synthesis after the clock-gating rework, 93.7%, and
       97.5% with the slice and queue gates (cell check, run release-1.0-r2). Every
       testbench run, for behaviour at the ports
   * - RV1
     - With each unit gate enabled by its unit's own busy state alone, the
       first event after an idle spell met a closed gate. A FENCE write after
       the reset clear never crossed and was retried for ever, an isolated
       hit left its entry INFLIGHT, an isolated miss was lost before the miss
       queue, a FLUSH of an idle block swept nothing and read not busy, so a
       later request of the context hit its old entry, and a DIR_BASE write
       was lost.
     - Serious
     - Every registered signal that hands a unit work also opens its gate.
       The bank's arbiter and grant register stay ahead of its gate, so a
       hit keeps 7 cycles, and the crossing synchronizer stays on the free
       clock (Specification, section 2.1).
     - ``idle``, with a ring write, an isolated hit, an isolated miss, a
       FLUSH and a DIR_BASE write, each after at least 20 idle cycles
       (passed in run pass-61k-b)
   * - RV2
     - An idle block with every gate closed was held in reset for 100
       cycles. Its gated flops, which reset only synchronously, saw no edge,
       so the clear engine never started, the tags were not cleared, and
       after new directory bases a lookup hit a line from before the reset.
     - Serious
     - Every unit gate opens on the synchronized core reset and on its copy
       one cycle later. The slice gates open on the synchronized reset as in
       release 1.0, because no slice register clears from the delayed copy.
     - ``reset_core``, with a reset of an idle block followed by a lookup of
       a page that was valid before it (passed in run pass-61k-b)
   * - RV3
     - The BIST drain waits until the units are idle, which closes their
       gates, so the March test reached no macro, the fail flags kept their
       reset value and BIST_STATUS read pass with a faulty macro. The clear
       at the end of BIST met closed bank gates as well.
     - Serious
     - BIST active and the clear start open every unit gate (Specification,
       sections 2.1 and 9.2).
     - ``bist-check``, in which a stuck bit in one macro model must set that
       macro's fail bit and no other (passed for each bank SRAM in run
       pass-61k-b)
   * - RV4
     - With the first enable list of the revision, a lone hit loaded the
       output register at E6 and freed its entry, so the slice gate passed
       no edge at E7. ``cl_rsp_valid`` stayed high and the client took the
       response again in every cycle.
     - Serious
     - The slice gates of release 1.0 are kept, with the valid of the output
       register in their enable.
     - ``latency``, which checks that ``cl_rsp_valid`` is high for exactly
       one cycle per response (passed in run pass-61k-b)
   * - RV5
     - The power projection counted savings from slice gates that release
       1.0 already has, because its idle window of 2.77 mW was measured with
       the slice and queue gates closed. Scaled to two banks it gives about
       2.40 mW idle against 12.9 mW at full load (18.7%) and 31% for the
       display load, and it bounds neither ratio.
     - Serious
     - Before the RTL changes, the idle and display clock power of release
       1.0 is split by branch from its routed database. Unit gates go only
       where the branches that run in idle can give about 0.5 mW at
       two-bank scale. If the ratios are not met after three well-founded
       attempts, the revision stops with its figures recorded.
     - ``activity-check`` on the revision's first routed layout, and the
       clock power split by branch (Specification, section 13.3). Idle 3.6%
       and display 18.7% of full load in run pass-61k-b
   * - RV6
     - With each arbiter placed under its own bank's columns, the
       arbitration loop from client 0 to bank 1 was about 194 um long.
     - Minor
     - Both arbiters stay together in the middle of the arbiter row, about
       140 um from the farthest slice, and the registered grant drives each
       bank's crossbar (Specification, section 12.3).
     - Placement timing of the revision's floorplan, +67.2 ps at SS before
       the clock tree (run route-61k-b)
   * - RV7
     - With scan flops and the restored capacity the standard cells come to
       about 10,700 um2, which starts at 54.5% in the 288 x 146 um outline
       first planned.
     - Minor
     - An outline of about 292 x 146 um, 16.7 um a client, fixed again at
       RTL freeze from the measured netlist (Specification, section 12.1).
     - The outline fixed from the measured netlist at RTL freeze
       (``floorplan-check``), 293.76 x 146.88 um at 53.0% in run pass-61k-b
   * - RV8
     - The reason given for rerunning the bank pipeline model was a read of
       one half in the cycle of a write to the other. Under the RMW rules
       that the revision keeps, nothing is granted in the write slot, so
       that cycle cannot occur.
     - Minor
     - The model is rerun with the rules as kept, because a flush window now
       reads and writes two macros and a fill one (Specification, section
       5.2).
     - ``pipeline`` model, rerun on two halves, passed in run model-61k
   * - TB1
     - At a core period of 1.000 ns the ring period is exactly ten core
       periods, so every ring edge falls at one phase of the core clock. The
       fill cases of the ``flush`` run waited for a ring edge between 0.25
       and 0.28 of a core period, which never came, and the run stopped at
       its watchdog at cycle 160,000.
     - Major
     - The testbench steers the ring clock, by at most 90 ps a low phase,
       until a rising edge falls at 0.265 of a core period, and then runs it
       at 10 ns again. Each watchdog is a core budget plus a ring budget
       counted at the run's period.
     - ``make bench-seeds`` at 1.176, 1.000 and 1.053 ns (run
       bench-seeds-c), sign-off design and bench at 1.000 ns (run
       fn-period-1000)
   * - TB2
     - The benches of the BIST and reset-X checks wrote the core period of
       1.176 ns into their source, and the main testbench fell back to it
       without ``+period_ns``.
     - Minor
     - Every bench run takes both clock periods from the design description
       through one make variable, and a bench without them fails.
     - Own checks of run release-2.1, and each bench run without a period,
       which fails
   * - TB3
     - The check of misses of another context during a flush compared each
       answer with the send cycle of the last read of FLUSH that showed
       BUSY. Reads were 119 cycles apart, so misses answered 63 to 131
       cycles before ``flush_busy`` fell failed, at four of ten starts in
       each simulator.
     - Major
     - Each read is placed at the core cycle in which the block sampled it,
       from the ring and core edges that the testbench sees, and two reads
       stay in flight. A miss answered after the last sample showing BUSY
       fails, and one answered before the first sample showing idle is
       undecided and fails too (Specification, section 14.1).
     - ``flush-check-bad``, a walker that holds other contexts' misses until
       the flush ends. Runs flush-seeds-b and bench-seeds-c
   * - TB4
     - The 250-cycle bound on a walk of a new page counted from the
       request, which waited up to 157 cycles in its client behind older
       lookups, while the bound allows for the walk alone. Starts 2, 6 and 9
       failed in both simulators.
     - Minor
     - The bound counts from the walk's first read at the AXI port.
     - ``reuse-check-bad``, a walker that holds each walk 250 cycles. Runs
       flush-seeds-b and bench-seeds-c
   * - TB5
     - The ``ring`` run wanted INIT_DONE in every STATUS read since start-up.
       A host that waits as the Orographic-GTT Interface, section 7.3, asks
       reads 0x00000008 during the tag clear and failed, and at core periods
       above about 3.3 ns the start-up polls failed as well.
     - Major
     - Each STATUS read is judged against the end of the tag clear seen at
       the ports, and a host that waits as section 7.3 asks is a case of the
       ``ring`` run (Specification, section 14.1).
     - ``ring-check-bad``, a register block that shows INIT_DONE during the
       clear. ``make ring-check`` and run bench-seeds-c
   * - TB6
     - The testbench's own first STATUS poll is sent in the second ring
       cycle after ``ring_rst_n`` rises, against section 7.3 of the
       Interface. Its flits are lost, and it is sent again after 60 ring
       cycles, so it never reads STATUS during the tag clear.
     - Minor
     - Kept as a case of flits lost after a ring reset. The host of TB5
       reads STATUS during the clear.
     - ``ring`` run, every start of run bench-seeds-c
   * - TB7
     - At a whole ratio of the two periods (1.000 ns) every ring to core
       crossing outside the steered FLUSH writes falls at one phase of the
       core clock.
     - Minor
     - None in the testbench. At 1.176 and 1.053 ns the phase moves by about
       half a core period each ring cycle and passes through every value in
       about 300 ring cycles, and the seed table runs all three periods.
     - Run bench-seeds-c at 1.176 and 1.053 ns
