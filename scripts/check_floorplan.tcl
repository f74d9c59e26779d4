# ==============================================================================
# check_floorplan.tcl : placed design and settings against floorplan targets
# ==============================================================================
# Run in openroad from the project root. CHECK_DEF and CHECK_FLOW name the
# placed DEF and the folder of the flow scripts.

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/3_1_place.def"}]
set flow_dir [expr {[info exists ::env(CHECK_FLOW)] ? $::env(CHECK_FLOW) : "flow"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures {}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} { lappend ::failures $message }
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
# Starting utilization counts the cells of the netlist and the macros, not the
# taps or the buffers that placement added.
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$inst getSourceType] ni {TIMING DIST} && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "check: core %.2f x %.2f um, aspect %.2f, starting utilization %.1f%%" $core_width $core_height $aspect $utilization]
check {abs($utilization - 53.0) <= 2.0} [format "starting utilization %.1f%% is outside 53 +- 2" $utilization]
check {$aspect >= 1.9 && $aspect <= 2.1} [format "aspect %.2f is not about 2:1" $aspect]

# Die outline of the two-bank revision, until it is fixed at RTL freeze
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "check: die %.2f x %.2f um" $die_width $die_height]
check {abs($die_width - 298.08) < 0.001 && abs($die_height - 151.20) < 0.001} \
  [format "die %.2f x %.2f um is not the revision's 298.08 x 151.20 um" $die_width $die_height]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Tag SRAMs are mirrored (pins east), PTE SRAMs and the walker memories are
# upright (pins west), every macro has a halo, and no row runs under one.
# Each storage-unit column is one half of a bank, found by its instance name.
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  check {[$inst getHalo] ne "NULL"} "$name has no halo"
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.g_half\\?\[(\d+)\\?\]\.u_(tag|pte)_sram} $name -> bank half kind]} {
    check {[$master getName] eq "fakeram_256x128"} "$name is a [$master getName]"
    check {$orient eq [expr {$kind eq "tag" ? "MY" : "R0"}]} "$name is $orient"
    check {![dict exists $columns [list $bank $half] $kind]} "two $kind SRAMs in bank $bank half $half"
    dict set columns [list $bank $half] $kind [microns [$box xMin]]
    check {[$core yMax] - [$box yMax] < 0.5 * $dbu} "$name is not on the north edge"
  } else {
    check {![string match *u_tag_sram* $name] && ![string match *u_pte_sram* $name]} "$name is not in a bank half"
    check {$orient eq "R0"} "$name is $orient, not R0"
    check {[$core xMax] - [$box xMax] < 0.5 * $dbu} "$name is not at the east edge"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      lappend failures "a row runs under $name"
      break
    }
  }
}

# Four columns, west to east bank 0 half 0, bank 0 half 1, bank 1 half 0 and
# bank 1 half 1, so that both of bank 0's columns lie west of bank 1's.
set expected {{0 0} {0 1} {1 0} {1 1}}
check {[lsort [dict keys $columns]] eq $expected} "bank columns found: [lsort [dict keys $columns]], not $expected"
set previous -1
set previous_key none
foreach key $expected {
  if {![dict exists $columns $key tag] || ![dict exists $columns $key pte]} {
    lappend failures "bank [lindex $key 0] half [lindex $key 1] lacks a tag or PTE SRAM"
    continue
  }
  set tag [dict get $columns $key tag]
  set pte [dict get $columns $key pte]
  set channel [expr {$pte - $tag - 16.72}]
  check {abs($channel - 22.0) < 2.0} [format "bank %d half %d channel is %.1f um" {*}$key $channel]
  check {$tag > $previous} "bank [lindex $key 0] half [lindex $key 1] is not east of bank [lindex $previous_key 0] half [lindex $previous_key 1]"
  set previous $pte
  set previous_key $key
}

# ------------------------------------------------------------------------------
# Ring node
# ------------------------------------------------------------------------------
# The ring node stands in its region, inside the 24 um west zone beside the
# ring pins.
set ring_box {}
foreach region [$block getRegions] {
  if {[$region getName] eq "ring"} { set ring_box [lindex [$region getBoundaries] 0] }
}
check {$ring_box ne ""} "no ring region"
set ring_cells 0
set ring_outside 0
foreach inst [$block getInsts] {
  if {![string match u_ring_node.* [$inst getName]]} continue
  incr ring_cells
  set box [$inst getBBox]
  if {$ring_box eq "" || [$box xMin] < [$ring_box xMin] || [$box xMax] > [$ring_box xMax] ||
      [$box yMin] < [$ring_box yMin] || [$box yMax] > [$ring_box yMax]} {
    incr ring_outside
  }
}
if {$ring_box ne ""} {
  check {[$ring_box xMax] <= [$core xMin] + 24.0 * $dbu} "the ring region reaches past the west zone"
}
check {$ring_cells > 0} "no ring node cells found"
check {$ring_outside == 0} "$ring_outside of $ring_cells ring node cells lie outside the ring region"

# ------------------------------------------------------------------------------
# Arbiters
# ------------------------------------------------------------------------------
# Both banks' arbiters stand in one region at the middle of the arbiter row,
# below the gap between the banks where the clock enters.
set arbiter_box {}
foreach region [$block getRegions] {
  if {[$region getName] eq "arbiters"} { set arbiter_box [lindex [$region getBoundaries] 0] }
}
check {$arbiter_box ne ""} "no arbiter region"
set column_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
  }
}
set arbiter_banks {}
set arbiter_cells 0
set arbiter_outside 0
foreach inst [$block getInsts] {
  if {![regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank\.u_arbiter\.} [$inst getName] -> bank]} continue
  dict set arbiter_banks $bank 1
  incr arbiter_cells
  set box [$inst getBBox]
  if {$arbiter_box eq "" || [$box xMin] < [$arbiter_box xMin] || [$box xMax] > [$arbiter_box xMax] ||
      [$box yMin] < [$arbiter_box yMin] || [$box yMax] > [$arbiter_box yMax]} {
    incr arbiter_outside
  }
}
check {[lsort [dict keys $arbiter_banks]] eq {0 1}} "arbiter cells found for banks [lsort [dict keys $arbiter_banks]], not 0 and 1"
check {$arbiter_outside == 0} "$arbiter_outside of $arbiter_cells arbiter cells lie outside the arbiter region"
if {$arbiter_box ne ""} {
  set middle [expr {([$arbiter_box xMin] + [$arbiter_box xMax]) / 2.0}]
  check {abs($middle - ([$die xMin] + [$die xMax]) / 2.0) < 2.0 * $dbu} \
    [format "the arbiter region is centred at x = %.1f um, not at the middle of the die" [microns $middle]]
  check {[$arbiter_box yMax] <= $column_bottom} "the arbiter region reaches into the bank columns"
  check {[$arbiter_box getDX] <= 40.0 * $dbu} [format "the arbiter region is %.1f um wide" [microns [$arbiter_box getDX]]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { return {} }
  return [$bpin getBBox]
}

set order_file [open $flow_dir/pin_order.txt]
set south_pins {}
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend south_pins $line
}
close $order_file
check {[llength $south_pins] == 1676} "pin_order.txt holds [llength $south_pins] pins, not 1676"

set previous -1
set out_of_order 0
foreach name $south_pins {
  set box [pin_box $name]
  if {$box eq ""} { lappend failures "$name is not placed"; continue }
  check {[$box yMin] == [$die yMin]} "$name is not on the south edge"
  if {[$box xMin] <= $previous} { incr out_of_order }
  set previous [$box xMin]
}
check {$out_of_order == 0} "$out_of_order south pins break the order of pin_order.txt"

# The west edge holds these groups from north to south, ring_clk among the
# ring pins. clk alone enters at the middle of the north edge.
set west_groups {ring_clk ring_in_valid ring_in_first ring_in_data* ring_out_valid ring_out_first ring_out_data*
                 rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $south_pins} continue
  set box [pin_box $name]
  if {$box eq ""} { lappend failures "$name is not placed"; continue }
  set group -1
  foreach pattern $west_groups {
    if {[string match $pattern $name]} {
      set group [lsearch -exact $west_groups $pattern]
      break
    }
  }
  if {$name eq "clk"} {
    check {[$box yMax] == [$die yMax]} "$name is not on the north edge"
    check {abs([$box xMin] - [$die xMax] / 2.0) < 0.05 * [$die dx]} "$name is not at the middle of the north edge"
  } elseif {$group >= 0} {
    check {[$box xMin] == [$die xMin]} "$name is not on the west edge"
    lappend west_pins [list [$box yMin] $group $name]
  } else {
    lappend failures "$name has no place in the pin plan"
  }
}

set previous_group -1
set out_of_order 0
foreach pin [lsort -real -decreasing -index 0 $west_pins] {
  lassign $pin y group name
  if {$group < $previous_group} { incr out_of_order }
  set previous_group $group
}
check {$out_of_order == 0} "$out_of_order west pins break the north to south order"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals stay on M1 to M7, in the settings and in the pins.
set layer_settings {}
foreach script [glob $flow_dir/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> words]} {
      lappend layer_settings $words
    }
  }
  close $handle
}
check {[llength $layer_settings] > 0} "no set_routing_layers in the flow settings"
foreach words $layer_settings {
  foreach {option range} $words {
    regexp {M(\d+)-M(\d+)} $range -> low high
    check {$high <= 7} "routing layers $option $range go above M7"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      check {$level <= 7} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check: floorplan FAILED ([llength $failures])"
  exit 1
}
puts "check: floorplan passed"
