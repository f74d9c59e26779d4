// =============================================================================
// gtt_client.sv : client slice, fence, request table and response
// =============================================================================

module gtt_client
  import gtt_pkg::*;
#(
  parameter int CLIENT = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              accept_enable,

  // Client request
  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [VA_W-1:0]                   req_va,
  input  logic [CTX_W-1:0]                  req_ctx,
  input  logic [ID_W-1:0]                   req_id,
  input  logic                              req_tiled,

  // Client response
  output logic                              rsp_valid,
  output logic [PAGE_W-1:0]                 rsp_page,
  output logic [ATTR_W-1:0]                 rsp_attr,
  output logic [FAULT_W-1:0]                rsp_fault,
  output logic [ID_W-1:0]                   rsp_id,

  input  fence_t                            fence,

  // Bank arbiters and request crossbar
  output logic [NUM_BANKS-1:0]              want,
  input  logic [NUM_BANKS-1:0]              grant,
  output lookup_t [NUM_BANKS-1:0]           granted_lookup,
  output logic [NUM_BANKS-1:0][ENTRY_W-1:0] granted_entry,

  // Bank results
  input  bank_result_t [NUM_BANKS-1:0]      result,
  input  logic [UNITS-1:0]                  miss_busy,

  // Walker responses
  input  logic                              miss_rsp_valid,
  input  response_t                         miss_rsp,
  output logic                              miss_rsp_ready,

  output logic                              idle
);

  typedef enum logic [2:0] {
    FREE     = 3'd0,
    WAIT     = 3'd1,
    INFLIGHT = 3'd2,
    BLOCKED  = 3'd3,
    DONE     = 3'd4
  } entry_state_t;

  localparam logic [CLIENT_W-1:0] CLIENT_ID = CLIENT_W'(CLIENT);

  // ===========================================================================
  // Slice clock gate
  // ===========================================================================
  // An idle slice changes state only on a request, a walker response or a
  // reset, so its whole clock tree stops otherwise. The request valid comes
  // straight from the port, because the edge that takes the request must
  // already be enabled.
  logic slice_enable;
  logic slice_clk;

  assign slice_enable = ~idle | req_valid | miss_rsp_valid | ~rst_n;

  gtt_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // ===========================================================================
  // Ingress buffer
  // ===========================================================================
  logic [1:0]            ingress_valid_q;
  logic                  ingress_write_q;
  logic                  ingress_read_q;
  logic [1:0][VA_W-1:0]  ingress_va_q;
  logic [1:0][CTX_W-1:0] ingress_ctx_q;
  logic [1:0][ID_W-1:0]  ingress_id_q;
  logic [1:0]            ingress_tiled_q;
  logic                  ingress_open;
  logic                  ingress_push;
  logic                  ingress_pop;

  assign ingress_open = accept_enable & ~(&ingress_valid_q);
  assign req_ready    = rst_n & ingress_open;
  assign ingress_push = req_valid & req_ready;

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      ingress_valid_q <= '0;
      ingress_write_q <= 1'b0;
      ingress_read_q  <= 1'b0;
    end else begin
      if (ingress_push) begin
        ingress_valid_q[ingress_write_q] <= 1'b1;
        ingress_write_q                  <= ~ingress_write_q;
      end
      if (ingress_pop) begin
        ingress_valid_q[ingress_read_q] <= 1'b0;
        ingress_read_q                  <= ~ingress_read_q;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ingress
    logic slot_load;

    // The slot load leaves out rst_n to keep the reset off the clock gate of
    // the data. A slot written in reset is never marked valid.
    assign slot_load = req_valid && ingress_open && (ingress_write_q == 1'(s));

    always_ff @(posedge slice_clk) begin
      if (slot_load) begin
        ingress_va_q[s]    <= req_va;
        ingress_ctx_q[s]   <= req_ctx;
        ingress_id_q[s]    <= req_id;
        ingress_tiled_q[s] <= req_tiled;
      end
    end
  end

  // ===========================================================================
  // P1: fence check and detile of the ingress head
  // ===========================================================================
  logic [VPN_W-1:0] head_vpn;
  logic             head_fault;

  gtt_detile u_detile (
    .va    (ingress_va_q[ingress_read_q]),
    .tiled (ingress_tiled_q[ingress_read_q]),
    .fence (fence),
    .vpn   (head_vpn),
    .fault (head_fault)
  );

  // ===========================================================================
  // Request table
  // ===========================================================================
  // The address field holds the VPN until the bank answers and the page after
  // a hit, because the VPN is never needed again once the entry is DONE.
  entry_state_t       state_q   [ENTRIES];
  logic [VPN_W-1:0]   address_q [ENTRIES];
  logic [CTX_W-1:0]   ctx_q     [ENTRIES];
  logic [ID_W-1:0]    id_q      [ENTRIES];
  logic [ATTR_W-1:0]  attr_q    [ENTRIES];
  logic               fault_q   [ENTRIES];

  // ---------------------------------------------------------------------------
  // Age order
  // ---------------------------------------------------------------------------
  // age_q[i][j] is kept for i < j only and is set when entry i was allocated
  // before entry j. older_than[i][j] is set when entry j is older than entry i.
  logic [ENTRIES-1:0][ENTRIES-1:0] age_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] older_than;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          older_than[i][j] = age_q[j][i];
        end else if (j > i) begin
          older_than[i][j] = ~age_q[i][j];
        end else begin
          older_than[i][j] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry status
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]                free;
  logic [ENTRIES-1:0]                done;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0]                oldest_done;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free[i] = state_q[i] == FREE;
      done[i] = state_q[i] == DONE;
      for (int b = 0; b < NUM_BANKS; b++) begin
        waiting[b][i] = (state_q[i] == WAIT) && (vpn_bank(address_q[i]) == BANK_W'(b));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      oldest_done[i] = done[i] && !(|(done & older_than[i]));
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation, lowest free entry
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] allocate;

  always_comb begin
    allocate = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        allocate    = '0;
        allocate[i] = ingress_pop;
      end
    end
  end

  assign ingress_pop = ingress_valid_q[ingress_read_q] & (|free);

  // The age matrix has no reset. Every allocation writes the new entry's row
  // and column, so the order between two entries in use is always defined,
  // and the order against a FREE entry is never read.
  logic [ENTRIES-1:0][ENTRIES-1:0] age_next;

  always_comb begin
    age_next = age_q;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (allocate[j]) begin
          age_next[i][j] = 1'b1;
        end else if (allocate[i]) begin
          age_next[i][j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (ingress_pop) begin
      age_q <= age_next;
    end
  end

  // ===========================================================================
  // P2: presentation to the bank arbiters
  // ===========================================================================
  // want and the presented entry come from flops alone. The grant returns
  // late in the cycle, so it only reaches the state loads.
  logic [NUM_BANKS-1:0][ENTRIES-1:0] present;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] present_index;
  logic [NUM_BANKS-1:0][ENTRIES-1:0] granted_q;

  always_comb begin
    present_index = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      want[b] = |waiting[b];
      for (int i = 0; i < ENTRIES; i++) begin
        present[b][i] = waiting[b][i] && !(|(waiting[b] & older_than[i]));
        if (present[b][i]) begin
          present_index[b] = ENTRY_W'(i);
        end
      end
    end
  end

  // The presented entries are taken, one-hot, in every cycle that some entry
  // waits. That covers every granted cycle and keeps the late grant off the
  // clock gate. Between grants the register may change, but a bank reads it
  // only in the cycle after its grant.
  always_ff @(posedge slice_clk) begin
    if (|want) begin
      granted_q <= present;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_granted
    always_comb begin
      granted_entry[b]  = '0;
      granted_lookup[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (granted_q[b][i]) begin
          granted_entry[b]      = granted_entry[b] | ENTRY_W'(i);
          granted_lookup[b].vpn = granted_lookup[b].vpn | address_q[i];
          granted_lookup[b].ctx = granted_lookup[b].ctx | ctx_q[i];
          granted_lookup[b].id  = granted_lookup[b].id | id_q[i];
        end
      end
    end
  end

  // ===========================================================================
  // P6: results, miss responses and output selection
  // ===========================================================================
  logic [NUM_BANKS-1:0] result_mine;
  logic [NUM_BANKS-1:0] result_hit;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      result_mine[b] = result[b].valid && (result[b].client == CLIENT_ID);
      result_hit[b]  = result_mine[b] && (result[b].kind == RESULT_HIT);
    end
  end

  // Miss response register
  logic      miss_full_q;
  logic      miss_load;
  response_t miss_q;

  assign miss_rsp_ready = ~miss_full_q;
  assign miss_load      = miss_rsp_valid & ~miss_full_q;

  // A full register always drains into the output register, so it is full for
  // one cycle at a time.
  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      miss_full_q <= 1'b0;
    end else begin
      miss_full_q <= miss_load;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (miss_load) begin
      miss_q <= miss_rsp;
    end
  end

  // Source priority: miss response, oldest DONE entry, then a bypassed hit
  logic                 any_done;
  logic [ENTRIES-1:0]   drain;
  logic [ENTRY_W-1:0]   drain_index;
  logic [NUM_BANKS-1:0] bypass;
  logic [BANK_W-1:0]    bypass_bank;
  logic                 rsp_load;

  assign any_done = |done;
  assign drain    = miss_full_q ? '0 : oldest_done;
  assign rsp_load = miss_full_q | any_done | (|result_hit);

  always_comb begin
    drain_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest_done[i]) begin
        drain_index = ENTRY_W'(i);
      end
    end
  end

  always_comb begin
    bypass      = '0;
    bypass_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (result_hit[b]) begin
        bypass      = '0;
        bypass[b]   = !miss_full_q && !any_done;
        bypass_bank = BANK_W'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------
  entry_state_t       state_next  [ENTRIES];
  logic [ENTRIES-1:0] state_load;
  logic [ENTRIES-1:0] answer_load;
  logic [PAGE_W-1:0]  answer_page [ENTRIES];
  logic [ATTR_W-1:0]  answer_attr [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      state_next[i]  = state_q[i];
      state_load[i]  = 1'b0;
      answer_load[i] = 1'b0;
      answer_page[i] = '0;
      answer_attr[i] = '0;

      case (state_q[i])
        FREE: begin
          if (allocate[i]) begin
            state_next[i] = head_fault ? DONE : WAIT;
            state_load[i] = 1'b1;
          end
        end

        WAIT: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (grant[b] && present[b][i]) begin
              state_next[i] = INFLIGHT;
              state_load[i] = 1'b1;
            end
          end
        end

        // An unknown result kind is taken as a retry so that the request is
        // issued again rather than left in flight.
        INFLIGHT: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (result_mine[b] && (result[b].entry == ENTRY_W'(i))) begin
              state_load[i] = 1'b1;
              if (result[b].kind == RESULT_HIT) begin
                state_next[i]  = bypass[b] ? FREE : DONE;
                answer_load[i] = !bypass[b];
                answer_page[i] = result[b].page;
                answer_attr[i] = result[b].attr;
              end else if (result[b].kind == RESULT_MISS) begin
                state_next[i] = FREE;
              end else begin
                state_next[i] = BLOCKED;
              end
            end
          end
        end

        BLOCKED: begin
          if (!miss_busy[vpn_unit(address_q[i])]) begin
            state_next[i] = WAIT;
            state_load[i] = 1'b1;
          end
        end

        DONE: begin
          if (drain[i]) begin
            state_next[i] = FREE;
            state_load[i] = 1'b1;
          end
        end

        default: begin
          state_next[i] = FREE;
          state_load[i] = 1'b1;
        end
      endcase
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [VPN_W-1:0]  address_next;
    logic [ATTR_W-1:0] attr_next;

    always_comb begin
      if (allocate[i]) begin
        address_next = head_fault ? '0 : head_vpn;
        attr_next    = '0;
      end else begin
        address_next = answer_page[i];
        attr_next    = answer_attr[i];
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n) begin
        state_q[i] <= FREE;
      end else if (state_load[i]) begin
        state_q[i] <= state_next[i];
      end
    end

    // Entry fields have no reset. They are read only in states that follow
    // the allocation which loads them.
    always_ff @(posedge slice_clk) begin
      if (allocate[i]) begin
        ctx_q[i]   <= ingress_ctx_q[ingress_read_q];
        id_q[i]    <= ingress_id_q[ingress_read_q];
        fault_q[i] <= head_fault;
      end
    end

    always_ff @(posedge slice_clk) begin
      if (allocate[i] || answer_load[i]) begin
        address_q[i] <= address_next;
        attr_q[i]    <= attr_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic [PAGE_W-1:0]  rsp_page_next;
  logic [ATTR_W-1:0]  rsp_attr_next;
  logic [FAULT_W-1:0] rsp_fault_next;
  logic [ID_W-1:0]    rsp_id_next;
  logic               rsp_valid_q;

  always_comb begin
    if (miss_full_q) begin
      rsp_page_next  = miss_q.page;
      rsp_attr_next  = miss_q.attr;
      rsp_fault_next = miss_q.fault;
      rsp_id_next    = miss_q.id;
    end else if (any_done) begin
      rsp_page_next  = address_q[drain_index];
      rsp_attr_next  = attr_q[drain_index];
      rsp_fault_next = fault_q[drain_index] ? FAULT_FENCE : FAULT_NONE;
      rsp_id_next    = id_q[drain_index];
    end else begin
      rsp_page_next  = result[bypass_bank].page;
      rsp_attr_next  = result[bypass_bank].attr;
      rsp_fault_next = FAULT_NONE;
      rsp_id_next    = id_q[result[bypass_bank].entry];
    end
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_load;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (rsp_load) begin
      rsp_page  <= rsp_page_next;
      rsp_attr  <= rsp_attr_next;
      rsp_fault <= rsp_fault_next;
      rsp_id    <= rsp_id_next;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign idle      = ~(|ingress_valid_q) & (&free) & ~miss_full_q & ~rsp_valid_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    a_grant_takes_wait : assert property (@(posedge clk) disable iff (!rst_n)
      grant[b] |-> want[b]
                   && (state_q[present_index[b]] == WAIT)
                   && (vpn_bank(address_q[present_index[b]]) == BANK_W'(b)));

    a_result_inflight : assert property (@(posedge clk) disable iff (!rst_n)
      result_mine[b] |-> state_q[result[b].entry] == INFLIGHT);
  end

  a_miss_write_empty : assert property (@(posedge clk) disable iff (!rst_n)
    miss_rsp_valid |-> !miss_full_q);

endmodule
