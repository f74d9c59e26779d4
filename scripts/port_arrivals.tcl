# ==============================================================================
# port_arrivals.tcl : clock arrival at port registers and clock gates
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)
set corner      $::env(CORNER)
set out_file    $::env(PORT_ARRIVALS_OUT)
set taps_file   $::env(PORT_ARRIVALS_TAPS)
set sdc_file    constraints/gtt_func.sdc
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}

proc need_file {path} {
  if {![file readable $path]} { error "port_arrivals: $path is missing" }
  return $path
}

# ------------------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------------------
# SS is 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, all LVT. The SRAMs
# have a typical view only, which serves every corner under the SDC's derates.
# One corner is loaded a run, so that no figure mixes two corners.
switch -- $corner {
  SS { set cell_groups {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz} }
  TT { set cell_groups {SEQ_LVT_TT_nldm_220123.lib INVBUF_LVT_TT_nldm_220122.lib.gz AO_LVT_TT_nldm_211120.lib.gz OA_LVT_TT_nldm_211120.lib.gz SIMPLE_LVT_TT_nldm_211120.lib.gz} }
  FF { set cell_groups {SEQ_LVT_FF_nldm_220123.lib INVBUF_LVT_FF_nldm_220122.lib.gz AO_LVT_FF_nldm_211120.lib.gz OA_LVT_FF_nldm_211120.lib.gz SIMPLE_LVT_FF_nldm_211120.lib.gz} }
  default { error "port_arrivals: CORNER must be SS, TT or FF, not '$corner'" }
}

read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
read_lef [need_file $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macro_names {
  read_lef [need_file $platform/lef/$macro.lef]
}

foreach group $cell_groups {
  read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_$group]
}
foreach macro $macro_names {
  read_liberty [need_file $platform/lib/NLDM/$macro.lib]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# The port budgets stand against the routed tree's mean clock arrival.
set db_file   [need_file $results_dir/6_final.odb]
set spef_file [need_file $results_dir/6_final.spef]
need_file $sdc_file
need_file constraints/gtt_ports.sdc

set ::clock_tree_built 1
read_db $db_file
read_spef $spef_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Arrival at a clock pin
# ------------------------------------------------------------------------------
# Midway between the early and the late rising arrival, with the SDC's derates.
set clock_pins {}
foreach pin [get_pins */CLK] {
  dict set clock_pins [get_full_name $pin] $pin
}

proc arrival {inst_name} {
  set name $inst_name/CLK
  if {![dict exists $::clock_pins $name]} { error "port_arrivals: no clock pin $name" }
  set pin [dict get $::clock_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    error "port_arrivals: no clock arrival at $name (early '$early', late '$late')"
  }
  expr {($early + $late) / 2.0}
}

# The timer names instances without the database's escapes.
proc sta_name {inst} {
  string map {\\ {}} [$inst getName]
}

set masters {}
set insts {}
foreach inst [$block getInsts] {
  dict set masters [sta_name $inst] [[$inst getMaster] getName]
  dict set insts [sta_name $inst] $inst
}

# ------------------------------------------------------------------------------
# Registers of each clock
# ------------------------------------------------------------------------------
# Registers are the scan flops and the reset synchronizer stages. Clock gates
# and SRAMs are no sinks of the tree and are left out.
set clock_names {clk ring_clk}
set clock_of {}
set clock_mean {}
set clock_count {}
foreach clock $clock_names {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst_name [file dirname [get_full_name $pin]]
    if {![regexp {^(SDF|DFF)} [dict get $masters $inst_name]]} continue
    if {[dict exists $clock_of $inst_name]} { error "port_arrivals: $inst_name is clocked by two clocks" }
    dict set clock_of $inst_name $clock
    set sum [expr {$sum + [arrival $inst_name]}]
    incr count
  }
  if {!$count} { error "port_arrivals: $clock reaches no register" }
  dict set clock_mean  $clock [expr {$sum / $count}]
  dict set clock_count $clock $count
}

# ------------------------------------------------------------------------------
# Tracing through logic
# ------------------------------------------------------------------------------
# Buffers, inverters and logic are crossed. A flop, a reset stage, a clock
# gate, a latch or an SRAM ends the trace. The flops, reset stages and clock
# gates reached are returned as a dict of kind, instance and pin.
proc stop_kind {master} {
  set name [$master getName]
  if {[string match SDF* $name]} { return flop }
  if {[string match DFF* $name]} { return reset }
  if {[string match ICG* $name]} { return gate }
  if {[$master isBlock] || [regexp {^(DHL|DLL)} $name]} { return other }
  return ""
}

# Forward from an input port, a stop is reached through one of its inputs
# other than the clock. Backward from an output port, through its output.
proc trace {bterm direction} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [stop_kind [$inst getMaster]]
      if {$kind ne ""} {
        set pin_name [[$iterm getMTerm] getName]
        if {$kind ne "other" && $pin_name ne "CLK"} {
          dict set found $kind [sta_name $inst] $pin_name 1
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
set interfaces {
  {Client inputs}  INPUT  cl_       clk
  {Client outputs} OUTPUT cl_       clk
  {AXI inputs}     INPUT  axi_      clk
  {AXI outputs}    OUTPUT axi_      clk
  {Ring inputs}    INPUT  ring_in_  ring_clk
  {Ring outputs}   OUTPUT ring_out_ ring_clk
}

set flops_of {}
set resets_of {}
set gates_of_port {}
foreach {interface direction prefix clock} $interfaces {
  set flops {}
  set resets {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne $direction || ![string match $prefix* [$bterm getName]]} continue
    incr ports
    if {$direction eq "INPUT"} {
      set found [trace $bterm forward]
      if {[dict exists $found gate]} {
        dict set gates_of_port [$bterm getName] [dict keys [dict get $found gate]]
      }
    } else {
      set found [trace $bterm backward]
    }
    if {[dict exists $found flop]} {
      foreach name [dict keys [dict get $found flop]] { dict set flops $name 1 }
    }
    if {[dict exists $found reset]} {
      foreach name [dict keys [dict get $found reset]] { dict set resets $name 1 }
    }
  }
  if {!$ports} { error "port_arrivals: no $direction port starts with $prefix" }
  if {![dict size $flops]} { error "port_arrivals: $interface reach no flop" }
  foreach name [dict keys $flops] {
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
      error "port_arrivals: $interface register $name is not on $clock"
    }
  }
  dict set flops_of $interface [lsort -dictionary [dict keys $flops]]
  dict set resets_of $interface [lsort -dictionary [dict keys $resets]]
}

# ------------------------------------------------------------------------------
# Clock gate groups
# ------------------------------------------------------------------------------
# cl_req_valid enables the slice gate of each client and the ingress gates
# behind it. The ingress gates are inserted by synthesis (clockgate$_N) and
# clock the ingress_va, ctx, id and tiled registers. No other client input
# reaches a gate.
set gate_groups {}
dict for {port gates} $gates_of_port {
  regsub {\[[0-9]+\]$} $port {} bus
  foreach gate $gates {
    if {$bus eq "cl_req_valid"} {
      set group [expr {[string match *.u_slice_gate.* $gate] ? "Slice gates" : "Ingress gates"}]
    } elseif {[string match axi_* $port]} {
      set group "AXI input gates"
    } elseif {[string match ring_in_* $port]} {
      set group "Ring input gates"
    } else {
      error "port_arrivals: $port reaches clock gate $gate outside the known groups"
    }
    dict set gate_groups $group $gate 1
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc stats {names} {
  if {![llength $names]} { error "port_arrivals: empty group" }
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach name $names {
    set time [arrival $name]
    if {$time < $low}  { set low $time;  set earliest $name }
    if {$time > $high} { set high $time; set latest $name }
    set sum [expr {$sum + $time}]
  }
  list $low $high [expr {$sum / [llength $names]}] $earliest $latest
}

# The report appears only once every figure has been read.
file delete -force $out_file
set report [open $out_file.partial w]
puts $report "Port register and clock gate arrivals, corner $corner"
puts $report "Database $db_file"
puts $report "Parasitics $spef_file"
puts $report "Constraints $sdc_file"
puts $report ""

puts $report "Mean arrival over all registers (scan flops and reset stages)"
puts $report [format "%-10s %9s %9s" clock registers mean_ps]
foreach clock $clock_names {
  puts $report [format "%-10s %9d %9.1f" $clock [dict get $clock_count $clock] [dict get $clock_mean $clock]]
}
puts $report ""

puts $report "Port registers"
puts $report [format "%-16s %-9s %6s %10s %10s %9s %10s" interface clock flops lowest_ps highest_ps mean_ps spread_ps]
set extremes {}
foreach {interface direction prefix clock} $interfaces {
  lassign [stats [dict get $flops_of $interface]] low high mean earliest latest
  puts $report [format "%-16s %-9s %6d %10.1f %10.1f %9.1f %10.1f" $interface $clock \
    [llength [dict get $flops_of $interface]] $low $high $mean [expr {$high - $low}]]
  set clock_avg [dict get $clock_mean $clock]
  lappend extremes [list $interface earliest $low [expr {$low - $clock_avg}] $earliest]
  lappend extremes [list $interface latest $high [expr {$high - $clock_avg}] $latest]
}
puts $report ""

puts $report "Earliest and latest port registers against the mean of their clock (negative leads)"
puts $report [format "%-16s %-9s %10s %10s  %s" interface register arrival_ps offset_ps instance]
foreach row $extremes {
  puts $report [format "%-16s %-9s %10.1f %10.1f  %s" {*}$row]
}
puts $report ""

# The flow's tap report names every clock pin that it moved up the tree. A
# port register is on an early tap when its own clock pin or any clock gate
# above it moved, since a moved gate takes every register below it along.
# A report of another layout names pins that this database lacks, and stops
# the run.
need_file $taps_file
set moved {}
set handle [open $taps_file]
gets $handle
while {[gets $handle line] >= 0} {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    error "port_arrivals: unparsed line in $taps_file: $line"
  }
  lassign $line pin need cap fast slow
  set name [string map {\\ {}} [file dirname $pin]]
  if {![dict exists $insts $name] || [[dict get $insts $name] findITerm [file tail $pin]] eq "NULL"} {
    error "port_arrivals: $pin of $taps_file is not in $db_file"
  }
  if {$fast != 0.0 || $slow != 0.0} {
    dict set moved $name 1
  }
}
close $handle

# The first moved pin on the way up from a register, or nothing.
proc moved_above {name} {
  if {[dict exists $::moved $name]} { return $name }
  set net [[[dict get $::insts $name] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[dict exists $::moved [sta_name $driver]]} { return [sta_name $driver] }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set tapped {}
foreach {interface direction prefix clock} $interfaces {
  foreach name [dict get $flops_of $interface] {
    set mover [moved_above $name]
    if {$mover ne ""} { dict set tapped $mover $name 1 }
  }
}

puts $report "Port registers on early taps, by the clock pin that moved"
puts $report [format "%-52s %-9s %6s %10s %10s %8s" "moved pin" clock flops lowest_ps highest_ps lead_ps]
set leads {}
foreach mover [lsort -dictionary [dict keys $tapped]] {
  set names [dict keys [dict get $tapped $mover]]
  set clock [dict get $clock_of [lindex $names 0]]
  lassign [stats $names] low high
  set lead [expr {[dict get $clock_mean $clock] - $low}]
  lappend leads $lead
  puts $report [format "%-52s %-9s %6d %10.1f %10.1f %8.1f" $mover/CLK $clock [llength $names] $low $high $lead]
}
if {![dict size $tapped]} { puts $report "none" }
puts $report ""

# The reset stages are DFF cells and stay out of the port register counts.
puts $report "Reset synchronizer stages reached through logic, not counted as port registers"
puts $report [format "%-16s %-9s %10s %10s  %s" interface clock arrival_ps offset_ps instance]
set reset_count 0
foreach {interface direction prefix clock} $interfaces {
  foreach name [dict get $resets_of $interface] {
    set reset_clock [dict get $clock_of $name]
    set time [arrival $name]
    puts $report [format "%-16s %-9s %10.1f %10.1f  %s" $interface $reset_clock $time \
      [expr {$time - [dict get $clock_mean $reset_clock]}] $name]
    incr reset_count
  }
}
if {!$reset_count} { puts $report "none" }
puts $report ""

puts $report "Clock gates whose enable an input port reaches, arrival at the gate's clock pin"
puts $report [format "%-18s %6s %10s %10s %9s" group gates lowest_ps highest_ps mean_ps]
foreach group {{Slice gates} {Ingress gates} {AXI input gates} {Ring input gates}} {
  if {![dict exists $gate_groups $group]} { error "port_arrivals: no $group" }
  set gates [dict keys [dict get $gate_groups $group]]
  lassign [stats $gates] low high mean
  puts $report [format "%-18s %6d %10.1f %10.1f %9.1f" $group [llength $gates] $low $high $mean]
}

set summary [list]
foreach clock $clock_names {
  lappend summary [format "%s mean %.1f ps over %d registers" $clock [dict get $clock_mean $clock] [dict get $clock_count $clock]]
}
set tapped_flops 0
dict for {mover names} $tapped { incr tapped_flops [dict size $names] }
if {$tapped_flops} {
  lappend summary [format "%d port registers on %d early taps, lead up to %.1f ps" $tapped_flops [dict size $tapped] [tcl::mathfunc::max {*}$leads]]
} else {
  lappend summary "no port register on an early tap"
}
set summary "port_arrivals: $corner [join $summary {, }]"
puts $report ""
puts $report $summary
close $report
file rename -force $out_file.partial $out_file
puts "$summary, written to $out_file"
