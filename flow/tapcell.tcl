# ==============================================================================
# tapcell.tcl : well taps and row ends
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_macros
set_layout_rules

# Taps every 25 um keep each cell within the kit's 30 um of a tap. Rows are
# cut back to the 2 um macro halo, which leaves the keep-out free of cells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

save_stage 2_4_tapcell
