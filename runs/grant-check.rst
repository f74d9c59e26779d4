..
   ============================================================================
   grant-check.rst : bank grant check over the bench and the seeds
   ============================================================================

==========================================
Two-Bank Revision Run Record: grant check
==========================================

1. Runs
=======

The requirement that each bank grants every cycle was checked on the RTL with
a checker bound into each bank (``tb/gtt_grant_check.sv``). It asserts that a
bank grants in every cycle after reset in which an eligible request waits at
its arbiter. A client ``want`` is eligible unless ``miss_hold`` is high, CLEAR
runs or the cycle is an RMW write slot. A fill, flush or clear step is
eligible while no RMW is in flight, that is, unless an RMW was granted at one
of the three edges before. The runs of the table below were made on commit
``011e845``.

================  ========================================================
Run               What it did
================  ========================================================
grant-check-61k   ``make grant-check`` and ``grant-check-bad``, every test
                  of design.json in Verilator and in the project's
                  simulator with the check in, then the faulty arbiter
grant-61k-b       ``make grant-seeds`` on seeds 1 to 10 and
                  ``grant-seeds-bad``, with the check in
fn-grant          Sign-off ``design`` and ``bench``, whose runs do not
                  carry the check
================  ========================================================

2. Bench runs
=============

The table gives the bench verdict and the bank cycles with an eligible
request (checked) of each test in run grant-check-61k. No bank cycle was lost
with an eligible request in any run of either simulator.

============  =========  =======  =======  =========  =======  =======
Test          Verilator  Bank 0   Bank 1   Simulator  Bank 0   Bank 1
============  =========  =======  =======  =========  =======  =======
workload      PASS       4,982    5,010    PASS       4,982    5,010
latency       PASS       267      267      PASS       268      268
flush         FAIL       16,061   15,586   FAIL       16,059   15,586
reset_core    PASS       1,573    1,557    PASS       1,576    1,560
reset_ring    PASS       1,619    1,580    PASS       2,015    1,990
fences        PASS       1,169    1,222    PASS       1,170    1,224
faults        PASS       958      882      PASS       959      883
ring          FAIL       5,113    4,974    PASS       4,783    4,823
bist          PASS       2,213    2,324    PASS       2,329    2,271
idle          PASS       523      523      PASS       524      524
display       PASS       1,186    718      PASS       1,187    719
miss_stress   PASS       4,725    5,773    PASS       4,696    5,810
============  =========  =======  =======  =========  =======  =======

The two failures in Verilator are the bench's own checks, and a build of the
same files without the grant check printed the same logs, apart from the
check's count lines::

    ERROR: cycle 5840: miss 6 of another context in the flushing client not answered during the flush (answered at 5619, last busy poll sent at 5602)
    ERROR: cycle 3876: STATUS read gave 00000008 without init done

This Verilator build takes the kit's cell models, while the sign-off builds
its own from the Liberty files. In the sign-off's build of the same commit
(run fn-grant) all 12 tests pass, with ``grant_pct`` 98 and ``flush_cycles``
1190. The simulator's ``flush`` failure is the known one of the two-bank run
record, section 10, here answered at cycle 5,918 against a last busy poll at
5,840.

3. Seeds
========

The table gives ``grant_pct`` of the workload beside the bank cycles of its
window lost with an eligible request waiting, for run grant-61k-b. The
figures equal those of run grant-61k, and every loss of ``grant_pct`` is a
cycle with nothing eligible (fill write slots, no waiting request and
entries blocked for a retry).

====  ===========  ====  ==========  ==============  =======
Seed  grant_pct    Lost  Fill slot   No request      Checked
====  ===========  ====  ==========  ==============  =======
1     98           0     0.94%       0.34%           9,992
2     98           0     1.09%       0               9,982
3     98           0     1.09%       0               10,001
4     96           0     1.09%       2.20%           9,828
5     98           0     1.01%       0               9,993
6     99           0     0.90%       0               9,997
7     97           0     1.13%       1.66%           9,900
8     99           0     0.90%       0               9,990
9     99           0     0.92%       0               9,988
10    98           0     1.09%       0               9,971
====  ===========  ====  ==========  ==============  =======

Lost counts the window's bank cycles, and Checked the whole run's bank cycles
with an eligible request. Retries and all other reasons stayed below 0.005%.

4. Bad inputs
=============

The faulty arbiter (``tests/cases/gtt_arbiter_faulty.sv``) holds clients
through the whole RMW rather than its write slot alone. On the ``faults`` test
the check fired in both simulators. The project's simulator ran on and
counted 25 and 24 lost cycles in banks 0 and 1, while Verilator stopped at
the first failure. The bench itself printed ``BENCH PASS`` on that copy. On
the workload of seed 1 it gave ``grant_pct`` 97, above the limit, with 154
lost cycles counted by the check over the run and 94 in the window, so
``grant-seeds-bad`` failed on the lost grants as it must.

5. Assertion in the bank
========================

With the checker in the bench files, the sign-off's design check failed on
``bench/inside`` (``bind gtt_bank``), because the sign-off's bench may not
reach inside the design. The assertion therefore moved into the bank as
``a_grant_when_eligible`` (commit ``8c801fe``), beside the bank's other
assertions, with the same terms and the RMW followed from the grants, and the
bound checker keeps only its counts. The synthesized netlist of that commit
equals the one before it (SHA-256 ``7c73b62c...``). Two runs were made on it:

================  ========================================================
Run               Result
================  ========================================================
fn-grant-b        Sign-off ``design`` and ``bench``: 14 of 14 and 16 of
                  16 passed, so every sign-off bench run carries the
                  assertion
grant-bad-b       ``make grant-check-bad``: the assertion fired on the
                  faulty arbiter in both simulators (25 and 24 lost
                  cycles in banks 0 and 1 in the project's simulator)
================  ========================================================

6. What failed or went unchecked
================================

* The netlist runs (gate-level bench, own checks) carry no grant assertion,
  because synthesis drops assertions.
* ``flush`` and ``ring`` failed the bench's own checks in the first
  Verilator build of ``grant-check`` (run grant-check-61k), and ``flush``
  fails in the project's simulator. The grant check held in all three.
  Verilator turns the kit's model of ``DFFASRHQNx1`` into blocking writes,
  so both stages of each reset synchronizer release on one edge, and the
  ``ring`` run's first STATUS poll is then answered during the tag clear.
  The Verilator build now takes the project's own cell models
  (``tests/cell_models.sv``), and with them every test passes in Verilator
  with no lost grant (run grant-check-61k-b, on the release layout's
  commit). ``flush`` still fails in the project's simulator, a listed miss
  traced to the bench's own traffic.
* The check does not judge which eligible requester wins, nor the
  round-robin order among clients.
