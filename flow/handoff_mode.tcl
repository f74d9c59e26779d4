# ==============================================================================
# handoff_mode.tcl : standalone SDC and timing reports of one mode
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl

set mode       $::env(HANDOFF_MODE)
set out_dir    $::env(HANDOFF_DIR)
set report_dir $out_dir/reports

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The port budgets stand against the routed tree's mean clock arrival.
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/gtt_$corner.spef
}
read_sdc constraints/gtt_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
write_sdc -digits 4 $::env(HANDOFF_WORK)/gtt_$mode.sdc

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------
set summary [open $report_dir/timing_$mode.txt w]
puts $summary [format "%-6s %-6s %10s %12s" corner check wns_ps tns_ps]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts $summary [format "%-6s %-6s %10.1f %12.1f" $corner $check \
      [worst_slack -$delay -corner $corner] [total_negative_slack -$delay -corner $corner]]
    report_checks -path_delay $delay -corner $corner -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/${check}_${mode}_$corner.txt
  }
}
close $summary

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Worst slack through each port over both corners. The held test pins and
# the unread inputs have no timed path and read inf.
proc picoseconds {slack} {
  if {[string is double -strict $slack]} { return [format %.1f $slack] }
  return $slack
}

set ports [open $report_dir/ports_$mode.txt w]
puts $ports [format "%-24s %-9s %12s %12s" port direction setup_ps hold_ps]
set by_name {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set by_name [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $by_name]] {
  set port [dict get $by_name $name]
  puts $ports [format "%-24s %-9s %12s %12s" $name [get_property $port direction] \
    [picoseconds [get_property $port slack_max]] [picoseconds [get_property $port slack_min]]]
}
close $ports
