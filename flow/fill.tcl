# ==============================================================================
# fill.tcl : filler cells and the final database
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
set_layout_rules

# Fillers take every free site. The taps are fixed cells and stay where they
# stand.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

save_stage 6_final
