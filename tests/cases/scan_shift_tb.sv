// =============================================================================
// scan_shift_tb.sv : scan chains shift a pattern through
// =============================================================================
// Chain lengths and clocks come from scan_chains_pkg, which is written from
// the stitch report.

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int    CLIENTS      = 16;
  localparam logic  SCAN_MODE    = 1'b1;
  localparam real   SHIFT_NS     = 10.0;
  localparam real   RING_LAG_NS  = 3.0;    // ring_clk phase behind clk
  localparam int    RESET_CYCLES = 4;
  localparam int    MARGIN       = 256;    // shift clocks past the longest chain
  localparam int    MIN_MATCH    = 64;     // bits that name a source in a fault
  localparam int    SEED         = 1;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #(SHIFT_NS / 2.0) clk = ~clk;
  initial begin
    #(RING_LAG_NS);
    forever #(SHIFT_NS / 2.0) ring_clk = ~ring_clk;
  end

  `include "gtt_dut.svh"

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  int   shift_cycles;
  bit   pattern  [CHAINS][];
  logic observed [CHAINS][];

  // xorshift32, one stream a chain
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void make_patterns(int seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h9e37_79b9 * (chain + 1) ^ seed;
      if (state == 0) state = 32'h1;
      pattern[chain]  = new[shift_cycles + 1];
      observed[chain] = new[shift_cycles + 1];
      for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[31];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Falling edge k reads what k rising edges have shifted out, then drives
  // bit k for rising edge k. A chain of L flops shows bit k - L at edge k.
  task automatic shift(bit ring);
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      if (ring) @(negedge ring_clk);
      else      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_RING[chain] != ring) continue;
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Input and delay that a faulty output carries, over at least MIN_MATCH bits
  function automatic bit find_source(int chain, output int source, output int delay);
    for (source = 0; source < CHAINS; source++) begin
      for (delay = 0; delay <= shift_cycles - MIN_MATCH; delay++) begin
        bit same = 1'b1;
        for (int cycle = delay; cycle <= shift_cycles && same; cycle++)
          same = observed[chain][cycle] === logic'(pattern[source][cycle - delay]);
        if (same) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Every bit after the fill against the input LENGTH clocks before
  function automatic bit check_chain(int chain, output string cause);
    int length = LENGTH[chain];
    int wrong = 0;
    int unknown = 0;
    int first = -1;
    int source;
    int delay;

    for (int cycle = length; cycle <= shift_cycles; cycle++) begin
      if (observed[chain][cycle] === logic'(pattern[chain][cycle - length])) continue;
      if ($isunknown(observed[chain][cycle])) unknown++;
      else wrong++;
      if (first < 0) first = cycle;
    end
    if (first < 0) return 1'b1;

    if (!find_source(chain, source, delay))
      cause = "matches no scan input at any delay";
    else if (source != chain)
      cause = $sformatf("carries scan_in[%0d] after %0d clocks", source, delay);
    else
      cause = $sformatf("is %0d flops long, not %0d", delay, length);
    $display("scan_shift: chain %0d (%0d flops, %s) %0d wrong, %0d unknown of %0d bits, first at shift clock %0d (read %b, expected %b)",
             chain, length, ON_RING[chain] ? "ring_clk" : "clk", wrong, unknown,
             shift_cycles - length + 1, first, observed[chain][first],
             pattern[chain][first - length]);
    return 1'b0;
  endfunction

  int    longest;
  int    shortest;
  int    compared;
  string faults;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      if (shortest == 0 || LENGTH[chain] < shortest) shortest = LENGTH[chain];
    end
    shift_cycles = longest + MARGIN;
    make_patterns(SEED);

    // Reset through the test-mode bypass, then shift
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      string cause;
      compared += shift_cycles - LENGTH[chain] + 1;
      if (!check_chain(chain, cause))
        faults = {faults, faults == "" ? "" : ", ", $sformatf("chain %0d %s", chain, cause)};
    end

    if (faults != "") begin
      $error("scan_shift: %s", faults);
      $display("scan_shift: FAIL %s", faults);
    end else begin
      $display("scan_shift: PASS (%0d chains of %0d to %0d flops, %0d shift clocks, %0d bits compared)",
               CHAINS, shortest, longest, shift_cycles, compared);
    end
    $finish;
  end

endmodule
