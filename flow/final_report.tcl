# ==============================================================================
# final_report.tcl : extracted timing of the routed design
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set_layout_rules

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The database is saved before extraction, which drops the router's patches.
extract_corners 6_final
report_stage final

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/hold_buffers.tcl
report_hold_buffers $results_dir/reports/hold_buffers.txt
report_hold_trace $results_dir/reports/hold_trace.txt $results_dir/reports/cts_taps.txt
