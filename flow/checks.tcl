# ==============================================================================
# checks.tcl : constraints, macros and supplies of the placed design
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_db $results_dir/3_1_place.odb
set_layout_rules

set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Every warning while the SDC is read counts, since a name that matches
# nothing shows only as a warning.
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# Open scan inputs wait for the chains and are no gap in the constraints.
set block [ord::get_db_block]
with_output_to_variable setup_log { check_setup -unconstrained_endpoints -verbose }
set unconstrained 0
foreach line [split $setup_log \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match *Warning* $line]} continue
  if {[regexp {^(.*)/SI$} $pin_name -> inst_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
  }
  incr unconstrained
  if {$unconstrained <= 10} {
    lappend failures "unconstrained endpoint: $pin_name"
  }
}
puts "checks: $unconstrained unconstrained endpoints besides open scan inputs"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set grid  [[ord::get_db_tech] getManufacturingGrid]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    if {![$inst isFixed]} { lappend failures "macro not fixed: $name" }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro outside the core: $name"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro off the manufacturing grid: $name"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros overlap: $name [$other getName]"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "checks: $open_supplies supply pins off the grid nets"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks: passed"
