# ==============================================================================
# gtt_flow.sdc : layout constraints, functional with test ports free
# ==============================================================================
# Times in ps, capacitances in fF.

source [file join [file dirname [info script]] gtt_func.sdc]

# ==============================================================================
# Mode
# ==============================================================================
# Repair after the clock tree sees shift and capture together, so scan_en and
# test_mode are released here. The chains' QN to SI paths then get hold
# repair, which the functional mode alone would leave out. Sign-off times each
# mode with its own SDC.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
