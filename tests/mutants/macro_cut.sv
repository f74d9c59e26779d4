// =============================================================================
// macro_cut.sv : directory SRAM macros with read data shared by both copies
// =============================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= walker_miter.cache_read;
    end
  end

endmodule

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= walker_miter.base_read;
    end
  end

endmodule
