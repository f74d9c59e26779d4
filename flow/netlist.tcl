# ==============================================================================
# netlist.tcl : placed netlist for the equivalence check
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_db $results_dir/3_1_place.odb

# Scan inputs stay open until the chains are stitched, and the checker refuses
# an open input. In this copy alone they take scan_en, which the check holds
# low, so they select nothing.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect $scan_enable
  }
}

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $results_dir/equiv/in/gtt.v
