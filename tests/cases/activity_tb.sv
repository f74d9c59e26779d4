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
  longint first   = -1;
  longint last    = -1;
  string  ranges  = "";

  // An unknown enable counts as enabled, so that X never hides an access
  always @(posedge clk) begin
    if (activity_tb.window_open) begin
      edges++;
      if (enable !== 1'b0) begin
        longint edge_number;
        enabled++;
        edge_number = activity_tb.edge_number($realtime);
        if (edge_number != last + 1) begin
          if (first >= 0) ranges = {ranges, $sformatf("%0d-%0d,", first, last)};
          first = edge_number;
        end
        last = edge_number;
      end
    end
  end

  final begin
    if (first >= 0) ranges = {ranges, $sformatf("%0d-%0d", first, last)};
    $display("ACTIVITY sram %m enabled %0d edges %0d", enabled, edges);
    $display("ACTIVITY enabled_at %m edges %s", ranges == "" ? "none" : ranges);
  end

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

  typedef struct {
    int     client;
    int     id;
    int     unit;
    longint accepted;
    longint answered;
  } request_t;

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
  realtime cycle_time    = 0;
  longint  first_edge    = 0;
  longint  last_edge     = 0;
  longint  reset_release = -1;
  int      random_start  = -1;

  // Port events in the window
  longint  accepted     [NUM_CLIENTS];
  longint  faulted      [NUM_CLIENTS];
  longint  unit_lookups [UNITS];
  longint  unit_last    [UNITS];
  bit      unit_recent  [UNITS];
  longint  responses    = 0;
  longint  axi_reads    = 0;
  longint  axi_beats    = 0;
  longint  ring_flits   = 0;
  longint  reads_around = 0;
  longint  read_cycles  [$];

  // Requests by client and ID from handshake to response
  request_t open_requests [int][$];
  request_t answered      [$];

  // Maintenance writes over the ring up to the window end
  int      flush_writes  = 0;
  int      bist_writes   = 0;
  longint  write_age     = -1;

  initial begin
    foreach (accepted[c]) begin
      accepted[c] = 0;
      faulted[c]  = 0;
    end
    foreach (unit_lookups[u]) begin
      unit_lookups[u] = 0;
      unit_last[u]    = -1;
      unit_recent[u]  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Port events
  // ---------------------------------------------------------------------------
  // Handshakes are sampled at the falling edge, where valid and ready are
  // settled for the rising edge that completes them.
  // The edge numbers below count rising edges of the core clock: a handshake
  // seen here completes at edge cycle + 1 (E0), and a response seen here is
  // sampled by its client at edge cycle + 1 (E7).
  always @(negedge bench.clk) begin
    if (bench.rst_n) begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (bench.cl_rsp_valid[c]) begin
          int key;
          key = c * 1024 + int'(bench.cl_rsp_id[c]);
          if (!open_requests.exists(key) || open_requests[key].size() == 0) begin
            $display("ACTIVITY error client %0d answered ID %0d that it never sent", c, bench.cl_rsp_id[c]);
          end else begin
            request_t request;
            request          = open_requests[key].pop_front();
            request.answered = cycle + 1;
            if ((window_open || window_done) && request.unit >= 0) answered.push_back(request);
          end
          if (window_open) responses++;
        end
        if (bench.req_valid[c] && bench.cl_req_ready[c]) begin
          fence_t      fence;
          logic [39:0] linear;
          request_t    request;
          fence            = bench.fence_model[c];
          request.client   = c;
          request.id       = int'(bench.req_id[c]);
          request.unit     = -1;
          request.accepted = cycle + 1;
          request.answered = -1;
          if (bench.req_tiled[c] && !fence_pass(fence, bench.req_va[c])) begin
            if (window_open) faulted[c]++;
          end else begin
            linear       = linear_address(fence, bench.req_va[c], bench.req_tiled[c]);
            request.unit = unit_of(vpn_of(linear));
            unit_last[request.unit] = cycle;
            if (window_open) unit_lookups[request.unit]++;
          end
          open_requests[c * 1024 + request.id].push_back(request);
          if (window_open) accepted[c]++;
        end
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
    cycle_time = $realtime;
    if (window_open) window_cycles++;
  end

  always @(posedge bench.rst_n) begin
    reset_release = cycle;
  end

  // Number of the core edge at time now. A macro clock edge comes through
  // the clock tree some delta cycles after the core edge, but the count may
  // not have moved yet, so the time of the last count decides.
  function automatic longint edge_number(input realtime now);
    return (now - cycle_time < bench.period_ns / 2.0) ? cycle : cycle + 1;
  endfunction

  // FLUSH and BIST_CTRL writes that the testbench sent, and the cycles from
  // the last one to the window end
  task automatic count_writes();
    longint last_sent;
    last_sent = -1;
    foreach (bench.accesses[n]) begin
      if (bench.accesses[n].op == OP_WRITE
          && (bench.accesses[n].address == REG_FLUSH || bench.accesses[n].address == REG_BIST_CTRL)) begin
        if (bench.accesses[n].address == REG_FLUSH) flush_writes++;
        else bist_writes++;
        if (bench.accesses[n].sent_core_cycle > last_sent) last_sent = bench.accesses[n].sent_core_cycle;
      end
    end
    write_age = last_sent < 0 ? -1 : bench.cycle - last_sent;
  endtask

  // ---------------------------------------------------------------------------
  // Window start of each run
  // ---------------------------------------------------------------------------
  // Idle: every fence written, then every port silent for QUIET_CYCLES. The
  // ports alone do not mark the end of setup, because the bench resends a
  // dropped ring read only after lost_timeout ring cycles, which can be
  // longer than QUIET_CYCLES.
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
    void'($value$plusargs("random_start=%d", random_start));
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
    foreach (unit_recent[u]) begin
      unit_recent[u] = unit_last[u] >= 0 && cycle - unit_last[u] <= MARGIN_BEFORE;
    end
    foreach (read_cycles[k]) begin
      if (cycle - read_cycles[k] > MARGIN_BEFORE) reads_around--;
    end
    window_start = $realtime;
    first_edge   = cycle + 1;

    // Two levels: the netlist's nets and the ports of its cells, because the
    // power analysis takes activity by pin, not by net
    $dumpfile(vcd_file);
    $dumpvars(2, bench.dut);
    window_open  = 1'b1;

    repeat (WINDOW_CYCLES) @(posedge bench.clk);
    #(bench.period_ns / 4.0);
    window_open = 1'b0;
    window_end  = $realtime;
    last_edge   = cycle;
    window_done = 1'b1;
    count_writes();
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
      $display("ACTIVITY start %0d", random_start);
      $display("ACTIVITY edges first %0d last %0d", first_edge, last_edge);
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        $display("ACTIVITY client %0d accepted %0d faulted %0d", c, accepted[c], faulted[c]);
      end
      for (int u = 0; u < UNITS; u++) begin
        $display("ACTIVITY unit %0d bank %0d half %0d lookups %0d recent %0d", u, bank_of(in_unit('0, u)),
                 half_of(in_unit('0, u)), unit_lookups[u], unit_recent[u]);
      end
      $display("ACTIVITY ports responses %0d axi_reads %0d axi_beats %0d ring_flits %0d",
               responses, axi_reads, axi_beats, ring_flits);
      $display("ACTIVITY misses reads_around %0d before %0d after %0d complete %0d",
               reads_around, MARGIN_BEFORE, MARGIN_AFTER, after_done);
      $display("ACTIVITY maintenance flush_writes %0d bist_writes %0d write_age %0d reset_age %0d",
               flush_writes, bist_writes, write_age, reset_release < 0 ? -1 : first_edge - reset_release);

      // Requests open in the window, unanswered ones with answered -1
      foreach (open_requests[key]) begin
        foreach (open_requests[key][k]) begin
          if (open_requests[key][k].unit >= 0) answered.push_back(open_requests[key][k]);
        end
      end
      foreach (answered[k]) begin
        if (answered[k].accepted <= last_edge) begin
          $display("ACTIVITY request client %0d id %0d unit %0d accepted %0d answered %0d", answered[k].client,
                   answered[k].id, answered[k].unit, answered[k].accepted, answered[k].answered);
        end
      end
    end
  end

endmodule
