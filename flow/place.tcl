# ==============================================================================
# place.tcl : timing-driven global placement at the slow corner
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_6_scan
set_layout_rules
set_dont_use $dont_use_cells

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
