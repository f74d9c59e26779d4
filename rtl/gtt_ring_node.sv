// =============================================================================
// gtt_ring_node.sv : register ring node and request FIFO
// =============================================================================

module gtt_ring_node #(
  parameter int NODE_ID = 1
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Ring
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_data,

  // Crossing to the core domain
  output logic        cross_request,
  output logic        cross_write,
  output logic [23:0] cross_address,
  output logic [31:0] cross_write_data,
  input  logic        cross_ack,
  input  logic [31:0] cross_read_data
);

  localparam logic [3:0] OP_WRITE         = 4'd1;
  localparam logic [3:0] OP_READ          = 4'd2;
  localparam logic [3:0] OP_READ_RESPONSE = 4'd3;
  localparam logic [3:0] OP_WRITE_ACK     = 4'd4;
  localparam logic [3:0] MASTER_NODE      = 4'd0;
  localparam logic [3:0] THIS_NODE        = 4'(NODE_ID);

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_REQUEST,
    CROSS_RELEASE
  } cross_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Input framing
  logic             synced;
  logic             consuming;
  logic             consume_keep;
  logic [1:0]       consume_index;
  logic             packet_start;
  logic             packet_for_node;
  logic             consume_start;
  logic             consume_flit;
  logic             capture;
  logic [1:0]       capture_index;
  logic             forward_flit;

  // Request FIFO
  logic [1:0]       fifo_valid;
  logic             fifo_head;
  logic             fifo_tail;
  logic             fifo_room;
  logic             fifo_commit;
  logic             fifo_pop;
  logic [1:0]       entry_write;
  logic [1:0][23:0] entry_address;
  logic [1:0][31:0] entry_data;

  // Crossing
  cross_state_t     cross_state;
  logic             cross_start;
  logic             ack_sync;
  logic             clearing;

  // Response
  logic             response_pending;
  logic             response_read;
  logic [23:0]      response_address;
  logic [31:0]      response_data;
  logic             response_start;
  logic             response_slot;
  logic             sending;
  logic [1:0]       send_index;
  logic [1:0]       response_position;
  logic [15:0]      response_flit;

  // Bypass buffer, entries hold {first, data}
  logic [3:0][16:0] bypass_entry;
  logic [1:0]       bypass_read;
  logic [1:0]       bypass_write;
  logic [2:0]       bypass_count;
  logic             bypass_empty;
  logic             bypass_push;
  logic             bypass_pop;

  // Output
  logic             next_valid;
  logic             next_first;
  logic [15:0]      next_data;

  // ---------------------------------------------------------------------------
  // Input framing and consume decision
  // ---------------------------------------------------------------------------
  assign packet_start    = in_valid & in_first;
  assign packet_for_node = (in_data[15:12] == OP_WRITE || in_data[15:12] == OP_READ) && in_data[11:8] == THIS_NODE;
  assign fifo_room       = ~&fifo_valid;
  assign consume_start   = packet_start & packet_for_node & fifo_room & core_rst_n;
  assign consume_flit    = consume_start | (in_valid & ~in_first & consuming);
  assign forward_flit    = in_valid & (synced | in_first) & ~consume_flit;

  // A packet that meets a core reset is still taken off the ring but never
  // reaches the FIFO, so no half-written entry is committed.
  assign capture       = consume_flit & (consume_start | consume_keep) & core_rst_n;
  assign capture_index = consume_start ? 2'd0 : consume_index;
  assign fifo_commit   = capture & (capture_index == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (packet_start) begin
      synced <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      consuming     <= 1'b0;
      consume_index <= 2'd0;
    end else if (packet_start) begin
      consuming     <= consume_start;
      consume_index <= 2'd1;
    end else if (in_valid && consuming) begin
      consuming     <= consume_index != 2'd3;
      consume_index <= consume_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      consume_keep <= 1'b0;
    end else if (packet_start) begin
      consume_keep <= consume_start;
    end else if (!core_rst_n) begin
      consume_keep <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request FIFO, two entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      fifo_valid <= 2'b00;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else if (!core_rst_n) begin
      fifo_valid <= 2'b00;
      fifo_head  <= 1'b0;
      fifo_tail  <= 1'b0;
    end else begin
      if (fifo_commit) begin
        fifo_valid[fifo_tail] <= 1'b1;
        fifo_tail             <= ~fifo_tail;
      end
      if (fifo_pop) begin
        fifo_valid[fifo_head] <= 1'b0;
        fifo_head             <= ~fifo_head;
      end
    end
  end

  // Entry fields, written flit by flit into the tail entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [3:0] load;

    for (genvar f = 0; f < 4; f++) begin : g_flit
      assign load[f] = capture & (fifo_tail == e[0]) & (capture_index == f[1:0]);
    end

    always_ff @(posedge ring_clk) begin
      if (load[0]) begin
        entry_write[e]          <= in_data[15:12] == OP_WRITE;
        entry_address[e][23:16] <= in_data[7:0];
      end
    end

    always_ff @(posedge ring_clk) begin
      if (load[1]) begin
        entry_address[e][15:0] <= in_data;
      end
    end

    always_ff @(posedge ring_clk) begin
      if (load[2]) begin
        entry_data[e][15:0] <= in_data;
      end
    end

    always_ff @(posedge ring_clk) begin
      if (load[3]) begin
        entry_data[e][31:16] <= in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing, ring side
  // ---------------------------------------------------------------------------

  assign cross_start = (cross_state == CROSS_IDLE) & fifo_valid[fifo_head] & ~response_pending & core_rst_n;

  // Held payload, loaded on the edge that raises cross_request and kept for
  // the whole handshake. The core side takes it only after the synchronized
  // request, so it crosses from flops with no logic in between.
  always_ff @(posedge ring_clk) begin
    if (cross_start) begin
      cross_write      <= entry_write[fifo_head];
      cross_address    <= entry_address[fifo_head];
      cross_write_data <= entry_data[fifo_head];
    end
  end

  gtt_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  assign fifo_pop = (cross_state == CROSS_REQUEST) & ack_sync & core_rst_n;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      cross_state   <= CROSS_IDLE;
      cross_request <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (cross_start) begin
            cross_request <= 1'b1;
            cross_state   <= CROSS_REQUEST;
          end
        end
        CROSS_REQUEST: begin
          if (ack_sync || !core_rst_n) begin
            cross_request <= 1'b0;
            cross_state   <= CROSS_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response packet
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      response_pending <= 1'b0;
    end else if (fifo_pop) begin
      response_pending <= 1'b1;
    end else if (sending && send_index == 2'd3) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fifo_pop) begin
      response_read    <= ~cross_write;
      response_address <= cross_address;
      response_data    <= cross_write ? 32'd0 : cross_read_data;
    end
  end

  // Start only into an empty output slot with nothing waiting in the buffer
  assign response_start    = response_pending & ~sending & ~forward_flit & bypass_empty;
  assign response_slot     = response_start | sending;
  assign response_position = response_start ? 2'd0 : send_index;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_index <= 2'd0;
    end else if (response_start) begin
      sending    <= 1'b1;
      send_index <= 2'd1;
    end else if (sending) begin
      sending    <= send_index != 2'd3;
      send_index <= send_index + 2'd1;
    end
  end

  always_comb begin
    case (response_position)
      2'd0:    response_flit = {response_read ? OP_READ_RESPONSE : OP_WRITE_ACK, MASTER_NODE, response_address[23:16]};
      2'd1:    response_flit = response_address[15:0];
      2'd2:    response_flit = response_data[15:0];
      default: response_flit = response_data[31:16];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bypass buffer
  // ---------------------------------------------------------------------------
  assign bypass_empty = bypass_count == 3'd0;
  assign bypass_pop   = ~response_slot & ~bypass_empty;
  assign bypass_push  = forward_flit & (response_slot | ~bypass_empty);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      bypass_read  <= 2'd0;
      bypass_write <= 2'd0;
      bypass_count <= 3'd0;
    end else begin
      if (bypass_push) begin
        bypass_write <= bypass_write + 2'd1;
      end
      if (bypass_pop) begin
        bypass_read <= bypass_read + 2'd1;
      end
      if (bypass_push && !bypass_pop) begin
        bypass_count <= bypass_count + 3'd1;
      end else if (bypass_pop && !bypass_push) begin
        bypass_count <= bypass_count - 3'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_bypass
    always_ff @(posedge ring_clk) begin
      if (bypass_push && bypass_write == e[1:0]) begin
        bypass_entry[e] <= {in_first, in_data};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_comb begin
    next_valid = 1'b0;
    next_first = 1'b0;
    next_data  = in_data;
    if (response_slot) begin
      next_valid = 1'b1;
      next_first = response_position == 2'd0;
      next_data  = response_flit;
    end else if (!bypass_empty) begin
      next_valid = 1'b1;
      next_first = bypass_entry[bypass_read][16];
      next_data  = bypass_entry[bypass_read][15:0];
    end else if (forward_flit) begin
      next_valid = 1'b1;
      next_first = in_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= next_valid;
      out_first <= next_first;
    end
  end

  // Output data is cleared through its enable from a registered copy of the
  // reset, so it is known from reset on and still takes a clock gate. A flit has priority over the clear, since forwarding restarts
  // on the first edge after the release.
  always_ff @(posedge ring_clk) begin
    clearing <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (next_valid || clearing) begin
      out_data <= next_data & {16{next_valid}};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Response flits leave back to back
  response_first_flit : assert property (
    @(posedge ring_clk) disable iff (!rst_n)
    response_start |=> out_valid && out_first && sending
  );

  response_next_flit : assert property (
    @(posedge ring_clk) disable iff (!rst_n)
    sending |=> out_valid && !out_first && (sending || $past(send_index) == 2'd3)
  );

  response_length : assert property (
    @(posedge ring_clk) disable iff (!rst_n)
    sending && $past(sending) |-> send_index == $past(send_index) + 2'd1
  );

  bypass_no_overflow : assert property (
    @(posedge ring_clk) disable iff (!rst_n)
    !(bypass_push && !bypass_pop && bypass_count == 3'd4)
  );

  cross_payload_stable : assert property (
    @(posedge ring_clk) disable iff (!rst_n)
    cross_request && $past(cross_request) |-> $stable({cross_write, cross_address, cross_write_data})
  );

  cross_payload_loaded : assert property (
    @(posedge ring_clk) disable iff (!rst_n)
    $rose(cross_request) |-> $past(cross_start)
  );

endmodule
