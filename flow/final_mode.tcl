# ==============================================================================
# final_mode.tcl : extracted timing of the routed design in one mode
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl

set mode $::env(FINAL_MODE)

# The flow SDC leaves the test ports free, so each mode is timed again here
# with its own SDC, as sign-off times it. The SDC goes ahead of the SPEF, since
# a load set after the parasitics is timed wrongly until they are read again.
set ::clock_tree_built 1
read_db $results_dir/6_final.odb
read_sdc constraints/gtt_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/6_final.spef
}

set report_dir $results_dir/reports
set summary [open $report_dir/final_$mode.txt w]
puts $summary [format "%-6s %-6s %-6s %10s %12s" mode corner check wns_ps tns_ps]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set line [format "%-6s %-6s %-6s %10.1f %12.1f" $mode $corner $check \
      [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
    puts $summary $line
    puts "final_mode: $line"
    report_checks -path_delay $delay -corner $corner -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/final_${mode}_${check}_$corner.txt
  }
}
close $summary
