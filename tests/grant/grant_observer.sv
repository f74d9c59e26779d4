// =============================================================================
// grant_observer.sv : bank cycles without a grant, counted by reason
// =============================================================================

`timescale 1ns/1ps

module grant_observer
  import gtt_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  // ---------------------------------------------------------------------------
  // Reasons
  // ---------------------------------------------------------------------------
  localparam int GRANTED        = 0;
  localparam int FILL_SLOT      = 1;
  localparam int CLEAR          = 2;
  localparam int NONE           = 3;
  localparam int RETRY          = 4;
  localparam int HOLD           = 5;
  localparam int OTHER          = 6;
  localparam int REASONS        = 7;

  localparam int STATE_FREE     = 0;
  localparam int STATE_WAIT     = 1;
  localparam int STATE_INFLIGHT = 2;
  localparam int STATE_BLOCKED  = 3;
  localparam int STATE_DONE     = 4;

  localparam int SCAN_LOOKUP    = 5;

  string reason_name [REASONS] = '{"granted", "fill_slot", "clear_flush", "none", "retry", "miss_hold", "other"};

  // ---------------------------------------------------------------------------
  // Design state, read upwards from the bound instance
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0] want;
  logic [NUM_BANKS-1:0]                  any_grant;
  logic [NUM_BANKS-1:0]                  eligible;
  logic [NUM_BANKS-1:0]                  write_slot;
  logic [NUM_BANKS-1:0]                  clearing;
  logic [NUM_BANKS-1:0]                  flushing;
  logic [NUM_BANKS-1:0]                  hold;
  logic [NUM_BANKS-1:0]                  granted_q;
  logic [NUM_BANKS-1:0]                  fill_grant;
  logic [NUM_BANKS-1:0]                  eviction;
  logic [NUM_BANKS-1:0]                  result_valid;
  logic [NUM_BANKS-1:0][1:0]             result_kind;
  logic [NUM_BANKS-1:0]                  push;
  miss_t [NUM_BANKS-1:0]                 push_data;
  logic                                  perf_running;
  logic [NUM_CLIENTS-1:0]                accepted;
  logic [NUM_CLIENTS-1:0][BANK_W-1:0]    accepted_bank;

  int entry_state [NUM_CLIENTS][ENTRIES];
  int entry_bank  [NUM_CLIENTS][ENTRIES];
  int ingress     [NUM_CLIENTS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_state
    assign want[b]         = g_bank[b].u_bank.want;
    assign any_grant[b]    = |{g_bank[b].u_bank.grant, g_bank[b].u_bank.grant_clear,
                               g_bank[b].u_bank.grant_fill, g_bank[b].u_bank.grant_flush};
    assign eligible[b]     = g_bank[b].u_bank.u_grant_check.eligible;
    assign write_slot[b]   = g_bank[b].u_bank.u_arbiter.write_slot;
    assign clearing[b]     = g_bank[b].u_bank.clear_busy | g_bank[b].u_bank.clear_issue;
    assign flushing[b]     = g_bank[b].u_bank.flush_busy;
    assign hold[b]         = g_bank[b].u_bank.miss_hold;
    assign granted_q[b]    = g_bank[b].u_bank.granted;
    assign fill_grant[b]   = g_bank[b].u_bank.grant_fill;
    assign eviction[b]     = g_bank[b].u_bank.victim_step;
    assign result_valid[b] = g_bank[b].u_bank.result.valid;
    assign result_kind[b]  = g_bank[b].u_bank.result.kind;
    assign push[b]         = g_bank[b].u_bank.miss_push;
    assign push_data[b]    = g_bank[b].u_bank.miss_push_data;
  end

  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_slice_state
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign entry_state[c][i] = int'(g_client[c].u_client.state_q[i]);
      assign entry_bank[c][i]  = int'(g_client[c].u_client.address_q[i][BANK_W-1:0]);
    end
    assign ingress[c] = $countones(g_client[c].u_client.ingress_valid_q);

    // Bank of an untiled request, which is all the workload sends
    assign accepted[c]      = g_client[c].u_client.req_valid & g_client[c].u_client.req_ready;
    assign accepted_bank[c] = g_client[c].u_client.req_va[12 +: BANK_W];
  end

  assign perf_running = u_regs.perf_running;

  // ---------------------------------------------------------------------------
  // Counters, window of the performance counters and whole run
  // ---------------------------------------------------------------------------
  longint reasons      [NUM_BANKS][REASONS];
  longint window_cycles;
  longint window_grants;
  int     reason_last  [NUM_BANKS];
  longint lost         [NUM_BANKS];
  bit     lost_last    [NUM_BANKS];
  bit     running_last;
  bit     counted;

  // Table contents seen by a bank that has no waiting request
  longint none_entries [5];
  longint none_ingress;
  longint none_samples;

  // Requests taken at the ports, by bank
  longint demand [NUM_BANKS];

  typedef struct {
    longint lookups;
    longint hits;
    longint misses;
    longint retries;
    longint fills;
    longint evictions;
    longint misses_again;
    longint walks;
    longint directory_misses;
    longint merges;
    longint axi_reads;
  } load_t;

  load_t window_load;
  load_t run_load;

  // Pages filled so far, to find misses of pages that were evicted
  bit filled [logic [CTX_W+VPN_W-1:0]];

  // First match wins. A bank with no want is put down to retries when some
  // slice holds a BLOCKED entry for it, since that entry would otherwise wait.
  function automatic int reason_of(input int b);
    bit blocked;
    if (any_grant[b]) begin
      return GRANTED;
    end
    if (write_slot[b]) begin
      return flushing[b] ? CLEAR : FILL_SLOT;
    end
    if (clearing[b]) begin
      return CLEAR;
    end
    if (want[b] == '0) begin
      blocked = 1'b0;
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (entry_state[c][i] == STATE_BLOCKED && entry_bank[c][i] == b) begin
            blocked = 1'b1;
          end
        end
      end
      return blocked ? RETRY : NONE;
    end
    if (hold[b]) begin
      return HOLD;
    end
    return OTHER;
  endfunction

  function automatic void add_load(inout load_t load);
    int scan_state;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (result_valid[b]) begin
        load.lookups++;
        case (result_kind[b])
          RESULT_HIT:   load.hits++;
          RESULT_MISS:  load.misses++;
          RESULT_RETRY: load.retries++;
          default: ;
        endcase
      end
      if (fill_grant[b]) begin
        load.fills++;
      end
      if (eviction[b]) begin
        load.evictions++;
      end
      if (push[b] && filled.exists({push_data[b].ctx, push_data[b].vpn})) begin
        load.misses_again++;
      end
    end
    scan_state = int'(u_walker.scan_state);
    if (scan_state == SCAN_LOOKUP && u_walker.base_valid) begin
      load.walks++;
      if (!u_walker.entry_hit) begin
        load.directory_misses++;
      end
    end
    if (u_walker.merge_grant) begin
      load.merges++;
    end
    if (u_walker.axi_arvalid && u_walker.axi_arready) begin
      load.axi_reads++;
    end
  endfunction

  function automatic void clear_load(inout load_t load);
    load = '{default: 0};
  endfunction

  initial begin
    clear_load(window_load);
    clear_load(run_load);
    window_cycles = 0;
    window_grants = 0;
    running_last  = 1'b0;
    counted       = 1'b0;
    none_ingress  = 0;
    none_samples  = 0;
    foreach (none_entries[s]) none_entries[s] = 0;
    foreach (reasons[b, r]) reasons[b][r] = 0;
    foreach (reason_last[b]) reason_last[b] = GRANTED;
    foreach (lost[b]) lost[b] = 0;
    foreach (lost_last[b]) lost_last[b] = 1'b0;
    foreach (demand[b]) demand[b] = 0;
  end

  // Sampled at the falling edge, where every flop and grant of the cycle is
  // settled. PERF_GRANTS adds the registered grant at the next rising edge,
  // which is the arbitration of the cycle before, so the reason is kept for
  // one cycle and counted against that edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (perf_running && !running_last) begin
        foreach (reasons[b, r]) reasons[b][r] = 0;
        foreach (lost[b]) lost[b] = 0;
        clear_load(window_load);
        window_cycles = 0;
        window_grants = 0;
        none_ingress  = 0;
        none_samples  = 0;
        foreach (none_entries[s]) none_entries[s] = 0;
        foreach (demand[b]) demand[b] = 0;
        counted = 1'b1;
      end

      if (perf_running) begin
        window_cycles++;
        for (int b = 0; b < NUM_BANKS; b++) begin
          reasons[b][reason_last[b]]++;
          if (lost_last[b]) begin
            lost[b]++;
          end
          if (granted_q[b] != (reason_last[b] == GRANTED)) begin
            $display("ERROR: grant observer: bank %0d registered grant %0d against reason %s",
                     b, granted_q[b], reason_name[reason_last[b]]);
          end
          if (granted_q[b]) begin
            window_grants++;
          end
        end
        add_load(window_load);
        for (int c = 0; c < NUM_CLIENTS; c++) begin
          if (accepted[c]) begin
            demand[accepted_bank[c]]++;
          end
        end
      end
      add_load(run_load);

      for (int b = 0; b < NUM_BANKS; b++) begin
        reason_last[b] = reason_of(b);
        lost_last[b]   = eligible[b] & ~any_grant[b];
        if (perf_running && reason_last[b] == NONE) begin
          none_samples++;
          for (int c = 0; c < NUM_CLIENTS; c++) begin
            none_ingress += ingress[c];
            for (int i = 0; i < ENTRIES; i++) begin
              none_entries[entry_state[c][i]]++;
            end
          end
        end
      end

      for (int b = 0; b < NUM_BANKS; b++) begin
        if (fill_grant[b]) begin
          filled[{u_walker.fill.ctx, u_walker.fill.vpn}] = 1'b1;
        end
      end
    end
    running_last = perf_running;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------
  function automatic string load_line(input string name, input load_t load);
    return $sformatf("GRANT load %s lookups %0d hits %0d misses %0d retries %0d fills %0d evictions %0d misses_again %0d walks %0d directory_misses %0d merges %0d axi_reads %0d",
                     name, load.lookups, load.hits, load.misses, load.retries, load.fills, load.evictions,
                     load.misses_again, load.walks, load.directory_misses, load.merges, load.axi_reads);
  endfunction

  final begin
    longint total [REASONS];
    string  line;
    if (!counted) begin
      $display("GRANT window none");
    end else begin
      foreach (total[r]) total[r] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        line = $sformatf("GRANT bank %0d cycles %0d", b, window_cycles);
        for (int r = 0; r < REASONS; r++) begin
          line = {line, $sformatf(" %s %0d", reason_name[r], reasons[b][r])};
          total[r] += reasons[b][r];
        end
        $display("%s", line);
      end
      line = $sformatf("GRANT all cycles %0d", NUM_BANKS * window_cycles);
      for (int r = 0; r < REASONS; r++) begin
        line = {line, $sformatf(" %s %0d", reason_name[r], total[r])};
      end
      $display("%s", line);
      $display("GRANT window cycles %0d grants %0d", window_cycles, window_grants);
      line = "GRANT lost_eligible";
      for (int b = 0; b < NUM_BANKS; b++) begin
        line = {line, $sformatf(" bank%0d %0d", b, lost[b])};
      end
      $display("%s", line);
      line = "GRANT demand";
      for (int b = 0; b < NUM_BANKS; b++) begin
        line = {line, $sformatf(" bank%0d %0d", b, demand[b])};
      end
      $display("%s", line);
      if (none_samples > 0) begin
        $display("GRANT none_tables samples %0d per_slice free %0.2f wait %0.2f inflight %0.2f blocked %0.2f done %0.2f ingress %0.2f",
                 none_samples,
                 real'(none_entries[STATE_FREE]) / real'(none_samples * NUM_CLIENTS),
                 real'(none_entries[STATE_WAIT]) / real'(none_samples * NUM_CLIENTS),
                 real'(none_entries[STATE_INFLIGHT]) / real'(none_samples * NUM_CLIENTS),
                 real'(none_entries[STATE_BLOCKED]) / real'(none_samples * NUM_CLIENTS),
                 real'(none_entries[STATE_DONE]) / real'(none_samples * NUM_CLIENTS),
                 real'(none_ingress) / real'(none_samples * NUM_CLIENTS));
      end
      $display("%s", load_line("window", window_load));
    end
    $display("%s", load_line("run", run_load));
  end

endmodule

bind gtt grant_observer u_grant_observer (.clk (clk), .rst_n (core_rst_n));
