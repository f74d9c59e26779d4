// =============================================================================
// fakeram7_64x28_faulty.sv : 64x28 SRAM model with one stuck cell
// =============================================================================

module fakeram7_64x28 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [27:0]  wd_in,
  output logic [27:0]  rd_out
);

  logic [27:0] mem [0:63];

  // Fault placement
  // The instance is picked by a part of its hierarchical name, such as
  // u_walker.u_dir.u_base_sram, so the same plusarg finds it in the RTL and in a
  // flat netlist with escaped names.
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
    fault_address  = 6'h2E;
    fault_bit      = 19;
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

  // Write replaces the word; read data changes only on a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (faulty && addr_in == fault_address) begin
          rd_out[fault_bit] <= fault_value;
        end
      end
    end
  end

endmodule
