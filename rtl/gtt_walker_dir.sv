// =============================================================================
// gtt_walker_dir.sv : directory bases and directory-entry cache
// =============================================================================

module gtt_walker_dir
  import gtt_pkg::*;
#(
  parameter int PDE_TAG_W = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 flush_start,

  // Register access
  input  logic                 dirbase_request,
  input  logic                 dirbase_write,
  input  logic [CTX_W-1:0]     dirbase_ctx,
  input  logic [PAGE_W-1:0]    dirbase_write_data,
  output logic                 dirbase_ack,
  output logic [PAGE_W-1:0]    dirbase_read_data,
  output logic                 dirbase_read_valid,

  // Walk lookup, results in the cycle after the grant
  input  logic                 lookup_request,
  input  logic                 lookup_cached,
  input  logic [CTX_W-1:0]     lookup_ctx,
  input  logic [PDE_SET_W-1:0] lookup_set,
  output logic                 lookup_grant,
  output logic                 base_valid,
  output logic [PAGE_W-1:0]    base_page,
  output logic                 entry_valid,
  output logic [CTX_W-1:0]     entry_ctx,
  output logic [PDE_TAG_W-1:0] entry_tag,
  output logic [PAGE_W-1:0]    entry_page,

  // Directory-entry cache write
  input  logic                 entry_write,
  input  logic [PDE_SET_W-1:0] entry_write_set,
  input  logic [CTX_W-1:0]     entry_write_ctx,
  input  logic [PDE_TAG_W-1:0] entry_write_tag,
  input  logic [PAGE_W-1:0]    entry_write_page,

  input  bist_t                bist,
  output logic                 bist_pde_fail,
  output logic                 bist_dirbase_fail
);

  localparam int WORD_W = 64;
  localparam int USED_W = CTX_W + PDE_TAG_W + PAGE_W;

  // ---------------------------------------------------------------------------
  // Directory base port, register access first
  // ---------------------------------------------------------------------------
  logic                register_go;
  logic                base_enable;
  logic                base_write;
  logic [CTX_W-1:0]    base_address;
  logic [CONTEXTS-1:0] base_valid_q;
  logic                base_valid_enable;
  logic [CONTEXTS-1:0] base_valid_set;
  logic [CONTEXTS-1:0] base_valid_next;

  assign register_go  = dirbase_request && !dirbase_ack;
  assign lookup_grant = lookup_request && !register_go && !entry_write;

  assign base_enable  = register_go || lookup_grant;
  assign base_write   = register_go && dirbase_write;
  assign base_address = register_go ? dirbase_ctx : lookup_ctx;

  gtt_sram #(
    .DEPTH (CONTEXTS),
    .WIDTH (PAGE_W)
  ) u_base_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (base_enable),
    .write      (base_write),
    .address    (base_address),
    .write_data (dirbase_write_data),
    .read_data  (base_page),
    .bist       (bist),
    .bist_fail  (bist_dirbase_fail)
  );

  assign dirbase_read_data = base_page;

  // Reset and clear are written into the data and the enable, because a reset
  // chosen ahead of the enable would keep synthesis from gating these flops.
  assign base_valid_enable = base_write || clear;
  assign base_valid_set    = base_write ? CONTEXTS'(1) << dirbase_ctx : '0;
  assign base_valid_next   = (base_valid_q | base_valid_set) & {CONTEXTS{!clear}};

  always_ff @(posedge clk) begin
    if (base_valid_enable || !rst_n) begin
      base_valid_q <= base_valid_next & {CONTEXTS{rst_n}};
    end
  end

  // Acknowledge in the cycle the read data leaves the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirbase_ack <= 1'b0;
    end else begin
      dirbase_ack <= register_go;
    end
  end

  // Both are read only with the acknowledge or the lookup that loaded them
  always_ff @(posedge clk) begin
    if (register_go) begin
      dirbase_read_valid <= base_valid_q[dirbase_ctx];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      base_valid <= base_valid_q[lookup_ctx];
    end
  end

  // ---------------------------------------------------------------------------
  // Directory-entry cache, direct mapped
  // ---------------------------------------------------------------------------
  logic                 cache_enable;
  logic [PDE_SET_W-1:0] cache_address;
  logic [WORD_W-1:0]    cache_write_data;
  logic [WORD_W-1:0]    cache_read_data;
  logic [PDE_SETS-1:0]  cache_valid_q;
  logic                 cache_drop;
  logic                 cache_valid_enable;
  logic [PDE_SETS-1:0]  cache_valid_set;
  logic [PDE_SETS-1:0]  cache_valid_next;

  assign cache_enable     = entry_write || (lookup_grant && lookup_cached);
  assign cache_address    = entry_write ? entry_write_set : lookup_set;
  assign cache_write_data = WORD_W'({entry_write_ctx, entry_write_tag, entry_write_page});

  gtt_sram #(
    .DEPTH (PDE_SETS),
    .WIDTH (WORD_W)
  ) u_cache_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (cache_enable),
    .write      (entry_write),
    .address    (cache_address),
    .write_data (cache_write_data),
    .read_data  (cache_read_data),
    .bist       (bist),
    .bist_fail  (bist_pde_fail)
  );

  assign {entry_ctx, entry_tag, entry_page} = cache_read_data[USED_W-1:0];

  // A flush drops every line, whatever its context
  assign cache_drop         = clear || flush_start;
  assign cache_valid_enable = entry_write || cache_drop;
  assign cache_valid_set    = entry_write ? PDE_SETS'(1) << entry_write_set : '0;
  assign cache_valid_next   = (cache_valid_q | cache_valid_set) & {PDE_SETS{!cache_drop}};

  always_ff @(posedge clk) begin
    if (cache_valid_enable || !rst_n) begin
      cache_valid_q <= cache_valid_next & {PDE_SETS{rst_n}};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      entry_valid <= lookup_cached && cache_valid_q[lookup_set];
    end
  end

endmodule
