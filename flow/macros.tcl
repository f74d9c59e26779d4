# ==============================================================================
# macros.tcl : storage-unit columns north, walker memories east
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
# Storage-unit columns
# ------------------------------------------------------------------------------
# Each column holds one half of a bank: its tag SRAM mirrored so that the pins
# face east, a logic channel, and its PTE SRAM with the pins facing west. The
# columns stand flush with the north edge of the core, bank 0's two halves
# west of bank 1's, so that the gap between the banks lies at the middle of
# the edge below the clock pin. The row is centred between the ring zone in
# the west and the walker memories in the east.
set channel    22.0
set column_gap 3.0

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.g_half\\?\[(\d+)\\?\]\.u_(tag|pte)_sram} [$inst getName] -> bank half kind]} continue
  dict set columns [list $bank $half] $kind $inst
}
if {[dict size $columns] != 4} {
  error "macros: found [dict size $columns] storage-unit columns, not 4"
}

lassign [macro_size [dict get [lindex [dict values $columns] 0] tag]] width height
set column_width [expr {2 * $width + $channel}]
set pitch        [expr {$column_width + $column_gap}]
set row_width    [expr {4 * $column_width + 3 * $column_gap}]
set row_left     [expr {($core_left + $core_right - $row_width) / 2}]
set y [expr {$core_bottom + 0.27 * floor(($core_top - $height - 0.05 - $core_bottom) / 0.27)}]

set index 0
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $columns]]] {
  set tag [dict get $columns $key tag]
  set pte [dict get $columns $key pte]
  set x [expr {$row_left + $index * $pitch}]
  place_macro -macro_name [$tag getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$pte getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  puts [format "macros: bank %d half %d at x = %.2f um" {*}$key $x]
  incr index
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
