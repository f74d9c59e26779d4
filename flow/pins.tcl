# ==============================================================================
# pins.tcl : hub order south, ring and test west, clk north
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# Client and AXI pins run west to east in the order of pin_order.txt, spread
# evenly over the edge on M5 tracks (pitch 0.048, offset 0.012).
set south_pins {}
set order_file [open $::env(FLOW_DIR)/pin_order.txt]
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend south_pins $line
}
close $order_file

set edge_margin 4.0
set pitch [expr {($die_width - 2 * $edge_margin) / ([llength $south_pins] - 1)}]
set index 0
foreach pin $south_pins {
  set x [expr {$edge_margin + $index * $pitch}]
  set x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------
# Ring clock, ring, resets, test and scan pins from north to south on M4
# tracks (pitch 0.048, offset 0.012), about 1 um apart round the middle of the
# edge. The ring clock enters here beside the ring node it clocks.
set west_pins {}
foreach pattern {ring_clk ring_in_valid ring_in_first ring_in_data* ring_out_valid ring_out_first ring_out_data*
                 rst_n ring_rst_n test_mode scan_en scan_in* scan_out*} {
  lappend west_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set spacing 0.96
set y [expr {$die_height / 2 + $spacing * ([llength $west_pins] - 1) / 2}]
foreach pin $west_pins {
  set track_y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $track_y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y - $spacing}]
}

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
# The core clock enters at the middle of the edge, above the gap between the
# two banks' columns and the arbiters below it.
set x [expr {0.012 + 0.048 * round(($die_width / 2 - 1.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary

save_stage 2_2_pins
