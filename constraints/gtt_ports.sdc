# ==============================================================================
# gtt_ports.sdc : derates, port budgets and the ring crossing
# ==============================================================================
# Times in ps, capacitances in fF. Sourced by each mode after its clocks,
# case analysis and drivers.

# ==============================================================================
# Derates
# ==============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeram7_64x28 */fakeregfile_64x64}]

# ==============================================================================
# Core clock: client ports
# ==============================================================================
set core_outside [at_mean_arrival clk]

set client_inputs  [get_ports {cl_req_valid cl_req_va cl_req_ctx cl_req_id cl_req_tiled}]
set client_outputs [get_ports {cl_req_ready cl_rsp_valid cl_rsp_page cl_rsp_attr cl_rsp_fault cl_rsp_id}]

set_input_delay  {*}$core_outside -max 600 $client_inputs
set_input_delay  {*}$core_outside -min 0   $client_inputs
set_output_delay {*}$core_outside -max 600 $client_outputs
set_output_delay {*}$core_outside -min 0   $client_outputs

# ==============================================================================
# Core clock: AXI read port
# ==============================================================================
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata axi_rid axi_rresp axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr axi_arid axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos axi_rready}]

set_input_delay  {*}$core_outside -max 420 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 420 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# ==============================================================================
# Core clock: scan ports
# ==============================================================================
# Chains 1 to 7 hold the core domain.
set core_scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max 420 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 420 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ==============================================================================
# Ring clock: register ring
# ==============================================================================
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_first ring_in_data}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_first ring_in_data}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_first ring_out_data}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_first ring_out_data}]

# ==============================================================================
# Ring crossing
# ==============================================================================
# The register crossing moves a request and an acknowledge through two-stage
# synchronizers while address and data stay stable on the sending side, and the
# resets cross through their own synchronizers. Bound every path between the
# clocks to one core period, so that held data lands before the flag that
# qualifies it, and drop the hold checks between the unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
