// =============================================================================
// reset_x_tb.sv : no unknown control output after reset
// =============================================================================
// Runs the routed netlist from X (cells without timing) or the RTL.

`timescale 1ns/1ps

module reset_x_tb;

  localparam int    CLIENTS      = 16;
  localparam real   CORE_NS      = 1.176;
  localparam real   RING_NS      = 10.0;
  localparam int    RESET_RING   = 4;      // ring cycles in reset
  localparam int    RUN_CYCLES   = 400;    // core cycles after release
  localparam int    READY_CYCLE  = 300;    // tag clear done by then

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(CORE_NS / 2.0) clk = ~clk;
  always #(RING_NS / 2.0) ring_clk = ~ring_clk;

  // Inputs, all 0
  logic                 rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [CLIENTS-1:0]   cl_req_valid = '0;
  logic [CLIENTS*40-1:0] cl_req_va = '0;
  logic [CLIENTS*6-1:0] cl_req_ctx = '0;
  logic [CLIENTS*6-1:0] cl_req_id = '0;
  logic [CLIENTS-1:0]   cl_req_tiled = '0;
  logic                 axi_arready = 1'b0;
  logic                 axi_rvalid = 1'b0;
  logic [63:0]          axi_rdata = '0;
  logic [1:0]           axi_rid = '0;
  logic [1:0]           axi_rresp = '0;
  logic                 axi_rlast = 1'b0;
  logic                 ring_in_valid = 1'b0;
  logic                 ring_in_first = 1'b0;
  logic [15:0]          ring_in_data = '0;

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
    .scan_en (1'b0), .test_mode (1'b0), .scan_in, .scan_out,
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

  // Check state
  bit  ring_on;      // a ring edge seen in reset
  bit  ready_on;     // tag clear over
  int  cycle;        // core edges after both releases
  int  failures;

  task automatic fail(string what);
    if (failures == 0) begin
      $display("reset_x: FAIL %s at %0.3f ns (cycle %0d)", what, $realtime, cycle);
      $error("reset_x: %s", what);
    end
    failures++;
  endtask

  // Settled values just after each core edge
  always @(posedge clk) begin
    #0.01;
    if ($isunknown(cl_req_ready)) fail($sformatf("cl_req_ready = %b", cl_req_ready));
    if ($isunknown(cl_rsp_valid)) fail($sformatf("cl_rsp_valid = %b", cl_rsp_valid));
    if ($isunknown(axi_arvalid))  fail($sformatf("axi_arvalid = %b", axi_arvalid));
    if ($isunknown(axi_rready))   fail($sformatf("axi_rready = %b", axi_rready));
    if (ring_on) begin
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid = %b", ring_out_valid));
      if ($isunknown(ring_out_first)) fail($sformatf("ring_out_first = %b", ring_out_first));
    end
    if (ready_on && cl_req_ready !== '1)
      fail($sformatf("cl_req_ready = %b after the tag clear", cl_req_ready));
  end

  // Ring outputs count from the first ring edge
  always @(posedge ring_clk) ring_on = 1'b1;

  initial begin
    repeat (RESET_RING) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      cycle++;
      if (cycle == READY_CYCLE) ready_on = 1'b1;
    end
    #0.1;
    if (failures == 0) $display("reset_x: PASS (%0d core cycles after release)", cycle);
    $finish;
  end

endmodule
