run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
place-100k,2026-12-20,place,15.1,0.0,,0.0991,,27931,100098,RTL before the clock-gating change; worst endpoint u_regs.cross_read_data[2]; early sign-off 11 min
place-81k,2026-12-20,place,49.5,0.0,-7.0,0.0994,,26661,81556,ring node in a west region and ring_clk on the west edge; hold with ideal clocks at client inputs; global-route estimate WNS +5.4 ps
route-82k,2026-12-20,signoff,97.2,0.0,5.0,0,0,28992,81897,fresh synthesis; routed and extracted; signoff FAIL on crossings (scan_out[0] on clk) sdc (no func budget for scan ports) mutants goals record; 16532 hold buffers
route-82k-b,2026-12-20,route,42.3,0.0,4.9,0,0,29110,81897,scan_in[0] and scan_out[0] on ring_clk and scan_* func budget; flow figures with extracted SPEF; placement draw read +44.2 ps; crossings rechecked alone and sdc in an early run on the stitched placement: both pass
route-82k-c,2026-12-20,signoff,51.5,0.0,2.8,0,0,29110,81886,clean rebuild of route-82k-b with the outline fixed; whole sign-off with --record: SIGNOFF PASS (28 checks); IR 2.31%; idle power 30% of full load by the own activity check
route-82k-d,2026-12-20,signoff,69.4,0.0,11.0,0,0,29327,81944,RTL freeze: slice and queue clock gates; hold repair stage on the routed database (1 buffer); whole sign-off with --record: SIGNOFF PASS (28 checks); IR 2.33%; idle 10.8% and display 17.4% of full load by the own activity check
