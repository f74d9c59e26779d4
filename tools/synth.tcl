# ==============================================================================
# synth.tcl : synthesis of gtt at the slow corner
# ==============================================================================
# Words: output folder, SDC, then the RTL files.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT first, since the first library sets the units and the flops.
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

# Flops without a scan twin, and the platform's weak cells. The scan flops
# come in only by the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

read_rtl -top gtt {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_hints $out_dir/hints
write_netlist $out_dir/gtt.v

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
