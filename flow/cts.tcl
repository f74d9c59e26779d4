# ==============================================================================
# cts.tcl : clock trees, port budgets and repair at two corners
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
load_stage 3_2_stitch
set_layout_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Ports and design rules
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM is clocked by its own clock gate. Left on, the tree builder puts the
# macros on a tree of their own and clocks them well ahead of the flops, which
# costs hold buffers at every SRAM input. The pins come off for the build and
# go back on the gate outputs after it, so each SRAM hangs on the register
# tree one gate delay behind the flops beside it.
# The gate that drives an SRAM clock pin (25 fF) is taken from ICGx1, which
# took 140 ps there, to ICGx5.
set db [ord::get_db]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
      }
    }
    lappend macro_clocks $iterm $net
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Skew is bounded well inside the sign-off window for port registers
# (30 ps or 5% of the period, 58.8 ps for clk), or the builder spends it on
# data paths.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25

foreach {iterm net} $macro_clocks {
  $iterm connect $net
}

detailed_placement

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that every port delay counts
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 1 \
  > $results_dir/reports/cts_built_hold_violations.txt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is repaired with 15 ps in hand at the fast corner, the worst one for
# hold. The SRAM inputs' own hold times come from their views.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_1_cts
report_stage cts
