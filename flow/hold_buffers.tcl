# ==============================================================================
# hold_buffers.tcl : hold buffers counted by the endpoints they pad
# ==============================================================================

# Every buffer that hold repair inserts is named hold*. Each is classed by the
# timing endpoint with the least hold slack in its fan-out cone, traced through
# combinational cells, or by its source:
#   sram     an SRAM input pin
#   input    fed from an input port, directly or through its port buffer
#   output   an output port
#   scan     a scan input (SI) or a scan output port
#   other    everything else
# It is sourced after corners.tcl, whose netlist helpers it uses.
proc hold_buffer_sinks {net seen_name} {
  upvar $seen_name seen
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_timing_endpoint [$inst getMaster]]} {
      lappend sinks $iterm
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend sinks {*}[hold_buffer_sinks [$out getNet] seen]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

proc hold_buffer_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return none }
    set driver [$driver getInst]
    set name [$driver getName]
    if {![string match hold* $name] && ![string match input* $name]} { return cell }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return none }
  }
}

proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set counts [dict create sram 0 input 0 output 0 scan 0 other 0]
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]

    set input "NULL"
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    set seen {}
    set sinks [expr {$output eq "NULL" ? {} : [hold_buffer_sinks $output seen]}]

    set worst_sink NULL
    set worst_slack 1e9
    foreach sink $sinks {
      if {[string match *dbBTerm* $sink]} {
        set pin [get_ports [$sink getName]]
      } else {
        set pin [sta_pin $sink]
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst_slack} {
        set worst_slack $slack
        set worst_sink $sink
      }
    }

    if {$input ne "NULL" && [hold_buffer_source $input] eq "port"} {
      set class input
    } elseif {$worst_sink eq "NULL"} {
      set class other
    } elseif {[string match *dbBTerm* $worst_sink]} {
      set class [expr {[string match scan_out* [$worst_sink getName]] ? "scan" : "output"}]
    } elseif {[[[$worst_sink getInst] getMaster] isBlock]} {
      set class sram
    } elseif {[[$worst_sink getMTerm] getName] eq "SI"} {
      set class scan
    } else {
      set class other
    }
    dict incr counts $class
  }

  set total 0
  dict for {class count} $counts { incr total $count }
  set report [open $file w]
  puts $report [format "%-8s %8s" class buffers]
  dict for {class count} $counts {
    puts $report [format "%-8s %8d" $class $count]
  }
  puts $report [format "%-8s %8d" total $total]
  puts $report [format "area     %8.1f um2" $hold_area]
  close $report
  puts "hold buffers: [join [lmap {class count} $counts {format "%s %d" $class $count}] {, }], total $total"
}
