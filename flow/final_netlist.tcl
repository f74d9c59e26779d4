# ==============================================================================
# final_netlist.tcl : netlist of the routed database
# ==============================================================================

set results_dir $::env(FLOW_RESULTS)

read_db $results_dir/6_final.odb
write_verilog $results_dir/6_final.v
