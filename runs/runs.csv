run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
place-100k,2026-12-20,place,15.1,0.0,,0.0991,,27931,100098,RTL before the clock-gating change; worst endpoint u_regs.cross_read_data[2]; early sign-off 11 min
place-81k,2026-12-20,place,49.5,0.0,-7.0,0.0994,,26661,81556,ring node in a west region and ring_clk on the west edge; hold with ideal clocks at client inputs; global-route estimate WNS +5.4 ps
route-82k,2026-12-20,signoff,97.2,0.0,5.0,0,0,28992,81897,fresh synthesis; routed and extracted; signoff FAIL on crossings (scan_out[0] on clk) sdc (no func budget for scan ports) mutants goals record; 16532 hold buffers
route-82k-b,2026-12-20,route,42.3,0.0,4.9,0,0,29110,81897,scan_in[0] and scan_out[0] on ring_clk and scan_* func budget; flow figures with extracted SPEF; placement draw read +44.2 ps; crossings rechecked alone and sdc in an early run on the stitched placement: both pass
route-82k-c,2026-12-20,signoff,51.5,0.0,2.8,0,0,29110,81886,clean rebuild of route-82k-b with the outline fixed; whole sign-off with --record: SIGNOFF PASS (28 checks); IR 2.31%; idle power 30% of full load by the own activity check
route-82k-d,2026-12-20,signoff,69.4,0.0,11.0,0,0,29327,81944,RTL freeze: slice and queue clock gates; hold repair stage on the routed database (1 buffer); whole sign-off with --record: SIGNOFF PASS (28 checks); IR 2.33%; idle 10.8% and display 17.4% of full load by the own activity check
route-82k-e1,2026-12-20,route,60.2,0.0,6.6,0,0,28319,81955,SRAM gates and port register gates on earlier taps; scan chains stitched again by binned clock arrival; hold margin 3 ps at every stage; 8218 hold cells
route-82k-e2,2026-12-20,route,98.0,0.0,6.0,0,0,28330,81955,scan order by fast and slow arrival together; 8193 hold cells (SRAM 1634 input 2463 scan 3476 other 620 by the final count)
route-82k-e3,2026-12-20,route,91.8,0.0,8.1,0,0,28122,81955,scan order by clock tree leaves; narrow macro grid; 5181 hold cells; sign-off --only ir: 2.10% (VDD 2.08%) against 2.33%; --only slack: setup +102 ps hold +6.1 ps
route-82k-e4,2026-12-20,route,64.6,0.0,7.9,0,0,28185,81955,SRAM taps ask 10 ps more; both regfile gates moved; 5501 hold cells (input 3980); some port registers 60 ps ahead of the mean at SS
route-82k-e5,2026-12-20,route,33.8,0.0,5.3,0,0,,81955,port taps capped 35 ps from the mean at SS and four pins a net: few moved; 6378 hold cells (input 5264)
route-82k-e6,2026-12-20,route,73.1,0.0,9.2,0,0,27991,81955,hold cells (HB) for hold repair only; eight pins a net; 4231 hold cells (SRAM 713 input 2818 scan 143 other 557); client 7 input registers 55.6 ps ahead of the mean at SS
route-82k-e7,2026-12-20,route,40.2,0.0,5.0,0,0,28062,81955,port taps within 25 ps of the mean at SS: two AXI registers moved; client input registers 8 ps ahead to 12 ps behind the mean at SS; 4248 hold cells (SRAM 664 input 2942 output 3 scan 119 other 520); layout of release 1.0
release-1.0,2026-12-20,signoff,51.0,0.0,4.0,0,0,28062,81955,clean checkout of 4e9ed52 (layout route-82k-e7); own checks and bad inputs pass; record run of its own then whole sign-off with --release at d3781b9: FAIL equiv rtl gatesim (bank 3 PTE SRAM wd_in[88]: scan_out cell search moved a shared repair buffer); 26 passed; record failed on exceptions 16 against 20 (partial record run); 5376 s
route-82k-e8,2026-12-20,route,72.7,0.0,9.1,0,0,27958,81955,scan_out fix; 3688 hold cells (SRAM 563 input 2506 output 7 scan 114 other 498); sign-off --only equiv rtl gatesim slack: all pass
record-e8,2026-12-21,signoff,83.6,0.0,9.0,0,0,27958,81955,clean checkout of 038fd0c (layout route-82k-e8; same routed DEF); make signoff with --record: own checks and bad inputs pass; 22 passed; equiv rtl gatesim and record failed only on void pending rows; func SS constraint audit stopped at the 60-minute time-out so clocks constrained exceptions and sdc ended in errors; 12 figures recorded; 5707 s
audits-e8,2026-12-21,signoff,,,,,,,,exceptions clocks constrained and sdc alone with --record on the build of record-e8: all pass; 16 exceptions; 3056 excepted and 78322 timed endpoints; 5178 s
release-1.0-r2,2026-12-21,signoff,83.6,0.0,9.0,0,0,27958,81955,release 1.0: clean checkout of 9b06c56 (layout route-82k-e8; routed DEF identical to record-e8) built with own checks bad inputs and hand-off in 35 min; whole sign-off with --release at 427b007: SIGNOFF PASS 30 passed none open; 5804 s
route-61k-a,2026-12-21,route,70.4,0.0,8.7,0,0,,,first two-bank layout (a48de3e) with unit gates on the banks walker register side and miss queue; activity idle 3.1% display 18.5% of 16.60 mW at starts 1 and 2; own checks pass
route-61k-b,2026-12-21,route,88.5,0.0,9.5,0,0,24463,61291,miss queue back to its release gate (56715f3); routed DEF 1a2757ce and rebuilt identical from an empty build at a7d1a46; 2767 hold cells (SRAM 199 input 1513 output 540 scan 119 other 396); placed WNS 67.2 ps
fn-61k-c,2026-12-21,function,,,,,,,,sign-off design bench coverage mutants on 602fb23 merged with a7d1a46: bench 16 of 16 in 165 s; grant_pct 98 latency 7 flush 1190; lines 97.25% branches 97.31%; mutants 93.3% all 95% control; survivors 2 16 102
grant-61k,2026-12-21,grant,,,,,,,,make grant-seeds on 30fadab: grant_pct 98 98 98 96 98 99 97 99 99 98 on seeds 1 to 10
model-61k,2026-12-21,model,,,,,,,,make THREADS=4 model on 30fadab: six model runs pass with the documented state counts; both as-written runs fail as they must; arbitration 98.34%
pass-61k-b,2026-12-21,signoff,98.6,0.0,9.4,0,0,24463,61291,two-bank revision: layout route-61k-b rebuilt from an empty build (same routed DEF) with own checks bad inputs and hand-off; whole sign-off with --record at 30fadab: SIGNOFF PASS 29 passed; 16 figures recorded; IR VDD 1.80% VSS 2.00%; port skew 24.8 ps; 4806 s
fn-61k-d,2026-12-21,function,,,,,,,,sign-off design bench coverage mutants gatesim on 0732a2e (fence fault waiting as DONE in every entry): all pass; lines 97.25% branches 97.31%; mutants 93.3% all 95% control; survivors 2 16 102 argued without effect at the ports
bist-61k,2026-12-21,check,,,,,,,,make bist-check on the routed netlist of pass-61k-b at 255adbc: good models 000; a stuck cell in each of the 11 SRAMs reads its own code alone (001 to 080 then 100 200 400); bist-check-bad fails on 040 as it must
flush-seeds-a,2026-12-21,bench,,,,,,,,make flush-seeds on 6f81920: cycles in hand of the other context's misses before the last busy poll on seeds 1 to 10: project simulator -78 163 -13 14 63 30 -10 15 -22 79; Verilator 70 31 -61 -10 103 34 22 -25 -14 51; late on seeds 1 3 7 9 and 3 4 8 9; seeds 2 6 9 also fail the reuse-page walk bound in both; traced miss 6 of seed 1 waits in client 3's table behind its own hit stream and behind the flushed context's miss in its slot; flush-seeds-bad fails on all 4 bad inputs
reuse-trace-a,2026-12-21,bench,,,,,,,,flush run at seeds 1 to 10 with a probe in a scratch copy of the bench (project simulator; Verilator at seeds 2 6 9): the reuse-page request misses its 250-cycle bound on seeds 2 6 9 in both after 123 to 143 cycles in client 3's table behind its own hit stream and a walk of 137 to 157 cycles; no rule of the specification broken
grant-check-61k,2026-12-21,check,,,,,,,,make grant-check on 011e845: all 12 tests of design.json in Verilator and the simulator with the grant check bound into each bank; no bank cycle lost with an eligible request; bench verdicts Verilator with the kit's cell models 10 of 12 (flush and ring fail the same without the check) and simulator 11 of 12 (flush); grant-check-bad fires in both on the faulty arbiter
grant-61k-b,2026-12-21,grant,,,,,,,,make grant-seeds on 011e845 with the grant check: grant_pct 98 98 98 96 98 99 97 99 99 98 on seeds 1 to 10 with 0 window cycles lost with an eligible request on every seed; grant-seeds-bad: the faulty arbiter reads 97 on seed 1 and fails on 154 lost cycles
fn-grant,2026-12-21,function,,,,,,,,sign-off design and bench on 011e845: 14 of 14 and 16 of 16; grant_pct 98 latency 7 flush 1190; the grant check is not in these runs; with it in design.json the design check fails on bench/inside
models-61k-b,2026-12-21,handoff,,,,,,,,make handoff THREADS=3 from an empty hand-off folder on layout route-61k-b at 86b1fe5 then make model-check-bad: 34 files in 164 s with the bad inputs; views equal views/ byte for byte; model-check PASS 6476 arcs 0 misses; setup and hold within 0.1 ps of the flat block; clock to output without derate up to 39.0 ps looser at SS and within 1.1 ps once derated; reset setup arcs model only; bad inputs unparsed stray missing swapped each fail
spef-61k-b,2026-12-21,handoff,,,,,,,,handoff_views.py spef on the hand-off SPEF of models-61k-b against the sign-off SPEF of pass-61k-b: slow and fast files identical; sign-off capacitance x 0.9311 and resistance x 1.0169 over 76575 common nets
fn-grant-b,2026-12-21,function,,,,,,,,sign-off design and bench on 8c801fe with the grant assertion in the bank: 14 of 14 and 16 of 16 passed; grant_pct 98 latency 7 flush 1190; synthesized netlist unchanged (7c73b62c)
grant-bad-b,2026-12-21,check,,,,,,,,make grant-check-bad on 8c801fe: the bank's grant assertion fired on the faulty arbiter in Verilator and the project's simulator (25 and 24 lost cycles in banks 0 and 1)
route-61k-c,2026-12-21,route,51.3,0.0,8.1,0,0,24470,61291,port taps keep output registers and every gate above one at the mean (6b4fa36); hold cells sram 219 input 1755 output 328 scan 130 other 300 (2732); no output cell below a moved pin (513 on route-61k-b); the 328 added at global routing
route-61k-d,2026-12-21,route,43.0,0.0,9.3,0,0,24633,61291,west-edge buses in numerical order (fdb98e1); hold cells sram 54 input 3457 output 0 scan 121 other 294 (3926); 2242 added at global routing against a clock estimate 53 ps later than routed
route-61k-e,2026-12-21,route,44.7,0.0,5.4,0,0,24555,61291,no hold repair on the global routes (1d1def2); hold cells sram 42 input 2157 output 0 scan 33 other 86 (2318); ECO found no end under 3 ps; routed DEF 41b2e26a rebuilt identical from an empty build; own checks and bad inputs pass (idle 3.5% display 19.1% of 17.31 mW)
route-61k-f,2026-12-21,route,43.9,0.0,5.0,0,0,24519,61291,release layout: route-61k-e with the tree buffers that the taps left without loads removed (0b0d6eb; 12 at the tree stage); hold cells sram 48 input 1745 output 0 scan 27 other 79 (1899); placed WNS 61.0 ps; ECO routed no net again; routed DEF e18ac624 rebuilt identical from an empty build
slack-61k-f,2026-12-21,signoff,56.9,0.0,3.6,0,0,24519,61291,signoff --only slack electrical -j 8 on route-61k-f: 42 of 42 and 13 of 13 passed; setup func SS +56.9 TT +246.5 FF +313.5 ps; hold SS +20.4 TT +11.3 FF +3.6 ps (scan hop into u_regs.dirbase_ctx[0]); output hold FF +38.5 ps
own-61k-f,2026-12-21,check,,,,,,,,make own-checks (grant check included) and handoff on route-61k-f at b0b13e9: all pass; activity idle 3.5% display 19.0% of 17.278 mW; model check 6476 arcs 0 misses
grant-check-61k-b,2026-12-21,check,,,,,,,,make grant-check on b0b13e9 with the project's own cell models in Verilator: all 12 tests pass in Verilator and 11 of 12 in the project's simulator (flush the listed miss); no bank cycle lost with an eligible request
clk-61k-f,2026-12-21,check,,,,,,,,make clock-report on route-61k-f: clk registers SS 340.6 to 396.1 ps mean 365.1 skew 55.5 lead 24.5 lag 31.0; TT skew 38.5; FF skew 32.3; ring_clk skew 15.7 11.8 9.7; shift equal to func; no tree cell without loads
slack-61k-e,2026-12-21,signoff,57.8,0.0,5.6,0,0,24555,61291,signoff --only slack electrical clocks on route-61k-e (b04afca tree): all three pass; setup func SS TT FF +57.8 +246.2 +314.6 ps; hold +21.1 +11.8 +5.6 ps; port skew clk 22.8 20.1 18.8 ps (window 58.8) ring_clk 4.8 ps; clock slew 30.0 ps at TT; 3439 s
record-61k-f,2026-12-21,signoff,56.9,0.0,3.6,0,0,24519,61291,release layout route-61k-f at 5822956 (own checks bad inputs hand-off and model check by make on the same build at b0b13e9 and ab5a6ea just before); whole sign-off with --record -j 8: SIGNOFF PASS 29 passed; 16 figures recorded; port skew clk 26.0 22.0 19.5 ps; clock slew 28.7 ps; IR VDD 1.83% VSS 2.02%; power 53.98 mW; 4412 s
release-2.0,2026-12-21,signoff,56.9,0.0,3.6,0,0,24519,61291,release 2.0: clean clone of 25b0f98 with an empty build; make signoff SIGNOFF_FLAGS=--release: routed DEF e18ac624 as recorded; own checks bad inputs hand-off and model check pass in 34 min; whole sign-off with --release -j 8: SIGNOFF PASS 30 passed none open (record 18 of 18); 4427 s
flush-trace-b,2026-12-21,bench,,,,,,,,flush run of a3fb5af in a scratch copy that reports flush_busy from inside the block: failing starts 1 3 7 9 (project simulator) and 3 4 8 9 (Verilator) at 1.176 ns and Verilator start 1 at 1.000 ns; every late miss answered 63 to 131 cycles before flush_busy fell; the check compared with the last busy read's send
reuse-trace-b,2026-12-21,bench,,,,,,,,reuse-page request at starts 2 6 9: 137 to 157 cycles from issue to the walk's first AXI read and 124 to 144 from it to the answer
flush-seeds-b,2026-12-21,bench,,,,,,,,make flush-seeds on 419784c (misses judged against the sample cycles of FLUSH reads with two in flight; reuse-page bound from the walk's first read): least miss margin -16 to 261 (project simulator) and -43 to 249 (Verilator); reuse walk 106 to 205 in both; Verilator start 5 answered one cycle after the flush and project simulator start 9 undecided fail; flush-seeds-bad fails on all 5 bad inputs
flush-bad-b,2026-12-21,bench,,,,,,,,make flush-check-bad and reuse-check-bad: the flush run fails with each check's message on gtt_walker_hold_faulty.sv and gtt_walker_stall_faulty.sv
fn-flush,2026-12-21,bench,,,,,,,,signoff --only design bench on 770a05d: design 14 of 14 and bench 16 of 16 passed; twelve runs 5.2 s together from the sign-off's model (flush 1.8 s); flush run least miss margin 28 and reuse walk 205
bench-trace-c,2026-12-21,bench,,,,,,,,four failing flush starts of bench-seeds-c traced in a scratch copy (Verilator 5 at 1.176 ns and 7 at 1.000 ns; project simulator 7 at 1.000 ns and 9 at 1.176 ns): miss 6 waits 245 to 251 cycles for bank 0 and 93 to 139 BLOCKED behind a context-5 walk and takes 584 to 612 cycles; response loaded 0 4 8 and 28 cycles before flush_busy fell (Verilator 5 at the edge of the last sweep write); no design rule broken
ring-check-a,2026-12-21,bench,,,,,,,,make ring-check on 6936df9: ring run at 1.176 1.000 1.053 ns starts 1 to 10 in Verilator and 1 to 3 in the project simulator: 39 of 39 pass; first STATUS poll of the waiting host 118 101 94 cycles inside the tag clear; ring-check-bad fails on the register block that shows init done during the clear
mutant-proofs-a,2026-12-21,check,,,,,,,,make mutant-proofs on 0d18489: mutants 2 16 (eight entries) and 102 proved equivalent at their units' ports from reset (PDR 2.3 s; k-induction depth 4 55 to 99 s); 6 min 17 s; mutant-proofs-bad: BIST fault fails with a trace and the client and walker faults fail induction
bench-seeds-c,2026-12-21,bench,,,,,,,,make bench-seeds -j 8 on 7bd5903: 720 runs (12 tests x starts 1 to 10 x two simulators x 1.176 1.000 1.053 ns): 716 pass; 4 flush runs fail the other-context miss check undecided (Verilator 5 at 1.176 and 7 at 1.000; project simulator 7 at 1.000 and 9 at 1.176); reuse walk margin 106 or more; 5 min
fn-bench-2.1,2026-12-21,bench,,,,,,,,signoff --only design bench -j 3 on 7bd5903 at 1.176 ns: design 14 of 14 and bench 16 of 16; grant_pct 98 hit_latency_cycles 7 flush_cycles 1190
fn-period-1000,2026-12-21,bench,,,,,,,,signoff --only design bench -j 3 on a scratch copy of 39aeb69 with the core clock at 1.000 ns in design.json and the functional SDC: design 14 of 14 and bench 16 of 16; flush_cycles 1240
bench-short-a,2026-12-21,bench,,,,,,,,make -j 4 bench-seeds-short (project simulator starts 1 and 2 at three core periods) on the flags of d1d9eea: 72 of 72 pass in 56 s
ci-2.1,2026-12-22,ci,,,,,,,,.ci/run on a clean clone of efe85fb beside a whole sign-off: 7 of 7 steps pass in 1602 s (function 772 early 595 flow 84 periods 80 equivalence 61 s)
record-2.1,2026-12-22,signoff,56.9,0.0,3.6,0,0,24519,61280,make signoff with --record on route-61k-f at e3aca63: own checks pass and their bad inputs fail as they must; hand-off and model check pass; whole sign-off -j 8: SIGNOFF PASS 29 passed; the 16 figures written equal runs/signoff.csv; lines 98.54% branches 98.32%; mutants 93.3% and 95% (survivors 2 16 102); sign-off 5365 s beside the release run's own checks; 138 min in all
release-2.1,2026-12-22,signoff,56.9,0.0,3.6,0,0,24519,61280,release 2.1: clean clone of efe85fb with an empty build; make signoff SIGNOFF_FLAGS=--release: routed DEF e18ac624 as release 2.0; own checks bad inputs hand-off and model check pass in 54 min after a 7 min build; whole sign-off with --release -j 8: SIGNOFF PASS 30 passed none open (record 18 of 18); lines 98.54% branches 98.32%; 5138 s
ci-2.1-b,2026-12-22,ci,,,,,,,,.ci/run on a clean clone of d0fdb2d under /work: 7 of 7 steps pass in 1358 s (function 730 with lock 2 of 2; early 478; flow 49; equivalence 47; periods 45 s)
fn-mutants,2026-12-22,function,,,,,,,,sign-off design bench coverage mutants -j 6 on d543c89 (parked misses wait for their own walk): 14 of 14 and 16 of 16 passed; grant_pct 98 latency 7 flush 1190; lines 98.56% branches 98.35%; mutants 90.0% all (27 of 30) and 95% control (19 of 20); survivors 2 (gtt_walker.sv:704 woken_turn reload without its wake term) 3 (the BIST compare once numbered 2) 16 102; no bench run at seeds 1 to 3 wakes two misses at one answer; 592 s
mutant-proofs-b,2026-12-22,check,,,,,,,,make mutant-proofs on 54d8108 (walker miter with parked_walk woken and woken_turn): mutants 2 16 (eight entries) and 102 proved equivalent at their units' ports from reset (PDR 1.6 s; k-induction depth 4 31 to 63 s); 3 min 12 s; without the three registers 102 fails its base case in 6 s; mutant-proofs-bad: BIST fault fails with a trace and the client and walker faults fail induction
flush-check-a,2026-12-22,check,,,,,,,,make flush-check-bad and reuse-check-bad on aac21c6 (faulty copies of the walker with per-walk parking): hold copy fails on 9 other-context misses not answered during the flush; stall copy fails on the reuse-page walk not answered 251 cycles after its first read; the real walker's flush run passes at seed 1 in the same Verilator flags (least other-context margin 28 cycles; reuse walk margin 205)
fault-turns-a,2026-12-22,bench,,,,,,,,fault turns case (faults run and +test=fault_turns) at starts 1 to 3 in both simulators on the walker with per-walk parking: answers 24 or 25 a client; worst turn count 5 (bound 6); worst wait 14634 cycles (bound 20000); starts 1 to 40 in Verilator: turn count at most 5 and wait at most 14848; previous walker: client 0 answered 25 or 26 times and the others 0 to 2; a request open after 29997 cycles; turns-check-bad passes
bench-seeds-d,2026-12-22,bench,,,,,,,,make bench-seeds -j 4 on 8397e98 (walker with per-walk parking and the fault turns case at the end of the faults run): 720 runs (12 tests x starts 1 to 10 x two simulators x 1.176 1.000 1.053 ns): 717 pass; 3 flush runs fail the other-context miss check undecided (Verilator 7 at 1.000; project simulator 7 at 1.000 and 9 at 1.176) as in bench-seeds-c; fault turns wait margin 5562 or more; reuse walk margin 106 or more; 4 min
order-case-a,2026-12-22,bench,,,,,,,,woken-order case at the start of the faults run (client 5 on a faulting page at 200-cycle reads with clients 2 and 9 parked behind it): starts 1 to 3 in both simulators at 1.176 and 1.000 ns answer clients 5 9 2 each once with fault 2; walker copy with gtt_walker.sv:704 woken_turn reload without its wake term fails with clients 5 2 9 in both simulators at starts 1 to 3; fault turns checks still pass (worst turn 5 of 6; wait margin 5705 or more); faults run 693 to 1260 cycles longer at 1.176 ns; bench-seeds-short 72 of 72; sign-off design and bench 14 of 14 and 16 of 16
clk-62k-a,2026-12-22,check,,,,,,,,make clock-report on route-62k-a (routed DEF f72dc5ad rebuilt identical from an empty build) at dbc765d: clk registers SS 320.2 to 361.9 ps mean 333.8 skew 41.7 lead 13.6 lag 28.1; TT mean 244.6 skew 31.2; FF mean 193.6 skew 26.7; ring_clk mean 130.9 95.6 75.2 skew 25.0 16.9 13.3 (ten bypass_entry registers 20 to 21 ps late at SS); shift equal to func; no tree cell without loads among 5061; before dbc765d every session stopped on two unused adder outputs without a wire; clock-report-bad fails on 5 of 5; 29 s
pa-62k-a,2026-12-22,check,,,,,,,,make port-arrivals on route-62k-a at dbc765d: clk port registers within 13.6 ps of the mean at every corner (client 12 ingress write pointer 13.6 ahead and bank 1 clear_busy 12.5 behind at SS); output registers at most 9.3 ps ahead; AXI within 3.5 ps; ring inputs 4.0 ahead to 21.0 behind at SS; one moved port clock pin; 11 s
handoff-62k-a,2026-12-22,check,,,,,,,,make handoff RUN=handoff-62k-a on route-62k-a at dbc765d: the six views equal the committed ones byte for byte; model check 6476 arcs 0 misses (clock to output up to 36.3 ps looser than the block at SS and within 1.0 ps once derated); worst port slack setup +139.2 ps (cl_req_ready[3]) hold +8.7 ps (ring_in_data[13]); SPEF 76714 nets with slow and fast identical; hand-off IR VDD 1.03% VSS 0.89% at 27.10 mW; 57 s
own-62k-a,2026-12-22,check,,,,,,,,make floorplan-check scan-check bist-check activity-check on route-62k-a at dbc765d: all pass; scan 8 chains of 330 to 2198 flops (15710) with 2454 shift clocks and 3930 bits; BIST 000 and each of the 11 stuck cells its own code with busy 2857 cycles; activity full load 27.10 mW (cells 16.35 macros 10.76) idle 3.5% display 18.9% at starts 1 and 2; activity 23 min and the rest 1 min
ir-base-a,2026-12-22,signoff,,,,,,,,signoff --only ir -j 4 on route-61k-f rebuilt at f94f4ca (release 2.1 layout and 36 bump sites at 35.4 um pitch): VDD 1.82% VSS 2.02% (14.1 mV at the directory-base SRAM); 14 min
ir-bump-a,2026-12-22,signoff,,,,,,,,signoff --only ir -j 4 on a layout with per-walk parking and M8/M9 VSS-VDD pairs of 1.6 um every 25 um; 18 bumps on one 50 um array fed at one point each: FAIL VDD 2.44% (17.1 mV at the directory-base SRAM 288.6 42.9) VSS 2.13%; 13 min
ir-bump-b,2026-12-22,signoff,,,,,,,,signoff --only ir -j 4 on route-62k-a (M8/M9 pairs of 2.0 um every 12.5 um; each bump a 16 um pad fed at four points on its strap): PASS VDD 1.64% (11.5 mV at the directory-base SRAM) VSS 1.15% (8.0 mV at the miss-slot register file); 12 min
route-62k-a,2026-12-22,route,63.5,0.0,7.0,0,0,24599,63170,walker with per-walk parking and the 50 um bump array; routed DEF f72dc5ad; flow final report func SS setup +63.5 ps FF hold +7.0 ps; shift +892.8 ps; 1475 hold cells none on output ports; synthesis to GDS about 5 min at four threads
own-2.2-a,2026-12-22,check,,,,,,,,make own-checks own-checks-bad model-check-bad on route-62k-a at 8397e98: every own check passes (floorplan 53.5%; gated flops 99.6%; SLVT 0%; reset-X; scan 8 chains; BIST; activity idle 3.5% display 18.9%; grant; ring; mutant proofs 10 of 10) and every bad input fails as it must (turns-check-bad included); 25 min
record-2.2,2026-12-22,signoff,77.1,0.0,6.8,0,0,24428,63170,whole sign-off -j 8 with --record on route-62k-a at 8397e98: SIGNOFF PASS 29 passed (record not applicable); setup func SS TT FF +77.1 +273.8 +335.6 ps; shift SS +895.9; hold SS TT FF +18.9 +11.8 +6.8; port skew clk 22.5 ps; clock slew 30.4 ps; IR VDD 1.64% VSS 1.15%; power 53.52 mW; lines 98.56% branches 98.52%; mutants 90.0% and 95% (survivors 2 3 16 102; 2 is the woken-turn reload); 36 min
ci-2.2,2026-12-22,ci,,,,,,,,.ci/run on a clean clone of 7b87c06 with an empty HOME beside the release run: 7 of 7 steps pass in 688 s (function 392 with mutants 93.3% and 95%: the woken-turn mutant is killed and survivors 3 16 102 remain; flow 28; equivalence 21; early 224; floorplan 3; periods 20 s)
release-2.2,2026-12-22,signoff,77.1,0.0,6.8,0,0,24428,63170,release 2.2: clean clone of 7b87c06 with an empty build; make signoff SIGNOFF_FLAGS=--release: routed DEF f72dc5ad as route-62k-a in 2 min; own checks bad inputs hand-off and model check pass in 26 min (CI beside them for 12 min); whole sign-off with --release -j 8: SIGNOFF PASS 30 passed none open (record 18 of 18); IR VDD 1.64% VSS 1.15%; lines 98.56% branches 98.52%; mutants 93.3% and 95% (survivors 3 16 102); 31 min; 59 min in all
bench-trace-d,2026-12-22,bench,,,,,,,,three failing flush starts of bench-seeds-d traced in a scratch copy on the walker of d543c89 (Verilator 7 at 1.000 ns; project simulator 7 at 1.000 ns and 9 at 1.176 ns): stages as in bench-trace-c (245 to 251 cycles for bank 0; 93 to 139 BLOCKED behind a stale context-5 walk; 584 to 612 in all); response loaded 8 4 and 28 cycles before flush_busy fell; no miss parked or woken during the flush and every request answer and AXI read the same as on the walker of 7bd5903; Verilator 5 at 1.176 ns now passes (margin 141) because client 8's miss on the page of client 5's walk after the first flush is answered 104 cycles earlier; no rule of the specification broken
