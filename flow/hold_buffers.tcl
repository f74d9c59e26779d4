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

# The class of one hold buffer.
proc hold_buffer_class {inst} {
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
    return input
  } elseif {$worst_sink eq "NULL"} {
    return other
  } elseif {[string match *dbBTerm* $worst_sink]} {
    return [expr {[string match scan_out* [$worst_sink getName]] ? "scan" : "output"}]
  } elseif {[[[$worst_sink getInst] getMaster] isBlock]} {
    return sram
  } elseif {[[$worst_sink getMTerm] getName] eq "SI"} {
    return scan
  }
  return other
}

proc report_hold_buffers {file} {
  global hold_classes
  set block [ord::get_db_block]
  set counts [dict create sram 0 input 0 output 0 scan 0 other 0]
  set hold_classes {}
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
    set class [hold_buffer_class $inst]
    dict set hold_classes [$inst getName] $class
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

# ------------------------------------------------------------------------------
# Port classes traced to their registers
# ------------------------------------------------------------------------------
# Each input- and output-class buffer is followed along the worst hold path
# through it to the register at the far end: the capturing register of an
# input port, the launching register of an output port. That register's
# clock arrival is set against the clk mean at both corners, and the clock
# pin that the tap step moved above it, from its own report, names its group.
# Arrival is midway between early and late, over the flops and reset stages,
# as the sign-off takes it.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return {} }
  list $clock [expr {($early + $late) / 2.0}]
}

proc read_moved_pins {file} {
  if {![file readable $file]} { error "hold trace: $file is missing" }
  set moved {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[llength $line] < 5 || ![string is double -strict [lindex $line 4]]} {
      error "hold trace: unparsed line in $file: $line"
    }
    if {[lindex $line 3] != 0.0 || [lindex $line 4] != 0.0} {
      dict set moved [string map {\\ {}} [file dirname [lindex $line 0]]] 1
    }
  }
  close $handle
  return $moved
}

# The first moved pin on the way up from a register, or none.
proc moved_tap {inst moved} {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $moved $name]} { return $name/CLK }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set name [string map {\\ {}} [$cell getName]]
      if {[dict exists $moved $name]} { return $name/CLK }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

proc report_hold_trace {file taps_file} {
  global hold_classes
  set block  [ord::get_db_block]
  set moved  [read_moved_pins $taps_file]
  set scenes {slow SS fast FF}
  set group_names {}

  # Mean of each clock at each corner
  set means {}
  set counts {}
  foreach {scene corner} $scenes {
    set sums {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} continue
      set arrival [clock_arrival $pin $scene]
      if {![llength $arrival]} continue
      lassign $arrival clock time
      dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
      dict incr counts $corner,$clock
    }
    if {![dict exists $sums clk]} { error "hold trace: clk reaches no register" }
    dict for {clock sum} $sums {
      dict set means $corner,$clock [expr {$sum / [dict get $counts $corner,$clock]}]
    }
  }

  # Buffers by the register that each pads
  set registers {}
  foreach {name class} $hold_classes {
    if {$class ni {input output}} continue
    set paths [find_timing_paths -path_delay min -through [get_pins $name/A] -group_path_count 1]
    if {![llength $paths]} { error "hold trace: no hold path through $name" }
    set path [lindex $paths 0]
    set end [expr {$class eq "input" ? [$path endpoint] : [$path startpoint]}]
    set port [get_full_name [expr {$class eq "input" ? [$path startpoint] : [$path endpoint]}]]
    set inst [$block findInst [get_full_name [$end instance]]]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      error "hold trace: $name ($class) ends on [get_full_name $end], no register"
    }
    set key [list $class [$inst getName]]
    if {![dict exists $registers $key]} {
      set clock_pin [sta_pin [$inst findITerm CLK]]
      set offsets {}
      foreach {scene corner} $scenes {
        set arrival [clock_arrival $clock_pin $scene]
        if {![llength $arrival]} { error "hold trace: no clock arrival at [get_full_name $clock_pin]" }
        lassign $arrival clock time
        lappend offsets [expr {$time - [dict get $means $corner,$clock]}]
      }
      dict set registers $key [dict create port $port clock $clock cells 0 offsets $offsets tap [moved_tap $inst $moved]]
    }
    dict set registers $key cells [expr {[dict get $registers $key cells] + 1}]
  }

  # Groups by the moved pin above the register
  set groups {}
  dict for {key data} $registers {
    set group [list [lindex $key 0] [dict get $data clock] [dict get $data tap]]
    lassign [dict get $data offsets] slow fast
    dict incr groups $group,cells [dict get $data cells]
    dict incr groups $group,flops
    dict lappend groups $group,slow $slow
    dict lappend groups $group,fast $fast
    dict set group_names $group 1
  }

  set report [open $file w]
  puts $report "Mean clock arrival at the registers; offsets below are arrival minus mean, negative leads"
  puts $report [format "%-9s %9s %9s %9s" clock registers "SS ps" "FF ps"]
  foreach clock {clk ring_clk} {
    if {![dict exists $means SS,$clock]} continue
    puts $report [format "%-9s %9d %9.1f %9.1f" $clock [dict get $counts SS,$clock] [dict get $means SS,$clock] [dict get $means FF,$clock]]
  }
  puts $report ""
  puts $report [format "%-7s %-9s %-52s %6s %6s %9s %9s %9s %9s" class clock tap cells flops "SS min" "SS max" "FF min" "FF max"]
  foreach group [lsort -index 2 -dictionary [lsort -index 0 [dict keys $group_names]]] {
    set slow [dict get $groups $group,slow]
    set fast [dict get $groups $group,fast]
    puts $report [format "%-7s %-9s %-52s %6d %6d %9.1f %9.1f %9.1f %9.1f" {*}$group \
      [dict get $groups $group,cells] [dict get $groups $group,flops] \
      [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  puts $report ""
  puts $report [format "%-7s %-60s %-24s %6s %9s %9s  %s" class register port cells "SS ps" "FF ps" tap]
  foreach key [lsort -index 1 -dictionary [lsort -index 0 [dict keys $registers]]] {
    set data [dict get $registers $key]
    puts $report [format "%-7s %-60s %-24s %6d %9.1f %9.1f  %s" {*}$key [dict get $data port] [dict get $data cells] \
      {*}[dict get $data offsets] [dict get $data tap]]
  }
  close $report

  foreach class {input output} {
    set cells 0
    set tapped 0
    foreach group [dict keys $group_names] {
      if {[lindex $group 0] ne $class} continue
      incr cells [dict get $groups $group,cells]
      if {[lindex $group 2] ne "none"} { incr tapped [dict get $groups $group,cells] }
    }
    puts "hold trace: $class $cells buffers, $tapped below a moved clock pin"
  }
}
