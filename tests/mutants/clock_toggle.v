// =============================================================================
// clock_toggle.v : proof clock toggles at every solver step
// =============================================================================

module clock_toggle (
  input wire clk
);

  reg previous;

  always @($global_clock) begin
    previous <= clk;
  end

  always @* begin
    assume (clk != previous);
  end

endmodule
