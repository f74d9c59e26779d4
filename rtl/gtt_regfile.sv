// =============================================================================
// gtt_regfile.sv : 64x64 1R1W register file macro with BIST mux
// =============================================================================

module gtt_regfile
  import gtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  bist_t       bist,
  output logic        bist_fail
);

  logic        macro_read;
  logic        macro_write;
  logic [5:0]  macro_read_address;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        read_clk;
  logic        write_clk;
  logic        bist_in_range;
  logic        bist_compare_q;
  logic        bist_expect_q;

  // BIST mux
  assign bist_in_range       = bist.address[7:6] == 2'd0;
  assign macro_read          = bist.active ? (bist.enable & bist_in_range & ~bist.write) : read;
  assign macro_write         = bist.active ? (bist.enable & bist_in_range & bist.write) : write;
  assign macro_read_address  = bist.active ? bist.address[5:0] : read_address;
  assign macro_write_address = bist.active ? bist.address[5:0] : write_address;
  assign macro_write_data    = bist.active ? {64{bist.data}} : write_data;

  gtt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  gtt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // BIST compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare_q <= 1'b0;
      bist_expect_q  <= 1'b0;
      bist_fail      <= 1'b0;
    end else begin
      bist_compare_q <= bist.active & bist.compare & macro_read;
      bist_expect_q  <= bist.data;
      if (bist.clear) begin
        bist_fail <= 1'b0;
      end else if (bist_compare_q && read_data != {64{bist_expect_q}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
