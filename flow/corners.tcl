# ==============================================================================
# corners.tcl : slow and fast views for the clock tree and routing
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)
set sdc_file    $::env(FLOW_SDC)
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
define_corners slow fast

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# Slow is SS 0.63 V 100 C and fast FF 0.77 V 0 C, both LVT. The SRAMs have a
# typical view only, which serves both corners under the SDC's derates.
foreach {corner tag} {slow SS fast FF} {
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
  foreach group {INVBUF_LVT_@_nldm_220122 AO_LVT_@_nldm_211120 OA_LVT_@_nldm_211120 SIMPLE_LVT_@_nldm_211120} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $tag] $group].lib.gz
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
proc load_stage {name} {
  read_db $::results_dir/$name.odb
  read_sdc $::sdc_file
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# ------------------------------------------------------------------------------
# Parasitics and layers
# ------------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um average.
proc set_layout_rules {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*}

# The kit's hold cells fall under the weak-cell pattern. Hold repair alone may
# use them: each gives about three buffers' delay in one cell.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold {*}$args
  set_dont_use $::hold_cells
}

# The SPEF is read back into each corner, since one extraction annotated the
# slow corner alone and left the fast one with pin loads only.
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results_dir/$name.spef
  }
}

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
# A timing endpoint is an SRAM, a register, a latch or a clock gate.
proc is_timing_endpoint {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# The pin that drives a net, or NULL.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The timer's pin for a pin of the database.
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc report_stage {stage} {
  set report_dir $::results_dir/reports
  file mkdir $report_dir

  set lines [list \
    [format "setup WNS %.1f ps" [worst_slack -max]] \
    [format "setup TNS %.1f ps" [total_negative_slack -max]] \
    [format "hold WNS %.1f ps" [worst_slack -min]] \
    [format "hold TNS %.1f ps" [total_negative_slack -min]]]
  set summary [open $report_dir/${stage}_summary.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts "$stage: [join $lines {, }]"

  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report_dir/${stage}_setup_endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/${stage}_hold_endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_hold_paths.txt
  report_clock_skew -digits 1 > $report_dir/${stage}_skew.txt
  report_design_area > $report_dir/${stage}_area.txt
}
