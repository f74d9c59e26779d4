# ==============================================================================
# handoff_layout.tcl : abstract, netlists and parasitics of the routed block
# ==============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set work_dir  $::env(HANDOFF_WORK)
set out_dir   $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
write_abstract_lef $work_dir/abstract.lef

# The abstract carries the supply pins of the M9 pin layer alone, so the M8
# and M9 straps are listed here and merged into the pins afterwards.
set supply [open $work_dir/supply.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $supply [join [list [$net getName] $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
    }
  }
}
close $supply

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------
set pins [open $work_dir/pins.txt w]
puts $pins [join [list die [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]]]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $pins [join [list [$port getName] [string tolower [$port getIoType]] [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
    }
  }
}
close $pins

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Physical cells are the masters without a signal pin: taps, fill and decap.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
puts "physical cells: [lsort $physical]"

write_verilog -remove_cells $physical $out_dir/gtt.v
write_verilog -include_pwr_gnd $out_dir/gtt_lvs.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit's extraction rules hold one process model, so the slow and fast
# corners share one extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/gtt_slow.spef
file copy -force $out_dir/gtt_slow.spef $out_dir/gtt_fast.spef
