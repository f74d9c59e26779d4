// =============================================================================
// gtt_pkg.sv : sizes, field layouts and unit interface types
// =============================================================================

package gtt_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_CLIENTS   = 16;
  localparam int CLIENT_W      = 4;
  localparam int NUM_BANKS     = 2;
  localparam int BANK_W        = 1;
  localparam int HALVES        = 2;
  localparam int HALF_W        = 1;
  localparam int UNITS         = NUM_BANKS * HALVES;
  localparam int UNIT_W        = BANK_W + HALF_W;
  localparam int WAYS          = 4;
  localparam int SETS          = 256;
  localparam int SET_W         = 8;
  localparam int VA_W          = 40;
  localparam int VPN_W         = 28;
  localparam int TAG_W         = 18;
  localparam int CTX_W         = 6;
  localparam int ID_W          = 6;
  localparam int PAGE_W        = 28;
  localparam int ATTR_W        = 4;
  localparam int FAULT_W       = 2;
  localparam int ENTRIES       = 8;
  localparam int ENTRY_W       = 3;
  localparam int WALK_SLOTS    = 4;
  localparam int SLOT_W        = 2;
  localparam int MISS_SLOTS    = NUM_CLIENTS * UNITS;
  localparam int MISS_SLOT_W   = 6;
  localparam int PDE_SETS      = 128;
  localparam int PDE_SET_W     = 7;
  localparam int CONTEXTS      = 64;
  localparam int SCAN_CHAINS   = 8;
  localparam int MACROS        = 11;

  // ---------------------------------------------------------------------------
  // Page number fields
  // ---------------------------------------------------------------------------
  // The storage unit VPN[1:0] is one half of one bank, with the bank in the
  // low bit. Set and tag lie above the unit bits.
  localparam int SET_LSB = UNIT_W;
  localparam int TAG_LSB = UNIT_W + SET_W;

  function automatic logic [BANK_W-1:0] vpn_bank(input logic [VPN_W-1:0] vpn);
    vpn_bank = vpn[BANK_W-1:0];
  endfunction

  function automatic logic [HALF_W-1:0] vpn_half(input logic [VPN_W-1:0] vpn);
    vpn_half = vpn[BANK_W +: HALF_W];
  endfunction

  function automatic logic [UNIT_W-1:0] vpn_unit(input logic [VPN_W-1:0] vpn);
    vpn_unit = vpn[UNIT_W-1:0];
  endfunction

  function automatic logic [SET_W-1:0] vpn_set(input logic [VPN_W-1:0] vpn);
    vpn_set = vpn[SET_LSB +: SET_W];
  endfunction

  function automatic logic [TAG_W-1:0] vpn_tag(input logic [VPN_W-1:0] vpn);
    vpn_tag = vpn[TAG_LSB +: TAG_W];
  endfunction

  // ---------------------------------------------------------------------------
  // Fault codes
  // ---------------------------------------------------------------------------
  localparam logic [FAULT_W-1:0] FAULT_NONE        = 2'd0;
  localparam logic [FAULT_W-1:0] FAULT_FENCE       = 2'd1;
  localparam logic [FAULT_W-1:0] FAULT_NOT_PRESENT = 2'd2;
  localparam logic [FAULT_W-1:0] FAULT_BUS         = 2'd3;

  // ---------------------------------------------------------------------------
  // Lookup request, slice to bank
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    logic [ID_W-1:0]  id;
  } lookup_t;

  typedef struct packed {
    logic                valid;
    logic [CLIENT_W-1:0] client;
    logic [ENTRY_W-1:0]  entry;
    lookup_t             lookup;
  } bank_req_t;

  // ---------------------------------------------------------------------------
  // Lookup result, bank to slices
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RESULT_HIT   = 2'd0;
  localparam logic [1:0] RESULT_MISS  = 2'd1;
  localparam logic [1:0] RESULT_RETRY = 2'd2;

  typedef struct packed {
    logic                valid;
    logic [1:0]          kind;
    logic [CLIENT_W-1:0] client;
    logic [ENTRY_W-1:0]  entry;
    logic [PAGE_W-1:0]   page;
    logic [ATTR_W-1:0]   attr;
  } bank_result_t;

  // ---------------------------------------------------------------------------
  // Miss record, bank to miss queue and miss queue to walker
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [VPN_W-1:0] vpn;
    logic [CTX_W-1:0] ctx;
    logic [ID_W-1:0]  id;
  } miss_t;

  // ---------------------------------------------------------------------------
  // Miss response, walker to slice
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [PAGE_W-1:0]  page;
    logic [ATTR_W-1:0]  attr;
    logic [FAULT_W-1:0] fault;
    logic [ID_W-1:0]    id;
  } response_t;

  // ---------------------------------------------------------------------------
  // Fill, walker to bank
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [VPN_W-1:0]  vpn;
    logic [CTX_W-1:0]  ctx;
    logic [PAGE_W-1:0] page;
    logic [ATTR_W-1:0] attr;
  } fill_t;

  // ---------------------------------------------------------------------------
  // Fence, register file to slice
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic              enable;
    logic              y_tile;
    logic [3:0]        pitch_log2;
    logic [VPN_W-1:0]  base;
    logic [VPN_W-1:0]  limit;
  } fence_t;

  // ---------------------------------------------------------------------------
  // Tag and PTE way layouts, 32 bits a way
  // ---------------------------------------------------------------------------
  localparam int TAG_VALID_BIT = 24;

  function automatic logic [31:0] tag_word(input logic [CTX_W-1:0] ctx, input logic [TAG_W-1:0] tag);
    tag_word = {7'd0, 1'b1, ctx, tag};
  endfunction

  function automatic logic [31:0] pte_word(input logic [PAGE_W-1:0] page, input logic [ATTR_W-1:0] attr);
    pte_word = {page, attr};
  endfunction

  // ---------------------------------------------------------------------------
  // Memory BIST broadcast, controller to every SRAM wrapper
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       active;
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic       data;
    logic       compare;
    logic       clear;
  } bist_t;

endpackage
