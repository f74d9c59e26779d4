// =============================================================================
// activity_tb.sv : SRAM enable counts and activity dump of a run
// =============================================================================
// The project testbench runs unchanged inside it, and +test picks the run.

`timescale 1ns/1ps

// Enabled edges of one macro clock inside the window
module activity_probe (
  input logic clk,
  input logic enable
);

  longint edges   = 0;
  longint enabled = 0;

  // An unknown enable counts as enabled, so that X never hides an access
  always @(posedge clk) begin
    if (activity_tb.window_open) begin
      edges++;
      if (enable !== 1'b0) begin
        enabled++;
      end
    end
  end

  final $display("ACTIVITY sram %m enabled %0d edges %0d", enabled, edges);

endmodule

bind fakeram_256x128   activity_probe u_activity_probe (.clk (clk),  .enable (ce_in));
bind fakeram7_128x64   activity_probe u_activity_probe (.clk (clk),  .enable (ce_in));
bind fakeram7_64x28    activity_probe u_activity_probe (.clk (clk),  .enable (ce_in));
bind fakeregfile_64x64 activity_probe u_activity_read  (.clk (rclk), .enable (ren_in));
bind fakeregfile_64x64 activity_probe u_activity_write (.clk (wclk), .enable (wen_in));

module activity_tb;

  import gtt_pkg::*;
  import gtt_ref_model::*;

  localparam int WINDOW_CYCLES  = 2500;
  localparam int QUIET_CYCLES   = 200;   // idle: ports silent this long first
  localparam int DISPLAY_WARMUP = 1000;  // display: cycles of traffic first
  localparam int MARGIN_BEFORE  = 500;   // longer than a walk at the hub's longest latency
  localparam int MARGIN_AFTER   = 100;   // miss push to its read address

  gtt_tb bench ();

  // Window state
  string   run;
  string   vcd_file;
  bit      window_open   = 1'b0;
  bit      window_done   = 1'b0;
  bit      after_done    = 1'b0;
  realtime window_start  = 0;
  realtime window_end    = 0;
  longint  window_cycles = 0;
  longint  cycle         = 0;

  // Port events in the window
  longint  accepted     [NUM_CLIENTS];
  longint  faulted      [NUM_CLIENTS];
  longint  bank_lookups [NUM_BANKS];
  longint  bank_last    [NUM_BANKS];
  bit      bank_recent  [NUM_BANKS];
  longint  responses    = 0;
  longint  axi_reads    = 0;
  longint  axi_beats    = 0;
  longint  ring_flits   = 0;
  longint  reads_around = 0;
  longint  read_cycles  [$];

  initial begin
    foreach (accepted[c]) begin
      accepted[c] = 0;
      faulted[c]  = 0;
    end
    foreach (bank_lookups[b]) begin
      bank_lookups[b] = 0;
      bank_last[b]    = -1;
      bank_recent[b]  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Port events
  // ---------------------------------------------------------------------------
  // Handshakes are sampled at the falling edge, where valid and ready are
  // settled for the rising edge that completes them.
  always @(negedge bench.clk) begin
    if (bench.rst_n) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (bench.req_valid[c] && bench.cl_req_ready[c]) begin
          fence_t      fence;
          logic [39:0] linear;
          fence = bench.fence_model[c];
          if (bench.req_tiled[c] && !fence_pass(fence, bench.req_va[c])) begin
            if (window_open) faulted[c]++;
          end else begin
            linear = linear_address(fence, bench.req_va[c], bench.req_tiled[c]);
            bank_last[bank_of(vpn_of(linear))] = cycle;
            if (window_open) bank_lookups[bank_of(vpn_of(linear))]++;
          end
          if (window_open) accepted[c]++;
        end
        if (window_open && bench.cl_rsp_valid[c]) responses++;
      end
      if (bench.axi_arvalid && bench.axi_arready) begin
        read_cycles.push_back(cycle);
        if (window_open) axi_reads++;
        if (!after_done) reads_around++;
      end
      if (window_open && bench.axi_rvalid && bench.axi_rready) axi_beats++;
    end
  end

  always @(posedge bench.ring_clk) begin
    if (window_open && (bench.ring_in_valid || bench.ring_out_valid)) ring_flits++;
  end

  always @(posedge bench.clk) begin
    cycle++;
    if (window_open) window_cycles++;
  end

  // ---------------------------------------------------------------------------
  // Window start of each run
  // ---------------------------------------------------------------------------
  // Idle: every fence written, then every port silent for QUIET_CYCLES. The
  // ports alone do not mark the end of setup, because the bench resends a
  // dropped ring read only after about 500 silent core cycles.
  task automatic wait_idle();
    int quiet;
    bit fenced;
    do begin
      @(posedge bench.clk);
      fenced = 1'b1;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        fenced &= bench.fence_model[c].enable;
      end
    end while (!fenced);
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge bench.clk);
      if (bench.cl_req_ready !== '1 || bench.req_valid != '0 || bench.cl_rsp_valid != '0
          || bench.axi_arvalid || bench.axi_rvalid || bench.ring_in_valid || bench.ring_out_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Display: DISPLAY_WARMUP cycles after the first display request
  task automatic wait_display();
    wait (bench.req_valid[14] || bench.req_valid[15]);
    repeat (DISPLAY_WARMUP) @(posedge bench.clk);
  endtask

  // Window and dump, each bounded a quarter period after a rising edge
  initial begin
    if (!$value$plusargs("test=%s", run)) run = "workload";
    if (!$value$plusargs("activity_vcd=%s", vcd_file)) vcd_file = "activity.vcd";
    case (run)
      "workload": wait (bench.measuring);
      "idle":     wait_idle();
      "display":  wait_display();
      default: begin
        $display("ACTIVITY error no window for run %s", run);
        wait (0);
      end
    endcase

    @(posedge bench.clk);
    #(bench.period_ns / 4.0);
    foreach (bank_recent[b]) begin
      bank_recent[b] = bank_last[b] >= 0 && cycle - bank_last[b] <= MARGIN_BEFORE;
    end
    foreach (read_cycles[k]) begin
      if (cycle - read_cycles[k] > MARGIN_BEFORE) reads_around--;
    end
    window_start = $realtime;

    // Two levels: the netlist's nets and the ports of its cells, because the
    // power analysis takes activity by pin, not by net
    $dumpfile(vcd_file);
    $dumpvars(2, bench.dut);
    window_open  = 1'b1;

    repeat (WINDOW_CYCLES) @(posedge bench.clk);
    #(bench.period_ns / 4.0);
    window_open = 1'b0;
    window_end  = $realtime;
    window_done = 1'b1;
    $dumpoff;
    $dumpflush;

    repeat (MARGIN_AFTER) @(posedge bench.clk);
    after_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  final begin
    if (!window_done) begin
      $display("ACTIVITY error window of run %s never closed", run);
    end else begin
      $display("ACTIVITY window run %s start_ns %0.3f end_ns %0.3f cycles %0d period_ns %0.3f",
               run, window_start, window_end, window_cycles, bench.period_ns);
      $display("ACTIVITY vcd %s", vcd_file);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        $display("ACTIVITY client %0d accepted %0d faulted %0d", c, accepted[c], faulted[c]);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        $display("ACTIVITY bank %0d lookups %0d recent %0d", b, bank_lookups[b], bank_recent[b]);
      end
      $display("ACTIVITY ports responses %0d axi_reads %0d axi_beats %0d ring_flits %0d",
               responses, axi_reads, axi_beats, ring_flits);
      $display("ACTIVITY misses reads_around %0d before %0d after %0d complete %0d",
               reads_around, MARGIN_BEFORE, MARGIN_AFTER, after_done);
    end
  end

endmodule
