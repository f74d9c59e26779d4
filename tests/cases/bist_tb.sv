// =============================================================================
// bist_tb.sv : memory BIST started and read over the ring
// =============================================================================

`timescale 1ns/1ps

module bist_tb;

  localparam int    CLIENTS         = 16;
  localparam logic  SCAN_MODE       = 1'b0;
  localparam int    RESET_RING      = 4;        // ring cycles in reset
  localparam int    ANSWER_TIMEOUT  = 400;      // ring cycles from the last flit
  localparam int    MAX_REFUSALS    = 8;        // one access passed on unconsumed
  localparam int    INIT_POLLS      = 40;
  localparam int    BIST_TIMEOUT    = 20000;    // core cycles, about 7 times the test
  localparam int    QUIET_RING      = 50;       // ring cycles with no packet at the end
  localparam int    WATCHDOG_CORE   = 40000;    // core cycles, beyond BIST_TIMEOUT
  localparam int    WATCHDOG_RING   = 5000;     // ring cycles of bring-up and polls

  localparam logic [3:0]  OP_WRITE         = 4'd1;
  localparam logic [3:0]  OP_READ          = 4'd2;
  localparam logic [3:0]  OP_READ_RESPONSE = 4'd3;
  localparam logic [3:0]  OP_WRITE_ACK     = 4'd4;
  localparam logic [3:0]  MASTER_NODE      = 4'd0;
  localparam logic [3:0]  GTT_NODE         = 4'd1;

  localparam logic [23:0] REG_BIST_CTRL    = 24'h002004;
  localparam logic [23:0] REG_BIST_STATUS  = 24'h002008;
  localparam logic [23:0] REG_STATUS       = 24'h002010;
  localparam logic [23:0] REG_ID           = 24'h002014;
  localparam logic [31:0] ID_VALUE         = 32'h4754_5401;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  core_ns;
  real  ring_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // The ring clock is asynchronous to the core clock and started out of phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_ns) || !$value$plusargs("ring_period_ns=%f", ring_ns)
        || core_ns <= 0.0 || ring_ns <= 0.0) begin
      $display("bist: FAIL no clock periods given (+period_ns=NS +ring_period_ns=NS)");
      $error("bist: no clock periods");
      $finish;
    end else begin
      fork
        forever #(core_ns / 2.0) clk = ~clk;
        begin
          #3.3;
          forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
        end
      join
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  `include "gtt_dut.svh"

  // ===========================================================================
  // Failures
  // ===========================================================================
  int    failures;
  string first_failure;
  longint cycle;

  always @(posedge clk) cycle++;

  function automatic void fail(input string what);
    $display("ERROR: %s at %0.3f ns (core cycle %0d)", what, $realtime, cycle);
    if (failures == 0) first_failure = what;
    failures++;
  endfunction

  // ===========================================================================
  // Ring monitor
  // ===========================================================================
  // Outputs are sampled and inputs driven at the falling edge, half a ring
  // cycle away from the edge that moves them in the netlist.
  logic        pending;
  logic [3:0]  pending_op;
  logic [23:0] pending_address;
  logic [31:0] pending_data;
  logic        answered;
  logic        returned;
  logic [31:0] answer_data;
  logic [15:0] rx_flits [4];
  int          rx_count;
  int          packets_seen;
  int          refusals;

  initial begin
    pending  = 1'b0;
    answered = 1'b0;
    returned = 1'b0;
  end

  function automatic void take_packet(input logic [15:0] f0, input logic [15:0] f1,
                                      input logic [15:0] f2, input logic [15:0] f3);
    logic [3:0]  op;
    logic [3:0]  node;
    logic [23:0] address;
    logic [31:0] data;
    logic [3:0]  answer_op;
    op        = f0[15:12];
    node      = f0[11:8];
    address   = {f0[7:0], f1};
    data      = {f3, f2};
    answer_op = (pending_op == OP_READ) ? OP_READ_RESPONSE : OP_WRITE_ACK;
    packets_seen++;

    if (!pending) begin
      fail($sformatf("unexpected packet op %0d node %0d address %06h data %08h", op, node, address, data));
    end else if (node == GTT_NODE && op == pending_op && address == pending_address && data == pending_data) begin
      returned = 1'b1;
    end else if (node == MASTER_NODE && op == answer_op && address == pending_address) begin
      if (op == OP_WRITE_ACK && data !== 32'd0) begin
        fail($sformatf("write acknowledge for %06h carries data %08h", address, data));
      end
      answer_data = data;
      answered    = 1'b1;
      pending     = 1'b0;
    end else begin
      fail($sformatf("packet op %0d node %0d address %06h data %08h answers no access (waiting for op %0d address %06h)",
                     op, node, address, data, answer_op, pending_address));
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_rst_n) begin
      if ($isunknown({ring_out_valid, ring_out_first})) begin
        fail($sformatf("ring_out_valid %b, ring_out_first %b", ring_out_valid, ring_out_first));
        rx_count = 0;
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) begin
          fail($sformatf("ring_out_data %h in a flit", ring_out_data));
        end
        if (ring_out_first) begin
          if (rx_count != 0) fail("packet cut short by a new first flit");
          rx_flits[0] = ring_out_data;
          rx_count    = 1;
        end else if (rx_count == 0) begin
          fail("flit outside a packet");
        end else begin
          rx_flits[rx_count] = ring_out_data;
          rx_count++;
          if (rx_count == 4) begin
            take_packet(rx_flits[0], rx_flits[1], rx_flits[2], rx_flits[3]);
            rx_count = 0;
          end
        end
      end else if (rx_count != 0) begin
        fail("idle cycle inside a packet");
        rx_count = 0;
      end
    end
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  function automatic logic [15:0] flit_of(input logic [3:0] op, input logic [23:0] address,
                                          input logic [31:0] data, input int index);
    case (index)
      0:       return {op, GTT_NODE, address[23:16]};
      1:       return address[15:0];
      2:       return data[15:0];
      default: return data[31:16];
    endcase
  endfunction

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data  = '0;
    end
  endtask

  // One access at a time: a packet passed on unconsumed is sent again
  task automatic ring_access(input logic [3:0] op, input logic [23:0] address,
                             input logic [31:0] data, output logic [31:0] read_data, output bit ok);
    int tries;
    int waited;
    ok              = 1'b0;
    read_data       = 'x;
    pending_op      = op;
    pending_address = address;
    pending_data    = (op == OP_READ) ? 32'd0 : data;
    answered        = 1'b0;
    pending         = 1'b1;
    tries           = 0;
    forever begin
      returned = 1'b0;
      for (int index = 0; index < 4; index++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_first = index == 0;
        ring_in_data  = flit_of(op, address, pending_data, index);
      end
      tries++;
      waited = 0;
      while (!answered && !returned && waited < ANSWER_TIMEOUT) begin
        ring_idle(1);
        waited++;
      end
      if (answered) begin
        read_data = answer_data;
        ok        = 1'b1;
        if ($isunknown(read_data)) begin
          fail($sformatf("answer from %06h carries %h", address, read_data));
          ok = 1'b0;
        end
        return;
      end
      pending = 1'b0;
      if (!returned) begin
        fail($sformatf("access op %0d address %06h not answered in %0d ring cycles", op, address, ANSWER_TIMEOUT));
        return;
      end
      refusals++;
      if (tries > MAX_REFUSALS) begin
        fail($sformatf("access op %0d address %06h passed on unconsumed %0d times", op, address, tries));
        return;
      end
      pending = 1'b1;
      ring_idle(2);
    end
  endtask

  task automatic ring_read(input logic [23:0] address, output logic [31:0] data, output bit ok);
    ring_access(OP_READ, address, 32'd0, data, ok);
  endtask

  task automatic ring_write(input logic [23:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    ring_access(OP_WRITE, address, data, unused, ok);
  endtask

  // ===========================================================================
  // Result
  // ===========================================================================
  task automatic finish_run(input string summary);
    if (failures == 0) begin
      $display("bist: PASS (%s)", summary);
    end else begin
      $error("bist: %0d failures", failures);
      $display("bist: FAIL %s (%0d failures)", first_failure, failures);
    end
    $finish;
  endtask

  initial begin
    real watchdog_ns;
    wait (core_ns > 0.0 && ring_ns > 0.0);
    watchdog_ns = WATCHDOG_CORE * core_ns + WATCHDOG_RING * ring_ns;
    #(watchdog_ns);
    fail($sformatf("simulation watchdog at %0.0f ns", watchdog_ns));
    finish_run("");
  end

  // ===========================================================================
  // Test
  // ===========================================================================
  logic [31:0] expect_mask;
  logic [31:0] data;
  bit          ok;
  int          polls;
  longint      start_cycle;
  longint      busy_cycles;

  initial begin
    if (!$value$plusargs("bist_expect=%h", expect_mask) || $isunknown(expect_mask)) begin
      fail("no expected FAIL mask given (+bist_expect=HEX)");
      finish_run("");
    end
    $display("NOTE: expected BIST_STATUS %03h", expect_mask);

    // Resets
    repeat (RESET_RING) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_idle(4);

    // Bring-up
    polls = 0;
    do begin
      ring_read(REG_STATUS, data, ok);
      polls++;
    end while (ok && !data[0] && polls < INIT_POLLS);
    if (!ok || !data[0]) begin
      fail($sformatf("STATUS never showed INIT_DONE (last %08h)", data));
      finish_run("");
    end
    ring_read(REG_ID, data, ok);
    if (ok && data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
    ring_read(REG_BIST_STATUS, data, ok);
    if (ok && data !== 32'd0) fail($sformatf("BIST_STATUS reads %08h after reset", data));
    ring_read(REG_BIST_CTRL, data, ok);
    if (ok && data !== 32'd0) fail($sformatf("BIST_CTRL reads %08h after reset", data));
    if (failures != 0) finish_run("");

    // Start and poll
    ring_write(REG_BIST_CTRL, 32'd1, ok);
    if (!ok) finish_run("");
    start_cycle = cycle;
    polls       = 0;
    do begin
      ring_read(REG_BIST_CTRL, data, ok);
      polls++;
    end while (ok && data[0] && cycle - start_cycle < BIST_TIMEOUT);
    busy_cycles = cycle - start_cycle;
    if (!ok) finish_run("");
    if (data[0]) begin
      fail($sformatf("BIST still busy %0d core cycles after the start", busy_cycles));
      finish_run("");
    end
    if (data !== 32'h2) begin
      fail($sformatf("BIST_CTRL reads %08h after the test, expected DONE alone", data));
    end

    // Status
    ring_read(REG_BIST_STATUS, data, ok);
    if (ok && data !== expect_mask) begin
      fail($sformatf("BIST_STATUS reads %03h, expected %03h", data, expect_mask));
    end
    ring_read(REG_STATUS, data, ok);
    if (ok && data[2:0] !== 3'b001) begin
      fail($sformatf("STATUS reads %08h after the test, expected INIT_DONE without BIST_BUSY", data));
    end

    // Nothing more may come back
    ring_idle(QUIET_RING);
    finish_run($sformatf("BIST_STATUS %03h as expected, busy for %0d core cycles, %0d polls, %0d packets, %0d refused",
                         expect_mask, busy_cycles, polls, packets_seen, refusals));
  end

endmodule
