// =============================================================================
// bist_miter.sv : BIST controller against its mutated copy
// =============================================================================

module bist_miter
  import gtt_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              start,
  input logic              core_idle,
  input logic [MACROS-1:0] fail
);

  localparam logic [2:0] BIST_IDLE   = 3'd0;
  localparam logic [2:0] BIST_DRAIN  = 3'd1;
  localparam logic [2:0] BIST_SETTLE = 3'd4;

  logic              gold_drain,       gate_drain;
  bist_t             gold_bist,        gate_bist;
  logic              gold_busy,        gate_busy;
  logic              gold_done,        gate_done;
  logic [MACROS-1:0] gold_result,      gate_result;
  logic              gold_clear_start, gate_clear_start;

  gtt_bist gold (
    .clk, .rst_n, .start, .core_idle, .fail,
    .drain (gold_drain), .bist (gold_bist), .busy (gold_busy), .done (gold_done),
    .result (gold_result), .clear_start (gold_clear_start)
  );

  gtt_bist_mutant gate (
    .clk, .rst_n, .start, .core_idle, .fail,
    .drain (gate_drain), .bist (gate_bist), .busy (gate_busy), .done (gate_done),
    .result (gate_result), .clear_start (gate_clear_start)
  );

  // ---------------------------------------------------------------------------
  // Start: one arbitrary state in both, then two reset edges
  // ---------------------------------------------------------------------------
  // The reset synchronizer holds the core reset low for at least two edges.
  // Outputs are compared from the end of that reset on, since a register
  // without reset may still differ in the cycle after the first edge.
  logic [1:0] resets = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (!started) begin
      resets <= resets + 2'd1;
    end
  end

  assign started = resets == 2'd2;

  logic same_state;
  logic same_count;

  assign same_state = gold.state == gate.state && gold.core_idle_q == gate.core_idle_q
                   && gold.element == gate.element && gold.phase == gate.phase
                   && gold.clearing == gate.clearing && gold.drain == gate.drain
                   && gold.busy == gate.busy && gold.done == gate.done
                   && gold.clear_start == gate.clear_start && gold.result == gate.result
                   && gold.bist == gate.bist;
  assign same_count = gold.count == gate.count;

  always_comb begin
    if (resets == 2'd0) begin
      assume (same_state && same_count);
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
      a_drain       : assert (gold_drain == gate_drain);
      a_bist        : assert (gold_bist == gate_bist);
      a_busy        : assert (gold_busy == gate_busy);
      a_done        : assert (gold_done == gate_done);
      a_result      : assert (gold_result == gate_result);
      a_clear_start : assert (gold_clear_start == gate_clear_start);
    end
  end

  // ---------------------------------------------------------------------------
  // Induction aids
  // ---------------------------------------------------------------------------
  // A capture from the arbitrary state before reset can clear one count
  // and not the other. The count is cleared in the drain state before it
  // is read, so the two are compared from the next state on.
  always_comb begin
    if (started) begin
      a_state       : assert (same_state);
      a_count       : assert (gold.state == BIST_IDLE || gold.state == BIST_DRAIN || same_count);
      a_settle      : assert (gold.state != BIST_SETTLE || gold.count < 9'd3);
    end
  end

endmodule
