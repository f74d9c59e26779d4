# ==============================================================================
# global_route.tcl : global routing and repair on its parasitics
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage 4_1_cts
set_propagated_clock [all_clocks]
set_layout_rules
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------
# A quarter of each layer's tracks is held back for detailed routing, as the
# platform does. Overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results_dir/reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt_first

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# Hold is not repaired here. The global routes put the clock tree 27 to 53 ps
# later than the extraction does (and than the estimate at the tree stage,
# within 4 ps), so hold repair on them padded paths that the routed layout
# met by 15 ps or more. Hold stays with the tree stage and the routed ECO.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement
save_stage 5_1_grt
report_stage grt
