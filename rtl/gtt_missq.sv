// =============================================================================
// gtt_missq.sv : miss slots, bank miss FIFOs and miss register file
// =============================================================================

module gtt_missq
  import gtt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [NUM_BANKS-1:0]                  push,
  input  logic [NUM_BANKS-1:0][CLIENT_W-1:0]    push_client,
  input  miss_t [NUM_BANKS-1:0]                 push_data,
  output logic [NUM_BANKS-1:0]                  hold,
  output logic [NUM_CLIENTS-1:0][NUM_BANKS-1:0] busy,
  output logic [MISS_SLOTS-1:0]                 pending,
  input  logic                                  read,
  input  logic [MISS_SLOT_W-1:0]                read_slot,
  output miss_t                                 read_data,
  input  logic                                  answer,
  input  logic [MISS_SLOT_W-1:0]                answer_slot,
  input  logic                                  clear,
  output logic                                  idle,
  input  bist_t                                 bist,
  output logic                                  bist_fail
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

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_fifo
    assign fifo_nonempty[b] = fifo_count[b] != '0;
    assign hold[b]          = fifo_count[b] >= (FIFO_PTR_W + 1)'(HOLD_LEVEL);

    for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
      always_ff @(posedge clk) begin
        if (push[b] && fifo_tail[b] == FIFO_PTR_W'(e)) begin
          fifo_entry[b][e] <= '{client: push_client[b], miss: push_data[b]};
        end
      end
    end

    always_ff @(posedge clk) begin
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
  assign write_slot  = {write_entry.client, write_bank};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_turn <= '0;
    end else if (write_found) begin
      write_turn <= write_bank + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot flags
  // ---------------------------------------------------------------------------
  logic [MISS_SLOTS-1:0] busy_q;
  logic [MISS_SLOTS-1:0] busy_set;
  logic [MISS_SLOTS-1:0] pending_q;
  logic [MISS_SLOTS-1:0] answer_mask;
  logic [MISS_SLOTS-1:0] write_mask;

  always_comb begin
    busy_set = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (push[b]) begin
        busy_set[{push_client[b], BANK_W'(b)}] = 1'b1;
      end
    end
  end

  assign answer_mask = answer ? MISS_SLOTS'(1) << answer_slot : '0;
  assign write_mask  = write_found ? MISS_SLOTS'(1) << write_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy_q    <= '0;
      pending_q <= '0;
    end else begin
      busy_q    <= (busy_q | busy_set) & ~answer_mask;
      pending_q <= (pending_q | write_mask) & ~answer_mask;
    end
  end

  assign busy    = busy_q;
  assign pending = pending_q;
  assign idle    = ~|busy_q;

  // ---------------------------------------------------------------------------
  // Miss register file
  // ---------------------------------------------------------------------------
  logic [WORD_W-1:0] word_read;

  gtt_regfile u_regfile (
    .clk           (clk),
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
      push[b] |-> !busy_q[{push_client[b], BANK_W'(b)}]);
  end

  a_read_pending : assert property (@(posedge clk) disable iff (!rst_n)
    read |-> pending_q[read_slot]);

  a_answer_pending : assert property (@(posedge clk) disable iff (!rst_n)
    answer |-> pending_q[answer_slot]);

endmodule
