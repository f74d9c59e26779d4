// =============================================================================
// gtt_missq.sv : miss slots, bank miss FIFOs and miss register file
// =============================================================================

module gtt_missq
  import gtt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [NUM_BANKS-1:0]               push,
  input  logic [NUM_BANKS-1:0][CLIENT_W-1:0] push_client,
  input  miss_t [NUM_BANKS-1:0]              push_data,
  output logic [NUM_BANKS-1:0]               hold,
  output logic [NUM_CLIENTS-1:0][UNITS-1:0]  busy,
  output logic [MISS_SLOTS-1:0]              pending,
  input  logic                               read,
  input  logic [MISS_SLOT_W-1:0]             read_slot,
  output miss_t                              read_data,
  input  logic                               answer,
  input  logic [MISS_SLOT_W-1:0]             answer_slot,
  input  logic                               clear,
  output logic                               idle,
  input  bist_t                              bist,
  output logic                               bist_fail
);

  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_PTR_W = 3;
  localparam int HOLD_LEVEL = 4;
  localparam int WORD_W     = 64;

  typedef struct packed {
    logic [CLIENT_W-1:0] client;
    miss_t               miss;
  } fifo_entry_t;

  // ---------------------------------------------------------------------------
  // Bank miss FIFOs
  // ---------------------------------------------------------------------------
  fifo_entry_t [NUM_BANKS-1:0][FIFO_DEPTH-1:0] fifo_entry;
  logic [NUM_BANKS-1:0][FIFO_PTR_W-1:0]        fifo_head;
  logic [NUM_BANKS-1:0][FIFO_PTR_W-1:0]        fifo_tail;
  logic [NUM_BANKS-1:0][FIFO_PTR_W:0]          fifo_count;
  logic [NUM_BANKS-1:0]                        fifo_nonempty;
  logic [NUM_BANKS-1:0]                        pop;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------
  // FIFOs and slot flags change only on a push, a pop, an answer, a clear or
  // a reset. The register file runs behind the same gate, so a walker read
  // and every BIST step open it too.
  logic reset_delay_q;
  logic unit_active;
  logic unit_clk;

  always_ff @(posedge clk) begin
    reset_delay_q <= ~rst_n;
  end

  assign unit_active = ~rst_n | reset_delay_q | bist.active | clear
                     | (|push) | read | answer | (|fifo_nonempty);

  gtt_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo
    assign fifo_nonempty[b] = fifo_count[b] != '0;
    assign hold[b]          = fifo_count[b] >= (FIFO_PTR_W + 1)'(HOLD_LEVEL);

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      always_ff @(posedge unit_clk) begin
        if (push[b] && fifo_tail[b] == FIFO_PTR_W'(e)) begin
          fifo_entry[b][e] <= '{client: push_client[b], miss: push_data[b]};
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!rst_n || clear) begin
        fifo_head[b]  <= '0;
        fifo_tail[b]  <= '0;
        fifo_count[b] <= '0;
      end else begin
        if (push[b]) begin
          fifo_tail[b] <= fifo_tail[b] + 1'b1;
        end
        if (pop[b]) begin
          fifo_head[b] <= fifo_head[b] + 1'b1;
        end
        if (push[b] != pop[b]) begin
          fifo_count[b] <= push[b] ? fifo_count[b] + 1'b1 : fifo_count[b] - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register file write, round robin over the FIFO heads
  // ---------------------------------------------------------------------------
  logic [BANK_W-1:0]      write_turn;
  logic [BANK_W-1:0]      write_bank;
  logic [BANK_W-1:0]      write_candidate;
  logic                   write_found;
  fifo_entry_t            write_entry;
  logic [MISS_SLOT_W-1:0] write_slot;

  always_comb begin
    write_found     = 1'b0;
    write_bank      = '0;
    write_candidate = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      write_candidate = write_turn + BANK_W'(i);
      if (!write_found && fifo_nonempty[write_candidate]) begin
        write_found = 1'b1;
        write_bank  = write_candidate;
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pop
    assign pop[b] = write_found && write_bank == BANK_W'(b);
  end

  assign write_entry = fifo_entry[write_bank][fifo_head[write_bank]];
  assign write_slot  = {write_entry.client, vpn_unit(write_entry.miss.vpn)};

  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      write_turn <= '0;
    end else if (write_found) begin
      write_turn <= write_bank + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot flags, one group of clients per storage unit
  // ---------------------------------------------------------------------------
  // Reset and clear are written into the data and the enable, because a reset
  // chosen ahead of the enable would keep synthesis from gating these flops.
  logic [UNITS-1:0][NUM_CLIENTS-1:0] busy_q;
  logic [UNITS-1:0][NUM_CLIENTS-1:0] pending_q;
  logic [NUM_CLIENTS-1:0]            answer_clients;
  logic [CLIENT_W-1:0]               write_client;
  logic [UNIT_W-1:0]                 write_unit;
  logic [NUM_BANKS-1:0][UNIT_W-1:0]  push_unit;

  assign answer_clients = NUM_CLIENTS'(1) << answer_slot[MISS_SLOT_W-1:UNIT_W];
  assign write_client   = write_slot[MISS_SLOT_W-1:UNIT_W];
  assign write_unit     = write_slot[UNIT_W-1:0];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_push_unit
    assign push_unit[b] = vpn_unit(push_data[b].vpn);
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_flags
    localparam int BANK = u % NUM_BANKS;

    logic                   push_here;
    logic                   write_here;
    logic                   answer_here;
    logic                   busy_enable;
    logic                   pending_enable;
    logic [NUM_CLIENTS-1:0] busy_next;
    logic [NUM_CLIENTS-1:0] pending_next;
    logic [NUM_CLIENTS-1:0] push_mask;
    logic [NUM_CLIENTS-1:0] write_mask;
    logic [NUM_CLIENTS-1:0] answer_mask;

    assign push_here      = push[BANK] && push_unit[BANK] == UNIT_W'(u);
    assign write_here     = write_found && write_unit == UNIT_W'(u);
    assign answer_here    = answer && answer_slot[UNIT_W-1:0] == UNIT_W'(u);
    assign push_mask      = push_here ? NUM_CLIENTS'(1) << push_client[BANK] : '0;
    assign write_mask     = write_here ? NUM_CLIENTS'(1) << write_client : '0;
    assign answer_mask    = answer_here ? answer_clients : '0;

    assign busy_enable    = push_here || answer_here || clear;
    assign pending_enable = write_here || answer_here || clear;
    assign busy_next      = (busy_q[u] | push_mask) & ~answer_mask & {NUM_CLIENTS{!clear}};
    assign pending_next   = (pending_q[u] | write_mask) & ~answer_mask & {NUM_CLIENTS{!clear}};

    always_ff @(posedge unit_clk) begin
      if (busy_enable || !rst_n) begin
        busy_q[u] <= busy_next & {NUM_CLIENTS{rst_n}};
      end
    end

    always_ff @(posedge unit_clk) begin
      if (pending_enable || !rst_n) begin
        pending_q[u] <= pending_next & {NUM_CLIENTS{rst_n}};
      end
    end

    // A push is one cycle ahead of its busy flop, so the bank's next lookup
    // must see it as busy too, or a second miss of that client would be
    // taken into the same slot.
    for (genvar c = 0; c < NUM_CLIENTS; c++) begin : g_out
      assign busy[c][u]             = busy_q[u][c] | push_mask[c];
      assign pending[c * UNITS + u] = pending_q[u][c];
    end
  end

  assign idle = ~|busy_q & ~|push;

  // ---------------------------------------------------------------------------
  // Miss register file
  // ---------------------------------------------------------------------------
  logic [WORD_W-1:0] word_read;

  gtt_regfile u_regfile (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (read),
    .read_address  (read_slot),
    .read_data     (word_read),
    .write         (write_found),
    .write_address (write_slot),
    .write_data    (WORD_W'(write_entry.miss)),
    .bist          (bist),
    .bist_fail     (bist_fail)
  );

  assign read_data = word_read[$bits(miss_t)-1:0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_check
    a_fifo_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      push[b] |-> fifo_count[b] < (FIFO_PTR_W + 1)'(FIFO_DEPTH));

    a_busy_set_once : assert property (@(posedge clk) disable iff (!rst_n)
      push[b] |-> !busy_q[push_unit[b]][push_client[b]]);

    a_push_in_bank : assert property (@(posedge clk) disable iff (!rst_n)
      push[b] |-> vpn_bank(push_data[b].vpn) == BANK_W'(b));
  end

  a_read_pending : assert property (@(posedge clk) disable iff (!rst_n)
    read |-> pending[read_slot]);

  a_answer_pending : assert property (@(posedge clk) disable iff (!rst_n)
    answer |-> pending[answer_slot]);

endmodule
