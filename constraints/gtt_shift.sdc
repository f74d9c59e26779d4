# ==============================================================================
# gtt_shift.sdc : scan shift mode constraints
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================
# Shift holds scan enable and test mode on, so every clock gate is open
# and the tester drives both resets straight.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==============================================================================
# Drivers and loads
# ==============================================================================
# Outside load: four LVT gate inputs and 2 fF of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==============================================================================
# Derates, port budgets and ring crossing
# ==============================================================================
source [file join [file dirname [info script]] gtt_ports.sdc]

# ==============================================================================
# Ring clock: scan chain 0
# ==============================================================================
# Chain 0 holds the ring domain and shifts on the ring clock, with the scan
# budget of the other chains.
set_input_delay  {*}$ring_outside -max 420 [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_outside -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 420 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0   [get_ports {scan_out[0]}]

# ==============================================================================
# Resets
# ==============================================================================
# With test mode on, both resets bypass their synchronizers and reach every
# register of their domain. They stay asynchronous to the shift clocks, so
# bound them to the ring port budget and drop the hold checks.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is bounded the same way on the ring side.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
