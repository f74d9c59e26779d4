// =============================================================================
// gtt.sv : Orographic-GTT graphics translation table, top level
// =============================================================================

module gtt
  import gtt_pkg::*;
(
  // Clocks and resets
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,

  // Test
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  output logic [SCAN_CHAINS-1:0]                scan_out,

  // Client requests
  input  logic [NUM_CLIENTS-1:0]                cl_req_valid,
  output logic [NUM_CLIENTS-1:0]                cl_req_ready,
  input  logic [NUM_CLIENTS-1:0][VA_W-1:0]      cl_req_va,
  input  logic [NUM_CLIENTS-1:0][CTX_W-1:0]     cl_req_ctx,
  input  logic [NUM_CLIENTS-1:0][ID_W-1:0]      cl_req_id,
  input  logic [NUM_CLIENTS-1:0]                cl_req_tiled,

  // Client responses
  output logic [NUM_CLIENTS-1:0]                cl_rsp_valid,
  output logic [NUM_CLIENTS-1:0][PAGE_W-1:0]    cl_rsp_page,
  output logic [NUM_CLIENTS-1:0][ATTR_W-1:0]    cl_rsp_attr,
  output logic [NUM_CLIENTS-1:0][FAULT_W-1:0]   cl_rsp_fault,
  output logic [NUM_CLIENTS-1:0][ID_W-1:0]      cl_rsp_id,

  // AXI4 read address
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [39:0]                           axi_araddr,
  output logic [1:0]                            axi_arid,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  output logic                                  axi_arlock,
  output logic [3:0]                            axi_arcache,
  output logic [2:0]                            axi_arprot,
  output logic [3:0]                            axi_arqos,

  // AXI4 read data
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [63:0]                           axi_rdata,
  input  logic [1:0]                            axi_rid,
  input  logic [1:0]                            axi_rresp,
  input  logic                                  axi_rlast,

  // Register ring
  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_first,
  input  logic [15:0]                           ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_first,
  output logic [15:0]                           ring_out_data
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_side_rst_n;
  logic ring_rst_in_core_n;
  logic core_rst_in_ring_n;

  gtt_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  gtt_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_side_rst_n)
  );

  gtt_sync u_ring_reset_to_core (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_side_rst_n),
    .q     (ring_rst_in_core_n)
  );

  gtt_sync u_core_reset_to_ring (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (core_rst_n),
    .q     (core_rst_in_ring_n)
  );

  // ---------------------------------------------------------------------------
  // Unit interconnect
  // ---------------------------------------------------------------------------
  logic                                             accept_enable;
  logic                                             init_done;
  logic                                             bist_drain;
  logic [NUM_CLIENTS-1:0]                           client_idle;

  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]            want;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]            want_by_bank;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0]            grant_by_bank;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0]            grant;
  lookup_t [NUM_CLIENTS-1:0][NUM_BANKS-1:0]         granted_lookup;
  logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0][ENTRY_W-1:0] granted_entry;
  lookup_t [NUM_BANKS-1:0][NUM_CLIENTS-1:0]         lookup_by_bank;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0][ENTRY_W-1:0] entry_by_bank;
  bank_result_t [NUM_BANKS-1:0]                     result;

  logic [NUM_CLIENTS-1:0][UNITS-1:0]                miss_busy;
  logic [NUM_BANKS-1:0][NUM_CLIENTS-1:0][HALVES-1:0] miss_busy_by_bank;
  logic [NUM_BANKS-1:0]                             miss_hold;
  logic [NUM_BANKS-1:0]                             miss_push;
  logic [NUM_BANKS-1:0][CLIENT_W-1:0]               miss_push_client;
  miss_t [NUM_BANKS-1:0]                            miss_push_data;

  logic [MISS_SLOTS-1:0]                            miss_pending;
  logic                                             miss_read;
  logic [MISS_SLOT_W-1:0]                           miss_read_slot;
  miss_t                                            miss_read_data;
  logic                                             miss_answer;
  logic [MISS_SLOT_W-1:0]                           miss_answer_slot;
  logic                                             missq_idle;

  logic [NUM_CLIENTS-1:0]                           miss_rsp_valid;
  logic [NUM_CLIENTS-1:0]                           miss_rsp_ready;
  response_t                                        miss_rsp;

  logic [NUM_BANKS-1:0]                             fill_valid;
  logic [NUM_BANKS-1:0]                             fill_ready;
  logic [NUM_BANKS-1:0]                             fill_done;
  fill_t                                            fill;

  logic                                             flush_start;
  logic [CTX_W-1:0]                                 flush_ctx;
  logic [NUM_BANKS-1:0]                             bank_flush_busy;
  logic                                             flush_busy;
  logic                                             clear_start;
  logic [NUM_BANKS-1:0]                             bank_clear_busy;
  logic [NUM_BANKS-1:0]                             bank_idle;
  logic [NUM_BANKS-1:0]                             bank_granted;
  logic                                             walker_idle;

  fence_t [NUM_CLIENTS-1:0]                         fence;
  logic                                             dirbase_request;
  logic                                             dirbase_write;
  logic [CTX_W-1:0]                                 dirbase_ctx;
  logic [PAGE_W-1:0]                                dirbase_write_data;
  logic                                             dirbase_ack;
  logic [PAGE_W-1:0]                                dirbase_read_data;
  logic                                             dirbase_read_valid;
  logic [3:0]                                       walk_cache;
  logic [2:0]                                       walk_prot;
  logic [3:0]                                       walk_qos;

  logic                                             bist_start;
  logic                                             bist_busy;
  logic                                             bist_done;
  logic [MACROS-1:0]                                bist_result;
  logic [MACROS-1:0]                                bist_fail;
  logic [NUM_BANKS-1:0][HALVES-1:0]                 bist_tag_fail;
  logic [NUM_BANKS-1:0][HALVES-1:0]                 bist_pte_fail;
  bist_t                                            bist;

  logic                                             cross_request;
  logic                                             cross_write;
  logic [23:0]                                      cross_address;
  logic [31:0]                                      cross_write_data;
  logic                                             cross_ack;
  logic [31:0]                                      cross_read_data;

  assign flush_busy    = |bank_flush_busy;
  assign init_done     = ~|bank_clear_busy;
  assign accept_enable = init_done & ~bist_drain;

  // ---------------------------------------------------------------------------
  // Client slices
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_client
    gtt_client #(
      .CLIENT (c)
    ) u_client (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .accept_enable  (accept_enable),
      .req_valid      (cl_req_valid[c]),
      .req_ready      (cl_req_ready[c]),
      .req_va         (cl_req_va[c]),
      .req_ctx        (cl_req_ctx[c]),
      .req_id         (cl_req_id[c]),
      .req_tiled      (cl_req_tiled[c]),
      .rsp_valid      (cl_rsp_valid[c]),
      .rsp_page       (cl_rsp_page[c]),
      .rsp_attr       (cl_rsp_attr[c]),
      .rsp_fault      (cl_rsp_fault[c]),
      .rsp_id         (cl_rsp_id[c]),
      .fence          (fence[c]),
      .want           (want[c]),
      .grant          (grant[c]),
      .granted_lookup (granted_lookup[c]),
      .granted_entry  (granted_entry[c]),
      .result         (result),
      .miss_busy      (miss_busy[c]),
      .miss_rsp_valid (miss_rsp_valid[c]),
      .miss_rsp       (miss_rsp),
      .miss_rsp_ready (miss_rsp_ready[c]),
      .idle           (client_idle[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Banks, each with its arbiter and request crossbar
  // ---------------------------------------------------------------------------
  // Storage unit VPN[1:0] is half VPN[1] of bank VPN[0]. Miss slots and BIST
  // fail bits are numbered by storage unit.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_route
      assign want_by_bank[b][c]   = want[c][b];
      assign grant[c][b]          = grant_by_bank[b][c];
      assign lookup_by_bank[b][c] = granted_lookup[c][b];
      assign entry_by_bank[b][c]  = granted_entry[c][b];
      for (genvar h = 0; h < HALVES; h++) begin : g_half
        assign miss_busy_by_bank[b][c][h] = miss_busy[c][h * NUM_BANKS + b];
      end
    end

    for (genvar h = 0; h < HALVES; h++) begin : g_fail
      assign bist_fail[h * NUM_BANKS + b]         = bist_tag_fail[b][h];
      assign bist_fail[UNITS + h * NUM_BANKS + b] = bist_pte_fail[b][h];
    end

    gtt_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .want             (want_by_bank[b]),
      .grant            (grant_by_bank[b]),
      .granted_lookup   (lookup_by_bank[b]),
      .granted_entry    (entry_by_bank[b]),
      .result           (result[b]),
      .granted          (bank_granted[b]),
      .miss_busy        (miss_busy_by_bank[b]),
      .miss_hold        (miss_hold[b]),
      .miss_push        (miss_push[b]),
      .miss_push_client (miss_push_client[b]),
      .miss_push_data   (miss_push_data[b]),
      .fill_valid       (fill_valid[b]),
      .fill             (fill),
      .fill_ready       (fill_ready[b]),
      .fill_done        (fill_done[b]),
      .flush_start      (flush_start),
      .flush_ctx        (flush_ctx),
      .flush_busy       (bank_flush_busy[b]),
      .clear_start      (clear_start),
      .clear_busy       (bank_clear_busy[b]),
      .idle             (bank_idle[b]),
      .bist             (bist),
      .bist_tag_fail    (bist_tag_fail[b]),
      .bist_pte_fail    (bist_pte_fail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Miss queues
  // ---------------------------------------------------------------------------
  gtt_missq u_missq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .push             (miss_push),
    .push_client      (miss_push_client),
    .push_data        (miss_push_data),
    .hold             (miss_hold),
    .busy             (miss_busy),
    .pending          (miss_pending),
    .read             (miss_read),
    .read_slot        (miss_read_slot),
    .read_data        (miss_read_data),
    .answer           (miss_answer),
    .answer_slot      (miss_answer_slot),
    .clear            (clear_start),
    .idle             (missq_idle),
    .bist             (bist),
    .bist_fail        (bist_fail[2 * UNITS])
  );

  // ---------------------------------------------------------------------------
  // Page walker
  // ---------------------------------------------------------------------------
  gtt_walker u_walker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .miss_pending       (miss_pending),
    .miss_read          (miss_read),
    .miss_read_slot     (miss_read_slot),
    .miss_read_data     (miss_read_data),
    .miss_answer        (miss_answer),
    .miss_answer_slot   (miss_answer_slot),
    .rsp_valid          (miss_rsp_valid),
    .rsp                (miss_rsp),
    .rsp_ready          (miss_rsp_ready),
    .fill_valid         (fill_valid),
    .fill               (fill),
    .fill_ready         (fill_ready),
    .fill_done          (fill_done),
    .flush_start        (flush_start),
    .flush_ctx          (flush_ctx),
    .flush_busy         (flush_busy),
    .clear              (clear_start),
    .dirbase_request    (dirbase_request),
    .dirbase_write      (dirbase_write),
    .dirbase_ctx        (dirbase_ctx),
    .dirbase_write_data (dirbase_write_data),
    .dirbase_ack        (dirbase_ack),
    .dirbase_read_data  (dirbase_read_data),
    .dirbase_read_valid (dirbase_read_valid),
    .walk_cache         (walk_cache),
    .walk_prot          (walk_prot),
    .walk_qos           (walk_qos),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arqos          (axi_arqos),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .idle               (walker_idle),
    .bist               (bist),
    .bist_pde_fail      (bist_fail[2 * UNITS + 1]),
    .bist_dirbase_fail  (bist_fail[2 * UNITS + 2])
  );

  // ---------------------------------------------------------------------------
  // Core registers and the core side of the ring crossing
  // ---------------------------------------------------------------------------
  gtt_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_rst_in_core_n),
    .scan_en            (scan_en),
    .cross_request      (cross_request),
    .cross_write        (cross_write),
    .cross_address      (cross_address),
    .cross_write_data   (cross_write_data),
    .cross_ack          (cross_ack),
    .cross_read_data    (cross_read_data),
    .fence              (fence),
    .dirbase_request    (dirbase_request),
    .dirbase_write      (dirbase_write),
    .dirbase_ctx        (dirbase_ctx),
    .dirbase_write_data (dirbase_write_data),
    .dirbase_ack        (dirbase_ack),
    .dirbase_read_data  (dirbase_read_data),
    .dirbase_read_valid (dirbase_read_valid),
    .flush_start        (flush_start),
    .flush_ctx          (flush_ctx),
    .flush_busy         (flush_busy),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_result        (bist_result),
    .walk_cache         (walk_cache),
    .walk_prot          (walk_prot),
    .walk_qos           (walk_qos),
    .init_done          (init_done),
    .walker_idle        (walker_idle),
    .bank_granted       (bank_granted)
  );

  // ---------------------------------------------------------------------------
  // Ring node and the ring side of the crossing
  // ---------------------------------------------------------------------------
  gtt_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .rst_n            (ring_side_rst_n),
    .core_rst_n       (core_rst_in_ring_n),
    .in_valid         (ring_in_valid),
    .in_first         (ring_in_first),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid),
    .out_first        (ring_out_first),
    .out_data         (ring_out_data),
    .cross_request    (cross_request),
    .cross_write      (cross_write),
    .cross_address    (cross_address),
    .cross_write_data (cross_write_data),
    .cross_ack        (cross_ack),
    .cross_read_data  (cross_read_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------
  gtt_bist u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .drain       (bist_drain),
    .core_idle   ((&client_idle) & (&bank_idle) & missq_idle & walker_idle & ~flush_busy),
    .bist        (bist),
    .fail        (bist_fail),
    .busy        (bist_busy),
    .done        (bist_done),
    .result      (bist_result),
    .clear_start (clear_start)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
