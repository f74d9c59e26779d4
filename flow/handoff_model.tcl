# ==============================================================================
# handoff_model.tcl : Liberty model of the block at one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# One corner alone is loaded, because with several the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top.
set tag [dict get {slow SS fast FF} $corner]

read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
foreach group {INVBUF_LVT_@_nldm_220122 AO_LVT_@_nldm_211120 OA_LVT_@_nldm_211120 SIMPLE_LVT_@_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_[string map [list @ $tag] $group].lib.gz
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
read_spef $out_dir/gtt_$corner.spef
read_sdc constraints/gtt_model.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 1 -format end
report_checks -path_delay min -digits 1 -format end

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------
write_timing_model -library_name gtt_$corner -cell_name gtt $::env(HANDOFF_WORK)/gtt_$corner.lib
