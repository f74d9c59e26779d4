// =============================================================================
// fakeregfile_64x64_faulty.sv : 64x64 register file model with one stuck cell
// =============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // Fault placement
  import sram_fault_pkg::*;
  fault_t fault;

  initial fault = place($sformatf("%m"), 6'h2D, 23);

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read, with the stuck cell on the read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault.faulty && raddr_in == 6'(fault.address)) begin
        rdata_out[fault.bit_index] <= fault.value;
      end
    end
  end

endmodule
