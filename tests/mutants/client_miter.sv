// =============================================================================
// client_miter.sv : client slice 7 against its mutated copy
// =============================================================================

module client_miter
  import gtt_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         scan_en,
  input logic                         accept_enable,
  input logic                         req_valid,
  input logic [VA_W-1:0]              req_va,
  input logic [CTX_W-1:0]             req_ctx,
  input logic [ID_W-1:0]              req_id,
  input logic                         req_tiled,
  input fence_t                       fence,
  input logic [NUM_BANKS-1:0]         grant,
  input bank_result_t [NUM_BANKS-1:0] result,
  input logic [UNITS-1:0]             miss_busy,
  input logic                         miss_rsp_valid,
  input response_t                    miss_rsp
);

  localparam int CLIENT = 7;

  typedef struct packed {
    logic                              req_ready;
    logic                              rsp_valid;
    logic [PAGE_W-1:0]                 rsp_page;
    logic [ATTR_W-1:0]                 rsp_attr;
    logic [FAULT_W-1:0]                rsp_fault;
    logic [ID_W-1:0]                   rsp_id;
    logic [NUM_BANKS-1:0]              want;
    lookup_t [NUM_BANKS-1:0]           granted_lookup;
    logic [NUM_BANKS-1:0][ENTRY_W-1:0] granted_entry;
    logic                              miss_rsp_ready;
    logic                              idle;
  } outputs_t;

  outputs_t gold_out, gate_out;

  gtt_client #(.CLIENT(CLIENT)) gold (
    .clk, .rst_n, .scan_en, .accept_enable, .req_valid, .req_va, .req_ctx, .req_id, .req_tiled, .fence,
    .grant, .result, .miss_busy, .miss_rsp_valid, .miss_rsp,
    .req_ready      (gold_out.req_ready),
    .rsp_valid      (gold_out.rsp_valid),
    .rsp_page       (gold_out.rsp_page),
    .rsp_attr       (gold_out.rsp_attr),
    .rsp_fault      (gold_out.rsp_fault),
    .rsp_id         (gold_out.rsp_id),
    .want           (gold_out.want),
    .granted_lookup (gold_out.granted_lookup),
    .granted_entry  (gold_out.granted_entry),
    .miss_rsp_ready (gold_out.miss_rsp_ready),
    .idle           (gold_out.idle)
  );

  gtt_client_mutant #(.CLIENT(CLIENT)) gate (
    .clk, .rst_n, .scan_en, .accept_enable, .req_valid, .req_va, .req_ctx, .req_id, .req_tiled, .fence,
    .grant, .result, .miss_busy, .miss_rsp_valid, .miss_rsp,
    .req_ready      (gate_out.req_ready),
    .rsp_valid      (gate_out.rsp_valid),
    .rsp_page       (gate_out.rsp_page),
    .rsp_attr       (gate_out.rsp_attr),
    .rsp_fault      (gate_out.rsp_fault),
    .rsp_id         (gate_out.rsp_id),
    .want           (gate_out.want),
    .granted_lookup (gate_out.granted_lookup),
    .granted_entry  (gate_out.granted_entry),
    .miss_rsp_ready (gate_out.miss_rsp_ready),
    .idle           (gate_out.idle)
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

  // Each copy has its own entry state type, so the states compare as bits
  logic [ENTRIES-1:0] same_entry;
  logic               same_state;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_entry[i] = 3'(gold.state_q[i]) == 3'(gate.state_q[i]);
    end
  end

  assign same_state = gold.ingress_valid_q == gate.ingress_valid_q
                   && gold.ingress_write_q == gate.ingress_write_q
                   && gold.ingress_read_q == gate.ingress_read_q
                   && gold.ingress_va_q == gate.ingress_va_q
                   && gold.ingress_ctx_q == gate.ingress_ctx_q
                   && gold.ingress_id_q == gate.ingress_id_q
                   && gold.ingress_tiled_q == gate.ingress_tiled_q
                   && &same_entry
                   && gold.address_q == gate.address_q
                   && gold.ctx_q == gate.ctx_q
                   && gold.id_q == gate.id_q
                   && gold.attr_q == gate.attr_q
                   && gold.fault_q == gate.fault_q
                   && gold.age_q == gate.age_q
                   && gold.granted_q == gate.granted_q
                   && gold.miss_full_q == gate.miss_full_q
                   && gold.miss_q == gate.miss_q
                   && gold.rsp_valid_q == gate.rsp_valid_q
                   && gold.rsp_page == gate.rsp_page
                   && gold.rsp_attr == gate.rsp_attr
                   && gold.rsp_fault == gate.rsp_fault
                   && gold.rsp_id == gate.rsp_id
                   && gold.u_slice_gate.u_icg.enable_latch == gate.u_slice_gate.u_icg.enable_latch;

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
  // Induction aid
  // ---------------------------------------------------------------------------
  // The states are compared in reset as well. A free clock can stay low for
  // any number of steps, and an induction window that starts after the first
  // reset edge would otherwise hold two unrelated states.
  always_comb begin
    a_state : assert (same_state);
  end

endmodule

// Empty here for the SystemVerilog reader, replaced by clock_toggle.v
module clock_toggle (
  input logic clk
);
endmodule
