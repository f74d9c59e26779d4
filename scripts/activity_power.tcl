# ==============================================================================
# activity_power.tcl : power of a netlist from one activity window
# ==============================================================================
# Run in sta from the project root. ACTIVITY_NETLIST, ACTIVITY_VCD and
# ACTIVITY_SCOPE name the inputs, and ACTIVITY_SPEF the parasitics, which may
# be empty only for a development run.

set start    [clock seconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Typical views
# ------------------------------------------------------------------------------
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
foreach group {INVBUF_LVT_TT_nldm_220122 AO_LVT_TT_nldm_211120 OA_LVT_TT_nldm_211120 SIMPLE_LVT_TT_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_verilog $::env(ACTIVITY_NETLIST)
link_design gtt
read_sdc constraints/gtt_func.sdc
set_propagated_clock [all_clocks]
if {$::env(ACTIVITY_SPEF) ne ""} {
  read_spef $::env(ACTIVITY_SPEF)
}

read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
puts "==== time read [expr {[clock seconds] - $start}]"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
puts "==== parasitics"
if {$::env(ACTIVITY_SPEF) ne ""} {
  report_parasitic_annotation
}
puts "==== annotation"
report_activity_annotation
puts "==== power"
report_power -digits 6
puts "==== time power [expr {[clock seconds] - $start}]"

# Leaf cells summed by their first name level and by cell type, with the
# largest standard cells. Synthesis leaves combinational cells unnamed, and
# the layout's buffers carry only a numbered stem, so each forms one group.
set by_name {}
set by_type {}
set cells   {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  set power [sta::instance_power $cell [sta::cmd_scene]]
  set name  [get_full_name $cell]
  if {$master in $macros} {
    set prefix "(macros)"
    set type   $master
  } else {
    if {[string first . $name] > 0} {
      set prefix [lindex [split $name .] 0]
    } elseif {[regexp {^_\d+_$} $name]} {
      set prefix "(unnamed)"
    } elseif {![regexp {^[A-Za-z]+} $name prefix]} {
      set prefix "(other)"
    }
    regsub {_ASAP7_75t_[LRS]+$} $master "" type
    regsub {x[0-9p]+f?$} $type "" type
    lappend cells [list $name [lindex $power 3]]
  }
  foreach {table key} [list by_name $prefix by_type $type] {
    dict update $table $key entry {
      if {![info exists entry]} { set entry {0 0.0 0.0 0.0 0.0} }
      set sums {}
      foreach sum [lrange $entry 1 end] part $power { lappend sums [expr {$sum + $part}] }
      set entry [list [expr {[lindex $entry 0] + 1}] {*}$sums]
    }
  }
}

puts "==== time cells [expr {[clock seconds] - $start}]"
puts "==== groups"
foreach table {by_name by_type} {
  dict for {key entry} [set $table] {
    puts [format "%s %s %d %.6e %.6e %.6e %.6e" $table $key {*}$entry]
  }
}
puts "==== highest"
foreach cell [lrange [lsort -real -decreasing -index 1 $cells] 0 19] {
  puts [format "%s %.6e" {*}$cell]
}
puts "==== end"
