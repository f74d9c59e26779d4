// =============================================================================
// gtt_dut.svh : gtt ports and instance for netlist testbenches
// =============================================================================
// The including module declares CLIENTS and SCAN_MODE, which drives scan_en
// and test_mode.

// Inputs, all 0
logic                  rst_n = 1'b0;
logic                  ring_rst_n = 1'b0;
logic [7:0]            scan_in = '0;
logic [CLIENTS-1:0]    cl_req_valid = '0;
logic [CLIENTS*40-1:0] cl_req_va = '0;
logic [CLIENTS*6-1:0]  cl_req_ctx = '0;
logic [CLIENTS*6-1:0]  cl_req_id = '0;
logic [CLIENTS-1:0]    cl_req_tiled = '0;
logic                  axi_arready = 1'b0;
logic                  axi_rvalid = 1'b0;
logic [63:0]           axi_rdata = '0;
logic [1:0]            axi_rid = '0;
logic [1:0]            axi_rresp = '0;
logic                  axi_rlast = 1'b0;
logic                  ring_in_valid = 1'b0;
logic                  ring_in_first = 1'b0;
logic [15:0]           ring_in_data = '0;

// Outputs
logic [7:0]            scan_out;
logic [CLIENTS-1:0]    cl_req_ready;
logic [CLIENTS-1:0]    cl_rsp_valid;
logic [CLIENTS*28-1:0] cl_rsp_page;
logic [CLIENTS*4-1:0]  cl_rsp_attr;
logic [CLIENTS*2-1:0]  cl_rsp_fault;
logic [CLIENTS*6-1:0]  cl_rsp_id;
logic                  axi_arvalid;
logic [39:0]           axi_araddr;
logic [1:0]            axi_arid;
logic [7:0]            axi_arlen;
logic [2:0]            axi_arsize;
logic [1:0]            axi_arburst;
logic                  axi_arlock;
logic [3:0]            axi_arcache;
logic [2:0]            axi_arprot;
logic [3:0]            axi_arqos;
logic                  axi_rready;
logic                  ring_out_valid;
logic                  ring_out_first;
logic [15:0]           ring_out_data;

gtt dut (
  .clk, .rst_n, .ring_clk, .ring_rst_n,
  .scan_en (SCAN_MODE), .test_mode (SCAN_MODE), .scan_in, .scan_out,
  .cl_req_valid, .cl_req_ready, .cl_req_va, .cl_req_ctx, .cl_req_id,
  .cl_req_tiled,
  .cl_rsp_valid, .cl_rsp_page, .cl_rsp_attr, .cl_rsp_fault, .cl_rsp_id,
  .axi_arvalid, .axi_arready, .axi_araddr, .axi_arid, .axi_arlen,
  .axi_arsize, .axi_arburst, .axi_arlock, .axi_arcache, .axi_arprot,
  .axi_arqos,
  .axi_rvalid, .axi_rready, .axi_rdata, .axi_rid, .axi_rresp, .axi_rlast,
  .ring_in_valid, .ring_in_first, .ring_in_data,
  .ring_out_valid, .ring_out_first, .ring_out_data
);
