// =============================================================================
// gtt_grant_check.sv : bank grants whenever an eligible request waits
// =============================================================================

`timescale 1ns/1ps

module gtt_grant_check
  import gtt_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic                   clk,
  input logic                   rst_n,

  input logic [NUM_CLIENTS-1:0] want,
  input logic                   miss_hold,
  input logic                   clear_busy,
  input logic                   clear_request,
  input logic                   fill_request,
  input logic                   flush_request,

  input logic [NUM_CLIENTS-1:0] grant,
  input logic                   grant_clear,
  input logic                   grant_fill,
  input logic                   grant_flush
);

  // ---------------------------------------------------------------------------
  // RMW in flight
  // ---------------------------------------------------------------------------
  // Kept here from the grants alone, apart from the arbiter's own slot
  // register, so that a fault in that register cannot hide a lost grant.
  // Bit n is high at the grant edge n + 1 after an RMW grant.
  logic [2:0] rmw_age;
  logic       rmw_in_flight;
  logic       write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_age <= '0;
    end else begin
      rmw_age <= {rmw_age[1:0], grant_fill | grant_flush};
    end
  end

  assign rmw_in_flight = |rmw_age;
  assign write_slot    = rmw_age[1];

  // ---------------------------------------------------------------------------
  // Eligible requests
  // ---------------------------------------------------------------------------
  logic clearing;
  logic client_eligible;
  logic internal_eligible;
  logic eligible;
  logic granted;

  assign clearing          = clear_request | clear_busy;
  assign client_eligible   = (|want) & ~miss_hold & ~clearing & ~write_slot;
  assign internal_eligible = (clear_request | fill_request | flush_request) & ~rmw_in_flight;
  assign eligible          = client_eligible | internal_eligible;
  assign granted           = |{grant, grant_clear, grant_fill, grant_flush};

  // The assertion itself, a_grant_when_eligible, stands in the bank so that
  // every bench run checks it. This copy of its terms counts the cycles.

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  longint cycles;
  longint checked;
  longint lost;

  initial begin
    cycles  = 0;
    checked = 0;
    lost    = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (eligible) begin
        checked++;
        if (!granted) begin
          lost++;
        end
      end
    end
  end

  final begin
    $display("GRANT-CHECK bank %0d cycles %0d checked %0d lost %0d", BANK, cycles, checked, lost);
  end

endmodule

bind gtt_bank gtt_grant_check #(.BANK(BANK)) u_grant_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .want          (want),
  .miss_hold     (miss_hold),
  .clear_busy    (clear_busy),
  .clear_request (clear_issue),
  .fill_request  (fill_valid),
  .flush_request (flush_issue),
  .grant         (grant),
  .grant_clear   (grant_clear),
  .grant_fill    (grant_fill),
  .grant_flush   (grant_flush)
);
