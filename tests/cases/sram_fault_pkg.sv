// =============================================================================
// sram_fault_pkg.sv : stuck-cell placement for faulty memory models
// =============================================================================

package sram_fault_pkg;

  typedef struct {
    bit   faulty;
    int   address;
    int   bit_index;
    logic value;
  } fault_t;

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

  // The instance is picked by a part of its hierarchical name, such as
  // g_bank[0].u_bank.g_half[1].u_pte_sram, so the same plusarg finds it in
  // the RTL and in a flat netlist with escaped names.
  function automatic fault_t place(input string where, input int address, input int bit_index);
    fault_t     fault;
    string      part;
    logic [7:0] shown;
    part            = "";
    fault.address   = address;
    fault.bit_index = bit_index;
    fault.value     = 1'b0;
    void'($value$plusargs("fault_instance=%s", part));
    void'($value$plusargs("fault_address=%h", fault.address));
    void'($value$plusargs("fault_bit=%d", fault.bit_index));
    void'($value$plusargs("fault_value=%b", fault.value));
    fault.faulty = contains(plain(where), plain(part));
    if (fault.faulty) begin
      shown = 8'(fault.address);
      $display("NOTE: bit %0d of word %02h stuck at %b in %s", fault.bit_index, shown, fault.value, where);
    end
    return fault;
  endfunction

endpackage
