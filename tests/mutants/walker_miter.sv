// =============================================================================
// walker_miter.sv : page walker against its mutated copy
// =============================================================================

module walker_miter
  import gtt_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    scan_en,
  input logic [MISS_SLOTS-1:0]   miss_pending,
  input miss_t                   miss_read_data,
  input logic [NUM_CLIENTS-1:0]  rsp_ready,
  input logic [NUM_BANKS-1:0]    fill_ready,
  input logic [NUM_BANKS-1:0]    fill_done,
  input logic                    flush_start,
  input logic [CTX_W-1:0]        flush_ctx,
  input logic                    flush_busy,
  input logic                    clear,
  input logic                    dirbase_request,
  input logic                    dirbase_write,
  input logic [CTX_W-1:0]        dirbase_ctx,
  input logic [PAGE_W-1:0]       dirbase_write_data,
  input logic [3:0]              walk_cache,
  input logic [2:0]              walk_prot,
  input logic [3:0]              walk_qos,
  input logic                    axi_arready,
  input logic                    axi_rvalid,
  input logic [63:0]             axi_rdata,
  input logic [1:0]              axi_rid,
  input logic [1:0]              axi_rresp,
  input logic                    axi_rlast,
  input bist_t                   bist,

  // Read data of the directory SRAMs, the same in both copies
  input logic [63:0]             cache_read,
  input logic [27:0]             base_read
);

  localparam logic [1:0] FILL_IDLE = 2'd0;
  localparam logic [1:0] FILL_WAIT = 2'd2;

  typedef struct packed {
    logic                   miss_read;
    logic [MISS_SLOT_W-1:0] miss_read_slot;
    logic                   miss_answer;
    logic [MISS_SLOT_W-1:0] miss_answer_slot;
    logic [NUM_CLIENTS-1:0] rsp_valid;
    response_t              rsp;
    logic [NUM_BANKS-1:0]   fill_valid;
    fill_t                  fill;
    logic                   dirbase_ack;
    logic [PAGE_W-1:0]      dirbase_read_data;
    logic                   dirbase_read_valid;
    logic                   axi_arvalid;
    logic [39:0]            axi_araddr;
    logic [1:0]             axi_arid;
    logic [7:0]             axi_arlen;
    logic [2:0]             axi_arsize;
    logic [1:0]             axi_arburst;
    logic                   axi_arlock;
    logic [3:0]             axi_arcache;
    logic [2:0]             axi_arprot;
    logic [3:0]             axi_arqos;
    logic                   axi_rready;
    logic                   idle;
    logic                   bist_pde_fail;
    logic                   bist_dirbase_fail;
  } outputs_t;

  outputs_t gold_out, gate_out;

  gtt_walker gold (
    .clk, .rst_n, .scan_en, .miss_pending, .miss_read_data, .rsp_ready, .fill_ready, .fill_done,
    .flush_start, .flush_ctx, .flush_busy, .clear, .dirbase_request, .dirbase_write, .dirbase_ctx,
    .dirbase_write_data, .walk_cache, .walk_prot, .walk_qos, .axi_arready, .axi_rvalid, .axi_rdata,
    .axi_rid, .axi_rresp, .axi_rlast, .bist,
    .miss_read          (gold_out.miss_read),
    .miss_read_slot     (gold_out.miss_read_slot),
    .miss_answer        (gold_out.miss_answer),
    .miss_answer_slot   (gold_out.miss_answer_slot),
    .rsp_valid          (gold_out.rsp_valid),
    .rsp                (gold_out.rsp),
    .fill_valid         (gold_out.fill_valid),
    .fill               (gold_out.fill),
    .dirbase_ack        (gold_out.dirbase_ack),
    .dirbase_read_data  (gold_out.dirbase_read_data),
    .dirbase_read_valid (gold_out.dirbase_read_valid),
    .axi_arvalid        (gold_out.axi_arvalid),
    .axi_araddr         (gold_out.axi_araddr),
    .axi_arid           (gold_out.axi_arid),
    .axi_arlen          (gold_out.axi_arlen),
    .axi_arsize         (gold_out.axi_arsize),
    .axi_arburst        (gold_out.axi_arburst),
    .axi_arlock         (gold_out.axi_arlock),
    .axi_arcache        (gold_out.axi_arcache),
    .axi_arprot         (gold_out.axi_arprot),
    .axi_arqos          (gold_out.axi_arqos),
    .axi_rready         (gold_out.axi_rready),
    .idle               (gold_out.idle),
    .bist_pde_fail      (gold_out.bist_pde_fail),
    .bist_dirbase_fail  (gold_out.bist_dirbase_fail)
  );

  gtt_walker_mutant gate (
    .clk, .rst_n, .scan_en, .miss_pending, .miss_read_data, .rsp_ready, .fill_ready, .fill_done,
    .flush_start, .flush_ctx, .flush_busy, .clear, .dirbase_request, .dirbase_write, .dirbase_ctx,
    .dirbase_write_data, .walk_cache, .walk_prot, .walk_qos, .axi_arready, .axi_rvalid, .axi_rdata,
    .axi_rid, .axi_rresp, .axi_rlast, .bist,
    .miss_read          (gate_out.miss_read),
    .miss_read_slot     (gate_out.miss_read_slot),
    .miss_answer        (gate_out.miss_answer),
    .miss_answer_slot   (gate_out.miss_answer_slot),
    .rsp_valid          (gate_out.rsp_valid),
    .rsp                (gate_out.rsp),
    .fill_valid         (gate_out.fill_valid),
    .fill               (gate_out.fill),
    .dirbase_ack        (gate_out.dirbase_ack),
    .dirbase_read_data  (gate_out.dirbase_read_data),
    .dirbase_read_valid (gate_out.dirbase_read_valid),
    .axi_arvalid        (gate_out.axi_arvalid),
    .axi_araddr         (gate_out.axi_araddr),
    .axi_arid           (gate_out.axi_arid),
    .axi_arlen          (gate_out.axi_arlen),
    .axi_arsize         (gate_out.axi_arsize),
    .axi_arburst        (gate_out.axi_arburst),
    .axi_arlock         (gate_out.axi_arlock),
    .axi_arcache        (gate_out.axi_arcache),
    .axi_arprot         (gate_out.axi_arprot),
    .axi_arqos          (gate_out.axi_arqos),
    .axi_rready         (gate_out.axi_rready),
    .idle               (gate_out.idle),
    .bist_pde_fail      (gate_out.bist_pde_fail),
    .bist_dirbase_fail  (gate_out.bist_dirbase_fail)
  );

  clock_toggle u_clock (.clk);

  // ---------------------------------------------------------------------------
  // Start: one arbitrary state in both, then two reset edges
  // ---------------------------------------------------------------------------
  logic [1:0] resets = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      resets <= resets + 2'd1;
    end
  end

  assign started = resets == 2'd2;

  // Enumerated states have a type of their own in each copy
  logic [WALK_SLOTS-1:0] same_slot;
  logic                  same_walker;
  logic                  same_directory;
  logic                  same_state;

  always_comb begin
    for (int w = 0; w < WALK_SLOTS; w++) begin
      same_slot[w] = 4'(gold.slot_state[w]) == 4'(gate.slot_state[w]);
    end
  end

  assign same_walker = &same_slot
                    && gold.slot_ctx == gate.slot_ctx && gold.slot_vpn == gate.slot_vpn
                    && gold.slot_id == gate.slot_id && gold.slot_origin == gate.slot_origin
                    && gold.slot_page == gate.slot_page && gold.slot_attr == gate.slot_attr
                    && gold.slot_fault == gate.slot_fault && gold.slot_stale == gate.slot_stale
                    && gold.ar_turn == gate.ar_turn && gold.ar_valid_q == gate.ar_valid_q
                    && gold.axi_araddr == gate.axi_araddr && gold.axi_arid == gate.axi_arid
                    && gold.axi_arcache == gate.axi_arcache && gold.axi_arprot == gate.axi_arprot
                    && gold.axi_arqos == gate.axi_arqos
                    && gold.fill == gate.fill && gold.fill_slot == gate.fill_slot
                    && 2'(gold.fill_state) == 2'(gate.fill_state) && gold.fill_valid == gate.fill_valid
                    && gold.miss_answer == gate.miss_answer && gold.miss_answer_slot == gate.miss_answer_slot
                    && gold.miss_read == gate.miss_read && gold.parked == gate.parked
                    && gold.parked_walk == gate.parked_walk
                    && gold.r_attr_q == gate.r_attr_q && gold.r_error_q == gate.r_error_q
                    && gold.r_id_q == gate.r_id_q && gold.r_page_q == gate.r_page_q
                    && gold.r_present_q == gate.r_present_q && gold.r_valid_q == gate.r_valid_q
                    && gold.reset_delay_q == gate.reset_delay_q
                    && gold.rsp == gate.rsp && gold.rsp_valid == gate.rsp_valid
                    && gold.scan_miss == gate.scan_miss && gold.scan_slot == gate.scan_slot
                    && 3'(gold.scan_state) == 3'(gate.scan_state) && gold.scan_turn == gate.scan_turn
                    && gold.scan_walk == gate.scan_walk
                    && gold.woken == gate.woken && gold.woken_turn == gate.woken_turn
                    && gold.u_unit_gate.u_icg.enable_latch == gate.u_unit_gate.u_icg.enable_latch;

  assign same_directory = gold.u_dir.base_valid == gate.u_dir.base_valid
                       && gold.u_dir.base_valid_q == gate.u_dir.base_valid_q
                       && gold.u_dir.cache_valid_q == gate.u_dir.cache_valid_q
                       && gold.u_dir.dirbase_ack == gate.u_dir.dirbase_ack
                       && gold.u_dir.dirbase_read_valid == gate.u_dir.dirbase_read_valid
                       && gold.u_dir.entry_valid == gate.u_dir.entry_valid
                       && gold.u_dir.u_base_sram.bist_compare_q == gate.u_dir.u_base_sram.bist_compare_q
                       && gold.u_dir.u_base_sram.bist_expect_q == gate.u_dir.u_base_sram.bist_expect_q
                       && gold.u_dir.u_base_sram.bist_fail == gate.u_dir.u_base_sram.bist_fail
                       && gold.u_dir.u_base_sram.u_clock_gate.u_icg.enable_latch
                          == gate.u_dir.u_base_sram.u_clock_gate.u_icg.enable_latch
                       && gold.u_dir.u_base_sram.g_64x28.u_macro.rd_out == gate.u_dir.u_base_sram.g_64x28.u_macro.rd_out
                       && gold.u_dir.u_cache_sram.bist_compare_q == gate.u_dir.u_cache_sram.bist_compare_q
                       && gold.u_dir.u_cache_sram.bist_expect_q == gate.u_dir.u_cache_sram.bist_expect_q
                       && gold.u_dir.u_cache_sram.bist_fail == gate.u_dir.u_cache_sram.bist_fail
                       && gold.u_dir.u_cache_sram.u_clock_gate.u_icg.enable_latch
                          == gate.u_dir.u_cache_sram.u_clock_gate.u_icg.enable_latch
                       && gold.u_dir.u_cache_sram.g_128x64.u_macro.rd_out == gate.u_dir.u_cache_sram.g_128x64.u_macro.rd_out;

  assign same_state = same_walker && same_directory;

  always_comb begin
    if (resets == 2'd0) begin
      assume (same_state);
    end
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      a_outputs : assert (gold_out == gate_out);
    end
  end

  // ---------------------------------------------------------------------------
  // Induction aids
  // ---------------------------------------------------------------------------
  // The fill offer is the only fill state with a bank selected. Both copies
  // load the fill registers in reset, so the states agree from the start.
  always_comb begin
    a_state : assert (same_state);
    if (resets != 2'd0) begin
      a_fill_idle : assert (2'(gold.fill_state) != FILL_IDLE || gold.fill_valid == '0);
      a_fill_wait : assert (2'(gold.fill_state) != FILL_WAIT || gold.fill_valid == '0);
      a_fill_code : assert (2'(gold.fill_state) != 2'd3);
    end
  end

endmodule

// Empty here for the SystemVerilog reader, replaced by clock_toggle.v
module clock_toggle (
  input logic clk
);
endmodule
