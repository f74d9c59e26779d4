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
# The SPEF is read back into each corner, since one extraction annotated the
# slow corner alone and left the fast one with pin loads only.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final.spef
}

report_stage final
