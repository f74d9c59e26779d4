// =============================================================================
// reset_x_tb.sv : no unknown control output after reset
// =============================================================================
// Runs the routed netlist from X (cells without timing) or the RTL.

`timescale 1ns/1ps

module reset_x_tb;

  localparam int    CLIENTS      = 16;
  localparam logic  SCAN_MODE    = 1'b0;
  localparam int    RESET_RING   = 4;      // ring cycles in reset
  localparam int    RUN_CYCLES   = 400;    // core cycles after release
  localparam int    READY_CYCLE  = 300;    // tag clear done by then

  // Clocks, with no default period
  real  core_ns;
  real  ring_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_ns) || !$value$plusargs("ring_period_ns=%f", ring_ns)
        || core_ns <= 0.0 || ring_ns <= 0.0) begin
      $display("reset_x: FAIL no clock periods given (+period_ns=NS +ring_period_ns=NS)");
      $error("reset_x: no clock periods");
      $finish;
    end else begin
      fork
        forever #(core_ns / 2.0) clk = ~clk;
        forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
      join
    end
  end

  `include "gtt_dut.svh"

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
