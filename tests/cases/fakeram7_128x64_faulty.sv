// =============================================================================
// fakeram7_128x64_faulty.sv : 128x64 SRAM model with one stuck cell
// =============================================================================

module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:127];

  // Fault placement
  import sram_fault_pkg::*;
  fault_t fault;

  initial fault = place($sformatf("%m"), 7'h5A, 41);

  // Write replaces the word; read data changes only on a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault.faulty && addr_in == 7'(fault.address)) begin
          rd_out[fault.bit_index] <= fault.value;
        end
      end
    end
  end

endmodule
