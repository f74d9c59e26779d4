// =============================================================================
// gtt_ref_model.sv : reference model of translation, fences and walks
// =============================================================================

package gtt_ref_model;

  import gtt_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and ring packet
  // ---------------------------------------------------------------------------
  localparam logic [23:0] REG_FENCE_BASE  = 24'h000000;
  localparam logic [23:0] REG_FENCE_LIMIT = 24'h000004;
  localparam logic [23:0] REG_FENCE_CTRL  = 24'h000008;
  localparam logic [23:0] REG_DIR_BASE    = 24'h001000;
  localparam logic [23:0] REG_FLUSH       = 24'h002000;
  localparam logic [23:0] REG_BIST_CTRL   = 24'h002004;
  localparam logic [23:0] REG_BIST_STATUS = 24'h002008;
  localparam logic [23:0] REG_WALK_ATTR   = 24'h00200C;
  localparam logic [23:0] REG_STATUS      = 24'h002010;
  localparam logic [23:0] REG_ID          = 24'h002014;
  localparam logic [23:0] REG_PERF_CTRL   = 24'h002018;
  localparam logic [23:0] REG_PERF_CYCLES = 24'h00201C;
  localparam logic [23:0] REG_PERF_GRANTS = 24'h002020;

  localparam logic [31:0] ID_VALUE        = 32'h47545401;

  localparam logic [3:0]  OP_WRITE        = 4'd1;
  localparam logic [3:0]  OP_READ         = 4'd2;
  localparam logic [3:0]  OP_READ_RESPONSE = 4'd3;
  localparam logic [3:0]  OP_WRITE_ACK    = 4'd4;

  localparam logic [3:0]  MASTER_NODE     = 4'd0;
  localparam logic [3:0]  GTT_NODE        = 4'd1;

  function automatic logic [23:0] fence_register(input int client, input logic [23:0] offset);
    return offset + 24'(16 * client);
  endfunction

  function automatic logic [23:0] dir_base_register(input int ctx);
    return REG_DIR_BASE + 24'(4 * ctx);
  endfunction

  function automatic logic [31:0] fence_ctrl_word(input fence_t fence);
    return {26'd0, fence.pitch_log2, fence.y_tile, fence.enable};
  endfunction

  // ---------------------------------------------------------------------------
  // Translation result
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [PAGE_W-1:0]  page;
    logic [ATTR_W-1:0]  attr;
    logic [FAULT_W-1:0] fault;
  } translation_t;

  function automatic translation_t fault_result(input logic [FAULT_W-1:0] fault);
    translation_t result;
    result       = '0;
    result.fault = fault;
    return result;
  endfunction

  function automatic string image(input translation_t t);
    return $sformatf("page %07h attr %1h fault %0d", t.page, t.attr, t.fault);
  endfunction

  // ---------------------------------------------------------------------------
  // Address fields
  // ---------------------------------------------------------------------------
  function automatic logic [VPN_W-1:0] vpn_of(input logic [VA_W-1:0] va);
    return va[39:12];
  endfunction

  // Bank, half, storage unit, set and tag as the package lays them out
  function automatic int bank_of(input logic [VPN_W-1:0] vpn);
    return int'(vpn_bank(vpn));
  endfunction

  function automatic int half_of(input logic [VPN_W-1:0] vpn);
    return int'(vpn_half(vpn));
  endfunction

  function automatic int unit_of(input logic [VPN_W-1:0] vpn);
    return int'(vpn_unit(vpn));
  endfunction

  function automatic int set_of(input logic [VPN_W-1:0] vpn);
    return int'(vpn_set(vpn));
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [VPN_W-1:0] vpn);
    return vpn_tag(vpn);
  endfunction

  // Page number moved into a storage unit, and into a set when one is given.
  // The unit lies below SET_LSB and the set below TAG_LSB, so the other
  // fields keep their values.
  function automatic logic [VPN_W-1:0] in_unit(input logic [VPN_W-1:0] vpn, input int unit, input int set = -1);
    logic [VPN_W-1:0] placed;
    placed = vpn;
    placed[SET_LSB-1:0] = SET_LSB'(unit);
    if (set >= 0) begin
      placed[SET_LSB +: SET_W] = SET_W'(set);
    end
    return placed;
  endfunction

  // ---------------------------------------------------------------------------
  // Fence check and detiling
  // ---------------------------------------------------------------------------
  function automatic bit pitch_legal(input logic [3:0] pitch_log2);
    return pitch_log2 >= 4'd9;
  endfunction

  function automatic bit fence_pass(input fence_t fence, input logic [VA_W-1:0] va);
    logic [VPN_W-1:0] vpn;
    vpn = vpn_of(va);
    if (!fence.enable || !pitch_legal(fence.pitch_log2)) begin
      return 1'b0;
    end
    return vpn >= fence.base && vpn <= fence.limit;
  endfunction

  // X tile, 512 bytes by 8 rows: rotate VA[p+2:9] right by three bits
  function automatic logic [VA_W-1:0] detile_x(input logic [VA_W-1:0] va, input int p);
    logic [VA_W-1:0] linear;
    linear = va;
    for (int i = 0; i < 3; i++) begin
      linear[p + i] = va[9 + i];
    end
    for (int i = 9; i < p; i++) begin
      linear[i] = va[i + 3];
    end
    return linear;
  endfunction

  // Y tile, 128 bytes by 32 rows in 16-byte columns
  function automatic logic [VA_W-1:0] detile_y(input logic [VA_W-1:0] va, input int p);
    logic [VA_W-1:0] linear;
    linear = va;
    for (int i = 0; i < 3; i++) begin
      linear[4 + i] = va[9 + i];
    end
    for (int i = 0; i < 5; i++) begin
      linear[p + i] = va[4 + i];
    end
    for (int i = 7; i < p; i++) begin
      linear[i] = va[i + 5];
    end
    return linear;
  endfunction

  // Inverse of detile_x, used to place a request on a chosen linear address
  function automatic logic [VA_W-1:0] tile_x(input logic [VA_W-1:0] linear, input int p);
    logic [VA_W-1:0] va;
    va = linear;
    for (int i = 0; i < 3; i++) begin
      va[9 + i] = linear[p + i];
    end
    for (int i = 9; i < p; i++) begin
      va[i + 3] = linear[i];
    end
    return va;
  endfunction

  function automatic logic [VA_W-1:0] tile_y(input logic [VA_W-1:0] linear, input int p);
    logic [VA_W-1:0] va;
    va = linear;
    for (int i = 0; i < 3; i++) begin
      va[9 + i] = linear[4 + i];
    end
    for (int i = 0; i < 5; i++) begin
      va[4 + i] = linear[p + i];
    end
    for (int i = 7; i < p; i++) begin
      va[i + 5] = linear[i];
    end
    return va;
  endfunction

  // Linear address looked up for a request that passed its fence
  function automatic logic [VA_W-1:0] linear_address(input fence_t fence, input logic [VA_W-1:0] va,
                                                     input logic tiled);
    if (!tiled) begin
      return va;
    end
    if (fence.y_tile) begin
      return detile_y(va, int'(fence.pitch_log2));
    end
    return detile_x(va, int'(fence.pitch_log2));
  endfunction

  // ---------------------------------------------------------------------------
  // Page tables in a sparse memory of 8-byte words
  // ---------------------------------------------------------------------------
  logic [63:0]       memory        [logic [39:0]];
  bit                bus_error     [logic [39:0]];
  int                bus_delay     [logic [39:0]];
  longint            bus_due       [logic [39:0]];
  logic [PAGE_W-1:0] dir_base      [CONTEXTS];
  bit                dir_base_valid[CONTEXTS];
  logic [PAGE_W-1:0] next_table_page = 28'h0200000;

  // Copy of the tables taken before a change, for requests in flight across it
  logic [63:0]       memory_before  [logic [39:0]];
  logic [PAGE_W-1:0] dir_base_before[CONTEXTS];
  bit                dir_base_valid_before[CONTEXTS];

  function automatic logic [63:0] read_word(input logic [39:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return 64'd0;
  endfunction

  function automatic logic [39:0] directory_address(input logic [PAGE_W-1:0] base,
                                                    input logic [VPN_W-1:0] vpn);
    return {base, 12'h000} + {18'd0, vpn[27:9], 3'b000};
  endfunction

  function automatic logic [39:0] page_entry_address(input logic [PAGE_W-1:0] table_page,
                                                     input logic [VPN_W-1:0] vpn);
    return {table_page, 12'h000} + {28'd0, vpn[8:0], 3'b000};
  endfunction

  function automatic logic [63:0] directory_word(input logic [PAGE_W-1:0] table_page, input bit present);
    return {24'd0, table_page, 11'd0, present};
  endfunction

  function automatic logic [63:0] page_word(input logic [PAGE_W-1:0] page, input logic [ATTR_W-1:0] attr,
                                            input bit present);
    return {24'd0, page, 7'd0, attr, present};
  endfunction

  // Directory base as the walker sees it, optionally from the copy
  function automatic void context_base(input int ctx, input bit old_tables, output bit valid,
                                       output logic [PAGE_W-1:0] base);
    valid = old_tables ? dir_base_valid_before[ctx] : dir_base_valid[ctx];
    base  = old_tables ? dir_base_before[ctx] : dir_base[ctx];
  endfunction

  function automatic logic [63:0] table_word(input logic [39:0] address, input bit old_tables);
    if (old_tables) begin
      return memory_before.exists(address) ? memory_before[address] : 64'd0;
    end
    return read_word(address);
  endfunction

  // Two-level walk: directory entry, then page entry
  function automatic translation_t walk(input int ctx, input logic [VPN_W-1:0] vpn, input bit old_tables = 1'b0);
    translation_t      result;
    bit                valid;
    logic [PAGE_W-1:0] base;
    logic [39:0]       address;
    logic [63:0]       word;

    context_base(ctx, old_tables, valid, base);
    if (!valid) begin
      return fault_result(FAULT_NOT_PRESENT);
    end

    address = directory_address(base, vpn);
    if (bus_error.exists(address)) begin
      return fault_result(FAULT_BUS);
    end
    word = table_word(address, old_tables);
    if (!word[0]) begin
      return fault_result(FAULT_NOT_PRESENT);
    end

    address = page_entry_address(word[39:12], vpn);
    if (bus_error.exists(address)) begin
      return fault_result(FAULT_BUS);
    end
    word = table_word(address, old_tables);
    if (!word[0]) begin
      return fault_result(FAULT_NOT_PRESENT);
    end

    result       = '0;
    result.page  = word[39:12];
    result.attr  = word[4:1];
    result.fault = FAULT_NONE;
    return result;
  endfunction

  // Full translation of one client request
  function automatic translation_t translate(input fence_t fence, input logic [VA_W-1:0] va,
                                             input int ctx, input logic tiled, input bit old_tables = 1'b0);
    if (tiled && !fence_pass(fence, va)) begin
      return fault_result(FAULT_FENCE);
    end
    return walk(ctx, vpn_of(linear_address(fence, va, tiled)), old_tables);
  endfunction

  // ---------------------------------------------------------------------------
  // Table construction
  // ---------------------------------------------------------------------------
  function automatic logic [PAGE_W-1:0] default_dir_base(input int ctx);
    return 28'h0100000 + 28'(ctx * 1024);
  endfunction

  function automatic void set_dir_base(input int ctx, input logic [PAGE_W-1:0] base);
    dir_base[ctx]       = base;
    dir_base_valid[ctx] = 1'b1;
  endfunction

  function automatic void clear_dir_bases();
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      dir_base_valid[ctx] = 1'b0;
    end
  endfunction

  function automatic logic [PAGE_W-1:0] allocate_table_page();
    logic [PAGE_W-1:0] page;
    page            = next_table_page;
    next_table_page = next_table_page + 28'd1;
    return page;
  endfunction

  // Table page of a context's directory entry, made present if missing
  function automatic logic [PAGE_W-1:0] table_page_of(input int ctx, input logic [VPN_W-1:0] vpn);
    logic [39:0] address;
    logic [63:0] word;
    address = directory_address(dir_base[ctx], vpn);
    word    = read_word(address);
    if (!word[0]) begin
      word            = directory_word(allocate_table_page(), 1'b1);
      memory[address] = word;
    end
    return word[39:12];
  endfunction

  function automatic logic [PAGE_W-1:0] physical_page(input int ctx, input logic [VPN_W-1:0] vpn,
                                                      input int generation);
    logic [31:0] hash;
    hash = 32'(vpn) * 32'h9E3779B1 ^ 32'(ctx) * 32'h85EBCA77 ^ 32'(generation) * 32'hC2B2AE3D;
    return {1'b1, hash[26:0]};
  endfunction

  function automatic void map_page(input int ctx, input logic [VPN_W-1:0] vpn, input int generation = 0);
    logic [PAGE_W-1:0] table_page;
    logic [PAGE_W-1:0] page;
    table_page = table_page_of(ctx, vpn);
    page       = physical_page(ctx, vpn, generation);
    memory[page_entry_address(table_page, vpn)] = page_word(page, page[3:0] ^ page[7:4], 1'b1);
  endfunction

  function automatic bit page_mapped(input int ctx, input logic [VPN_W-1:0] vpn);
    logic [63:0] word;
    if (!dir_base_valid[ctx]) begin
      return 1'b0;
    end
    word = read_word(directory_address(dir_base[ctx], vpn));
    if (!word[0]) begin
      return 1'b0;
    end
    word = read_word(page_entry_address(word[39:12], vpn));
    return word[0];
  endfunction

  function automatic void unmap_page(input int ctx, input logic [VPN_W-1:0] vpn);
    logic [63:0] word;
    word = read_word(directory_address(dir_base[ctx], vpn));
    if (word[0]) begin
      memory[page_entry_address(word[39:12], vpn)] = 64'd0;
    end
  endfunction

  // Point a directory entry at a new, empty table page
  function automatic void replace_directory_entry(input int ctx, input logic [VPN_W-1:0] vpn,
                                                  input bit present);
    logic [39:0] address;
    address = directory_address(dir_base[ctx], vpn);
    memory[address] = directory_word(allocate_table_page(), present);
  endfunction

  function automatic void take_copy();
    memory_before         = memory;
    dir_base_before       = dir_base;
    dir_base_valid_before = dir_base_valid;
  endfunction

endpackage
