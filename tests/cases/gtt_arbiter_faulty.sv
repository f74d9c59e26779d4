// =============================================================================
// gtt_arbiter_faulty.sv : bank arbiter that idles clients through an RMW
// =============================================================================

module gtt_arbiter
  import gtt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Requests
  input  logic [NUM_CLIENTS-1:0] want,
  input  logic                   client_enable,
  input  logic                   clear_request,
  input  logic                   fill_request,
  input  logic                   flush_request,

  // Grants in the arbitration cycle
  output logic [NUM_CLIENTS-1:0] grant,
  output logic                   grant_clear,
  output logic                   grant_fill,
  output logic                   grant_flush,

  // Registered grants
  output logic [NUM_CLIENTS-1:0] grant_q,
  output logic                   grant_clear_q,
  output logic                   grant_fill_q,
  output logic                   grant_flush_q
);

  // ---------------------------------------------------------------------------
  // Read-modify-write slots
  // ---------------------------------------------------------------------------
  // Bit n of rmw_age_q is high in the cycle that arbitrates for edge g + n + 1
  // after an RMW granted at edge g. The RMW writes in the SRAM slot of the
  // grant at g + 2, so that cycle grants nothing, and no other RMW is granted
  // before g + 4.
  logic [2:0] rmw_age_q;
  logic       write_slot;
  logic       rmw_busy;
  logic       rmw_grant;

  assign write_slot = rmw_age_q[1];
  assign rmw_busy   = |rmw_age_q;

  // ---------------------------------------------------------------------------
  // Fixed priority: clear, fill, flush
  // ---------------------------------------------------------------------------
  logic client_slot;

  // A clear waits out an RMW in flight, whose write would otherwise restore
  // a set already cleared
  assign grant_clear = clear_request & ~rmw_busy;
  assign grant_fill  = fill_request & ~clear_request & ~rmw_busy;
  assign grant_flush = flush_request & ~fill_request & ~clear_request & ~rmw_busy;
  assign rmw_grant   = grant_fill | grant_flush;

  // Fault: clients wait out the whole RMW rather than its write slot alone,
  // so the two client slots around the write are lost
  assign client_slot = client_enable & ~clear_request & ~rmw_busy & ~rmw_grant;

  // ---------------------------------------------------------------------------
  // Round-robin over clients
  // ---------------------------------------------------------------------------
  // Clients after the last one granted sit in the low half of a doubled
  // request vector, so the lowest set bit of the whole vector is the winner.
  logic [NUM_CLIENTS-1:1]   after_last_q;
  logic [2*NUM_CLIENTS-1:0] candidates;
  logic [2*NUM_CLIENTS-1:0] candidates_below;
  logic [2*NUM_CLIENTS-1:0] first;
  logic [NUM_CLIENTS-1:0]   pick;
  logic [NUM_CLIENTS-1:0]   grant_below;

  assign candidates = {want, want[NUM_CLIENTS-1:1] & after_last_q, 1'b0};

  always_comb begin
    candidates_below = candidates << 1;
    for (int step = 1; step < 2 * NUM_CLIENTS; step = step * 2) begin
      candidates_below = candidates_below | (candidates_below << step);
    end
  end

  assign first = candidates & ~candidates_below;
  assign pick  = first[NUM_CLIENTS-1:0] | first[2*NUM_CLIENTS-1:NUM_CLIENTS];
  assign grant = client_slot ? pick : '0;

  always_comb begin
    grant_below = grant << 1;
    for (int step = 1; step < NUM_CLIENTS; step = step * 2) begin
      grant_below = grant_below | (grant_below << step);
    end
  end

  // ---------------------------------------------------------------------------
  // Grant registers
  // ---------------------------------------------------------------------------
  // These registers need a reset value, which keeps synthesis from gating
  // them. Their own gate is open in reset and while a grant is made or still
  // held here.
  logic grant_active;
  logic grant_clk;

  assign grant_active = ~rst_n
                      | (|{grant, grant_clear, grant_fill, grant_flush})
                      | (|{grant_q, grant_clear_q, grant_fill_q, grant_flush_q, rmw_age_q});

  gtt_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_active),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      grant_q       <= '0;
      grant_clear_q <= 1'b0;
      grant_fill_q  <= 1'b0;
      grant_flush_q <= 1'b0;
      rmw_age_q     <= '0;
    end else begin
      grant_q       <= grant;
      grant_clear_q <= grant_clear;
      grant_fill_q  <= grant_fill;
      grant_flush_q <= grant_flush;
      rmw_age_q     <= {rmw_age_q[1:0], rmw_grant};
    end
  end

  // Client 0 is first after reset
  always_ff @(posedge grant_clk) begin
    if (!rst_n) begin
      after_last_q <= '0;
    end else if (|grant) begin
      after_last_q <= grant_below[NUM_CLIENTS-1:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_grant_onehot: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0({grant, grant_clear, grant_fill, grant_flush})
  );

  a_grant_wanted: assert property (
    @(posedge clk) disable iff (!rst_n)
    (grant & ~want) == '0
  );

  a_write_slot_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rmw_grant, 2) |-> !(|{grant, grant_clear, grant_fill, grant_flush})
  );

  a_one_rmw: assert property (
    @(posedge clk) disable iff (!rst_n)
    rmw_grant |-> !$past(rmw_grant, 1) && !$past(rmw_grant, 2) && !$past(rmw_grant, 3)
  );

endmodule
