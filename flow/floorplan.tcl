# ==============================================================================
# floorplan.tcl : outline, rows and tracks
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design gtt
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The core holds the netlist as it will be after the scan swap, so each flop
# counts at the size of its scan twin.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_L)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline of the two-bank revision is sized from its first netlist that
# compiles: 10,929 um2 of cells after the scan swap and 11,919 um2 of macros
# at 53% give 43,109 um2, or 293.76 x 146.88 um at 2:1 on whole rows. Later
# netlists keep it until RTL freeze, and the utilization printed here shows
# how far they have moved.
set core_width  293.76
set core_height 146.88
set core_margin 2.16
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
source $platform/openRoad/make_tracks.tcl
set_layout_rules

save_stage 2_1_floorplan
