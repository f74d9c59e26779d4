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
# Scan
# ------------------------------------------------------------------------------
# Every flop is a scan flop, apart from the set/reset stages of the reset
# synchronizers, and every clock gate, inferred or instantiated, opens on
# scan_en. Placement buffers scan_en with buffers and inverter pairs, so a test
# enable is traced back to the port and must arrive uninverted.
proc scan_enable_polarity {net} {
  global polarity
  set name [$net getName]
  if {[info exists polarity($name)]} { return $polarity($name) }
  set polarity($name) -1
  if {$name eq "scan_en" && [llength [$net getBTerms]]} {
    set polarity($name) 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    set upstream [scan_enable_polarity $input]
    if {$upstream >= 0} {
      set polarity($name) [expr {[string match *INV $kind] ? 1 - $upstream : $upstream}]
    }
  }
  return $polarity($name)
}

set scan_flops 0
set sync_flops 0
set gates 0
set scan_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set fault  ""
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [scan_enable_polarity $net] != 0} {
      set fault "test enable not on scan_en: $name"
    } elseif {[string match SDF* $master]} {
      incr scan_flops
    } else {
      incr gates
    }
  } elseif {[string match DFFASRHQN* $master]} {
    if {[regexp {reset_sync\.u_stage[12]$} $name]} {
      incr sync_flops
    } else {
      set fault "set/reset flop outside a reset synchronizer: $name"
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    set fault "flop without a scan twin: $name"
  }
  if {$fault ne ""} {
    incr scan_faults
    if {$scan_faults <= 10} { lappend failures $fault }
  }
}
puts "checks: $scan_flops scan flops and $gates clock gates on scan_en, $sync_flops synchronizer flops left off scan, $scan_faults faults"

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
