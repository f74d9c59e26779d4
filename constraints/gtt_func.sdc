# ==============================================================================
# gtt_func.sdc : functional mode constraints
# ==============================================================================
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================
create_clock -name clk      -period 1176  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================
# Function holds scan shift and the test reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Chain 0 holds the ring domain and shifts on the ring clock.
set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[0]}]

# ==============================================================================
# Resets
# ==============================================================================
# rst_n is asynchronous. With test_mode held low it reaches only the clear and
# set pins of the core reset synchronizer and the bypass gate, whose path into
# the core the case analysis cuts. Bound it to one core period, so that an
# assertion drops the ready and valid outputs within a cycle of the pin. The
# removal and hold checks are dropped because a release near an edge can upset
# only the first stage, which the second stage retimes.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches the ring reset synchronizer in the same way. Bound it to
# the ring port budget and drop the removal and hold checks.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
