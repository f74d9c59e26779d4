// =============================================================================
// gtt_tb_axi_memory.sv : AXI4 read-only memory hub for the testbench
// =============================================================================

module gtt_tb_axi_memory
  import gtt_pkg::*;
  import gtt_ref_model::*;
#(
  parameter int DEPTH       = 8,
  parameter int LATENCY_MIN = 32,
  parameter int LATENCY_MAX = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic        hold_arready,
  input  logic [10:0] attr_expect,
  input  logic [10:0] attr_alternate,
  input  logic        attr_alternate_valid,

  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [1:0]  axi_arid,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arlock,
  input  logic [3:0]  axi_arcache,
  input  logic [2:0]  axi_arprot,
  input  logic [3:0]  axi_arqos,

  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rid,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Outstanding reads
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          valid;
    logic [1:0]  id;
    logic [39:0] address;
    logic [63:0] data;
    logic [1:0]  resp;
    longint      due;
  } read_t;

  read_t       reads [DEPTH];
  int          occupancy;
  int          serving;
  longint      cycle;
  int unsigned random_state;

  // Counters read by the testbench
  int          read_count;
  int          reads_at [logic [39:0]];
  int          error_count;
  int          dropped_count;
  bit          trace;

  // Latency range of reads without a listed delay, which a run may move
  int          latency_min = LATENCY_MIN;
  int          latency_max = LATENCY_MAX;

  // Address channel hold check
  bit          ar_waiting;
  logic [39:0] held_address;
  logic [1:0]  held_id;
  logic [10:0] held_attr;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A read listed in bus_due is answered at that cycle, whenever it was
  // issued, so a directed case can move its data after the address is seen
  function automatic bit due_now(input read_t read);
    if (bus_due.exists(read.address)) begin
      return bus_due[read.address] <= cycle;
    end
    return read.due <= cycle;
  endfunction

  function automatic void report(input string message);
    error_count++;
    $display("ERROR: cycle %0d: axi memory: %s", cycle, message);
  endfunction

  initial begin
    random_state  = 32'h1234_5678;
    occupancy     = 0;
    serving       = -1;
    cycle         = 0;
    read_count    = 0;
    error_count   = 0;
    dropped_count = 0;
    ar_waiting    = 1'b0;
    trace         = $test$plusargs("trace");
    for (int i = 0; i < DEPTH; i++) begin
      reads[i].valid = 1'b0;
    end
    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rdata   = '0;
    axi_rid     = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b1;
  end

  // Reset drops every outstanding read and removes rvalid at once
  always @(posedge clk or negedge rst_n) begin
    cycle++;
    if (cycle == 1) begin
      random_state = seed ^ 32'hA5A5_0F0F;
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    end

    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (reads[i].valid) begin
          dropped_count++;
        end
        reads[i].valid = 1'b0;
      end
      occupancy   = 0;
      serving     = -1;
      ar_waiting  = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin

      // Address channel rules
      if (ar_waiting) begin
        if (!axi_arvalid) begin
          report("arvalid dropped before arready");
        end else if (axi_araddr != held_address || axi_arid != held_id
                     || {axi_arqos, axi_arprot, axi_arcache} != held_attr) begin
          report("address channel changed while waiting for arready");
        end
      end
      ar_waiting = axi_arvalid && !axi_arready;
      held_address = axi_araddr;
      held_id      = axi_arid;
      held_attr    = {axi_arqos, axi_arprot, axi_arcache};

      // Read data handshake
      if (axi_rvalid && axi_rready && serving >= 0) begin
        reads[serving].valid = 1'b0;
        occupancy--;
        serving = -1;
      end

      // Read address handshake
      if (axi_arvalid && axi_arready) begin
        int slot;
        int latency;
        if (axi_arlen != 8'd0 || axi_arsize != 3'd3 || axi_arburst != 2'd1 || axi_arlock != 1'b0) begin
          report($sformatf("burst fields len %0d size %0d burst %0d lock %0d",
                           axi_arlen, axi_arsize, axi_arburst, axi_arlock));
        end
        if (axi_araddr[2:0] != 3'd0) begin
          report($sformatf("address %010h not 8-byte aligned", axi_araddr));
        end
        if ({axi_arqos, axi_arprot, axi_arcache} != attr_expect
            && !(attr_alternate_valid && {axi_arqos, axi_arprot, axi_arcache} == attr_alternate)) begin
          report($sformatf("attributes qos %0h prot %0h cache %0h, expected %03h",
                           axi_arqos, axi_arprot, axi_arcache, attr_expect));
        end
        slot = -1;
        for (int i = 0; i < DEPTH; i++) begin
          if (reads[i].valid && reads[i].id == axi_arid) begin
            report($sformatf("id %0d reused while its read is outstanding", axi_arid));
          end
          if (!reads[i].valid && slot < 0) begin
            slot = i;
          end
        end
        if (slot < 0) begin
          report("read accepted with no room");
        end else begin
          if (bus_delay.exists(axi_araddr)) begin
            latency = bus_delay[axi_araddr];
          end else begin
            latency = latency_min + int'(next_random() % (latency_max - latency_min + 1));
          end
          reads[slot].valid   = 1'b1;
          reads[slot].id      = axi_arid;
          reads[slot].address = axi_araddr;
          reads[slot].data    = read_word(axi_araddr);
          reads[slot].resp    = bus_error.exists(axi_araddr) ? 2'b10 : 2'b00;
          reads[slot].due     = cycle + longint'(latency);
          occupancy++;
          read_count++;
          if (trace) begin
            $display("TRACE: cycle %0d: read %010h id %0d due %0d", cycle, axi_araddr, axi_arid, reads[slot].due);
          end
          if (reads_at.exists(axi_araddr)) begin
            reads_at[axi_araddr]++;
          end else begin
            reads_at[axi_araddr] = 1;
          end
        end
      end

      // Pick the next read to answer, in any order among those due
      if (serving < 0) begin
        int candidates;
        int choice;
        candidates = 0;
        for (int i = 0; i < DEPTH; i++) begin
          if (reads[i].valid && due_now(reads[i])) begin
            candidates++;
          end
        end
        if (candidates > 0) begin
          choice = int'(next_random() % candidates);
          for (int i = 0; i < DEPTH; i++) begin
            if (reads[i].valid && due_now(reads[i])) begin
              if (choice == 0) begin
                serving = i;
              end
              choice--;
            end
          end
        end
      end

      if (serving >= 0) begin
        axi_rvalid <= 1'b1;
        axi_rid    <= reads[serving].id;
        axi_rdata  <= reads[serving].data;
        axi_rresp  <= reads[serving].resp;
        axi_rlast  <= 1'b1;
      end else begin
        axi_rvalid <= 1'b0;
      end

      axi_arready <= !hold_arready && occupancy < DEPTH - 1;
    end
  end

endmodule
