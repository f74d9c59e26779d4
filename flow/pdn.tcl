# ==============================================================================
# pdn.tcl : rails, straps, bump mesh and macro grids
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_4_tapcell
set_layout_rules

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The bumps stand on one 50 um array, VDD and VSS alternating. M8 and M9
# run in VSS and VDD pairs every 12.5 um, every fourth pair centred under a
# row or column of bumps, so that every bump meets a strap of its own rail on
# each layer.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 4.0   -pitch 12.5 -offset 7.94
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 4.0   -pitch 12.5 -offset 6.38

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's V6 and V8 spacing, so the cuts
# between these straps are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 10
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 7 -max_columns 7

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------
# The SRAM supply pins run on M4 and meet the core grid's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY} -cells {fakeram_256x128}
add_pdn_connect -grid macros -layers {M4 M5}

# The walker and miss queue memories are 8 to 17 um wide and draw up to three
# times the bank SRAMs' power for their area, but the 5.4 um strap pitch gives
# each of their M4 pins one or two vias a rail. Their own M5 straps at a
# quarter of that pitch, joined to M6, feed the pins at four times as many
# points.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY} -cells {fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.552 -pitch 1.35 -offset 0.3
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}

pdngen

save_stage 2_5_pdn
