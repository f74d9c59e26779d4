# ==============================================================================
# handoff_flat.tcl : flat port paths behind the Liberty models
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The cells of the model run's corner, and that corner alone.
set tag [dict get {slow SS fast FF} $corner]

read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
foreach group {INVBUF_LVT_@_nldm_220122 AO_LVT_@_nldm_211120 OA_LVT_@_nldm_211120 SIMPLE_LVT_@_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_[string map [list @ $tag] $group].lib.gz
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------------------
# The model's arcs count from the clock edge at the clock port. Every port
# delay of the model's constraints is therefore set to 0 against its clock
# alone, and the tree is not measured for a reference register. The path
# report gives four digits, so a zero delay also keeps the arrivals small.
set port_clocks {}

proc zero_delay {command arguments} {
  set words {}
  set clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
      set clock [lindex $arguments $index]
      lappend words -clock $clock
    } elseif {$word eq "-reference_pin"} {
      incr index
    } elseif {[string is double -strict $word]} {
      lappend words 0
    } else {
      lappend words $word
    }
  }
  foreach port [lindex $arguments end] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
  $command {*}$words
}

rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} { zero_delay sdc_set_input_delay $args }
proc set_output_delay {args} { zero_delay sdc_set_output_delay $args }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The SPEF is read after the SDC, because a load set after the parasitics is
# timed wrongly until they are read again.
set ::clock_tree_built 0
read_db $::env(HANDOFF_DB)
read_sdc constraints/gtt_model.sdc
read_spef $out_dir/gtt_$corner.spef
set_propagated_clock [all_clocks]

rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ------------------------------------------------------------------------------
# Worst path of each port and path group
# ------------------------------------------------------------------------------
proc port_names {ports} {
  lsort -dictionary [lmap port $ports { get_full_name $port }]
}

proc write_paths {out pass} {
  foreach name [port_names [all_inputs]] {
    if {$name in $::clock_ports} continue
    foreach delay {max min} {
      with_output_to_variable text { report_checks -from [get_ports $name] -path_delay $delay -group_path_count 1 -format json }
      puts $out "== $pass input $name $delay"
      puts $out [string trim $text]
    }
  }
  foreach name [port_names [all_outputs]] {
    foreach delay {max min} {
      with_output_to_variable text { report_checks -to [get_ports $name] -path_delay $delay -group_path_count 1 -format json }
      puts $out "== $pass output $name $delay"
      puts $out [string trim $text]
    }
  }
}

set out [open $::env(HANDOFF_WORK)/flat_$corner.txt w]
puts $out "corner $corner"
puts $out "clocks [join $clock_ports]"
dict for {name clock} $port_clocks {
  puts $out "port $name $clock"
}
write_paths $out constrained

# Once more without the derates, which tells their share from the model's own
unset_timing_derate
write_paths $out underated
close $out

puts "handoff_flat: $corner, [dict size $port_clocks] ports with a delay"
