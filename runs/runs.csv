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
route-61k-c,2026-12-21,route,51.3,0.0,8.1,0,0,24470,61291,port taps keep output registers and every gate above one at the mean (6b4fa36); hold cells sram 219 input 1755 output 328 scan 130 other 300 (2732); no output cell below a moved pin (513 on route-61k-b); the 328 added at global routing
route-61k-d,2026-12-21,route,43.0,0.0,9.3,0,0,24633,61291,west-edge buses in numerical order (fdb98e1); hold cells sram 54 input 3457 output 0 scan 121 other 294 (3926); 2242 added at global routing against a clock estimate 53 ps later than routed
route-61k-e,2026-12-21,route,44.7,0.0,5.4,0,0,24555,61291,no hold repair on the global routes (1d1def2); hold cells sram 42 input 2157 output 0 scan 33 other 86 (2318); ECO found no end under 3 ps; routed DEF 41b2e26a rebuilt identical from an empty build; own checks and bad inputs pass (idle 3.5% display 19.1% of 17.31 mW)
slack-61k-e,2026-12-21,signoff,57.8,0.0,5.6,0,0,24555,61291,signoff --only slack electrical clocks on route-61k-e (b04afca tree): all three pass; setup func SS TT FF +57.8 +246.2 +314.6 ps; hold +21.1 +11.8 +5.6 ps; port skew clk 22.8 20.1 18.8 ps (window 58.8) ring_clk 4.8 ps; clock slew 30.0 ps at TT; 3439 s
