# ==============================================================================
# macros.tcl : bank columns north, walker memories east
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_pins
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Bank columns
# ------------------------------------------------------------------------------
# Each column holds its tag SRAM mirrored so that the pins face east, a bank
# logic channel, and its PTE SRAM with the pins facing west. Columns stand
# flush with the north edge of the core, in equal slots between a west zone
# for the ring node and registers and an east zone for the walker.
set west_zone 24.0
set east_zone 24.0
set channel   22.0

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} continue
  if {[string match *u_tag_sram* [$inst getName]]} {
    dict set banks $bank tag $inst
  } elseif {[string match *u_pte_sram* [$inst getName]]} {
    dict set banks $bank pte $inst
  }
}

set bank_count [dict size $banks]
set slot [expr {($core_right - $core_left - $west_zone - $east_zone) / $bank_count}]
foreach bank [lsort -integer [dict keys $banks]] {
  set tag [dict get $banks $bank tag]
  set pte [dict get $banks $bank pte]
  lassign [macro_size $tag] width height
  set column_width [expr {2 * $width + $channel}]
  set x [expr {$core_left + $west_zone + ($bank + 0.5) * $slot - $column_width / 2}]
  set y [expr {$core_bottom + 0.27 * floor(($core_top - $height - 0.05 - $core_bottom) / 0.27)}]
  place_macro -macro_name [$tag getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$pte getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# ------------------------------------------------------------------------------
# Walker memories
# ------------------------------------------------------------------------------
# The directory-entry cache, the directory bases and the miss-queue register
# file stand in a stack at the east edge above the AXI pins, pins facing west
# towards the walker logic. The gaps in the stack are twice the halo, so no
# row is left between two macros.
set halo      2.0
set stack_gap [expr {2 * $halo}]
set y [expr {$core_bottom + 12.0}]
foreach master {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [macro_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
    set y [expr {$y + $height + $stack_gap}]
  }
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

save_stage 2_3_macros
