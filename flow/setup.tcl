# ==============================================================================
# setup.tcl : libraries, parasitics and layers for every stage
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)
set sdc_file    $::env(FLOW_SDC)
set macro_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# Slow corner, SS 0.63 V 100 C, LVT
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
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
proc set_layout_rules {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Weak cells and flops without a scan twin stay out of repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*}
