# ==============================================================================
# place.tcl : timing-driven global placement at the slow corner
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_6_scan
set_layout_rules
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Ring region
# ------------------------------------------------------------------------------
# The ring node and its reset synchronizer are held in the west zone beside
# the ring pins. Left free, placement drew them to the walker at the east end,
# and the register read path across the crossing then missed by 96 ps at
# global routing. The region is made here, after the scan swap, because a
# swapped flop is a new instance and would drop out of its group. Other cells
# may share the region.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set ring_width  20.0
set ring_height 40.0
set ring_left   [$core xMin]
set ring_bottom [expr {round(([$core yMin] + [$core yMax]) / 2.0 - $ring_height / 2 * $dbu)}]
set region [odb::dbRegion_create $block ring]
odb::dbBox_create $region $ring_left $ring_bottom [expr {$ring_left + round($ring_width * $dbu)}] [expr {$ring_bottom + round($ring_height * $dbu)}]
set group [odb::dbGroup_create $region ring]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring_node|u_ring_reset_sync)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "place: $members cells in the ring region"

# ------------------------------------------------------------------------------
# Arbiter region
# ------------------------------------------------------------------------------
# Both arbiters stand side by side at the middle of the arbiter row, right
# below the gap between the banks' columns where the clock enters, so that
# the arbitration loop reaches every slice within about half the die. Left
# free, each arbiter's fill, flush and clear grants and its RMW age counter
# drifted 85 um east towards the walker, and its client grants spread with the
# slices.
set column_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
  }
}
set arbiter_width  24.0
set arbiter_height 5.4
set arbiter_top    [expr {$column_bottom - round(2.0 * $dbu)}]
set arbiter_left   [expr {round(([$core xMin] + [$core xMax]) / 2.0 - $arbiter_width / 2 * $dbu)}]
set region [odb::dbRegion_create $block arbiters]
odb::dbBox_create $region $arbiter_left [expr {$arbiter_top - round($arbiter_height * $dbu)}] \
  [expr {$arbiter_left + round($arbiter_width * $dbu)}] $arbiter_top
set group [odb::dbGroup_create $region arbiters]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[\d+\\?\]\.u_bank\.u_arbiter\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "place: $members cells in the arbiter region"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Timing comes from the mode's SDC as read: SS 0.63 V 100 C, 5% derates, 10% on
# the SRAMs, 30 ps setup uncertainty and ideal clocks.
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
puts [format "place: worst setup slack after global placement %.1f ps" [worst_slack -max]]

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells go onto rows, so that every rail reaches them and the grid can be
# checked.
detailed_placement
check_placement

estimate_parasitics -placement

save_stage 3_1_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set report_dir $results_dir/reports
file mkdir $report_dir

report_worst_slack -max -digits 1 > $report_dir/place_wns.txt
report_tns -max -digits 1 > $report_dir/place_tns.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $report_dir/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report_dir/place_paths.txt
report_design_area > $report_dir/place_area.txt
