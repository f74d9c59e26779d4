# ==============================================================================
# clock_split.tcl : clock network power of one activity window
# ==============================================================================
# Run in sta from the project root. SPLIT_NETLIST, SPLIT_SPEF, SPLIT_VCD and
# SPLIT_SCOPE name the inputs. The design is read exactly as the activity
# check reads it (scripts/activity_power.tcl), so that the clock group agrees.

set start    [clock seconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}

foreach name {SPLIT_NETLIST SPLIT_SPEF SPLIT_VCD} {
  if {![file readable $::env($name)]} {
    error "clock_split: $name $::env($name) is not readable"
  }
}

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
# Design and activity
# ------------------------------------------------------------------------------
read_verilog $::env(SPLIT_NETLIST)
link_design gtt
read_sdc constraints/gtt_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPLIT_SPEF)
read_vcd -scope $::env(SPLIT_SCOPE) $::env(SPLIT_VCD)
puts "==== time read [expr {[clock seconds] - $start}]"

puts "==== parasitics"
report_parasitic_annotation

# A dump read under the wrong scope annotates nothing, which the power
# analysis would take as a quiet design, so it stops here
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts "==== annotation"
puts -nonewline $annotation
if {![regexp -line {^vcd\s+(\d+)\s*$} $annotation -> annotated] || $annotated == 0} {
  error "clock_split: no pin annotated from $::env(SPLIT_VCD) under scope $::env(SPLIT_SCOPE)"
}
puts "==== power"
report_power -digits 6
puts "==== time power [expr {[clock seconds] - $start}]"

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
# Every load of a clock net is either a cell that passes the clock on (a
# buffer, an inverter or a clock gate, whose output sta counts as a clock)
# or a sink (a flop or macro clock pin). Each record names the driver it hangs
# on, so that the tree can be rebuilt outside.
set scene   [sta::cmd_scene]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    lappend pending $port [get_nets $port]
  }
}

puts "==== tree"
set clock_pins [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending driver net]
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell   [get_cells -of_objects $load]
    set name   [get_full_name $cell]
    set master [get_lib_cells -of_objects $cell]
    set power  [sta::instance_power $cell $scene]
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    set passes 0
    foreach output $outputs {
      if {[sta::is_clock $output]} { set passes 1 }
    }
    if {$passes} {
      if {[get_property $master is_buffer]} {
        set kind buffer
      } elseif {[get_property $master is_inverter]} {
        set kind inverter
      } else {
        set kind gate
      }
      puts [format "node %s %s %s %s %.6e %.6e %.6e %.6e" $name [get_name $master] $kind $driver {*}$power]
      foreach output $outputs {
        lappend pending $name [get_nets -of_objects $output]
      }
    } else {
      set pin  [get_property $load lib_pin_name]
      set kind [expr {[get_name $master] in $macros ? "macro" : "flop"}]
      puts [format "sink %s %s %s %s %s %.6e %.6e %.6e %.6e" $name [get_name $master] $kind $pin $driver {*}$power]
      dict lappend clock_pins $cell $load
    }
  }
}
puts "==== time tree [expr {[clock seconds] - $start}]"

# ------------------------------------------------------------------------------
# Clock pin power of the sinks
# ------------------------------------------------------------------------------
# sta gives the power of a whole instance. The clock pin's own share is found
# by a second pass in which every other pin of a sink keeps its duty but
# toggles no more. The duty is kept because the kit's flops select their
# clock pin energy by the state of D, SE, SI and QN. The register file has
# two clock pins, which both keep their activity.

# All duties are read before the first change, because each change drops
# the activities that sta has propagated.
set by_duty [dict create]
dict for {cell pins} $clock_pins {
  foreach pin [get_pins -of_objects $cell] {
    if {$pin ni $pins} {
      dict lappend by_duty [lindex [get_property $pin activity] 1] $pin
    }
  }
}
dict for {duty pins} $by_duty {
  set_power_activity -pins $pins -density 0 -duty $duty
}
puts "==== time silenced [expr {[clock seconds] - $start}]"

puts "==== pins"
dict for {cell pins} $clock_pins {
  set power [sta::instance_power $cell $scene]
  puts [format "pin %s %.6e" [get_full_name $cell] [lindex $power 0]]
}
puts "==== time pins [expr {[clock seconds] - $start}]"
puts "==== end"
