// =============================================================================
// gtt_bank.sv : translation bank of two halves, lookup, fill, flush, clear
// =============================================================================

module gtt_bank
  import gtt_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Arbitration and request crossbar
  input  logic [NUM_CLIENTS-1:0]              want,
  output logic [NUM_CLIENTS-1:0]              grant,
  input  lookup_t [NUM_CLIENTS-1:0]           granted_lookup,
  input  logic [NUM_CLIENTS-1:0][ENTRY_W-1:0] granted_entry,

  // Lookup result
  output bank_result_t                        result,

  // Miss queue
  input  logic [NUM_CLIENTS-1:0][HALVES-1:0]  miss_busy,
  input  logic                                miss_hold,
  output logic                                granted,
  output logic                                miss_push,
  output logic [CLIENT_W-1:0]                 miss_push_client,
  output miss_t                               miss_push_data,

  // Fill
  input  logic                                fill_valid,
  input  fill_t                               fill,
  output logic                                fill_ready,
  output logic                                fill_done,

  // Flush, clear and status
  input  logic                                flush_start,
  input  logic [CTX_W-1:0]                    flush_ctx,
  output logic                                flush_busy,
  input  logic                                clear_start,
  output logic                                clear_busy,
  output logic                                idle,

  // Memory BIST
  input  bist_t                               bist,
  output logic [HALVES-1:0]                   bist_tag_fail,
  output logic [HALVES-1:0]                   bist_pte_fail
);

  typedef enum logic [2:0] {
    OP_NONE   = 3'd0,
    OP_LOOKUP = 3'd1,
    OP_FILL   = 3'd2,
    OP_FLUSH  = 3'd3,
    OP_CLEAR  = 3'd4
  } bank_op_e;

  localparam int LINE_W   = WAYS * 32;
  localparam int LAST_SET = SETS - 1;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------
  logic                   clear_issue;
  logic                   flush_issue;
  logic                   client_enable;
  logic                   grant_clear;
  logic                   grant_fill;
  logic                   grant_flush;
  logic [NUM_CLIENTS-1:0] grant_q;
  logic                   grant_clear_q;
  logic                   grant_fill_q;
  logic                   grant_flush_q;

  assign client_enable = ~miss_hold & ~clear_busy;

  gtt_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .want          (want),
    .client_enable (client_enable),
    .clear_request (clear_issue),
    .fill_request  (fill_valid),
    .flush_request (flush_issue),
    .grant         (grant),
    .grant_clear   (grant_clear),
    .grant_fill    (grant_fill),
    .grant_flush   (grant_flush),
    .grant_q       (grant_q),
    .grant_clear_q (grant_clear_q),
    .grant_fill_q  (grant_fill_q),
    .grant_flush_q (grant_flush_q)
  );

  assign fill_ready = grant_fill;

  // Grant of any requester, from the registered grants
  assign granted = |grant_q | grant_clear_q | grant_fill_q | grant_flush_q;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------
  // Everything in the bank but the arbiter runs behind this gate. Its enable
  // comes from registers only, so the grant opens it one cycle after
  // arbitration, in time for the bank input register at E3.
  logic reset_delay_q;
  logic unit_active;
  logic unit_clk;

  always_ff @(posedge clk) begin
    reset_delay_q <= ~rst_n;
  end

  gtt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Control clock
  // ---------------------------------------------------------------------------
  // Registers that need a reset value are clocked through this gate, which is
  // open in reset and whenever one of them can change. Synthesis gates no
  // register whose enable is overridden by the synchronous reset.
  logic control_active;
  logic control_clk;

  gtt_clock_gate u_control_gate (
    .clk         (unit_clk),
    .enable      (control_active),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Clear engine
  // ---------------------------------------------------------------------------
  logic [SET_W-1:0] clear_set;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      clear_issue <= 1'b1;
      clear_set   <= '0;
    end else if (clear_start) begin
      clear_issue <= 1'b1;
      clear_set   <= '0;
    end else if (grant_clear) begin
      clear_issue <= clear_set != SET_W'(LAST_SET);
      clear_set   <= clear_set + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush engine
  // ---------------------------------------------------------------------------
  // The register block holds a second flush until busy falls, so a
  // flush_start that arrives during a sweep is ignored.
  logic [SET_W-1:0] flush_set;
  logic [CTX_W-1:0] flush_ctx_q;
  logic             flush_accept;
  logic             flush_step;

  assign flush_accept = flush_start & ~flush_busy;
  assign flush_step   = flush_accept | grant_flush;

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      flush_issue <= 1'b0;
    end else if (flush_accept) begin
      flush_issue <= 1'b1;
    end else if (grant_flush) begin
      flush_issue <= flush_set != SET_W'(LAST_SET);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush_step) begin
      flush_set <= flush_accept ? '0 : flush_set + 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (flush_accept) begin
      flush_ctx_q <= flush_ctx;
    end
  end

  // ---------------------------------------------------------------------------
  // Internal operation data, taken at the grant edge
  // ---------------------------------------------------------------------------
  // The fill bus is shared by the banks and can change after fill_ready, so
  // the fill is captured here rather than at P3.
  logic [SET_W-1:0]  internal_set_q;
  logic [HALF_W-1:0] fill_half_q;
  logic [TAG_W-1:0]  fill_tag_q;
  logic [CTX_W-1:0]  fill_ctx_q;
  logic [PAGE_W-1:0] fill_page_q;
  logic [ATTR_W-1:0] fill_attr_q;

  always_ff @(posedge unit_clk) begin
    if (grant_clear) begin
      internal_set_q <= clear_set;
    end else if (grant_fill) begin
      internal_set_q <= vpn_set(fill.vpn);
    end else if (grant_flush) begin
      internal_set_q <= flush_set;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (grant_fill) begin
      fill_half_q <= vpn_half(fill.vpn);
      fill_tag_q  <= vpn_tag(fill.vpn);
      fill_ctx_q  <= fill.ctx;
      fill_page_q <= fill.page;
      fill_attr_q <= fill.attr;
    end
  end

  // ---------------------------------------------------------------------------
  // Request crossbar
  // ---------------------------------------------------------------------------
  lookup_t             crossbar_lookup;
  logic [ENTRY_W-1:0]  crossbar_entry;
  logic [CLIENT_W-1:0] crossbar_client;
  logic                client_granted_q;

  assign client_granted_q = |grant_q;

  always_comb begin
    crossbar_lookup = '0;
    crossbar_entry  = '0;
    crossbar_client = '0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (grant_q[c]) begin
        crossbar_lookup = crossbar_lookup | granted_lookup[c];
        crossbar_entry  = crossbar_entry | granted_entry[c];
        crossbar_client = crossbar_client | CLIENT_W'(c);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // P3 bank input register
  // ---------------------------------------------------------------------------
  bank_op_e            p3_op_next;
  bank_op_e            p3_op;
  logic [CLIENT_W-1:0] p3_client;
  logic [ENTRY_W-1:0]  p3_entry;
  lookup_t             p3_lookup;
  logic [SET_W-1:0]    p3_set;
  logic [HALF_W-1:0]   p3_half;

  always_comb begin
    if (client_granted_q) begin
      p3_op_next = OP_LOOKUP;
    end else if (grant_clear_q) begin
      p3_op_next = OP_CLEAR;
    end else if (grant_fill_q) begin
      p3_op_next = OP_FILL;
    end else if (grant_flush_q) begin
      p3_op_next = OP_FLUSH;
    end else begin
      p3_op_next = OP_NONE;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (client_granted_q) begin
      p3_client <= crossbar_client;
      p3_entry  <= crossbar_entry;
      p3_lookup <= crossbar_lookup;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (client_granted_q) begin
      p3_set <= vpn_set(crossbar_lookup.vpn);
    end else if (p3_op_next != OP_NONE) begin
      p3_set <= internal_set_q;
    end
  end

  // Only a lookup or a fill reads its half alone
  always_ff @(posedge unit_clk) begin
    if (client_granted_q) begin
      p3_half <= vpn_half(crossbar_lookup.vpn);
    end else if (p3_op_next == OP_FILL) begin
      p3_half <= fill_half_q;
    end
  end

  // ---------------------------------------------------------------------------
  // P4 tag and PTE SRAMs, one pair a half
  // ---------------------------------------------------------------------------
  logic                           write_valid;
  logic                           write_fill;
  logic [HALF_W-1:0]              write_half;
  logic [SET_W-1:0]               write_set;
  logic [HALVES-1:0][LINE_W-1:0]  tag_line_q;
  logic [LINE_W-1:0]              pte_line_q;

  logic                           p3_single;
  logic [HALVES-1:0]              p3_half_select;
  logic [HALVES-1:0]              write_half_select;
  logic [HALVES-1:0]              tag_enable;
  logic [HALVES-1:0]              tag_write;
  logic [HALVES-1:0]              pte_enable;
  logic [HALVES-1:0]              pte_write;
  logic [HALVES-1:0][LINE_W-1:0]  tag_read_data;
  logic [HALVES-1:0][LINE_W-1:0]  pte_read_data;
  logic [SET_W-1:0]               sram_address;

  // A lookup or a fill enables its own half alone. A flush window and a
  // clear take the same set in both halves, and a flush write goes to both.
  assign p3_single      = (p3_op == OP_LOOKUP) | (p3_op == OP_FILL);
  assign p3_half_select = p3_single ? HALVES'(1) << p3_half : '0;

  always_comb begin
    if (!write_valid) begin
      write_half_select = '0;
    end else if (write_fill) begin
      write_half_select = HALVES'(1) << write_half;
    end else begin
      write_half_select = '1;
    end
  end

  // An RMW write owns its slot, since the arbiter left P3 empty for it
  assign sram_address = write_valid ? write_set : p3_set;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic [LINE_W-1:0] tag_write_data;

    assign tag_enable[h]  = p3_half_select[h] | (p3_op == OP_FLUSH) | (p3_op == OP_CLEAR) | write_half_select[h];
    assign tag_write[h]   = (p3_op == OP_CLEAR) | write_half_select[h];
    assign tag_write_data = write_valid ? tag_line_q[h] : '0;
    assign pte_enable[h]  = p3_half_select[h] | (write_half_select[h] & write_fill);
    assign pte_write[h]   = write_half_select[h] & write_fill;

    gtt_sram #(
      .DEPTH (SETS),
      .WIDTH (LINE_W)
    ) u_tag_sram (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (tag_enable[h]),
      .write      (tag_write[h]),
      .address    (sram_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[h]),
      .bist       (bist),
      .bist_fail  (bist_tag_fail[h])
    );

    gtt_sram #(
      .DEPTH (SETS),
      .WIDTH (LINE_W)
    ) u_pte_sram (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (pte_enable[h]),
      .write      (pte_write[h]),
      .address    (sram_address),
      .write_data (pte_line_q),
      .read_data  (pte_read_data[h]),
      .bist       (bist),
      .bist_fail  (bist_pte_fail[h])
    );
  end

  // Operation alongside the read data
  bank_op_e            p4_op;
  logic [CLIENT_W-1:0] p4_client;
  logic [ENTRY_W-1:0]  p4_entry;
  lookup_t             p4_lookup;
  logic [SET_W-1:0]    p4_set;
  logic [HALF_W-1:0]   p4_half;

  always_ff @(posedge unit_clk) begin
    if (p3_op == OP_LOOKUP) begin
      p4_client <= p3_client;
      p4_entry  <= p3_entry;
      p4_lookup <= p3_lookup;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p3_op == OP_FILL || p3_op == OP_FLUSH) begin
      p4_set <= p3_set;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p3_single) begin
      p4_half <= p3_half;
    end
  end

  // ---------------------------------------------------------------------------
  // P5 way compare
  // ---------------------------------------------------------------------------
  logic [CTX_W-1:0]              key_ctx;
  logic [TAG_W-1:0]              key_tag;
  logic [HALVES-1:0][WAYS-1:0]   half_valid;
  logic [HALVES-1:0][WAYS-1:0]   half_ctx_match;
  logic [LINE_W-1:0]             tag_line_read;
  logic [LINE_W-1:0]             pte_line_read;
  logic [WAYS-1:0]               way_valid;
  logic [WAYS-1:0]               way_ctx_match;
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               hit_first;
  logic [WAYS-1:0]               invalid_first;

  always_comb begin
    case (p4_op)
      OP_FILL:  key_ctx = fill_ctx_q;
      OP_FLUSH: key_ctx = flush_ctx_q;
      default:  key_ctx = p4_lookup.ctx;
    endcase
  end

  assign key_tag = (p4_op == OP_FILL) ? fill_tag_q : vpn_tag(p4_lookup.vpn);

  // Context match in both halves for the flush, tag match in the read half
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      for (int w = 0; w < WAYS; w++) begin
        half_valid[h][w]     = tag_read_data[h][32 * w + TAG_VALID_BIT];
        half_ctx_match[h][w] = tag_read_data[h][32 * w + TAG_W +: CTX_W] == key_ctx;
      end
    end
  end

  assign tag_line_read = tag_read_data[p4_half];
  assign pte_line_read = pte_read_data[p4_half];
  assign way_valid     = half_valid[p4_half];
  assign way_ctx_match = half_ctx_match[p4_half];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = way_valid[w] & way_ctx_match[w] & (tag_line_read[32 * w +: TAG_W] == key_tag);
    end
  end

  assign hit_first     = way_hit & ~(way_hit << 1) & ~(way_hit << 2) & ~(way_hit << 3);
  assign invalid_first = ~way_valid & ~(~way_valid << 1) & ~(~way_valid << 2) & ~(~way_valid << 3);

  // ---------------------------------------------------------------------------
  // P5 lookup result and miss push
  // ---------------------------------------------------------------------------
  logic [PAGE_W-1:0] hit_page;
  logic [ATTR_W-1:0] hit_attr;
  logic              lookup_hit;
  logic              lookup_push;
  logic              result_valid;
  bank_result_t      result_data;

  always_comb begin
    hit_page = '0;
    hit_attr = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_first[w]) begin
        hit_page = hit_page | pte_line_read[32 * w + ATTR_W +: PAGE_W];
        hit_attr = hit_attr | pte_line_read[32 * w +: ATTR_W];
      end
    end
  end

  assign lookup_hit  = |way_hit;
  assign lookup_push = (p4_op == OP_LOOKUP) & ~lookup_hit & ~miss_busy[p4_client][p4_half];

  always_ff @(posedge unit_clk) begin
    if (p4_op == OP_LOOKUP) begin
      if (lookup_hit) begin
        result_data.kind <= RESULT_HIT;
      end else if (miss_busy[p4_client][p4_half]) begin
        result_data.kind <= RESULT_RETRY;
      end else begin
        result_data.kind <= RESULT_MISS;
      end
      result_data.client <= p4_client;
      result_data.entry  <= p4_entry;
      result_data.page   <= hit_page;
      result_data.attr   <= hit_attr;
    end
  end

  // Valid from the control clock
  always_comb begin
    result       = result_data;
    result.valid = result_valid;
  end

  always_ff @(posedge unit_clk) begin
    if (lookup_push) begin
      miss_push_client <= p4_client;
      miss_push_data   <= miss_t'(p4_lookup);
    end
  end

  // ---------------------------------------------------------------------------
  // P5 fill and flush lines
  // ---------------------------------------------------------------------------
  logic [HALVES-1:0][1:0]        victim_q;
  logic                          use_victim;
  logic                          victim_step;
  logic [WAYS-1:0]               fill_way;
  logic [LINE_W-1:0]             fill_tag_line;
  logic [LINE_W-1:0]             fill_pte_line;
  logic [HALVES-1:0][LINE_W-1:0] flush_tag_line;

  // Reuse the way holding (ctx, tag), else the lowest invalid way
  assign use_victim = &way_valid & ~lookup_hit;

  always_comb begin
    if (lookup_hit) begin
      fill_way = hit_first;
    end else if (!use_victim) begin
      fill_way = invalid_first;
    end else begin
      fill_way = WAYS'(1) << victim_q[p4_half];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (fill_way[w]) begin
        fill_tag_line[32 * w +: 32] = tag_word(fill_ctx_q, fill_tag_q);
        fill_pte_line[32 * w +: 32] = pte_word(fill_page_q, fill_attr_q);
      end else begin
        fill_tag_line[32 * w +: 32] = tag_line_read[32 * w +: 32];
        fill_pte_line[32 * w +: 32] = pte_line_read[32 * w +: 32];
      end
    end
  end

  always_comb begin
    flush_tag_line = tag_read_data;
    for (int h = 0; h < HALVES; h++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (half_valid[h][w] && half_ctx_match[h][w]) begin
          flush_tag_line[h][32 * w + TAG_VALID_BIT] = 1'b0;
        end
      end
    end
  end

  assign victim_step = (p4_op == OP_FILL) & use_victim;

  for (genvar h = 0; h < HALVES; h++) begin : g_victim
    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        victim_q[h] <= '0;
      end else if (victim_step && p4_half == HALF_W'(h)) begin
        victim_q[h] <= victim_q[h] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // RMW write stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge unit_clk) begin
    if (p4_op == OP_FILL || p4_op == OP_FLUSH) begin
      write_set <= p4_set;
    end
  end

  // A fill loads the line of its own half only
  for (genvar h = 0; h < HALVES; h++) begin : g_write_line
    always_ff @(posedge unit_clk) begin
      if (p4_op == OP_FILL && p4_half == HALF_W'(h)) begin
        tag_line_q[h] <= fill_tag_line;
      end else if (p4_op == OP_FLUSH) begin
        tag_line_q[h] <= flush_tag_line[h];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p4_op == OP_FILL) begin
      write_half <= p4_half;
      pte_line_q <= fill_pte_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation valids
  // ---------------------------------------------------------------------------
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      p3_op <= OP_NONE;
    end else begin
      p3_op <= p3_op_next;
    end
  end

  // A clear only writes, so it ends at P3
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      p4_op <= OP_NONE;
    end else if (p3_op == OP_CLEAR) begin
      p4_op <= OP_NONE;
    end else begin
      p4_op <= p3_op;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      miss_push    <= 1'b0;
      write_valid  <= 1'b0;
      write_fill   <= 1'b0;
      fill_done    <= 1'b0;
    end else begin
      result_valid <= p4_op == OP_LOOKUP;
      miss_push    <= lookup_push;
      write_valid  <= (p4_op == OP_FILL) | (p4_op == OP_FLUSH);
      write_fill   <= p4_op == OP_FILL;
      fill_done    <= write_valid & write_fill;
    end
  end

  // ---------------------------------------------------------------------------
  // Busy flags and idle
  // ---------------------------------------------------------------------------
  // Each flag falls at the SRAM edge of the last write of its sweep
  logic clear_last_write;
  logic flush_last_write;

  assign clear_last_write = (p3_op == OP_CLEAR) & (p3_set == SET_W'(LAST_SET));
  assign flush_last_write = write_valid & ~write_fill & (write_set == SET_W'(LAST_SET));

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_last_write) begin
      clear_busy <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
    end else if (flush_accept) begin
      flush_busy <= 1'b1;
    end else if (flush_last_write) begin
      flush_busy <= 1'b0;
    end
  end

  // Every load condition of the registers above, and reset
  assign control_active = ~rst_n | clear_start | grant_clear | flush_accept | grant_flush
                        | (p3_op_next != OP_NONE) | (p3_op != OP_NONE) | (p4_op != OP_NONE)
                        | write_valid | result_valid | miss_push | fill_done;

  // Reset, BIST, work handed in by the walker, the register block or the
  // arbiter, and the bank's own sweeps and pipeline
  assign unit_active = ~rst_n | reset_delay_q | bist.active | clear_start
                     | flush_start | fill_valid | granted
                     | clear_issue | flush_issue
                     | (p3_op != OP_NONE) | (p4_op != OP_NONE) | write_valid
                     | result_valid | miss_push | fill_done;

  assign idle = ~client_granted_q & ~grant_clear_q & ~grant_fill_q & ~grant_flush_q
              & (p3_op == OP_NONE) & (p4_op == OP_NONE) & ~write_valid
              & ~result_valid & ~miss_push & ~fill_done
              & ~flush_busy & ~clear_busy;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_hold_no_client_grant: assert property (
    @(posedge clk) disable iff (!rst_n)
    miss_hold |-> grant == '0
  );

  a_write_slot_empty: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_valid |-> p3_op == OP_NONE
  );

  a_one_rmw_in_flight: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({grant_fill_q | grant_flush_q,
              p3_op == OP_FILL || p3_op == OP_FLUSH,
              p4_op == OP_FILL || p4_op == OP_FLUSH,
              write_valid})
  );

  a_lookup_in_bank: assert property (
    @(posedge clk) disable iff (!rst_n)
    p3_op == OP_LOOKUP |-> vpn_bank(p3_lookup.vpn) == BANK_W'(BANK)
  );

  a_fill_in_bank: assert property (
    @(posedge clk) disable iff (!rst_n)
    fill_ready |-> vpn_bank(fill.vpn) == BANK_W'(BANK)
  );

  a_lookup_one_half: assert property (
    @(posedge clk) disable iff (!rst_n)
    p3_op == OP_LOOKUP |-> tag_enable == HALVES'(1) << vpn_half(p3_lookup.vpn)
                           && pte_enable == HALVES'(1) << vpn_half(p3_lookup.vpn)
                           && tag_write == '0 && pte_write == '0
  );

  a_fill_read_one_half: assert property (
    @(posedge clk) disable iff (!rst_n)
    p3_op == OP_FILL |-> tag_enable == HALVES'(1) << p3_half
                         && pte_enable == HALVES'(1) << p3_half
                         && tag_write == '0 && pte_write == '0
  );

  a_fill_write_one_half: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_valid && write_fill |-> tag_enable == HALVES'(1) << write_half
                                  && pte_enable == HALVES'(1) << write_half
                                  && tag_write == tag_enable && pte_write == pte_enable
  );

  a_flush_write_tags_only: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_valid && !write_fill |-> tag_write == '1 && pte_enable == '0
  );

  a_unit_gate_control: assert property (
    @(posedge clk) disable iff (!rst_n)
    control_active |-> unit_active
  );

  a_unit_gate_grant: assert property (
    @(posedge clk) disable iff (!rst_n)
    (grant_clear | grant_fill | grant_flush) |-> unit_active
  );

  a_flush_start_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    flush_start |-> !flush_busy
  );

  // A bank grants in every cycle in which an eligible request waits. Clients
  // are held by a miss hold, a clear and an RMW's write slot, and fills,
  // flush windows and clear steps by an RMW in flight. The RMW is followed
  // from the grants alone, so that a fault in the arbiter's own slot state
  // cannot hide a lost grant.
  a_grant_when_eligible: assert property (
    @(posedge clk) disable iff (!rst_n)
    ((|want) && !miss_hold && !clear_issue && !clear_busy
               && !$past(grant_fill | grant_flush, 2))
    || ((clear_issue || fill_valid || flush_issue)
        && !$past(grant_fill | grant_flush, 1)
        && !$past(grant_fill | grant_flush, 2)
        && !$past(grant_fill | grant_flush, 3))
    |-> (|grant) || grant_clear || grant_fill || grant_flush
  );

endmodule
