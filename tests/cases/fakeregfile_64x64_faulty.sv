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
  // The instance is picked by a part of its hierarchical name, such as
  // u_missq.u_regfile, so the same plusarg finds it in the RTL and in a flat
  // netlist with escaped names.
  string       fault_instance;
  logic [5:0]  fault_address;
  int          fault_bit;
  logic        fault_value;
  bit          faulty;

  function automatic string plain(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    fault_instance = "";
    fault_address  = 6'h2D;
    fault_bit      = 23;
    fault_value    = 1'b0;
    void'($value$plusargs("fault_instance=%s", fault_instance));
    void'($value$plusargs("fault_address=%h", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%b", fault_value));
    faulty = contains(plain($sformatf("%m")), plain(fault_instance));
    if (faulty) begin
      $display("NOTE: bit %0d of word %02h stuck at %b in %m", fault_bit, fault_address, fault_value);
    end
  end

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
      if (faulty && raddr_in == fault_address) begin
        rdata_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
