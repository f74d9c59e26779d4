# ==============================================================================
# image_routed.tcl : picture of the routed layout
# ==============================================================================

set platform    $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $results_dir/6_final.def

# Supply wires and fillers hide the signal routing, so both are left out.
save_image -resolution 0.4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  doc/layout_routed.png
