# ==============================================================================
# stitch.tcl : scan chains stitched by location
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/serpentine.tcl
load_stage 3_1_place
set_layout_rules

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Each scan flop takes the domain of the port whose clock reaches it, traced
# through buffers, inverters and clock gates. The reset synchronizer stages
# have no scan twin and are left out.
proc trace_domain {net domain} {
  global flop_domain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "CLK"} {
      dict set flop_domain [$inst getName] $domain
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          trace_domain [$out getNet] $domain
        }
      }
    }
  }
}

set flop_domain {}
foreach clock {ring_clk clk} {
  trace_domain [$block findNet $clock] $clock
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set untraced 0
foreach inst $scan_flops {
  if {![dict exists $flop_domain [$inst getName]]} {
    puts "stitch: no clock domain for [$inst getName]"
    incr untraced
  }
}
if {$untraced} {
  error "stitch: $untraced scan flops outside both clock domains"
}

# ------------------------------------------------------------------------------
# Shift units
# ------------------------------------------------------------------------------
# A synchronizer's first stage must feed its second stage and nothing else, so
# the pair is stitched as one unit, first stage then second. A chain then
# neither ends on a first stage nor leaves one towards another flop.
set first_stages  {}
set second_stages {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[regexp {^(.*)\.stage([12])(\[\d+\])?\$} $name -> prefix stage bit]} {
    if {$stage == 1} {
      dict set first_stages  "$prefix$bit" $inst
    } else {
      dict set second_stages "$prefix$bit" $inst
    }
  }
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set paired {}
set units  {}
dict for {key first} $first_stages {
  if {![dict exists $second_stages $key]} {
    error "stitch: no second stage for [$first getName]"
  }
  set second [dict get $second_stages $key]
  set domain [dict get $flop_domain [$first getName]]
  if {[dict get $flop_domain [$second getName]] ne $domain} {
    error "stitch: synchronizer $key spans two clock domains"
  }
  lassign [location $first] x y
  lappend units [list $domain $x $y [list $first $second]]
  dict set paired [$first getName] 1
  dict set paired [$second getName] 1
}
foreach inst $scan_flops {
  if {[dict exists $paired [$inst getName]]} continue
  lassign [location $inst] x y
  lappend units [list [dict get $flop_domain [$inst getName]] $x $y [list $inst]]
}
puts "stitch: [dict size $first_stages] synchronizers stitched as pairs"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# The ring domain takes chain 0. The core domain is cut into seven columns of
# equal flop count, one chain each, from west to east. Within a column the
# chain runs through bands of 12 rows, from south to north, turning at each
# band's end.
set band_height 3.24
set clk_chains  7

proc unit_size {unit} { llength [lindex $unit 3] }

set ring_units {}
set clk_units  {}
foreach unit $units {
  if {[lindex $unit 0] eq "ring_clk"} {
    lappend ring_units $unit
  } else {
    lappend clk_units $unit
  }
}

set chains [list [serpentine $ring_units 1 2 $band_height]]

set clk_flops 0
foreach unit $clk_units { incr clk_flops [unit_size $unit] }
set column {}
set column_flops 0
set placed_flops 0
set column_index 0
foreach unit [lsort -real -index 1 $clk_units] {
  lappend column $unit
  incr column_flops [unit_size $unit]
  incr placed_flops [unit_size $unit]
  set target [expr {round(double($clk_flops) * ($column_index + 1) / $clk_chains)}]
  if {$placed_flops >= $target && $column_index < $clk_chains - 1} {
    lappend chains [serpentine $column 1 2 $band_height]
    set column {}
    set column_flops 0
    incr column_index
  }
}
lappend chains [serpentine $column 1 2 $band_height]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Every SDFH has only QN, so each flop passes its neighbour the inverse of what
# it holds. Flop k of a chain (from 0) then holds scan_in inverted k times. The
# port cell at scan_out is a buffer for a chain of even length and an inverter
# for one of odd length, so that every chain passes scan_in to scan_out
# unchanged.
proc output_net {inst} {
  global block
  set qn  [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $qn connect $net
  }
  return $net
}

file mkdir $results_dir/reports
set report [open $results_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-8s  %-50s %s" chain domain flops out_cell first last]
set index 0
foreach chain $chains {
  set flops {}
  foreach unit $chain { lappend flops {*}[lindex $unit 3] }
  set domain [lindex [lindex $chain 0] 0]

  set previous [$block findNet "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The port cell left by synthesis holds scan_out low from a tie cell.
  set port_net [$block findNet "scan_out\[$index\]"]
  set port_cell "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set port_cell [$iterm getInst] }
  }
  if {$port_cell eq "NULL"} {
    error "stitch: scan_out\[$index\] has no port cell"
  }
  set tie_net [[$port_cell findITerm A] getNet]
  [$port_cell findITerm A] disconnect
  [$port_cell findITerm A] connect $previous
  set out_cell [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  $port_cell swapMaster [$db findMaster $out_cell]
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report [format "%-6d %-9s %7d  %-8s  %-50s %s" $index $domain [llength $flops] \
    [lindex [split $out_cell _] 0] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "stitch: chain $index, $domain, [llength $flops] flops"
  incr index
}
close $report

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set open_inputs 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
}
if {$open_inputs} {
  error "stitch: $open_inputs scan inputs left open"
}

# A first stage may feed scan data to its own second stage alone.
set stray_links 0
dict for {key first} $first_stages {
  set second [dict get $second_stages $key]
  foreach iterm [[output_net $first] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $second} {
      puts "stitch: first stage of $key feeds [[$iterm getInst] getName]"
      incr stray_links
    }
  }
}
if {$stray_links} {
  error "stitch: $stray_links chains leave a synchronizer's first stage"
}

detailed_placement
check_placement
save_stage 3_2_stitch
