// =============================================================================
// gtt_regs_faulty.sv : registers that show init done during the clear
// =============================================================================

module gtt_regs
  import gtt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,

  // Crossing from the ring domain
  input  logic                     cross_request,
  input  logic                     cross_write,
  input  logic [23:0]              cross_address,
  input  logic [31:0]              cross_write_data,
  output logic                     cross_ack,
  output logic [31:0]              cross_read_data,

  // Fences
  output fence_t [NUM_CLIENTS-1:0] fence,

  // Directory bases in the walker
  output logic                     dirbase_request,
  output logic                     dirbase_write,
  output logic [CTX_W-1:0]         dirbase_ctx,
  output logic [PAGE_W-1:0]        dirbase_write_data,
  input  logic                     dirbase_ack,
  input  logic [PAGE_W-1:0]        dirbase_read_data,
  input  logic                     dirbase_read_valid,

  // Flush
  output logic                     flush_start,
  output logic [CTX_W-1:0]         flush_ctx,
  input  logic                     flush_busy,

  // BIST
  output logic                     bist_start,
  input  logic                     bist_busy,
  input  logic                     bist_done,
  input  logic [MACROS-1:0]        bist_result,

  // Walker AXI attributes
  output logic [3:0]               walk_cache,
  output logic [2:0]               walk_prot,
  output logic [3:0]               walk_qos,

  // Status
  input  logic                     init_done,
  input  logic                     walker_idle,

  // Performance counters
  input  logic [NUM_BANKS-1:0]     bank_granted
);

  localparam logic [23:0] ADDRESS_FLUSH       = 24'h002000;
  localparam logic [23:0] ADDRESS_BIST_CTRL   = 24'h002004;
  localparam logic [23:0] ADDRESS_BIST_STATUS = 24'h002008;
  localparam logic [23:0] ADDRESS_WALK_ATTR   = 24'h00200C;
  localparam logic [23:0] ADDRESS_STATUS      = 24'h002010;
  localparam logic [23:0] ADDRESS_ID          = 24'h002014;
  localparam logic [23:0] ADDRESS_PERF_CTRL   = 24'h002018;
  localparam logic [23:0] ADDRESS_PERF_CYCLES = 24'h00201C;
  localparam logic [23:0] ADDRESS_PERF_GRANTS = 24'h002020;
  localparam logic [31:0] ID_VALUE            = 32'h47545401;

  localparam int GRANT_COUNT_W = $clog2(NUM_BANKS + 1);

  localparam logic [1:0] FIELD_BASE  = 2'd0;
  localparam logic [1:0] FIELD_LIMIT = 2'd1;
  localparam logic [1:0] FIELD_CTRL  = 2'd2;

  typedef enum logic [2:0] {
    CROSS_IDLE,
    CROSS_DECODE,
    CROSS_DIRBASE,
    CROSS_RAISE,
    CROSS_HOLD
  } cross_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                             crossing_rst_n;
  logic                             request_sync;
  cross_state_t                     cross_state;
  logic                             clearing;

  logic                             held_write;
  logic [23:0]                      held_address;
  logic [31:0]                      held_data;
  logic                             hold_payload;
  logic                             load_read_data;

  logic                             fence_hit;
  logic [CLIENT_W-1:0]              fence_client;
  logic [1:0]                       fence_field;
  logic                             dirbase_hit;
  logic                             flush_hit;
  logic                             bist_ctrl_hit;
  logic                             walk_attr_hit;
  logic                             perf_ctrl_hit;
  logic                             perf_running;
  logic                             perf_start;
  logic [31:0]                      perf_cycles;
  logic [31:0]                      perf_grants;
  logic [GRANT_COUNT_W-1:0]         perf_grant_count;
  logic                             flush_blocked;
  logic                             dirbase_blocked;
  logic                             access;
  logic                             write_access;
  logic [31:0]                      read_value;

  logic [NUM_CLIENTS-1:0][VPN_W-1:0] fence_base_shadow;
  logic [NUM_CLIENTS-1:0][VPN_W-1:0] fence_limit_shadow;

  // ---------------------------------------------------------------------------
  // Register clear
  // ---------------------------------------------------------------------------

  // Registers with a reset value of 0 clear from a registered copy of the
  // reset, so the clear lands one cycle late at both ends of the reset. No
  // access can reach the registers within three cycles of the release.
  always_ff @(posedge clk) begin
    clearing <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------
  // All registers but the clear copy and the request synchronizer run behind
  // this gate. An access opens it from the synchronized request, and the
  // crossing state holds it open until the request falls.
  logic unit_active;
  logic unit_clk;

  assign unit_active = ~rst_n | clearing | request_sync | (cross_state != CROSS_IDLE)
                     | dirbase_request | perf_running;

  gtt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Held crossing payload
  // ---------------------------------------------------------------------------

  // The payload is taken into the core domain once the synchronized request
  // is seen, so every enable below is decoded from core flops. Enables decoded
  // straight from the ring flops would lie on the crossing exception and get
  // no clock gate.
  assign hold_payload = (cross_state == CROSS_IDLE) & request_sync;

  always_ff @(posedge unit_clk) begin
    if (hold_payload) begin
      held_write   <= cross_write;
      held_address <= cross_address;
      held_data    <= cross_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign fence_client  = held_address[7:4];
  assign fence_field   = held_address[3:2];
  assign fence_hit     = held_address[23:8] == 16'h0000 && fence_field != 2'd3 && held_address[1:0] == 2'd0;
  assign dirbase_hit   = held_address[23:8] == 16'h0010 && held_address[1:0] == 2'd0;
  assign flush_hit     = held_address == ADDRESS_FLUSH;
  assign bist_ctrl_hit = held_address == ADDRESS_BIST_CTRL;
  assign walk_attr_hit = held_address == ADDRESS_WALK_ATTR;
  assign perf_ctrl_hit = held_address == ADDRESS_PERF_CTRL;

  // ---------------------------------------------------------------------------
  // Crossing, core side
  // ---------------------------------------------------------------------------
  assign crossing_rst_n = rst_n & ring_rst_n;

  gtt_sync u_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (cross_request),
    .q     (request_sync)
  );

  // A flush write waits for the running flush to end. Flush writes and
  // directory base accesses also wait out a BIST run, because the March
  // test owns the tag and directory base macros meanwhile.
  assign flush_blocked   = flush_hit & held_write & (flush_busy | flush_start | bist_busy);
  assign dirbase_blocked = dirbase_hit & bist_busy;

  assign access       = (cross_state == CROSS_DECODE) & request_sync & ~dirbase_request & ~flush_blocked & ~dirbase_blocked;
  assign write_access = access & held_write;

  always_ff @(posedge unit_clk) begin
    if (!crossing_rst_n) begin
      cross_state <= CROSS_IDLE;
      cross_ack   <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (hold_payload) begin
            cross_state <= CROSS_DECODE;
          end
        end
        CROSS_DECODE: begin
          if (!request_sync) begin
            cross_state <= CROSS_IDLE;
          end else if (access) begin
            cross_state <= dirbase_hit ? CROSS_DIRBASE : CROSS_RAISE;
          end
        end
        CROSS_DIRBASE: begin
          if (dirbase_ack) begin
            cross_state <= CROSS_RAISE;
          end
        end
        CROSS_RAISE: begin
          cross_ack   <= 1'b1;
          cross_state <= CROSS_HOLD;
        end
        default: begin
          if (!request_sync) begin
            cross_ack   <= 1'b0;
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // Read data settles one cycle ahead of the acknowledge
  assign load_read_data = (access & ~held_write & ~dirbase_hit) | (cross_state == CROSS_DIRBASE & dirbase_ack & ~dirbase_write);

  always_ff @(posedge unit_clk) begin
    if (load_read_data) begin
      cross_read_data <= (cross_state == CROSS_DIRBASE) ? {dirbase_read_valid, 3'd0, dirbase_read_data} : read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    if (fence_hit) begin
      case (fence_field)
        FIELD_BASE:  read_value[VPN_W-1:0] = fence_base_shadow[fence_client];
        FIELD_LIMIT: read_value[VPN_W-1:0] = fence_limit_shadow[fence_client];
        default:     read_value[5:0]       = {fence[fence_client].pitch_log2, fence[fence_client].y_tile, fence[fence_client].enable};
      endcase
    end else begin
      case (held_address)
        ADDRESS_FLUSH:       read_value = {flush_busy | flush_start, 25'd0, flush_ctx};
        ADDRESS_BIST_CTRL:   read_value = {30'd0, bist_done, bist_busy};
        ADDRESS_BIST_STATUS: read_value = {21'd0, bist_result};
        ADDRESS_WALK_ATTR:   read_value = {21'd0, walk_qos, walk_prot, walk_cache};
        ADDRESS_STATUS:      read_value = {28'd0, walker_idle, bist_busy, flush_busy, ~bist_busy};
        ADDRESS_ID:          read_value = ID_VALUE;
        ADDRESS_PERF_CTRL:   read_value = {31'd0, perf_running};
        ADDRESS_PERF_CYCLES: read_value = perf_cycles;
        ADDRESS_PERF_GRANTS: read_value = perf_grants;
        default:             read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Fences
  // ---------------------------------------------------------------------------

  // Base and limit take effect together with the control word
  for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_fence
    logic   write_base;
    logic   write_limit;
    logic   write_ctrl;
    fence_t fence_next;

    assign write_base  = write_access & fence_hit & (fence_client == c[CLIENT_W-1:0]) & (fence_field == FIELD_BASE);
    assign write_limit = write_access & fence_hit & (fence_client == c[CLIENT_W-1:0]) & (fence_field == FIELD_LIMIT);
    assign write_ctrl  = write_access & fence_hit & (fence_client == c[CLIENT_W-1:0]) & (fence_field == FIELD_CTRL);

    // Synthesis does not gate a register whose reset is written into its
    // enable, so each fence register gets a gate of its own that the write or
    // the reset opens.
    logic             base_clk;
    logic             limit_clk;
    logic             ctrl_clk;
    logic [VPN_W-1:0] base_q;
    logic [VPN_W-1:0] limit_q;
    fence_t           fence_q;

    gtt_clock_gate u_base_gate (
      .clk         (unit_clk),
      .enable      (write_base | clearing),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    gtt_clock_gate u_limit_gate (
      .clk         (unit_clk),
      .enable      (write_limit | clearing),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    gtt_clock_gate u_ctrl_gate (
      .clk         (unit_clk),
      .enable      (write_ctrl | clearing),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= held_data[VPN_W-1:0] & {VPN_W{~clearing}};
    end

    always_ff @(posedge limit_clk) begin
      limit_q <= held_data[VPN_W-1:0] & {VPN_W{~clearing}};
    end

    assign fence_base_shadow[c]  = base_q;
    assign fence_limit_shadow[c] = limit_q;

    always_comb begin
      fence_next.enable     = held_data[0];
      fence_next.y_tile     = held_data[1];
      fence_next.pitch_log2 = held_data[5:2];
      fence_next.base       = fence_base_shadow[c];
      fence_next.limit      = fence_limit_shadow[c];
    end

    always_ff @(posedge ctrl_clk) begin
      fence_q <= fence_next & {$bits(fence_t){~clearing}};
    end

    assign fence[c] = fence_q;
  end

  // ---------------------------------------------------------------------------
  // Directory base handshake
  // ---------------------------------------------------------------------------

  // Reset by the core reset only, so an access handed to the walker
  // completes there even when a ring reset clears the crossing.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      dirbase_request <= 1'b0;
    end else if (access && dirbase_hit) begin
      dirbase_request <= 1'b1;
    end else if (dirbase_ack) begin
      dirbase_request <= 1'b0;
    end
  end

  // Payload only, read by the walker under dirbase_request
  always_ff @(posedge unit_clk) begin
    if (access && dirbase_hit) begin
      dirbase_write      <= held_write;
      dirbase_ctx        <= held_address[7:2];
      dirbase_write_data <= held_data[PAGE_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Flush, BIST start and walker attributes
  // ---------------------------------------------------------------------------
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      flush_start <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      flush_start <= write_access & flush_hit;
      bist_start  <= write_access & bist_ctrl_hit & held_data[0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if ((write_access && flush_hit) || clearing) begin
      flush_ctx <= held_data[CTX_W-1:0] & {CTX_W{~clearing}};
    end
  end

  always_ff @(posedge unit_clk) begin
    if ((write_access && walk_attr_hit) || clearing) begin
      {walk_qos, walk_prot, walk_cache} <= held_data[10:0] & {11{~clearing}};
    end
  end

  // ---------------------------------------------------------------------------
  // Performance counters
  // ---------------------------------------------------------------------------
  // A write of 1 to PERF_CTRL clears both counters and starts them, a write of
  // 0 stops them. PERF_GRANTS adds the banks that granted in each cycle.
  assign perf_start = write_access & perf_ctrl_hit & held_data[0];

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      perf_running <= 1'b0;
    end else if (write_access && perf_ctrl_hit) begin
      perf_running <= held_data[0];
    end
  end

  always_comb begin
    perf_grant_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      perf_grant_count = perf_grant_count + GRANT_COUNT_W'(bank_granted[b]);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (perf_start) begin
      perf_cycles <= '0;
      perf_grants <= '0;
    end else if (perf_running) begin
      perf_cycles <= perf_cycles + 32'd1;
      perf_grants <= perf_grants + 32'(perf_grant_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  read_data_stable : assert property (
    @(posedge clk) disable iff (!crossing_rst_n)
    cross_ack |-> $stable(cross_read_data)
  );

  dirbase_request_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    dirbase_request && !dirbase_ack |=> dirbase_request
  );

endmodule
