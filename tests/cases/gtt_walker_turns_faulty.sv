// =============================================================================
// gtt_walker_turns_faulty.sv : walker that wakes every parked miss at any answer
// =============================================================================

module gtt_walker
  import gtt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Miss queue
  input  logic [MISS_SLOTS-1:0]  miss_pending,
  output logic                   miss_read,
  output logic [MISS_SLOT_W-1:0] miss_read_slot,
  input  miss_t                  miss_read_data,
  output logic                   miss_answer,
  output logic [MISS_SLOT_W-1:0] miss_answer_slot,

  // Responses to the client slices
  output logic [NUM_CLIENTS-1:0] rsp_valid,
  output response_t              rsp,
  input  logic [NUM_CLIENTS-1:0] rsp_ready,

  // Fills to the banks
  output logic [NUM_BANKS-1:0]   fill_valid,
  output fill_t                  fill,
  input  logic [NUM_BANKS-1:0]   fill_ready,
  input  logic [NUM_BANKS-1:0]   fill_done,

  // Flush and clear
  input  logic                   flush_start,
  input  logic [CTX_W-1:0]       flush_ctx,
  input  logic                   flush_busy,
  input  logic                   clear,

  // Directory base registers
  input  logic                   dirbase_request,
  input  logic                   dirbase_write,
  input  logic [CTX_W-1:0]       dirbase_ctx,
  input  logic [PAGE_W-1:0]      dirbase_write_data,
  output logic                   dirbase_ack,
  output logic [PAGE_W-1:0]      dirbase_read_data,
  output logic                   dirbase_read_valid,
  input  logic [3:0]             walk_cache,
  input  logic [2:0]             walk_prot,
  input  logic [3:0]             walk_qos,

  // AXI4 read address
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [39:0]            axi_araddr,
  output logic [1:0]             axi_arid,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic                   axi_arlock,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  output logic [3:0]             axi_arqos,

  // AXI4 read data
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [63:0]            axi_rdata,
  input  logic [1:0]             axi_rid,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  output logic                   idle,
  input  bist_t                  bist,
  output logic                   bist_pde_fail,
  output logic                   bist_dirbase_fail
);

  localparam int PDE_TAG_W = VPN_W - 16;
  localparam int ADDR_W    = 40;

  typedef enum logic [3:0] {
    SLOT_FREE,
    SLOT_BASE,
    SLOT_DIR_REQUEST,
    SLOT_DIR_WAIT,
    SLOT_PAGE_REQUEST,
    SLOT_PAGE_WAIT,
    SLOT_FILL,
    SLOT_FILLING,
    SLOT_RESPOND,
    SLOT_ANSWERED
  } slot_state_t;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_DATA,
    SCAN_DECIDE,
    SCAN_BASE,
    SCAN_LOOKUP
  } scan_state_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_OFFER,
    FILL_WAIT
  } fill_state_t;

  function automatic logic [SLOT_W-1:0] lowest_slot(input logic [WALK_SLOTS-1:0] vector);
    lowest_slot = '0;
    for (int w = WALK_SLOTS - 1; w >= 0; w--) begin
      if (vector[w]) begin
        lowest_slot = SLOT_W'(w);
      end
    end
  endfunction

  // Isolate the lowest bit first, so the encoder is a tree of ORs
  function automatic logic [MISS_SLOT_W-1:0] lowest_miss(input logic [MISS_SLOTS-1:0] vector);
    logic [MISS_SLOTS-1:0] lowest;
    lowest      = vector & (~vector + 1'b1);
    lowest_miss = '0;
    for (int s = 0; s < MISS_SLOTS; s++) begin
      if (lowest[s]) begin
        lowest_miss = lowest_miss | MISS_SLOT_W'(s);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------
  // The walker, its directory SRAMs included, runs behind this gate. AXI read
  // data, fill grants and responses come only while a slot walks, so the
  // enable needs no port: a pending miss, a directory base access, a flush
  // or clear start, BIST, the reset, and the walker's own state.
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
  // Walk slots
  // ---------------------------------------------------------------------------
  slot_state_t            slot_state  [WALK_SLOTS];
  slot_state_t            state_next  [WALK_SLOTS];
  logic [CTX_W-1:0]       slot_ctx    [WALK_SLOTS];
  logic [VPN_W-1:0]       slot_vpn    [WALK_SLOTS];
  logic [ID_W-1:0]        slot_id     [WALK_SLOTS];
  logic [MISS_SLOT_W-1:0] slot_origin [WALK_SLOTS];
  logic [PAGE_W-1:0]      slot_page   [WALK_SLOTS];
  logic [PAGE_W-1:0]      page_next   [WALK_SLOTS];
  logic [ATTR_W-1:0]      slot_attr   [WALK_SLOTS];
  logic [FAULT_W-1:0]     slot_fault  [WALK_SLOTS];
  logic [FAULT_W-1:0]     fault_next  [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]  slot_stale;
  logic [WALK_SLOTS-1:0]  page_load;
  logic [WALK_SLOTS-1:0]  attr_load;
  logic [WALK_SLOTS-1:0]  fault_load;
  logic [WALK_SLOTS-1:0]  start_load;

  logic [WALK_SLOTS-1:0]  slot_free;
  logic [WALK_SLOTS-1:0]  slot_answered;
  logic [WALK_SLOTS-1:0]  slot_walking;
  logic [WALK_SLOTS-1:0]  slot_flush_hit;
  logic [WALK_SLOTS-1:0]  slot_dropped;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_slot_status
    assign slot_free[w]      = slot_state[w] == SLOT_FREE;
    assign slot_answered[w]  = slot_state[w] == SLOT_ANSWERED;
    assign slot_walking[w]   = !slot_free[w] && !slot_answered[w];
    assign slot_flush_hit[w] = flush_start && !slot_free[w] && slot_ctx[w] == flush_ctx;
    assign slot_dropped[w]   = slot_stale[w] || slot_flush_hit[w];
  end

  // ---------------------------------------------------------------------------
  // Miss scan
  // ---------------------------------------------------------------------------
  scan_state_t            scan_state;
  scan_state_t            scan_state_next;
  logic                   scan_enable;
  logic                   scan_live;
  logic [MISS_SLOT_W-1:0] scan_turn_next;
  logic [MISS_SLOT_W-1:0] scan_slot;
  logic [MISS_SLOT_W-1:0] scan_turn;
  miss_t                  scan_miss;
  logic [SLOT_W-1:0]      scan_walk;
  logic [MISS_SLOTS-1:0]  parked;
  logic [MISS_SLOTS-1:0]  in_process;
  logic [MISS_SLOTS-1:0]  candidates;
  logic [MISS_SLOTS-1:0]  candidates_ahead;
  logic [MISS_SLOT_W-1:0] pick;
  logic                   scan_go;
  logic                   parked_clear;
  logic                   parked_enable;
  logic [MISS_SLOTS-1:0]  parked_set;
  logic [MISS_SLOTS-1:0]  parked_next;

  always_comb begin
    in_process = '0;
    for (int w = 0; w < WALK_SLOTS; w++) begin
      if (slot_walking[w]) begin
        in_process[slot_origin[w]] = 1'b1;
      end
    end
    // Pending drops one cycle after the answer
    if (miss_answer) begin
      in_process[miss_answer_slot] = 1'b1;
    end
  end

  assign candidates       = miss_pending & ~parked & ~in_process;
  assign candidates_ahead = candidates & ({MISS_SLOTS{1'b1}} << scan_turn);
  assign pick             = lowest_miss(|candidates_ahead ? candidates_ahead : candidates);
  assign scan_go          = scan_state == SCAN_IDLE && |candidates && |(slot_free | slot_answered);

  always_ff @(posedge unit_clk) begin
    if (scan_go) begin
      scan_slot <= pick;
    end
  end

  assign miss_read_slot = scan_slot;

  always_ff @(posedge unit_clk) begin
    if (scan_state == SCAN_DATA) begin
      scan_miss <= miss_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge decision against the walk slots
  // ---------------------------------------------------------------------------
  logic [WALK_SLOTS-1:0] match;
  logic [WALK_SLOTS-1:0] merge_match;
  logic [WALK_SLOTS-1:0] spare;
  logic [SLOT_W-1:0]     merge_slot;
  logic [SLOT_W-1:0]     start_slot;
  logic                  deciding;
  logic                  decide_park;
  logic                  decide_merge;
  logic                  decide_start;
  logic                  decide_drop;
  logic                  merge_grant;
  logic                  start_stale;
  logic [WALK_SLOTS-1:0] rsp_grant;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_match
    assign match[w]       = !slot_free[w] && !slot_dropped[w] && slot_ctx[w] == scan_miss.ctx && slot_vpn[w] == scan_miss.vpn;
    assign merge_match[w] = match[w] && slot_answered[w] && slot_fault[w] == FAULT_NONE;
    assign spare[w]       = slot_answered[w] && (slot_dropped[w] || slot_fault[w] != FAULT_NONE);
  end

  assign merge_slot = lowest_slot(merge_match);

  // Reuse order: free, then answered slots no merge can use, then any answered
  always_comb begin
    if (|slot_free) begin
      start_slot = lowest_slot(slot_free);
    end else if (|spare) begin
      start_slot = lowest_slot(spare);
    end else begin
      start_slot = lowest_slot(slot_answered);
    end
  end

  assign deciding     = scan_state == SCAN_DECIDE;
  assign decide_park  = deciding && |(match & slot_walking);
  assign decide_merge = deciding && !decide_park && |merge_match;
  assign decide_start = deciding && !decide_park && !decide_merge && |(slot_free | slot_answered);
  assign decide_drop  = deciding && !decide_park && !decide_merge && !decide_start;
  assign start_stale  = (flush_start || flush_busy) && scan_miss.ctx == flush_ctx;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_start
    assign start_load[w] = decide_start && start_slot == SLOT_W'(w);
  end

  always_ff @(posedge unit_clk) begin
    if (decide_start) begin
      scan_walk <= start_slot;
    end
  end

  // A parked miss waits for a walk to end, so any answer or flush wakes all
  assign parked_clear  = clear || flush_start || |rsp_grant;
  assign parked_enable = decide_park || parked_clear;
  assign parked_set    = decide_park ? MISS_SLOTS'(1) << scan_slot : '0;
  assign parked_next   = (parked | parked_set) & {MISS_SLOTS{!parked_clear}};

  always_ff @(posedge unit_clk) begin
    if (parked_enable || !rst_n) begin
      parked <= parked_next & {MISS_SLOTS{rst_n}};
    end
  end

  // ---------------------------------------------------------------------------
  // Directory base and directory-entry cache lookup
  // ---------------------------------------------------------------------------
  logic                 lookup_grant;
  logic                 base_valid;
  logic [PAGE_W-1:0]    base_page;
  logic                 entry_valid;
  logic [CTX_W-1:0]     entry_ctx;
  logic [PDE_TAG_W-1:0] entry_tag;
  logic [PAGE_W-1:0]    entry_page;
  logic                 entry_hit;
  logic                 entry_write;
  logic [SLOT_W-1:0]    r_id_q;
  logic [PAGE_W-1:0]    r_page_q;

  gtt_walker_dir #(
    .PDE_TAG_W (PDE_TAG_W)
  ) u_dir (
    .clk                (unit_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (clear),
    .flush_start        (flush_start),
    .dirbase_request    (dirbase_request),
    .dirbase_write      (dirbase_write),
    .dirbase_ctx        (dirbase_ctx),
    .dirbase_write_data (dirbase_write_data),
    .dirbase_ack        (dirbase_ack),
    .dirbase_read_data  (dirbase_read_data),
    .dirbase_read_valid (dirbase_read_valid),
    .lookup_request     (scan_state == SCAN_BASE),
    .lookup_cached      (!slot_stale[scan_walk]),
    .lookup_ctx         (scan_miss.ctx),
    .lookup_set         (scan_miss.vpn[15:9]),
    .lookup_grant       (lookup_grant),
    .base_valid         (base_valid),
    .base_page          (base_page),
    .entry_valid        (entry_valid),
    .entry_ctx          (entry_ctx),
    .entry_tag          (entry_tag),
    .entry_page         (entry_page),
    .entry_write        (entry_write),
    .entry_write_set    (slot_vpn[r_id_q][15:9]),
    .entry_write_ctx    (slot_ctx[r_id_q]),
    .entry_write_tag    (slot_vpn[r_id_q][VPN_W-1:16]),
    .entry_write_page   (r_page_q),
    .bist               (bist),
    .bist_pde_fail      (bist_pde_fail),
    .bist_dirbase_fail  (bist_dirbase_fail)
  );

  assign entry_hit = entry_valid && !slot_stale[scan_walk]
                     && entry_ctx == scan_miss.ctx && entry_tag == scan_miss.vpn[VPN_W-1:16];

  // Scan sequencing
  always_comb begin
    scan_state_next = scan_state;
    unique case (scan_state)
      SCAN_IDLE : begin
        if (scan_go) begin
          scan_state_next = SCAN_READ;
        end
      end
      SCAN_READ : begin
        scan_state_next = SCAN_DATA;
      end
      SCAN_DATA : begin
        scan_state_next = SCAN_DECIDE;
      end
      SCAN_DECIDE : begin
        if (decide_start) begin
          scan_state_next = SCAN_BASE;
        end else if (decide_park || decide_drop || merge_grant) begin
          scan_state_next = SCAN_IDLE;
        end
      end
      SCAN_BASE : begin
        if (lookup_grant) begin
          scan_state_next = SCAN_LOOKUP;
        end
      end
      SCAN_LOOKUP : begin
        scan_state_next = SCAN_IDLE;
      end
      default : begin
        scan_state_next = SCAN_IDLE;
      end
    endcase
    if (clear) begin
      scan_state_next = SCAN_IDLE;
    end
  end

  // Clocked only while the scan runs; reset and clear load the idle values
  assign scan_enable    = scan_go || scan_state != SCAN_IDLE || clear;
  assign scan_live      = rst_n && !clear;
  assign scan_turn_next = scan_go ? pick + 1'b1 : scan_turn;

  always_ff @(posedge unit_clk) begin
    if (scan_enable || !rst_n) begin
      scan_state <= scan_state_t'(scan_state_next & {$bits(scan_state_t){rst_n}});
      scan_turn  <= scan_turn_next & {MISS_SLOT_W{scan_live}};
      miss_read  <= scan_go && scan_live;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI read address
  // ---------------------------------------------------------------------------
  logic [WALK_SLOTS-1:0] ar_want;
  logic [SLOT_W-1:0]     ar_turn;
  logic [SLOT_W-1:0]     ar_pick;
  logic [SLOT_W-1:0]     ar_candidate;
  logic                  ar_found;
  logic                  ar_load;
  logic                  ar_valid_q;
  logic                  ar_valid_next;
  logic                  ar_enable;
  logic [ADDR_W-1:0]     ar_address;
  logic [PAGE_W-1:0]     ar_page;
  logic [VPN_W-1:0]      ar_vpn;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_ar_want
    assign ar_want[w] = slot_state[w] == SLOT_DIR_REQUEST || slot_state[w] == SLOT_PAGE_REQUEST;
  end

  always_comb begin
    ar_found     = 1'b0;
    ar_pick      = '0;
    ar_candidate = '0;
    for (int i = 0; i < WALK_SLOTS; i++) begin
      ar_candidate = ar_turn + SLOT_W'(i);
      if (!ar_found && ar_want[ar_candidate]) begin
        ar_found = 1'b1;
        ar_pick  = ar_candidate;
      end
    end
  end

  assign ar_load = !ar_valid_q && ar_found;
  assign ar_page = slot_page[ar_pick];
  assign ar_vpn  = slot_vpn[ar_pick];

  // Directory entry at base + vpn[27:9] * 8, page entry at table + vpn[8:0] * 8
  always_comb begin
    if (slot_state[ar_pick] == SLOT_DIR_REQUEST) begin
      ar_address = {ar_page + PAGE_W'(ar_vpn[VPN_W-1:18]), ar_vpn[17:9], 3'b000};
    end else begin
      ar_address = {ar_page, ar_vpn[8:0], 3'b000};
    end
  end

  // The address is held until arready, so clear leaves arvalid alone
  assign ar_enable     = ar_load || ar_valid_q || clear;
  assign ar_valid_next = ar_valid_q ? !axi_arready : ar_load;

  always_ff @(posedge unit_clk) begin
    if (ar_enable || !rst_n) begin
      ar_valid_q <= ar_valid_next && rst_n;
      ar_turn    <= (ar_load ? ar_pick + 1'b1 : ar_turn) & {SLOT_W{rst_n && !clear}};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ar_load) begin
      axi_araddr  <= ar_address;
      axi_arid    <= ar_pick;
      axi_arcache <= walk_cache;
      axi_arprot  <= walk_prot;
      axi_arqos   <= walk_qos;
    end
  end

  assign axi_arvalid = ar_valid_q && rst_n;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arlock  = 1'b0;

  // ---------------------------------------------------------------------------
  // AXI read data, registered straight from the port
  // ---------------------------------------------------------------------------
  logic              r_valid_q;
  logic              r_error_q;
  logic              r_present_q;
  logic [ATTR_W-1:0] r_attr_q;
  logic              r_directory;

  assign axi_rready = rst_n;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (axi_rvalid) begin
      r_id_q      <= axi_rid;
      r_error_q   <= |axi_rresp;
      r_present_q <= axi_rdata[0];
      r_attr_q    <= axi_rdata[4:1];
      r_page_q    <= axi_rdata[39:12];
    end
  end

  assign r_directory = slot_state[r_id_q] == SLOT_DIR_WAIT;
  assign entry_write = r_valid_q && r_directory && !r_error_q && r_present_q && !slot_stale[r_id_q] && !flush_start;

  // ---------------------------------------------------------------------------
  // Fill handshake, one fill at a time on the shared bus
  // ---------------------------------------------------------------------------
  fill_state_t           fill_state;
  fill_state_t           fill_state_next;
  logic [NUM_BANKS-1:0]  fill_valid_next;
  logic                  fill_enable;
  logic                  fill_live;
  logic [SLOT_W-1:0]     fill_slot;
  logic [WALK_SLOTS-1:0] fill_want;
  logic [SLOT_W-1:0]     fill_pick;
  logic                  fill_take;
  logic                  fill_granted;
  logic                  fill_withdraw;
  logic                  fill_end;
  logic [NUM_BANKS-1:0]  fill_bank;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_fill_want
    assign fill_want[w] = slot_state[w] == SLOT_FILL && !slot_dropped[w];
  end

  assign fill_pick     = lowest_slot(fill_want);
  assign fill_take     = fill_state == FILL_IDLE && |fill_want;
  assign fill_bank     = NUM_BANKS'(1) << vpn_bank(fill.vpn);
  assign fill_granted  = |(fill_ready & fill_valid);
  assign fill_withdraw = fill_state == FILL_OFFER && !fill_granted && flush_start && fill.ctx == flush_ctx;
  assign fill_end      = (fill_state == FILL_WAIT && |(fill_done & fill_bank)) || fill_withdraw;

  always_comb begin
    fill_state_next = fill_state;
    fill_valid_next = fill_valid;
    unique case (fill_state)
      FILL_IDLE : begin
        if (fill_take) begin
          fill_state_next = FILL_OFFER;
          fill_valid_next = NUM_BANKS'(1) << vpn_bank(slot_vpn[fill_pick]);
        end
      end
      FILL_OFFER : begin
        if (fill_granted) begin
          fill_state_next = FILL_WAIT;
          fill_valid_next = '0;
        end else if (fill_withdraw) begin
          fill_state_next = FILL_IDLE;
          fill_valid_next = '0;
        end
      end
      FILL_WAIT : begin
        if (fill_end) begin
          fill_state_next = FILL_IDLE;
        end
      end
      default : begin
        fill_state_next = FILL_IDLE;
        fill_valid_next = '0;
      end
    endcase
  end

  assign fill_enable = fill_take || fill_state != FILL_IDLE || clear;
  assign fill_live   = rst_n && !clear;

  always_ff @(posedge unit_clk) begin
    if (fill_enable || !rst_n) begin
      fill_state <= fill_state_t'(fill_state_next & {$bits(fill_state_t){fill_live}});
      fill_valid <= fill_valid_next & {NUM_BANKS{fill_live}};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fill_take) begin
      fill_slot <= fill_pick;
      fill      <= '{vpn: slot_vpn[fill_pick], ctx: slot_ctx[fill_pick], page: slot_page[fill_pick], attr: slot_attr[fill_pick]};
    end
  end

  // ---------------------------------------------------------------------------
  // Responses, one a cycle for the whole walker
  // ---------------------------------------------------------------------------
  logic [NUM_CLIENTS-1:0] rsp_free;
  logic [WALK_SLOTS-1:0]  rsp_want;
  logic [SLOT_W-1:0]      rsp_slot;
  logic                   rsp_send;
  response_t              rsp_next;
  logic [MISS_SLOT_W-1:0] rsp_origin;
  logic                   rsp_faulted;
  logic                   rsp_enable;
  logic                   rsp_live;

  // The slice register fills at the edge after rsp_valid, so skip that client once
  assign rsp_free = rsp_ready & ~rsp_valid;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_rsp_want
    assign rsp_want[w] = slot_state[w] == SLOT_RESPOND && rsp_free[slot_origin[w][MISS_SLOT_W-1:UNIT_W]];
  end

  assign rsp_slot    = lowest_slot(rsp_want);
  assign rsp_grant   = |rsp_want ? WALK_SLOTS'(1) << rsp_slot : '0;
  assign merge_grant = decide_merge && !(|rsp_want) && rsp_free[scan_slot[MISS_SLOT_W-1:UNIT_W]];
  assign rsp_send    = |rsp_want || merge_grant;
  assign rsp_faulted = slot_fault[rsp_slot] != FAULT_NONE;

  always_comb begin
    if (|rsp_want) begin
      rsp_next.page  = rsp_faulted ? '0 : slot_page[rsp_slot];
      rsp_next.attr  = rsp_faulted ? '0 : slot_attr[rsp_slot];
      rsp_next.fault = slot_fault[rsp_slot];
      rsp_next.id    = slot_id[rsp_slot];
      rsp_origin     = slot_origin[rsp_slot];
    end else begin
      rsp_next.page  = slot_page[merge_slot];
      rsp_next.attr  = slot_attr[merge_slot];
      rsp_next.fault = FAULT_NONE;
      rsp_next.id    = scan_miss.id;
      rsp_origin     = scan_slot;
    end
  end

  assign rsp_enable = rsp_send || miss_answer || clear;
  assign rsp_live   = rsp_send && rst_n && !clear;

  always_ff @(posedge unit_clk) begin
    if (rsp_enable || !rst_n) begin
      rsp_valid   <= rsp_live ? NUM_CLIENTS'(1) << rsp_origin[MISS_SLOT_W-1:UNIT_W] : '0;
      miss_answer <= rsp_live;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rsp_send) begin
      rsp              <= rsp_next;
      miss_answer_slot <= rsp_origin;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk slot sequencing
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int w = 0; w < WALK_SLOTS; w++) begin
      state_next[w] = slot_state[w];
      page_load[w]  = 1'b0;
      page_next[w]  = r_page_q;
      attr_load[w]  = 1'b0;
      fault_load[w] = 1'b0;
      fault_next[w] = FAULT_NONE;

      unique case (slot_state[w])
        SLOT_BASE : begin
          if (scan_state == SCAN_LOOKUP && scan_walk == SLOT_W'(w)) begin
            if (!base_valid) begin
              state_next[w] = SLOT_RESPOND;
              fault_load[w] = 1'b1;
              fault_next[w] = FAULT_NOT_PRESENT;
            end else if (entry_hit) begin
              state_next[w] = SLOT_PAGE_REQUEST;
              page_load[w]  = 1'b1;
              page_next[w]  = entry_page;
            end else begin
              state_next[w] = SLOT_DIR_REQUEST;
              page_load[w]  = 1'b1;
              page_next[w]  = base_page;
            end
          end
        end
        SLOT_DIR_REQUEST : begin
          if (ar_load && ar_pick == SLOT_W'(w)) begin
            state_next[w] = SLOT_DIR_WAIT;
          end
        end
        SLOT_PAGE_REQUEST : begin
          if (ar_load && ar_pick == SLOT_W'(w)) begin
            state_next[w] = SLOT_PAGE_WAIT;
          end
        end
        SLOT_DIR_WAIT : begin
          if (r_valid_q && r_id_q == SLOT_W'(w)) begin
            if (r_error_q) begin
              state_next[w] = SLOT_RESPOND;
              fault_load[w] = 1'b1;
              fault_next[w] = FAULT_BUS;
            end else if (!r_present_q) begin
              state_next[w] = SLOT_RESPOND;
              fault_load[w] = 1'b1;
              fault_next[w] = FAULT_NOT_PRESENT;
            end else begin
              state_next[w] = SLOT_PAGE_REQUEST;
              page_load[w]  = 1'b1;
            end
          end
        end
        SLOT_PAGE_WAIT : begin
          if (r_valid_q && r_id_q == SLOT_W'(w)) begin
            if (r_error_q) begin
              state_next[w] = SLOT_RESPOND;
              fault_load[w] = 1'b1;
              fault_next[w] = FAULT_BUS;
            end else if (!r_present_q) begin
              state_next[w] = SLOT_RESPOND;
              fault_load[w] = 1'b1;
              fault_next[w] = FAULT_NOT_PRESENT;
            end else begin
              state_next[w] = slot_dropped[w] ? SLOT_RESPOND : SLOT_FILL;
              page_load[w]  = 1'b1;
              attr_load[w]  = 1'b1;
            end
          end
        end
        SLOT_FILL : begin
          if (fill_take && fill_pick == SLOT_W'(w)) begin
            state_next[w] = SLOT_FILLING;
          end else if (slot_dropped[w]) begin
            state_next[w] = SLOT_RESPOND;
          end
        end
        SLOT_FILLING : begin
          if (fill_end && fill_slot == SLOT_W'(w)) begin
            state_next[w] = SLOT_RESPOND;
          end
        end
        SLOT_RESPOND : begin
          if (rsp_grant[w]) begin
            state_next[w] = SLOT_ANSWERED;
          end
        end
        default : begin
        end
      endcase

      if (start_load[w]) begin
        state_next[w] = SLOT_BASE;
        fault_load[w] = 1'b1;
        fault_next[w] = FAULT_NONE;
      end
    end
  end

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_slot
    logic state_enable;
    logic state_live;

    assign state_enable = state_next[w] != slot_state[w] || clear;
    assign state_live   = rst_n && !clear;

    always_ff @(posedge unit_clk) begin
      if (state_enable || !rst_n) begin
        slot_state[w] <= slot_state_t'(state_next[w] & {$bits(slot_state_t){state_live}});
      end
    end

    // Loaded when the walk starts, and read only while the slot is in use
    always_ff @(posedge unit_clk) begin
      if (start_load[w] || slot_flush_hit[w]) begin
        slot_stale[w] <= start_load[w] ? start_stale : 1'b1;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (start_load[w]) begin
        slot_ctx[w]    <= scan_miss.ctx;
        slot_vpn[w]    <= scan_miss.vpn;
        slot_id[w]     <= scan_miss.id;
        slot_origin[w] <= scan_slot;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (page_load[w]) begin
        slot_page[w] <= page_next[w];
      end
    end

    always_ff @(posedge unit_clk) begin
      if (attr_load[w]) begin
        slot_attr[w] <= r_attr_q;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (fault_load[w]) begin
        slot_fault[w] <= fault_next[w];
      end
    end
  end

  assign idle = &(slot_free | slot_answered) && scan_state == SCAN_IDLE && !miss_answer;

  assign unit_active = ~rst_n | reset_delay_q | bist.active | clear | flush_start
                     | dirbase_request | (|miss_pending)
                     | (|slot_walking) | (scan_state != SCAN_IDLE) | miss_answer
                     | ar_valid_q | r_valid_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  logic [WALK_SLOTS-1:0] r_expected;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_r_expected
    assign r_expected[w] = (slot_state[w] == SLOT_DIR_WAIT || slot_state[w] == SLOT_PAGE_WAIT)
                           && !(ar_valid_q && axi_arid == SLOT_W'(w))
                           && !(r_valid_q && r_id_q == SLOT_W'(w));
  end

  a_unit_gate_read : assert property (@(posedge clk) disable iff (!rst_n)
    (axi_rvalid || (|fill_done) || (|(fill_ready & fill_valid))) |-> unit_active);

  a_ar_stable : assert property (@(posedge clk) disable iff (!rst_n)
    axi_arvalid && !axi_arready |=> axi_arvalid && $stable({axi_araddr, axi_arid, axi_arcache, axi_arprot, axi_arqos}));

  a_r_outstanding : assert property (@(posedge clk) disable iff (!rst_n)
    axi_rvalid |-> r_expected[axi_rid]);

  a_rsp_ready : assert property (@(posedge clk) disable iff (!rst_n)
    (rsp_valid & ~rsp_ready) == '0);

  a_rsp_single : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rsp_valid));

  a_fill_single : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(fill_valid));

  // A fill_done with no fill waiting would answer the next slot on that bank
  // before its own fill is written.
  a_fill_done_waited : assert property (@(posedge clk) disable iff (!rst_n)
    |fill_done |-> fill_state == FILL_WAIT && fill_done == fill_bank);

endmodule
