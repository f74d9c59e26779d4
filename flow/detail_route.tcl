# ==============================================================================
# detail_route.tcl : detailed routing on the global guides
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_layout_rules

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------
# The guides are made again from the saved database, since they are not kept
# in it. Routing stops after 30 iterations with its violations left, so that a
# route that does not converge is seen and diagnosed rather than waited on.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results_dir/reports/drt_congestion.rpt

file mkdir $results_dir/reports
detailed_route \
  -output_drc $results_dir/reports/route_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1

save_stage 5_2_route
