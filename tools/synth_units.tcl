# ==============================================================================
# synth_units.tcl : synthesis of gtt with the units kept apart
# ==============================================================================
# Words: output folder, SDC, then the RTL files.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
foreach vt {LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_*_220122 AO_*_211120 OA_*_211120 SIMPLE_*_211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib.gz]
  }
}

foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

# The arbiter sits inside the bank and is kept as a unit of its own.
set units {gtt_client gtt_bank gtt_arbiter gtt_missq gtt_walker gtt_regs gtt_ring_node gtt_bist}
set_keep_hierarchy $units

read_rtl -top gtt {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize

write_netlist $out_dir/gtt_units.v

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# The report gives each variant of a module (gtt_bank__hash, gtt_bank$1) its own
# section, counting only the module's own cells. Variants are summed under the
# module name, and the top's own cells stand as the unit gtt.
set section ""
set in_children 0
set report [open $out_dir/cells_by_module.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> section]} {
    set own($section,cells) 0
    set own($section,registers) 0
    set own($section,area) 0.0
    set children($section) {}
    set in_children 0
    continue
  }
  if {$section eq "" || $section eq "design hierarchy"} {
    continue
  }

  if {[regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> count area]} {
    set own($section,cells) $count
    set own($section,area) $area
  } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
    set in_children 1
  } elseif {$in_children && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
    lappend children($section) $child $count
  } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(DFF|DHL|DLL|SDF)\S*$} $line -> count]} {
    incr own($section,registers) $count
  }
}
close $report

if {![info exists children(gtt)]} {
  error "no section for gtt in $out_dir/cells_by_module.txt"
}

foreach unit [concat $units gtt] {
  foreach figure {instances cells registers area} {
    set total($unit,$figure) 0
  }
}

# Walk the tree from the top, one entry for each place of a section
set pending {gtt 1}
while {[llength $pending] > 0} {
  set pending [lassign $pending section copies]
  set unit [regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $section ""]
  if {![info exists total($unit,cells)]} {
    lappend units $unit
    foreach figure {instances cells registers area} {
      set total($unit,$figure) 0
    }
  }
  incr total($unit,instances) $copies
  foreach figure {cells registers area} {
    set total($unit,$figure) [expr {$total($unit,$figure) + $copies * $own($section,$figure)}]
  }
  foreach {child count} $children($section) {
    lappend pending $child [expr {$count * $copies}]
  }
}

# A unit that was flattened or removed would drop out of the table unseen
foreach unit $units {
  if {$total($unit,instances) == 0} {
    error "unit $unit has no instance in $out_dir/cells_by_module.txt"
  }
}

# Whole design from the flat report, so that the unit rows can be checked
set flat_cells ""
set flat_registers 0
set flat_area ""
set report [open $out_dir/cells.txt]
while {[gets $report line] >= 0} {
  if {$flat_cells eq "" && [regexp {^\s+(\d+)\s+([0-9.]+) cells$} $line -> flat_cells flat_area]} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+[0-9.]+\s+(DFF|DHL|DLL|SDF)\S*$} $line -> count]} {
    incr flat_registers $count
  }
}
close $report

set table [open $out_dir/units.tsv w]
puts $table [join {unit instances cells registers area} \t]
foreach unit [concat $units gtt] {
  puts $table [join [list $unit $total($unit,instances) $total($unit,cells) $total($unit,registers) \
    [format %.3f $total($unit,area)]] \t]
}
puts $table [join [list total "" $flat_cells $flat_registers $flat_area] \t]
close $table
