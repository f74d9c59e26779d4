// =============================================================================
// gtt_sram.sv : single-port SRAM macro with BIST mux and clock gate
// =============================================================================

module gtt_sram
  import gtt_pkg::*;
#(
  parameter int DEPTH  = 256,
  parameter int WIDTH  = 128,
  parameter int ADDR_W = (DEPTH == 256) ? 8 : (DEPTH == 128) ? 7 : 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              write,
  input  logic [ADDR_W-1:0] address,
  input  logic [WIDTH-1:0]  write_data,
  output logic [WIDTH-1:0]  read_data,
  input  bist_t             bist,
  output logic              bist_fail
);

  logic              macro_enable;
  logic              macro_write;
  logic [ADDR_W-1:0] macro_address;
  logic [WIDTH-1:0]  macro_write_data;
  logic              macro_clk;
  logic              bist_in_range;
  logic              bist_compare_q;
  logic              bist_expect_q;

  // BIST mux
  assign bist_in_range    = (bist.address >> ADDR_W) == 8'd0;
  assign macro_enable     = bist.active ? (bist.enable & bist_in_range) : enable;
  assign macro_write      = bist.active ? bist.write : write;
  assign macro_address    = bist.active ? bist.address[ADDR_W-1:0] : address;
  assign macro_write_data = bist.active ? {WIDTH{bist.data}} : write_data;

  gtt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  generate
    if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
      );
    end else if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
      fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
      );
    end else begin : g_64x28
      fakeram7_64x28 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_enable),
        .we_in   (macro_write),
        .addr_in (macro_address),
        .wd_in   (macro_write_data),
        .rd_out  (read_data)
      );
    end
  endgenerate

  // BIST compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare_q <= 1'b0;
      bist_expect_q  <= 1'b0;
      bist_fail      <= 1'b0;
    end else begin
      bist_compare_q <= bist.active & bist.compare & bist.enable & bist_in_range & ~bist.write;
      bist_expect_q  <= bist.data;
      if (bist.clear) begin
        bist_fail <= 1'b0;
      end else if (bist_compare_q && read_data != {WIDTH{bist_expect_q}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
