# ==============================================================================
# cts.tcl : clock trees, port budgets and repair at two corners
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/serpentine.tcl
load_stage 3_2_stitch
set_layout_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Ports and design rules
# ------------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Each SRAM is clocked by its own clock gate. Left on, the tree builder puts the
# macros on a tree of their own and clocks them well ahead of the flops, which
# costs hold buffers at every SRAM input. The pins come off for the build and
# go back on the gate outputs after it, so each SRAM hangs on the register
# tree one gate delay behind the flops beside it.
# The gate that drives an SRAM clock pin (25 fF) is taken from ICGx1, which
# took 140 ps there, to ICGx5.
set db [ord::get_db]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
      }
    }
    lappend macro_clocks $iterm $net
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins held off the tree"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Skew is bounded well inside the sign-off window for port registers
# (30 ps or 5% of the period, 58.8 ps for clk), or the builder spends it on
# data paths.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 25

foreach {iterm net} $macro_clocks {
  $iterm connect $net
}

detailed_placement

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------
# The SDC is read again with the tree in place, so that every port delay counts
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Earlier taps
# ------------------------------------------------------------------------------
# A clock pin moves up its tree through buffers alone, never past a clock gate,
# so every register keeps its gated clock. It stops at the first level that
# gives the shift asked for at the fast corner, or at the last one whose shift
# at the slow corner stays within the cap.
proc arrival {iterm corner} {
  get_property [sta_pin $iterm] [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
}

# Each tree net takes at most eight moved pins, so that the added load does not
# make the net's other sinks late.
proc move_clock_pin {iterm shift slow_cap} {
  global moved_onto
  set fast_start [arrival $iterm fast]
  set slow_start [arrival $iterm slow]
  set net    [$iterm getNet]
  set target $net
  set gained {0.0 0.0}
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set input [[$driver getInst] findITerm A]
    set fast_earlier [expr {$fast_start - [arrival $input fast]}]
    set slow_earlier [expr {$slow_start - [arrival $input slow]}]
    if {$slow_earlier > $slow_cap} break
    set net [$input getNet]
    if {[dict exists $moved_onto [$net getName]] && [dict get $moved_onto [$net getName]] >= 8} break
    set target $net
    set gained [list $fast_earlier $slow_earlier]
    if {$fast_earlier >= $shift} break
  }
  if {$target ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $target
    dict incr moved_onto [$target getName]
  }
  return $gained
}
set moved_onto {}

# The least hold (slack_min) or setup (slack_max) slack over some pins.
proc least_slack {iterms property} {
  set least 1e9
  foreach iterm $iterms {
    set least [expr {min($least, [get_property [sta_pin $iterm] $property])}]
  }
  return $least
}

file mkdir $results_dir/reports
set taps [open $results_dir/reports/cts_taps.txt w]
puts $taps [format "%-60s %8s %8s %8s %8s" "clock pin" need "slow cap" fast slow]

# SRAM gates. Each SRAM's own hold time asks about 50 ps at its inputs, so its
# gate is tapped that much ahead of the registers that write it. The wire to
# the earlier tap gives some of the shift back, so 10 ps more is asked. Setup
# at the inputs pays the shift at the slow corner, which caps it.
set hold_in_hand   3.0
set sram_allowance 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inputs {}
  set gates {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      set gate [[net_driver [$iterm getNet]] getInst]
      dict set gates [$gate getName] $gate
    } else {
      lappend inputs $iterm
    }
  }
  set need [expr {$hold_in_hand + $sram_allowance - [least_slack $inputs slack_min]}]
  set cap  [expr {min(150.0, max(0.0, [least_slack $inputs slack_max] - 20.0))}]
  if {$need <= $sram_allowance} continue
  foreach name [lsort [dict keys $gates]] {
    set gate [dict get $gates $name]
    set moved [move_clock_pin [$gate findITerm CLK] $need $cap]
    puts $taps [format "%-60s %8.1f %8.1f %8.1f %8.1f" [$gate getName]/CLK $need $cap {*}$moved]
  }
}

# Port registers. A minimum input delay of zero at the mean arrival leaves the
# port path its input buffer alone against hold, uncertainty and the clock's
# early and late derates, so the input registers are tapped ahead of the mean,
# by as much as keeps each within 25 ps of the mean at the slow corner. The
# port skew window is 58.8 ps, but the estimate here read port registers 20 ps
# less early than the extracted layout did.
# An output port has a minimum delay of zero as well, so a register that
# launches an output path stays at the mean, and so does every clock gate
# above one. A slice gate clocks the slice's response registers, for example:
# the input registers below it move by their own clock pins instead.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
    if {![string match BUF* [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

set output_flops {}
set output_gates {}
foreach cell [get_fanin -to [get_ports -filter "direction == output" {cl_* axi_* ring_out_*}] \
                -startpoints_only -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  dict set output_flops $inst 1
  for {set gate [gate_above [$inst findITerm CLK]]} {$gate ne "NULL"} {set gate [gate_above [$gate findITerm CLK]]} {
    dict set output_gates $gate 1
  }
}

set port_groups {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" {cl_* axi_* ring_in_*}] -endpoints_only -flat] {
  set data_pin [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm* $data_pin]} continue
  set inst [$data_pin getInst]
  if {![string match SDF* [[$inst getMaster] getName]] || [[$data_pin getMTerm] getName] ne "D"} continue
  if {[dict exists $output_flops $inst]} continue
  set mover [$inst findITerm CLK]
  set gate [gate_above $mover]
  if {$gate ne "NULL" && ![dict exists $output_gates $gate]} { set mover [$gate findITerm CLK] }
  dict lappend port_groups $mover $data_pin
}

set slow_sum 0.0
set slow_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set slow_sum [expr {$slow_sum + [arrival [$inst findITerm CLK] slow]}]
    incr slow_count
  }
}
set slow_mean [expr {$slow_sum / $slow_count}]
set port_lead 25.0

dict for {mover data_pins} $port_groups {
  set need [expr {$hold_in_hand - [least_slack $data_pins slack_min]}]
  if {$need <= 0} continue
  set earliest 1e9
  foreach pin $data_pins {
    set earliest [expr {min($earliest, [arrival [[$pin getInst] findITerm CLK] slow])}]
  }
  set cap [expr {$earliest - ($slow_mean - $port_lead)}]
  if {$cap <= 0} continue
  set moved [move_clock_pin $mover $need $cap]
  puts $taps [format "%-60s %8.1f %8.1f %8.1f %8.1f" [[$mover getInst] getName]/[[$mover getMTerm] getName] $need $cap {*}$moved]
}
close $taps
puts "cts: input registers behind [dict size $port_groups] clock pins, [dict size $output_flops] output registers and [dict size $output_gates] gates held"

# Tree buffers left without loads
# A moved pin can take the last load off a leaf buffer, which would still
# load its parent net and switch with the clock. Such buffers are removed,
# and their parents in turn once they have no loads either.
set unloaded 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr unloaded
    set found 1
  }
}
puts "cts: $unloaded tree buffers without loads removed"

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan order by clock arrival
# ------------------------------------------------------------------------------
# Each chain keeps its flops but is stitched again in the order of the clock
# tree: the flops of one leaf net together, the leaves in depth-first order of
# the tree, and siblings from the latest arrival to the earliest. Most hops
# then share their clock path down to the leaf, and the others to a near
# branch point, so that little of the path is open to the early and late
# derates. Within a leaf the chain runs through bands of rows, turning at each
# band's end. A synchronizer pair stays one unit, first stage then second.
proc tree_key {net} {
  global tree_keys
  if {[dict exists $tree_keys $net]} { return [dict get $tree_keys $net] }
  set driver [net_driver $net]
  set key ""
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set input "NULL"
    if {[string match ICG* $master]} {
      set input [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [$cell findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set arrival [arrival $driver fast]
      set key "[tree_key [$input getNet]]/[format %07.1f [expr {9999.0 - $arrival}]]:[$net getId]"
    }
  }
  dict set tree_keys $net $key
  return $key
}
set tree_keys {}
set band_height 3.24
set dbu [$block getDefUnits]

# Repair may have put buffers between a flop and the next scan input, so the
# chain is traced through them.
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc chain_flops {index} {
  global block
  set head [$block findNet "scan_in\[$index\]"]
  set flops {}
  for {set inst [scan_next $head]} {$inst ne "NULL"} {set inst [scan_next [[$inst findITerm QN] getNet]]} {
    lappend flops $inst
  }
  set head [[[lindex $flops 0] findITerm SI] getNet]
  list $head $flops
}

set chain_lengths {}
set stitched [open $results_dir/reports/scan_chains.txt]
foreach line [lrange [split [read $stitched] \n] 1 end] {
  if {[llength $line] >= 3} { dict set chain_lengths [lindex $line 0] [lindex $line 2] }
}
close $stitched

set order [open $results_dir/reports/scan_order.txt w]
puts $order [format "%-6s %-9s %7s  %-8s  %-50s %s" chain domain flops out_cell first last]
set hops [open $results_dir/reports/scan_hops.txt w]
puts $hops [format "%-6s %7s %7s %12s %12s %12s %12s %12s" chain flops leaves "fast hops" "fast ps" "slow hops" "slow ps" "wire um"]
for {set index 0} {$index < 8} {incr index} {
  lassign [chain_flops $index] head_net flops
  if {[llength $flops] != [dict get $chain_lengths $index]} {
    error "cts: chain $index traced with [llength $flops] flops, stitched with [dict get $chain_lengths $index]"
  }

  # The last flop feeds the scan_out port through the port cell, the port
  # buffer and perhaps repair buffers. Only the cells that serve the port
  # alone are taken over by the new last flop: the pin that moves is the
  # input of the first such cell, walking back from the port, whose input net
  # has other loads or is not driven by a buffer. Buffers shared with the old
  # last flop's functional loads stay where they are.
  set port_pin NULL
  set inverters {}
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} break
    if {[string match INV* $master]} { lappend inverters [lindex [split $master _] 0] }
    set input     [$cell findITerm A]
    set input_net [$input getNet]
    set loads 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set source [net_driver $input_net]
    if {$loads > 1 || $source eq "NULL" || ![regexp {^(BUF|INV)} [[[$source getInst] getMaster] getName]]} {
      set port_pin $input
      break
    }
    set net $input_net
  }
  if {$port_pin eq "NULL"} { error "cts: chain $index has no scan_out cell" }

  # Between the old last flop and that pin, only buffers may stand, so that
  # the chain keeps its polarity once they are left out.
  set net [$port_pin getNet]
  while 1 {
    set source [net_driver $net]
    if {$source eq "NULL"} { error "cts: chain $index: no driver behind its scan_out cell" }
    set cell [$source getInst]
    if {$cell eq [lindex $flops end]} break
    if {![string match BUF* [[$cell getMaster] getName]]} {
      error "cts: chain $index: [$cell getName] stands between its last flop and scan_out"
    }
    set net [[$cell findITerm A] getNet]
  }
  set out_cell [expr {[llength $inverters] % 2 ? [lindex $inverters 0] : "BUFx2"}]

  set units {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set inst [lindex $flops $position]
    set members [list $inst]
    if {[regexp {\.stage1(\[\d+\])?\$} [$inst getName]]} {
      incr position
      lappend members [lindex $flops $position]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set clock_pin [$inst findITerm CLK]
    set fast [arrival $clock_pin fast]
    set slow [arrival $clock_pin slow]
    lappend units [list [tree_key [$clock_pin getNet]] $x $y $members [list $fast $slow]]
  }

  set ordered {}
  set leaves {}
  foreach unit $units { dict lappend leaves [lindex $unit 0] $unit }
  foreach leaf [lsort [dict keys $leaves]] {
    lappend ordered {*}[serpentine [dict get $leaves $leaf] 1 2 $band_height]
  }

  set previous $head_net
  set previous_arrival {1e9 1e9}
  set previous_xy {}
  set late_hops {0 0}
  set worst {0.0 0.0}
  set wire 0.0
  set chain {}
  foreach unit $ordered {
    foreach inst [lindex $unit 3] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend chain $inst
    }
    set arrival [lindex $unit 4]
    foreach corner {0 1} {
      set later [expr {[lindex $arrival $corner] - [lindex $previous_arrival $corner]}]
      if {$later > 0} {
        lset late_hops $corner [expr {[lindex $late_hops $corner] + 1}]
        lset worst $corner [expr {max([lindex $worst $corner], $later)}]
      }
    }
    set band [expr {int([lindex $unit 2] / $band_height)}]
    if {[llength $previous_xy]} {
      set wire [expr {$wire + abs([lindex $unit 1] - [lindex $previous_xy 0]) + abs($band - [lindex $previous_xy 1]) * $band_height}]
    }
    set previous_arrival $arrival
    set previous_xy [list [lindex $unit 1] $band]
  }
  $port_pin disconnect
  $port_pin connect $previous

  set domain [expr {$index == 0 ? "ring_clk" : "clk"}]
  puts $order [format "%-6d %-9s %7d  %-8s  %-50s %s" $index $domain [llength $chain] \
    $out_cell [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $hops [format "%-6d %7d %7d %12d %12.1f %12d %12.1f %12.0f" $index [llength $chain] [dict size $leaves] \
    [lindex $late_hops 0] [lindex $worst 0] [lindex $late_hops 1] [lindex $worst 1] $wire]
  puts "cts: chain $index stitched again, [llength $chain] flops, later clock at $late_hops hops (fast, slow), worst [format "%.1f %.1f" {*}$worst] ps"
}
close $order
close $hops

# The taps moved the mean arrival a little, so the budgets are read again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end -digits 1 \
  > $results_dir/reports/cts_built_hold_violations.txt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is repaired at the fast corner, the worst one for hold, with 3 ps in
# hand: the flow's extraction read about 2 ps more hold slack than sign-off's.
# The SRAM inputs' own hold times come from their views.
repair_timing -setup -setup_margin 10
repair_hold -hold_margin $hold_in_hand
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_1_cts
report_stage cts
