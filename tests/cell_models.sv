// =============================================================================
// cell_models.sv : kit cells of the RTL for Verilator runs
// =============================================================================

module AO22x1_ASAP7_75t_L (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// A reset held low from time 0 gives no edge, so one start event applies it
module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);
  logic state;
  bit   start;

  initial start = 1'b1;

  always @(posedge CLK or negedge RESETN or negedge SETN or posedge start) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module INVx1_ASAP7_75t_L (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule
