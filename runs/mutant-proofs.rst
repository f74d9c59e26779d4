..
   ============================================================================
   mutant-proofs.rst : equivalence proofs of the three surviving mutants
   ============================================================================

=========================================
Orographic-GTT mutant proofs, run record
=========================================

1. Survivors
============

Three mutants of the release sign-off survive every bench run: the settle
compare of the BIST controller, the DONE compare of a request table entry in
client slice 7, and the clear term of the walker's fill enable. The sign-off's
own proof, from a start of zeros with latches and instances cut out, left them
undecided. Each was argued to change no port in the Two-Bank Revision Run
Record: first full pass, section 4. The table gives each mutant as the
sign-off names it and the edit that stands for it in this run.

====  ======================  ============================================================================
No.   RTL                     Edit in the mutated copy
====  ======================  ============================================================================
2     ``gtt_bist.sv:73``      ``count == 9'(SETTLE_CYCLES - 1)`` reads ``{count[8:7], 1'b0, count[5:0]}``
16    ``gtt_client.sv:423``   The DONE compare of one entry's ``state_load`` never matches, so the entry
                              takes the default arm (load 1) for its load alone. ``state_next`` keeps
                              the correct compare.
102   ``gtt_walker.sv:579``   ``fill_enable = fill_take || fill_state != FILL_IDLE || !clear``
====  ======================  ============================================================================

The report does not say which entry mutant 16 is in, so each of the eight
entries of slice 7 is proved as its own mutant (16.0 to 16.7). If the compare
were shared with ``state_next``, the entry would be freed one cycle after it
becomes DONE. The bench fails a slice copy that does so in all 128 entries
(Two-Bank Revision Run Record: first full pass, section 4), and the same fault
is the bad input 16-bad of section 4 below.

2. Method
=========

``make mutant-proofs`` copies the unit's RTL, applies the edit by a scripted
text replacement that must match exactly once, and renames the mutated
module. A miter holds the original and the mutated unit side by side, with
every input shared and free, and SBY proves that all outputs are equal.
The proof runs at the unit's own ports, so no assumption is made about the
rest of the design. The following conditions hold in every proof:

* Both copies start from one arbitrary state, equal in every register,
  latch and memory, and the reset is low at the first two clock edges. The
  reset synchronizer keeps the core reset low for at least two edges. After
  that the reset is a free input.
* Outputs are compared from the end of that first reset on.
* The units with gated clocks (client and walker) run with multiclock on and
  the project's latch model of the clock gate cell (``tests/cell_models.sv``).
  The clock toggles at every solver step, and the inputs may change at every
  step, which includes changes while the clock is high.
* The units' own concurrent assertions are removed from both copies, because
  the SystemVerilog reader takes no implication. They hold no logic.
* Each miter also asserts that the registers of the two copies are equal,
  which makes the outputs inductive, and the BIST and walker miters assert
  the invariants that the mutant needs on the original.

The walker's two directory SRAM macros are cut (``tests/mutants/macro_cut.sv``):
each read loads read data from a miter input that both copies share. The
real macro's read data depends only on its inputs and its contents, both of
which are equal in the two copies as long as the register equality holds,
so the cut keeps every real trace and the proof stays sound. With the macro
memories in the miter the base case did not finish step 1 in 5 minutes.

The invariants proved on the original are given below.

====  ============================================================  ==========================================
No.   Invariant                                                     Why the mutant needs it
====  ============================================================  ==========================================
2     In ``BIST_SETTLE``, ``count`` is below 3                      The compare differs only at count 66
2     Outside ``BIST_IDLE`` and ``BIST_DRAIN`` both counts agree    A capture from the state before reset
                                                                    can clear one count only
102   In ``FILL_IDLE`` and in ``FILL_WAIT``, ``fill_valid`` is      The mutant holds ``fill_valid`` in a clear
      zero, and ``fill_state`` never holds code 3                   while the fill is idle
====  ============================================================  ==========================================

3. Results
==========

Run mutant-proofs-a ran ``make mutant-proofs`` and ``make mutant-proofs-bad``
on the files of commit ``0d18489``, two proofs at a time. Run mutant-proofs-b
ran the same targets on commit ``54d8108``, after the walker's parked misses
were made to wait for the walk that they met (Orographic-GTT Specification,
section 7.1). Its walker miter lists the three registers that change added
(``parked_walk``, ``woken`` and ``woken_turn``). Without them the proof of
mutant 102 failed its base case on ``a_state`` at step 1 in 6 s, because
each copy then starts them free. In both runs every mutant was proved
equivalent at its unit's ports. The table gives the engine and the wall time
of each proof in run a and in run b.

======  ======  ==========================  =======  =======  =====================
Mutant  Unit    Engine                      Time a   Time b   Result
======  ======  ==========================  =======  =======  =====================
2       BIST    ``abc pdr``                 2.3 s    1.6 s    proved
16.0    client  ``smtbmc yices``, depth 4   99.3 s   39.4 s   proved by k-induction
16.1    client  ``smtbmc yices``, depth 4   75.9 s   42.3 s   proved by k-induction
16.2    client  ``smtbmc yices``, depth 4   87.3 s   44.1 s   proved by k-induction
16.3    client  ``smtbmc yices``, depth 4   81.7 s   35.7 s   proved by k-induction
16.4    client  ``smtbmc yices``, depth 4   81.5 s   41.7 s   proved by k-induction
16.5    client  ``smtbmc yices``, depth 4   93.4 s   41.5 s   proved by k-induction
16.6    client  ``smtbmc yices``, depth 4   90.4 s   40.7 s   proved by k-induction
16.7    client  ``smtbmc yices``, depth 4   65.2 s   31.0 s   proved by k-induction
102     walker  ``smtbmc yices``, depth 4   60.9 s   63.4 s   proved by k-induction
======  ======  ==========================  =======  =======  =====================

In run a the whole target took 6 min 17 s, with a bounded search of section 5
running beside it for the first 3 minutes. An earlier run of the same proofs
alone took 5 min 30 s. In run b it took 3 min 12 s on six cores, with a
one-thread Verilator build beside it. The closing lines of mutant 16.3 and of
the target in run b read::

    SBY [proof] engine_0.induction: ##   0:00:33  Temporal induction successful.
    SBY [proof] DONE (PASS, rc=0)
    mutant-proofs: PASS 10 mutants proved equivalent at their unit's ports

Mutant 2 changes nothing because ``count`` takes values with bit 6 set only
in the March (0 to 255) and in the recovery (0 to 259), where the state
compare of ``capture`` is false. In the settle state it counts 0 to 2. From
the arbitrary state before reset the mutant can capture at the first reset
edge, which changes ``count`` and ``result`` in that copy alone. The count is
cleared in the drain state before it is read, and ``result`` is cleared at
the second reset edge.

Mutant 16 changes nothing because ``drain[i]`` is set only in DONE, where bit
0 of the state is 0, so the mutated compare never matches. The entry's load
is then always enabled in DONE, but its next state is FREE on a drain and
DONE otherwise, so the register loads the value it holds.

Mutant 102 turns the fill registers' enable off in a clear only while the fill
is idle and takes no fill. The registers then hold ``FILL_IDLE`` and a zero
``fill_valid``, which is what the clear would load. Outside a clear the
mutated enable is on where the original one is off, and it loads the same
values. The walker's unit clock (``unit_active``) includes the clear in both
copies, and a clock gate made from ``fill_enable`` by synthesis acts as the
enable does at every edge, so no state is lost.

4. Bad inputs
=============

Each bad input is a fault in the same logic that reaches the ports. The
table gives the outcome of the same proof on each in runs mutant-proofs-a and
mutant-proofs-b. The outcomes are the same in both runs.

=======  ======================================================  =======  ======  ======  ============================
Bad      Edit                                                    Result   Time a  Time b  Failed
=======  ======================================================  =======  ======  ======  ============================
2-bad    ``capture`` without its ``BIST_SETTLE`` term            FAIL     1.7 s   1.1 s   ``a_bist``, step 8
16-bad   DONE arm frees on ``done[i]`` instead of ``drain[i]``   UNKNOWN  60.5 s  43.4 s  ``a_state``, induction step
102-bad  ``fill_state == FILL_OFFER`` in place of                UNKNOWN  70.0 s  60.1 s  ``a_state``, induction step
         ``fill_state != FILL_IDLE``
=======  ======================================================  =======  ======  ======  ============================

The BIST copy failed with a reachable counterexample, in which
``bist.active`` drops at count 2 of the March. The client and walker copies
passed the base case to depth 4 and failed the induction step, which
``make mutant-proofs`` counts as a failure, as it does any result but PASS::

    SBY [proof] summary: engine_0 (smtbmc yices) returned FAIL for induction
    SBY [proof] summary:   failed assertion client_miter.a_state at client_miter.sv:150.5-150.35
    SBY [proof] DONE (UNKNOWN, rc=4)
    mutant-proofs-bad: PASS every bad mutant failed its proof

To show that the two undecided bad inputs do reach the ports, the bench was
built in Verilator beside run a, with the flags of the grant check and
``tests/cell_models.sv``, once on the RTL and once with each bad copy in place
of its file, and run on seed 1. The table gives the verdicts.

=============  ===========  ===================================================================
Build          Test         Verdict
=============  ===========  ===================================================================
RTL            miss_stress  ``BENCH PASS``
RTL            workload     ``BENCH PASS``
16-bad         miss_stress  ``BENCH FAIL``, watchdog at cycle 80,000
16-bad         workload     ``BENCH FAIL``, client 10 id 58 never answered
102-bad        miss_stress  ``BENCH FAIL``, victim test: no response within 400 cycles
102-bad        workload     ``BENCH FAIL``, warm-up: no response within 3,400 cycles
=============  ===========  ===================================================================

5. What failed or went unchecked
================================

* The proof found no reachable counterexample for 16-bad and 102-bad. A
  bounded search of 16-bad (``smtbmc yices``, depth 16) reached step 8 of
  about 12 in 5 minutes, one that checked steps 10 to 14 alone did not
  finish step 10 in 15 minutes, ``abc bmc3`` gave no answer in 5 minutes,
  and ``abc pdr`` none in about 5 minutes on either. The bench runs of
  section 4 show their effect at the ports instead.
* The walker is proved with its directory SRAM macros cut, as section 2
  gives, and not with the macro models of ``tb/macros``.
* The proofs run on the RTL with the project's cell models, not on the
  synthesized netlist, and the register lists of the miters are written by
  hand. A register left off a list starts free in each copy, which can only
  make a proof fail.
* The proofs rest on a reset held for two edges. A one-edge reset from an
  arbitrary state would show ``result`` differing for one cycle under
  mutant 2.
* The bench runs of section 4 were not repeated on the walker of run b.
* The sign-off's mutation check on the walker of run b (run fn-mutants)
  numbers its draw afresh. Its survivors are the three above, with the BIST
  compare numbered 3 instead of 2, and a walker mutant numbered 2
  (``gtt_walker.sv:704``) that holds the ``|wake`` term of the
  ``woken_turn`` reload at 0. The mutated turn stays where the last woken
  pick left it, which changes the scan order at the walker's ports when two
  woken misses wait at once, so it has no proof here. No bench run at seeds
  1 to 3 wakes two misses at one answer, which is why it survives. This
  record keeps the numbers of the release sign-off. No bench change was
  made.
