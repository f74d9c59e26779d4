# ==============================================================================
# eco.tcl : hold repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
set_layout_rules
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
extract_corners 5_2_route
report_stage eco_before

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# Global routing estimates some long port and scan wires short, so a few
# endpoints lose hold in detailed routing. Only the endpoints under 3 ps are
# repaired, which covers the 2 ps by which sign-off's extraction reads less.
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

global_route
global_route -start_incremental
repair_hold -hold_margin 3 -hold_missed_only
detailed_placement
check_placement

# Every net on a new or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route \
  -output_drc $results_dir/reports/eco_drc.rpt \
  -droute_end_iter 30 \
  -verbose 1

save_stage 5_3_eco
