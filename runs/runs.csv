run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
place-100k,2026-12-20,place,15.1,0.0,,0.0991,,27931,100098,RTL before the clock-gating change; worst endpoint u_regs.cross_read_data[2]; early sign-off 11 min
place-81k,2026-12-20,place,49.5,0.0,-7.0,0.0994,,26661,81556,ring node in a west region and ring_clk on the west edge; hold with ideal clocks at client inputs; global-route estimate WNS +5.4 ps
