# ==============================================================================
# handoff_power_grid.tcl : IR drop of both rails under full load
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set work_dir $::env(HANDOFF_WORK)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Typical corner at 0.7 V, as in the activity check's power figures
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
foreach group {INVBUF_LVT_TT_nldm_220122 AO_LVT_TT_nldm_211120 OA_LVT_TT_nldm_211120 SIMPLE_LVT_TT_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design and activity
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/gtt_slow.spef
read_sdc constraints/gtt_func.sdc
set_propagated_clock [all_clocks]
read_vcd -scope activity_tb/bench/dut $::env(HANDOFF_VCD)
report_power -digits 4

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# The kit's LEF gives M8 and M9 no resistance, which stops the analysis. The
# values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each rail is fed at its bumps alone, from the source lists of the sign-off
# configuration.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $work_dir/$net.vsrc -voltage_file $work_dir/$net.voltage.csv
}
