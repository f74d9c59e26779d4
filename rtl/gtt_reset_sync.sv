// =============================================================================
// gtt_reset_sync.sv : reset synchronizer, asserts at once, releases on clock
// =============================================================================

module gtt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2_n;

  // The kit's scan flops have no asynchronous reset, so the two stages are
  // plain set/reset flops left off the scan chains. Stage 1 is cleared and
  // stage 2 set by the raw reset, which gives a low output at once without an
  // inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_n)
  );

  logic functional;

  // Tester owns the reset in test mode. The bypass is built from cells so
  // that case analysis on test_mode cuts the raw reset from the core, which a
  // synthesized hazard-free mux would not allow.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (stage2_n),
    .A2 (functional),
    .B1 (rst_n),
    .B2 (test_mode),
    .Y  (rst_n_sync)
  );

endmodule
