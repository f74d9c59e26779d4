// =============================================================================
// fakeram_256x128_faulty.sv : 256x128 SRAM model with one stuck cell
// =============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  // Fault placement
  import sram_fault_pkg::*;
  fault_t fault;

  initial fault = place($sformatf("%m"), 8'h5A, 77);

  // Write replaces the word; read data changes only on a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault.faulty && addr_in == 8'(fault.address)) begin
          rd_out[fault.bit_index] <= fault.value;
        end
      end
    end
  end

endmodule
