// =============================================================================
// gtt_bist.sv : March C- memory BIST controller
// =============================================================================

module gtt_bist
  import gtt_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              drain,
  input  logic              core_idle,
  output bist_t             bist,
  input  logic [MACROS-1:0] fail,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] result,
  output logic              clear_start
);

  // Compare results reach the fail flags two edges after the last read
  localparam int SETTLE_CYCLES  = 3;

  // Drain is held until the tag clear that clear_start reruns has finished
  localparam int RECOVER_CYCLES = 260;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_CLEAR,
    BIST_MARCH,
    BIST_SETTLE,
    BIST_RECOVER
  } bist_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  bist_state_t state;
  logic        core_idle_q;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  count;
  logic        step;
  logic        last_step;
  logic        step_write;
  logic        step_data;
  logic [7:0]  step_address;
  logic        element_down;
  logic        element_single;
  logic        leave_drain;
  logic        capture;
  logic        clearing;

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------
  //   element 0  up    w0
  //   element 1  up    r0 w1
  //   element 2  up    r1 w0
  //   element 3  down  r0 w1
  //   element 4  down  r1 w0
  //   element 5  up    r0
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign element_single = element == 3'd0 || element == 3'd5;
  assign step_address   = element_down ? ~count[7:0] : count[7:0];
  assign step_write     = element == 3'd0 || (!element_single && phase);
  assign step_data      = (element == 3'd1 || element == 3'd3) ? phase : (element == 3'd2 || element == 3'd4) ? ~phase : 1'b0;
  assign last_step      = element == 3'd5 && count[7:0] == 8'd255;

  assign step        = state == BIST_CLEAR || state == BIST_MARCH;
  assign leave_drain = state == BIST_DRAIN && core_idle_q;
  assign capture     = state == BIST_SETTLE && count == 9'(SETTLE_CYCLES - 1);

  // Sequence counters have no reset. They are cleared in the drain state
  // before the March reads them and stop with the clock gate when idle.
  always_ff @(posedge clk) begin
    if (state == BIST_DRAIN) begin
      element <= 3'd0;
      phase   <= 1'b0;
    end else if (step) begin
      if (element_single || phase) begin
        phase <= 1'b0;
        if (count[7:0] == 8'd255) begin
          element <= element + 3'd1;
        end
      end else begin
        phase <= 1'b1;
      end
    end
  end

  // Address in the March, then the settle and recovery timer
  always_ff @(posedge clk) begin
    if (state == BIST_DRAIN) begin
      count <= '0;
    end else if (step) begin
      if (element_single || phase) begin
        count <= {1'b0, count[7:0] + 8'd1};
      end
      if (last_step) begin
        count <= '0;
      end
    end else if (capture) begin
      count <= '0;
    end else if (state == BIST_SETTLE || state == BIST_RECOVER) begin
      count <= count + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // Idle is sampled only from the second drain cycle on, after the last
  // request a client could accept has landed in its ingress buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= core_idle & (state == BIST_DRAIN);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= BIST_IDLE;
      drain       <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            drain <= 1'b1;
            busy  <= 1'b1;
            done  <= 1'b0;
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (leave_drain) begin
            state <= BIST_CLEAR;
          end
        end
        BIST_CLEAR: begin
          state <= BIST_MARCH;
        end
        BIST_MARCH: begin
          if (last_step) begin
            state <= BIST_SETTLE;
          end
        end
        BIST_SETTLE: begin
          if (capture) begin
            done        <= 1'b1;
            clear_start <= 1'b1;
            state       <= BIST_RECOVER;
          end
        end
        default: begin
          if (count == 9'(RECOVER_CYCLES - 1)) begin
            drain <= 1'b0;
            busy  <= 1'b0;
            state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // Result and write strobe clear through their enable from a registered
  // copy of the reset. Synthesis gives no clock gate to an enable that reads
  // the reset port itself, which is under a timing exception.
  always_ff @(posedge clk) begin
    clearing <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (capture || clearing) begin
      result <= fail & {MACROS{~clearing}};
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast to the SRAM wrappers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist.enable  <= 1'b0;
      bist.clear   <= 1'b0;
      bist.compare <= 1'b0;
    end else begin
      bist.enable  <= step;
      bist.clear   <= leave_drain;
      bist.compare <= step & ~step_write;
    end
  end

  // Wrappers stay on the BIST path from the flag clear to the capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist.active <= 1'b0;
    end else if (leave_drain) begin
      bist.active <= 1'b1;
    end else if (capture) begin
      bist.active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step || clearing) begin
      bist.write <= step_write & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      bist.address <= step_address;
      bist.data    <= step_data;
    end
  end

endmodule
