// =============================================================================
// gtt_tb.sv : top-level self-checking testbench
// =============================================================================

module gtt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import gtt_pkg::*;
  import gtt_ref_model::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  localparam real    RING_PERIOD_NS = 10.0;
  localparam longint RING_HALF_PS   = longint'(RING_PERIOD_NS * 500.0);
  localparam longint RING_START_PS  = 3300;
  localparam longint RING_STEP_PS   = 90;     // under 1% of the ring period

  real    period_ns;
  longint period_ps;
  longint clk_low_ps;
  logic   clk;
  logic   ring_clk;
  logic   rst_n;
  logic   ring_rst_n;

  // The core period is kept in whole picoseconds, with the odd picosecond in
  // the low phase, so that every core edge lies on the time grid and the
  // phase of a ring edge against it can be worked out exactly.
  initial begin
    period_ns = 0.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 2) begin
      $display("ERROR: no core clock period given (+period_ns=NS)");
      $display("BENCH FAIL (1 errors)");
      $finish;
    end else begin
      clk_low_ps = period_ps - period_ps / 2;
      period_ns  = real'(period_ps) / 1000.0;
      $display("NOTE: core clock period %0.3f ns", period_ns);
      clk = 1'b0;
      // The period comes from the command line, so the delay is not a constant
      /* verilator lint_off ZERODLY */
      forever begin
        #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
        #(real'(period_ps / 2) / 1000.0) clk = 1'b0;
      end
      /* verilator lint_on ZERODLY */
    end
  end

  // Phase of a time against the core clock, in picoseconds after a rising edge
  function automatic longint core_phase_ps(input longint at_ps);
    return ((at_ps - clk_low_ps) % period_ps + period_ps) % period_ps;
  endfunction

  // Ring clock, asynchronous to the core clock and started out of phase.
  // A rising edge can be asked for at a phase of the core clock through
  // ring_phase_ps. The low phases before it are then stretched by at most
  // RING_STEP_PS each, and ring_on_phase is set at the falling edge ahead of
  // that rising edge. The generator keeps its own time in picoseconds,
  // because in Verilator $realtime read in this block came back in whole
  // nanoseconds.
  longint ring_phase_ps = -1;
  bit     ring_on_phase = 1'b0;

  initial begin
    longint now_ps;
    longint shift_ps;
    longint low_ps;
    longint steps;
    longint step;
    steps    = 0;
    step     = 0;
    low_ps   = RING_HALF_PS;
    now_ps   = RING_START_PS;
    ring_clk = 1'b0;
    #(real'(RING_START_PS) / 1000.0);
    forever begin
      #(real'(low_ps) / 1000.0);
      ring_clk = 1'b1;
      #(real'(RING_HALF_PS) / 1000.0);
      now_ps += low_ps + RING_HALF_PS;

      // Plan the stretch, spread evenly over enough low phases
      low_ps        = RING_HALF_PS;
      ring_on_phase = 1'b0;
      if (ring_phase_ps >= 0 && step == steps) begin
        steps    = (period_ps + RING_STEP_PS - 1) / RING_STEP_PS;
        step     = 0;
        shift_ps = ring_phase_ps - core_phase_ps(now_ps + RING_HALF_PS + (steps - 1) * 2 * RING_HALF_PS);
        shift_ps = (shift_ps % period_ps + period_ps) % period_ps;
      end
      if (step < steps) begin
        step++;
        low_ps += shift_ps * step / steps - shift_ps * (step - 1) / steps;
        if (step == steps) begin
          ring_on_phase = 1'b1;
          ring_phase_ps = -1;
          steps         = 0;
          step          = 0;
        end
      end

      ring_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic [NUM_CLIENTS-1:0]               req_valid;
  logic [NUM_CLIENTS-1:0][VA_W-1:0]     req_va;
  logic [NUM_CLIENTS-1:0][CTX_W-1:0]    req_ctx;
  logic [NUM_CLIENTS-1:0][ID_W-1:0]     req_id;
  logic [NUM_CLIENTS-1:0]               req_tiled;
  logic [NUM_CLIENTS-1:0]               cl_req_ready;
  logic [NUM_CLIENTS-1:0]               cl_rsp_valid;
  logic [NUM_CLIENTS-1:0][PAGE_W-1:0]   cl_rsp_page;
  logic [NUM_CLIENTS-1:0][ATTR_W-1:0]   cl_rsp_attr;
  logic [NUM_CLIENTS-1:0][FAULT_W-1:0]  cl_rsp_fault;
  logic [NUM_CLIENTS-1:0][ID_W-1:0]     cl_rsp_id;

  logic        axi_arvalid;
  logic        axi_arready;
  logic [39:0] axi_araddr;
  logic [1:0]  axi_arid;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arlock;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic [3:0]  axi_arqos;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  logic        ring_in_valid;
  logic        ring_in_first;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [15:0] ring_out_data;

  logic [SCAN_CHAINS-1:0] scan_out;

  gtt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cl_req_valid  (req_valid),
    .cl_req_ready  (cl_req_ready),
    .cl_req_va     (req_va),
    .cl_req_ctx    (req_ctx),
    .cl_req_id     (req_id),
    .cl_req_tiled  (req_tiled),
    .cl_rsp_valid  (cl_rsp_valid),
    .cl_rsp_page   (cl_rsp_page),
    .cl_rsp_attr   (cl_rsp_attr),
    .cl_rsp_fault  (cl_rsp_fault),
    .cl_rsp_id     (cl_rsp_id),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data)
  );

  // ===========================================================================
  // Memory hub
  // ===========================================================================
  int unsigned seed;
  logic        hold_arready;
  logic [10:0] attr_expect;
  logic [10:0] attr_alternate;
  logic        attr_alternate_valid;

  gtt_tb_axi_memory u_memory (
    .clk                  (clk),
    .rst_n                (rst_n),
    .seed                 (seed),
    .hold_arready         (hold_arready),
    .attr_expect          (attr_expect),
    .attr_alternate       (attr_alternate),
    .attr_alternate_valid (attr_alternate_valid),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_arid             (axi_arid),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arlock           (axi_arlock),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_arqos            (axi_arqos),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rid              (axi_rid),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast)
  );

  // ===========================================================================
  // Errors and random numbers
  // ===========================================================================
  longint      cycle;
  longint      ring_cycle;
  int          errors;
  bit          trace;
  string       test_name;
  int unsigned random_state;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE: cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // ===========================================================================
  // Client model state
  // ===========================================================================
  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_STREAM   = 1;
  localparam int TRAFFIC_PERIODIC = 2;
  localparam int TRAFFIC_CHANCE   = 3;

  localparam int SOURCE_WORKING   = 0;
  localparam int SOURCE_SEQUENCE  = 1;

  localparam int MAX_CHOICES      = 4;
  localparam int IDS              = 1 << ID_W;

  // Loop bounds held in variables keep the simulator from unrolling loops
  // whose bodies call the reference model
  int client_count = NUM_CLIENTS;
  int id_count     = IDS;

  typedef struct {
    logic [VA_W-1:0]  va;
    logic [CTX_W-1:0] ctx;
    logic             tiled;
    int               tag;
    bit               new_page;
  } request_t;

  typedef struct {
    bit               valid;
    bit               accepted;
    request_t         request;
    translation_t     choice [MAX_CHOICES];
    int               choices;
    longint           accept_cycle;
  } pending_t;

  // Traffic
  int          traffic_mode      [NUM_CLIENTS];
  int          traffic_period    [NUM_CLIENTS];
  int          traffic_wait      [NUM_CLIENTS];
  int          traffic_permille  [NUM_CLIENTS];
  int          traffic_source    [NUM_CLIENTS];
  int          new_page_permille [NUM_CLIENTS];
  int          outstanding_limit [NUM_CLIENTS];
  request_t    directed          [NUM_CLIENTS][$];
  request_t    working_set       [NUM_CLIENTS][$];
  int          client_contexts   [NUM_CLIENTS][$];
  logic [VA_W-1:0] sequence_va   [NUM_CLIENTS];
  logic [VA_W-1:0] sequence_start[NUM_CLIENTS];
  logic [VA_W-1:0] sequence_end  [NUM_CLIENTS];
  logic [VA_W-1:0] sequence_stride[NUM_CLIENTS];
  logic            sequence_tiled[NUM_CLIENTS];
  int              sequence_ctx  [NUM_CLIENTS];

  // Presented request and scoreboard
  bit          presenting        [NUM_CLIENTS];
  int          next_id           [NUM_CLIENTS];
  pending_t    pending           [NUM_CLIENTS][IDS];
  int          outstanding       [NUM_CLIENTS];

  // Fences as the model sees them, with the value a pending write will load
  fence_t      fence_model       [NUM_CLIENTS];
  fence_t      fence_alternate   [NUM_CLIENTS];
  bit          fence_alternate_valid [NUM_CLIENTS];

  // Context whose tables changed ahead of a flush, -1 when none
  int          table_window_ctx;

  // Counters and measurements
  longint      accepted_total;
  longint      responses_total;
  longint      responses_window;
  longint      window_cycles;
  bit          measuring;
  longint      client_responses  [NUM_CLIENTS];
  longint      client_accepts    [NUM_CLIENTS];
  longint      client_lost       [NUM_CLIENTS];
  longint      rsp_valid_cycles  [NUM_CLIENTS];
  logic        rsp_valid_last    [NUM_CLIENTS];
  logic [ID_W-1:0] rsp_id_last   [NUM_CLIENTS];
  int          latency_last;
  int          next_tag;
  longint      tag_answer_cycle  [int];
  longint      tag_accept_cycle  [int];
  translation_t tag_result       [int];
  longint      reset_fall_cycle;
  logic [39:0] read_address_of   [4];
  longint      data_beat_cycle   [logic [39:0]];
  bit          ready_seen        [NUM_CLIENTS];
  longint      first_ready_cycle;
  bit          watch_ready;
  longint      first_closed_cycle;
  bit          watch_closed;

  // ===========================================================================
  // Traffic setup
  // ===========================================================================
  function automatic void traffic_off_all();
    for (int c = 0; c < client_count; c++) begin
      traffic_mode[c] = TRAFFIC_OFF;
    end
  endfunction

  function automatic void set_stream(input int c, input int permille = 0, input int limit = IDS - 8);
    traffic_mode[c]      = TRAFFIC_STREAM;
    traffic_source[c]    = SOURCE_WORKING;
    new_page_permille[c] = permille;
    outstanding_limit[c] = limit;
  endfunction

  function automatic void set_periodic(input int c, input int period, input int limit = IDS - 8);
    traffic_mode[c]      = TRAFFIC_PERIODIC;
    traffic_period[c]    = period;
    traffic_wait[c]      = 0;
    outstanding_limit[c] = limit;
  endfunction

  // A request in a cycle with the given chance, while the port is free
  function automatic void set_chance(input int c, input int permille, input int new_permille,
                                     input int limit = IDS - 8);
    traffic_mode[c]      = TRAFFIC_CHANCE;
    traffic_source[c]    = SOURCE_WORKING;
    traffic_permille[c]  = permille;
    new_page_permille[c] = new_permille;
    outstanding_limit[c] = limit;
  endfunction

  function automatic void set_sequence(input int c, input logic [VA_W-1:0] start, input logic [VA_W-1:0] stop,
                                       input logic [VA_W-1:0] stride, input int ctx, input logic tiled);
    traffic_source[c]  = SOURCE_SEQUENCE;
    sequence_start[c]  = start;
    sequence_va[c]     = start;
    sequence_end[c]    = stop;
    sequence_stride[c] = stride;
    sequence_ctx[c]    = ctx;
    sequence_tiled[c]  = tiled;
  endfunction

  function automatic request_t make_request(input logic [VA_W-1:0] va, input int ctx, input logic tiled = 1'b0);
    request_t r;
    r.va    = va;
    r.ctx   = CTX_W'(ctx);
    r.tiled    = tiled;
    r.tag      = -1;
    r.new_page = 1'b0;
    return r;
  endfunction

  function automatic logic [VA_W-1:0] page_va(input logic [VPN_W-1:0] vpn);
    return {vpn, 12'(random_below(4096))};
  endfunction

  // Fresh page of a context in one of a few directory regions
  function automatic logic [VPN_W-1:0] fresh_vpn(input int ctx, input int unit = -1);
    logic [VPN_W-1:0] vpn;
    do begin
      vpn        = 28'(random32());
      vpn[27:11] = 17'(ctx * 8 + random_below(4));
      if (unit >= 0) begin
        vpn = in_unit(vpn, unit);
      end
    end while (page_mapped(ctx, vpn));
    return vpn;
  endfunction

  function automatic logic [VPN_W-1:0] new_mapped_page(input int ctx, input int unit = -1);
    logic [VPN_W-1:0] vpn;
    vpn = fresh_vpn(ctx, unit);
    map_page(ctx, vpn);
    return vpn;
  endfunction

  function automatic void add_working_page(input int c, input int ctx, input logic [VPN_W-1:0] vpn);
    working_set[c].push_back(make_request({vpn, 12'h000}, ctx));
  endfunction

  // Shared pages of each context in use, spread over the storage units
  function automatic void seed_working_sets(input int pages);
    bit seen [int];
    for (int c = 0; c < client_count; c++) begin
      foreach (client_contexts[c][i]) begin
        seen[client_contexts[c][i]] = 1'b1;
      end
    end
    foreach (seen[ctx]) begin
      for (int k = 0; k < pages; k++) begin
        logic [VPN_W-1:0] vpn;
        vpn = new_mapped_page(ctx, k % UNITS);
        for (int c = 0; c < client_count; c++) begin
          foreach (client_contexts[c][i]) begin
            if (client_contexts[c][i] == ctx) begin
              add_working_page(c, ctx, vpn);
            end
          end
        end
      end
    end
  endfunction

  // Directed request, answered with its tag recorded
  function automatic int issue(input int c, input logic [VA_W-1:0] va, input int ctx, input logic tiled = 1'b0);
    request_t r;
    r     = make_request(va, ctx, tiled);
    r.tag = next_tag++;
    directed[c].push_back(r);
    return r.tag;
  endfunction

  function automatic bit answered(input int tag);
    return tag_answer_cycle.exists(tag);
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  function automatic translation_t expected_now(input int c, input request_t r, input bit old_tables = 1'b0);
    return translate(fence_model[c], r.va, int'(r.ctx), r.tiled, old_tables);
  endfunction

  function automatic void add_choice(input int c, input int id, input translation_t t);
    for (int k = 0; k < pending[c][id].choices; k++) begin
      if (pending[c][id].choice[k] == t) begin
        return;
      end
    end
    if (pending[c][id].choices < MAX_CHOICES) begin
      pending[c][id].choice[pending[c][id].choices] = t;
      pending[c][id].choices++;
    end
  endfunction

  // Requests in flight when a fence control write is sent may see either fence
  function automatic void open_fence_window(input int c, input fence_t fence);
    fence_alternate[c]       = fence;
    fence_alternate_valid[c] = 1'b1;
    for (int id = 0; id < id_count; id++) begin
      if (pending[c][id].valid && pending[c][id].accepted) begin
        add_choice(c, id, translate(fence, pending[c][id].request.va, int'(pending[c][id].request.ctx),
                                    pending[c][id].request.tiled));
      end
    end
  endfunction

  function automatic void close_fence_window(input int c);
    fence_model[c]           = fence_alternate[c];
    fence_alternate_valid[c] = 1'b0;
  endfunction

  // Tables of a context changed: requests in flight may see old or new tables
  function automatic void open_table_window(input int ctx);
    table_window_ctx = ctx;
    for (int c = 0; c < client_count; c++) begin
      for (int id = 0; id < id_count; id++) begin
        if (pending[c][id].valid && pending[c][id].accepted && int'(pending[c][id].request.ctx) == ctx) begin
          add_choice(c, id, expected_now(c, pending[c][id].request));
        end
      end
    end
  endfunction

  function automatic void accept_request(input int c, input int id);
    request_t r;
    r = pending[c][id].request;
    pending[c][id].accepted     = 1'b1;
    pending[c][id].accept_cycle = cycle;
    pending[c][id].choices      = 1;
    pending[c][id].choice[0]    = expected_now(c, r);
    if (fence_alternate_valid[c]) begin
      add_choice(c, id, translate(fence_alternate[c], r.va, int'(r.ctx), r.tiled));
    end
    if (table_window_ctx == int'(r.ctx)) begin
      add_choice(c, id, expected_now(c, r, 1'b1));
    end
    if (r.tag >= 0) begin
      tag_accept_cycle[r.tag] = cycle;
    end
    if (trace && r.tag >= 0) begin
      $display("TRACE: cycle %0d: client %0d accepts tag %0d id %0d va %010h ctx %0d", cycle, c, r.tag, id, r.va, r.ctx);
    end
    outstanding[c]++;
    accepted_total++;
    client_accepts[c]++;
  endfunction

  function automatic void check_response(input int c);
    int           id;
    translation_t got;
    bit           match;
    id        = int'(cl_rsp_id[c]);
    got.page  = cl_rsp_page[c];
    got.attr  = cl_rsp_attr[c];
    got.fault = cl_rsp_fault[c];

    responses_total++;
    client_responses[c]++;
    if (measuring) begin
      responses_window++;
    end

    if (!pending[c][id].valid || !pending[c][id].accepted) begin
      fail($sformatf("client %0d response id %0d with no request outstanding (%s)", c, id, image(got)));
      return;
    end

    match = 1'b0;
    for (int k = 0; k < pending[c][id].choices; k++) begin
      if (pending[c][id].choice[k] == got) begin
        match = 1'b1;
      end
    end
    if (!match) begin
      fail($sformatf("client %0d id %0d va %010h ctx %0d tiled %0d: got %s, expected %s%s",
                     c, id, pending[c][id].request.va, pending[c][id].request.ctx,
                     pending[c][id].request.tiled, image(got), image(pending[c][id].choice[0]),
                     pending[c][id].choices > 1 ? $sformatf(" or %s", image(pending[c][id].choice[1])) : ""));
    end

    if (pending[c][id].request.new_page) begin
      add_working_page(c, int'(pending[c][id].request.ctx), pending[c][id].request.va[39:12]);
    end
    latency_last = int'(cycle - pending[c][id].accept_cycle);
    if (trace && pending[c][id].request.tag >= 0) begin
      $display("TRACE: cycle %0d: client %0d answers tag %0d with %s", cycle, c, pending[c][id].request.tag, image(got));
    end
    if (pending[c][id].request.tag >= 0) begin
      tag_answer_cycle[pending[c][id].request.tag] = cycle;
      tag_result[pending[c][id].request.tag]       = got;
    end
    pending[c][id].valid = 1'b0;
    outstanding[c]--;
  endfunction

  // Storage unit of a request's page
  function automatic int request_unit(input request_t r);
    return unit_of(vpn_of(r.va));
  endfunction

  // Storage unit with the fewest pages in a client's working set, new pages in flight counted, ties at random
  function automatic int sparest_unit(input int c);
    int count [UNITS];
    int fewest [$];
    foreach (count[u]) begin
      count[u] = 0;
    end
    foreach (working_set[c][k]) begin
      count[request_unit(working_set[c][k])]++;
    end
    for (int id = 0; id < IDS; id++) begin
      if (pending[c][id].valid && pending[c][id].request.new_page) begin
        count[request_unit(pending[c][id].request)]++;
      end
    end
    foreach (count[u]) begin
      if (fewest.size() == 0 || count[u] < count[fewest[0]]) begin
        fewest = {u};
      end else if (count[u] == count[fewest[0]]) begin
        fewest.push_back(u);
      end
    end
    return fewest[random_below(fewest.size())];
  endfunction

  // Workload streams draw the storage unit first and then a page of it, so
  // that each half of each bank is asked equally often however the working
  // set is spread
  bit unit_first [NUM_CLIENTS];

  // Next request of a client, or none
  function automatic bit next_request(input int c, output request_t r);
    int unit;
    int pages [$];
    if (directed[c].size() > 0) begin
      r = directed[c].pop_front();
      return 1'b1;
    end
    if (traffic_mode[c] == TRAFFIC_OFF || outstanding[c] >= outstanding_limit[c]) begin
      return 1'b0;
    end
    if (traffic_mode[c] == TRAFFIC_PERIODIC) begin
      if (traffic_wait[c] > 0) begin
        traffic_wait[c]--;
        return 1'b0;
      end
      traffic_wait[c] = traffic_period[c] - 1;
    end
    if (traffic_mode[c] == TRAFFIC_CHANCE && random_below(1000) >= traffic_permille[c]) begin
      return 1'b0;
    end
    if (traffic_source[c] == SOURCE_SEQUENCE) begin
      r = make_request(sequence_va[c], sequence_ctx[c], sequence_tiled[c]);
      sequence_va[c] += sequence_stride[c];
      if (sequence_va[c] >= sequence_end[c]) begin
        sequence_va[c] = sequence_start[c];
      end
      return 1'b1;
    end
    if (unit_first[c]) begin
      unit = random_below(UNITS);
      foreach (working_set[c][k]) begin
        if (request_unit(working_set[c][k]) == unit) begin
          pages.push_back(k);
        end
      end
    end

    // A new page joins the working set once its miss is answered, so that
    // the share of misses stays at the rate asked for
    if (working_set[c].size() == 0 || random_below(1000) < new_page_permille[c]
        || (unit_first[c] && pages.size() == 0)) begin
      int ctx;
      ctx        = client_contexts[c][random_below(client_contexts[c].size())];
      // Other streams put each new page in the client's sparest unit
      r          = make_request({new_mapped_page(ctx, unit_first[c] ? unit : sparest_unit(c)), 12'h000}, ctx);
      r.new_page = 1'b1;
    end else if (unit_first[c]) begin
      r = working_set[c][pages[random_below(pages.size())]];
    end else begin
      r = working_set[c][random_below(working_set[c].size())];
    end
    r.va[11:0] = 12'(random_below(4096));
    return 1'b1;
  endfunction

  function automatic bit find_free_id(input int c, output int id);
    for (int k = 0; k < id_count; k++) begin
      id = (next_id[c] + k) % IDS;
      if (!pending[c][id].valid) begin
        next_id[c] = (id + 1) % IDS;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void present_now(input int c);
    request_t r;
    int       id;
    if (!presenting[c] && find_free_id(c, id) && next_request(c, r)) begin
      pending[c][id].valid    = 1'b1;
      pending[c][id].accepted = 1'b0;
      pending[c][id].request  = r;
      presenting[c]           = 1'b1;
      req_va[c]               = r.va;
      req_ctx[c]              = r.ctx;
      req_id[c]               = ID_W'(id);
      req_tiled[c]            = r.tiled;
      req_valid[c]            = 1'b1;
    end
  endfunction

  function automatic void reset_clients();
    for (int c = 0; c < client_count; c++) begin
      for (int id = 0; id < id_count; id++) begin
        pending[c][id].valid = 1'b0;
      end
      outstanding[c] = 0;
      presenting[c]  = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Core-clock monitor: handshakes, responses, reset checks
  // ===========================================================================
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      // Reset quiet ports: nothing accepted while rst_n is low
      if (cl_req_ready != '0) begin
        fail($sformatf("cl_req_ready %04h while rst_n is low", cl_req_ready));
      end
      if (axi_rready) begin
        fail("axi_rready high while rst_n is low");
      end
      if (axi_arvalid) begin
        fail("axi_arvalid high while rst_n is low");
      end
      for (int c = 0; c < client_count; c++) begin
        client_lost[c]   += outstanding[c];
        rsp_valid_last[c] = 1'b0;
      end
      reset_clients();
      req_valid <= '0;
    end else begin
      if (measuring) begin
        window_cycles++;
      end

      // Responses: at most one a client a cycle by construction of the port.
      // A valid held into a second cycle with the same ID is one response
      // taken twice.
      for (int c = 0; c < client_count; c++) begin
        if (cl_rsp_valid[c]) begin
          rsp_valid_cycles[c]++;
          if (rsp_valid_last[c] && cl_rsp_id[c] == rsp_id_last[c]) begin
            fail($sformatf("client %0d: response id %0d repeated in the next cycle", c, cl_rsp_id[c]));
          end
          check_response(c);
        end
        rsp_valid_last[c] = cl_rsp_valid[c];
        rsp_id_last[c]    = cl_rsp_id[c];
      end

      // First data beat of each held or timed read
      if (axi_rvalid && axi_rready && bus_due.exists(read_address_of[axi_rid])
          && !data_beat_cycle.exists(read_address_of[axi_rid])) begin
        data_beat_cycle[read_address_of[axi_rid]] = cycle;
      end
      if (axi_arvalid && axi_arready) begin
        read_address_of[axi_arid] = axi_araddr;
      end

      // Ready watch for the BIST drain check
      if (watch_ready && cl_req_ready != '0 && first_ready_cycle < 0) begin
        first_ready_cycle = cycle;
        clear_dir_bases();
      end
      if (watch_closed && !(&cl_req_ready) && first_closed_cycle < 0) begin
        first_closed_cycle = cycle;
      end

      // Request handshakes and the next request
      for (int c = 0; c < client_count; c++) begin
        if (presenting[c] && req_valid[c] && cl_req_ready[c]) begin
          accept_request(c, int'(req_id[c]));
          presenting[c] = 1'b0;
        end
        if (!presenting[c]) begin
          request_t r;
          int       id;
          if (find_free_id(c, id) && next_request(c, r)) begin
            pending[c][id].valid    = 1'b1;
            pending[c][id].accepted = 1'b0;
            pending[c][id].request  = r;
            presenting[c]           = 1'b1;
            req_va[c]              <= r.va;
            req_ctx[c]             <= r.ctx;
            req_id[c]              <= ID_W'(id);
            req_tiled[c]           <= r.tiled;
          end
        end
        req_valid[c] <= presenting[c];
      end
    end
  end

  // Ports drop in the same cycle the reset falls
  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    #0.05;
    if (cl_req_ready != '0 || axi_rready || axi_arvalid) begin
      fail($sformatf("ports still open just after rst_n fell: ready %04h rready %0d arvalid %0d",
                     cl_req_ready, axi_rready, axi_arvalid));
    end
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================
  localparam int ACCESS_QUEUED = 0;
  localparam int ACCESS_SENT   = 1;
  localparam int ACCESS_DONE   = 2;
  localparam int ACCESS_LOST   = 3;

  typedef struct {
    logic [3:0]  op;
    logic [3:0]  node;
    logic [23:0] address;
    logic [31:0] data;
    int          access;
  } packet_t;

  typedef struct {
    logic [3:0]  op;
    logic [23:0] address;
    logic [31:0] data;
    int          state;
    logic [31:0] read_data;
    longint      sent_ring_cycle;
    longint      sent_core_cycle;
    longint      done_core_cycle;
    int          refusals;
    bit          may_be_lost;
    bit          listed;
  } access_t;

  access_t     accesses [int];
  int          active_accesses [$];
  int          next_access;
  packet_t     send_queue [$];
  packet_t     foreign_expected [$];
  packet_t     tx_packet;
  int          tx_flit;
  int          tx_gap;
  int          ring_gap;
  int          idle_run;
  logic [15:0] rx_flits [4];
  int          rx_count;
  longint      ring_reset_release;
  longint      core_reset_release_ring;
  int          refused_total;
  int          foreign_seen;
  int          answer_timeout;
  int          lost_timeout;

  function automatic logic [15:0] flit_of(input packet_t p, input int index);
    case (index)
      0:       return {p.op, p.node, p.address[23:16]};
      1:       return p.address[15:0];
      2:       return p.data[15:0];
      default: return p.data[31:16];
    endcase
  endfunction

  function automatic int ring_post(input logic [3:0] op, input logic [23:0] address, input logic [31:0] data);
    packet_t p;
    int      n;
    n = next_access++;
    accesses[n].op          = op;
    accesses[n].address     = address;
    accesses[n].data        = (op == OP_READ) ? 32'd0 : data;
    accesses[n].state       = ACCESS_QUEUED;
    accesses[n].refusals    = 0;
    accesses[n].may_be_lost = 1'b0;
    accesses[n].listed      = 1'b0;
    p.op      = op;
    p.node    = GTT_NODE;
    p.address = address;
    p.data    = accesses[n].data;
    p.access  = n;
    send_queue.push_back(p);
    return n;
  endfunction

  function automatic void ring_post_foreign(input logic [3:0] op, input logic [3:0] node,
                                            input logic [23:0] address, input logic [31:0] data);
    packet_t p;
    p.op      = op;
    p.node    = node;
    p.address = address;
    p.data    = data;
    p.access  = -1;
    send_queue.push_back(p);
  endfunction

  function automatic void ring_receive(input logic [15:0] f0, input logic [15:0] f1,
                                       input logic [15:0] f2, input logic [15:0] f3);
    logic [3:0]  op;
    logic [3:0]  node;
    logic [23:0] address;
    logic [31:0] data;
    int          found;
    op      = f0[15:12];
    node    = f0[11:8];
    address = {f0[7:0], f1};
    data    = {f3, f2};

    // Own access passed on unconsumed: send it again
    if (node == GTT_NODE && (op == OP_WRITE || op == OP_READ)) begin
      found = -1;
      foreach (active_accesses[k]) begin
        int n;
        n = active_accesses[k];
        if (found < 0 && accesses[n].state == ACCESS_SENT && accesses[n].op == op
            && accesses[n].address == address && accesses[n].data == data) begin
          found = n;
        end
      end
      if (found < 0) begin
        fail($sformatf("ring: packet op %0d address %06h came back with no access sent", op, address));
      end else begin
        packet_t p;
        accesses[found].state = ACCESS_QUEUED;
        accesses[found].refusals++;
        refused_total++;
        p.op      = op;
        p.node    = GTT_NODE;
        p.address = address;
        p.data    = data;
        p.access  = found;
        send_queue.push_front(p);
      end
      return;
    end

    // Answer to an access, matched by operation and address, oldest first
    if (node == MASTER_NODE && (op == OP_READ_RESPONSE || op == OP_WRITE_ACK)) begin
      found = -1;
      foreach (active_accesses[k]) begin
        int n;
        n = active_accesses[k];
        if (found < 0 && accesses[n].state == ACCESS_SENT && accesses[n].address == address
            && ((op == OP_READ_RESPONSE && accesses[n].op == OP_READ)
                || (op == OP_WRITE_ACK && accesses[n].op == OP_WRITE))) begin
          found = n;
        end
      end
      if (found < 0) begin
        fail($sformatf("ring: answer op %0d address %06h data %08h matches no access", op, address, data));
        return;
      end
      if (op == OP_WRITE_ACK && data != 32'd0) begin
        fail($sformatf("ring: write acknowledge for %06h carries data %08h", address, data));
      end
      accesses[found].state           = ACCESS_DONE;
      accesses[found].read_data       = data;
      accesses[found].done_core_cycle = cycle;
      return;
    end

    // Another node's packet must pass unchanged and in order
    foreign_seen++;
    if (foreign_expected.size() == 0) begin
      fail($sformatf("ring: unexpected packet op %0d node %0d address %06h", op, node, address));
    end else begin
      packet_t e;
      e = foreign_expected.pop_front();
      if (e.op != op || e.node != node || e.address != address || e.data != data) begin
        fail($sformatf("ring: packet op %0d node %0d address %06h data %08h, expected op %0d node %0d address %06h data %08h",
                       op, node, address, data, e.op, e.node, e.address, e.data));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    if (!ring_rst_n) begin
      // Ring reset: the half-sent packet is sent again, accesses in the node are gone
      if (tx_flit > 0 && tx_packet.access >= 0) begin
        accesses[tx_packet.access].state = ACCESS_QUEUED;
        send_queue.push_front(tx_packet);
      end
      tx_flit = 0;
      foreach (active_accesses[k]) begin
        if (accesses[active_accesses[k]].state == ACCESS_SENT) begin
          accesses[active_accesses[k]].state = ACCESS_LOST;
        end
      end
      foreign_expected.delete();
      rx_count           = 0;
      ring_reset_release = ring_cycle;
      ring_in_valid     <= 1'b0;
      ring_in_first     <= 1'b0;
      ring_in_data      <= '0;
    end else begin

      // Receive
      if (ring_out_valid) begin
        if (ring_out_first) begin
          if (rx_count != 0) begin
            fail("ring: packet cut short by a new first flit");
          end
          rx_flits[0] = ring_out_data;
          rx_count    = 1;
        end else if (rx_count == 0) begin
          fail("ring: flit outside a packet");
        end else begin
          rx_flits[rx_count] = ring_out_data;
          rx_count++;
          if (rx_count == 4) begin
            ring_receive(rx_flits[0], rx_flits[1], rx_flits[2], rx_flits[3]);
            rx_count = 0;
          end
        end
      end else if (rx_count != 0) begin
        fail("ring: idle cycle inside a packet");
        rx_count = 0;
      end

      // Transmit
      if (tx_flit > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_first <= 1'b0;
        ring_in_data  <= flit_of(tx_packet, tx_flit);
        tx_flit        = (tx_flit + 1) % 4;
        if (tx_flit == 0) begin
          tx_gap = ring_gap;
        end
      end else if (tx_gap > 0 || send_queue.size() == 0 || (send_queue[0].access >= 0
                   && accesses[send_queue[0].access].refusals > 0 && idle_run < 2)) begin
        // A refused packet goes out again after two idle cycles, as it would
        // after its trip around the ring, so the node can send its answers
        ring_in_valid <= 1'b0;
        ring_in_first <= 1'b0;
        idle_run++;
        if (tx_gap > 0) begin
          tx_gap--;
        end
      end else begin
        idle_run  = 0;
        tx_packet = send_queue.pop_front();
        if (tx_packet.access >= 0) begin
          int n;
          n = tx_packet.access;
          if (!accesses[n].listed) begin
            active_accesses.push_back(n);
            accesses[n].listed = 1'b1;
          end
          accesses[n].state           = ACCESS_SENT;
          accesses[n].sent_ring_cycle = ring_cycle;
          accesses[n].sent_core_cycle = cycle;
          // Flits in the node's reset release window can be ignored by it
          accesses[n].may_be_lost     = ring_cycle - ring_reset_release <= 3
                                        || !rst_n || ring_cycle - core_reset_release_ring <= 3;
        end else begin
          foreign_expected.push_back(tx_packet);
        end
        ring_in_valid <= 1'b1;
        ring_in_first <= 1'b1;
        ring_in_data  <= flit_of(tx_packet, 0);
        tx_flit        = 1;
      end

      // Answer timeouts
      for (int k = active_accesses.size() - 1; k >= 0; k--) begin
        int n;
        n = active_accesses[k];
        if (accesses[n].state == ACCESS_SENT) begin
          if (accesses[n].may_be_lost && ring_cycle - accesses[n].sent_ring_cycle > longint'(lost_timeout)) begin
            accesses[n].state = ACCESS_LOST;
          end else if (ring_cycle - accesses[n].sent_ring_cycle > longint'(answer_timeout)) begin
            fail($sformatf("ring: access op %0d address %06h not answered in %0d ring cycles",
                           accesses[n].op, accesses[n].address, answer_timeout));
            accesses[n].state = ACCESS_LOST;
          end
        end
        if (accesses[n].state == ACCESS_DONE || accesses[n].state == ACCESS_LOST) begin
          active_accesses.delete(k);
        end
      end
    end
  end

  // Core reset seen from the ring: accesses in the node may be dropped
  always @(negedge rst_n) begin
    foreach (active_accesses[k]) begin
      accesses[active_accesses[k]].may_be_lost = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    core_reset_release_ring = ring_cycle;
  end

  // ===========================================================================
  // Ring access tasks
  // ===========================================================================
  task automatic ring_wait(input int n);
    while (accesses[n].state == ACCESS_QUEUED || accesses[n].state == ACCESS_SENT) begin
      @(posedge ring_clk);
    end
  endtask

  // Accesses dropped by the node in a reset window are sent again
  task automatic ring_read(input logic [23:0] address, output logic [31:0] data);
    int n;
    int tries;
    tries = 0;
    do begin
      n = ring_post(OP_READ, address, 32'd0);
      ring_wait(n);
      tries++;
      if (accesses[n].state == ACCESS_LOST) begin
        note($sformatf("ring read of %06h dropped in a reset window, sent again", address));
      end
    end while (accesses[n].state == ACCESS_LOST && tries < 4);
    if (accesses[n].state != ACCESS_DONE) begin
      fail($sformatf("ring read of %06h never answered", address));
    end
    data = accesses[n].read_data;
  endtask

  task automatic ring_write(input logic [23:0] address, input logic [31:0] data);
    int n;
    int tries;
    tries = 0;
    do begin
      n = ring_post(OP_WRITE, address, data);
      ring_wait(n);
      tries++;
      if (accesses[n].state == ACCESS_LOST) begin
        note($sformatf("ring write of %06h dropped in a reset window, sent again", address));
      end
    end while (accesses[n].state == ACCESS_LOST && tries < 4);
    if (accesses[n].state != ACCESS_DONE) begin
      fail($sformatf("ring write of %06h not acknowledged", address));
    end
  endtask

  task automatic ring_expect(input logic [23:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != value) begin
      fail($sformatf("%s: register %06h read %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  // ===========================================================================
  // Sequencing tasks
  // ===========================================================================
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Margins of the bounded waits
  // A wait prints its margin only when it comes closer to its limit than any
  // earlier wait of the same name, to keep the log short. The name drops the
  // digits of the description, so a wait in a loop keeps one name.
  int closest_margin [string];

  function automatic string margin_name(input string kind, input string what);
    string name;
    byte   letter;
    name = kind;
    foreach (what[i]) begin
      letter = what[i];
      if (letter >= "A" && letter <= "Z") begin
        letter = letter + 8'd32;
      end
      if (letter >= "a" && letter <= "z") begin
        name = $sformatf("%s%c", name, letter);
      end else if (name.getc(name.len() - 1) != "_") begin
        name = {name, "_"};
      end
    end
    while (name.getc(name.len() - 1) == "_") begin
      name = name.substr(0, name.len() - 2);
    end
    return name;
  endfunction

  function automatic void report_margin(input string name, input int margin);
    if (!closest_margin.exists(name) || margin < closest_margin[name]) begin
      closest_margin[name] = margin;
      $display("MARGIN %s %0d", name, margin);
    end
  endfunction

  // A wait that runs out reports -1, a miss by at least one cycle
  task automatic wait_tag(input int tag, input int limit, input string what);
    int waited;
    waited = 0;
    while (!answered(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!answered(tag)) begin
      fail($sformatf("%s: no response within %0d cycles", what, limit));
    end
    report_margin(margin_name("wait_", what), answered(tag) ? limit - waited : -1);
  endtask

  function automatic int total_outstanding();
    int total;
    total = 0;
    for (int c = 0; c < client_count; c++) begin
      total += outstanding[c] + directed[c].size() + int'(presenting[c]);
    end
    return total;
  endfunction

  // Four walks in flight finish about one every WALK_INTERVAL cycles. A wait
  // allows twice that for each walk ahead of it, plus one lone walk of two
  // reads at the hub's longest latency with the bank pipeline and fill.
  localparam int WALK_INTERVAL = 25;
  localparam int LONE_WALK     = 200;

  function automatic int walk_bound(input int walks);
    return 2 * WALK_INTERVAL * walks + LONE_WALK;
  endfunction

  // Requests that may need a walk: directed ones and new pages
  function automatic int possible_walks();
    int total;
    total = 0;
    for (int c = 0; c < client_count; c++) begin
      total += directed[c].size();
      for (int id = 0; id < id_count; id++) begin
        if (pending[c][id].valid && (pending[c][id].request.new_page || pending[c][id].request.tag >= 0)) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // Stop traffic and wait until every accepted request is answered
  task automatic drain(input int limit, input string what);
    int waited;
    traffic_off_all();
    waited = 0;
    while (total_outstanding() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (total_outstanding() > 0) begin
      for (int c = 0; c < client_count; c++) begin
        for (int id = 0; id < id_count; id++) begin
          if (pending[c][id].valid && pending[c][id].accepted) begin
            fail($sformatf("%s: client %0d id %0d va %010h ctx %0d never answered", what, c, id,
                           pending[c][id].request.va, pending[c][id].request.ctx));
          end
        end
      end
      fail($sformatf("%s: %0d requests still outstanding after %0d cycles", what, total_outstanding(), limit));
    end
    report_margin(margin_name("drain_", what), total_outstanding() == 0 ? limit - waited : -1);
  endtask

  task automatic wait_walker_quiet(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      quiet = (axi_arvalid || u_memory.occupancy > 0) ? 0 : quiet + 1;
    end
  endtask

  // ===========================================================================
  // Programming
  // ===========================================================================
  task automatic program_dir_base(input int ctx);
    ring_write(dir_base_register(ctx), {4'd0, default_dir_base(ctx)});
    set_dir_base(ctx, default_dir_base(ctx));
  endtask

  // Base and limit go to the shadows first, the control word loads all three
  task automatic program_fence(input int c, input fence_t fence);
    ring_write(fence_register(c, REG_FENCE_BASE), {4'd0, fence.base});
    ring_write(fence_register(c, REG_FENCE_LIMIT), {4'd0, fence.limit});
    open_fence_window(c, fence);
    ring_write(fence_register(c, REG_FENCE_CTRL), fence_ctrl_word(fence));
    close_fence_window(c);
  endtask

  task automatic program_walk_attr(input logic [10:0] attr);
    attr_alternate       = attr;
    attr_alternate_valid = 1'b1;
    ring_write(REG_WALK_ATTR, {21'd0, attr});
    attr_expect          = attr;
    do begin
      @(posedge clk);
    end while (axi_arvalid);
    attr_alternate_valid = 1'b0;
  endtask

  task automatic core_reset_hold(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
  endtask

  // Release, with queued requests on the ports in the same cycle
  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < client_count; c++) begin
      present_now(c);
    end
    clear_dir_bases();
    for (int c = 0; c < client_count; c++) begin
      fence_model[c]           = '0;
      fence_alternate_valid[c] = 1'b0;
    end
    attr_expect = '0;
  endtask

  task automatic wait_init_done();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, data);
      polls++;
    end while (!data[0] && polls < 40);
    if (!data[0]) begin
      fail("STATUS never showed init done");
    end
  endtask

  // Reset both domains, check identity and bring the block up
  task automatic start_up(input int contexts_low, input int contexts_high);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(20);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_init_done();
    ring_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "identity");
    for (int ctx = contexts_low; ctx <= contexts_high; ctx++) begin
      program_dir_base(ctx);
    end
  endtask

  // Requests of a set of pages, one client each, all answered
  task automatic touch_pages(input int c, input int ctx, input logic [VPN_W-1:0] vpns [$], input int limit);
    int tags [$];
    foreach (vpns[k]) begin
      tags.push_back(issue(c, page_va(vpns[k]), ctx));
    end
    foreach (tags[k]) begin
      wait_tag(tags[k], limit, "warm-up");
    end
  endtask

  // Flush with completion found by polling FLUSH busy over the ring. The count
  // runs from the write's first flit to the answer of the first poll showing
  // idle, so it bounds the core's own count from above.
  longint flush_write_sent = -1;

  function automatic int ring_to_core(input int ring_cycles);
    return int'($floor(real'(ring_cycles) * RING_PERIOD_NS / period_ns));
  endfunction

  longint flush_write_acked = -1;

  // ---------------------------------------------------------------------------
  // Sample cycles of FLUSH reads
  // ---------------------------------------------------------------------------
  // The node commits a read with its fourth flit, four ring edges after the
  // edge that sends the first flit, and raises cross_request on the next edge.
  // A read queued behind another crosses only once the answer before it has
  // left the node, and raises cross_request on the edge at which the master
  // takes that answer's last flit. The core takes the request through two
  // flops, holds the payload on the next edge and loads the read value on the
  // edge after that. This last edge is the sample cycle, and its read shows
  // the busy bit of the cycle before.
  localparam int  REQUEST_RING_EDGES = 5;
  localparam int  SAMPLE_CORE_EDGES  = 3;
  // A core edge this close to the ring edge may or may not see the request
  localparam real EDGE_TOLERANCE_NS  = 0.01;

  typedef struct {
    longint sent;
    longint earliest;
    longint latest;
    bit     busy;
  } flush_poll_t;

  flush_poll_t flush_polls [$];
  bit          edge_log = 1'b0;
  real         ring_rise_at;
  real         core_rise_at;
  real         ring_rise_ns [longint];
  real         core_rise_ns [longint];
  int          watched_accesses [$];
  longint      answer_ring_edge [int];

  // Edge times by ring_cycle and cycle, and the ring edge of each watched
  // answer, stored at the falling edge, when the counts have settled
  always @(posedge ring_clk) begin
    ring_rise_at = $realtime;
  end

  always @(negedge ring_clk) begin
    if (edge_log) begin
      ring_rise_ns[ring_cycle] = ring_rise_at;
      foreach (watched_accesses[k]) begin
        if (accesses[watched_accesses[k]].state == ACCESS_DONE && !answer_ring_edge.exists(watched_accesses[k])) begin
          answer_ring_edge[watched_accesses[k]] = ring_cycle;
        end
      end
    end
  end

  always @(posedge clk) begin
    core_rise_at = $realtime;
  end

  always @(negedge clk) begin
    if (edge_log) begin
      core_rise_ns[cycle] = core_rise_at;
    end
  end

  // A refused or unlogged read is only known to be sampled between its send
  // and its answer
  function automatic flush_poll_t flush_sample(input int n, input int previous, input bit busy);
    flush_poll_t poll;
    longint      request_edge;
    real         request_ns;
    longint      k;
    poll.sent     = accesses[n].sent_core_cycle;
    poll.busy     = busy;
    poll.earliest = accesses[n].sent_core_cycle;
    poll.latest   = accesses[n].done_core_cycle;
    request_edge  = accesses[n].sent_ring_cycle + REQUEST_RING_EDGES;
    if (previous >= 0 && answer_ring_edge.exists(previous) && answer_ring_edge[previous] > request_edge) begin
      request_edge = answer_ring_edge[previous];
    end
    if (accesses[n].refusals != 0 || (previous >= 0 && !answer_ring_edge.exists(previous))
        || !ring_rise_ns.exists(request_edge)) begin
      return poll;
    end
    request_ns = ring_rise_ns[request_edge];
    k = core_rise_ns.exists(poll.sent - 1) ? poll.sent - 1 : poll.sent;
    while (core_rise_ns.exists(k) && core_rise_ns[k] <= request_ns - EDGE_TOLERANCE_NS) begin
      k++;
    end
    if (!core_rise_ns.exists(k)) begin
      return poll;
    end
    poll.earliest = k + SAMPLE_CORE_EDGES;
    while (core_rise_ns.exists(k) && core_rise_ns[k] <= request_ns + EDGE_TOLERANCE_NS) begin
      k++;
    end
    poll.latest = k + SAMPLE_CORE_EDGES;
    return poll;
  endfunction

  // Two reads of FLUSH stay in flight, which the node's request FIFO holds,
  // so that samples come once per crossing and answer rather than once per
  // round trip. The count ends at the answer of the first read showing idle.
  task automatic flush_context(input int ctx, output longint cycles, output longint busy_seen_send,
                               output longint done_seen);
    logic [31:0] data;
    longint      start;
    int          n;
    int          previous;
    int          polls;
    int          in_flight [$];
    flush_polls.delete();
    ring_rise_ns.delete();
    core_rise_ns.delete();
    answer_ring_edge.delete();
    watched_accesses.delete();
    edge_log = 1'b1;
    n = ring_post(OP_WRITE, REG_FLUSH, 32'(ctx));
    while (accesses[n].state == ACCESS_QUEUED) begin
      @(posedge clk);
    end
    start            = accesses[n].sent_core_cycle;
    flush_write_sent = start;
    ring_wait(n);
    flush_write_acked = accesses[n].done_core_cycle;
    busy_seen_send = -1;
    done_seen      = -1;
    polls          = 0;
    previous       = -1;
    repeat (2) begin
      in_flight.push_back(ring_post(OP_READ, REG_FLUSH, 32'd0));
      watched_accesses.push_back(in_flight[$]);
    end
    while (in_flight.size() > 0) begin
      int m;
      m = in_flight.pop_front();
      ring_wait(m);
      data = accesses[m].read_data;
      if (accesses[m].state == ACCESS_DONE) begin
        flush_polls.push_back(flush_sample(m, previous, data[31]));
      end
      previous = m;
      if (data[5:0] != 6'(ctx)) begin
        fail($sformatf("FLUSH read shows context %0d, expected %0d", data[5:0], ctx));
      end
      polls++;
      if (done_seen < 0) begin
        if (data[31]) begin
          busy_seen_send = accesses[m].sent_core_cycle;
          if (polls < 200) begin
            in_flight.push_back(ring_post(OP_READ, REG_FLUSH, 32'd0));
            watched_accesses.push_back(in_flight[$]);
          end
        end else begin
          done_seen = cycle;
        end
      end
    end
    edge_log = 1'b0;
    if (done_seen < 0) begin
      done_seen = cycle;
      fail("flush never completed");
    end
    cycles = done_seen - start;
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  localparam int GRANT_WINDOW = 2500;

  // Counter control write, with the core cycles of its first flit and answer
  task automatic perf_write(input logic [31:0] data, output longint sent, output longint acked);
    int n;
    n = ring_post(OP_WRITE, REG_PERF_CTRL, data);
    ring_wait(n);
    if (accesses[n].state != ACCESS_DONE) begin
      fail($sformatf("PERF_CTRL write of %0d not acknowledged", data));
    end
    sent  = accesses[n].sent_core_cycle;
    acked = accesses[n].done_core_cycle;
  endtask

  // Largest spread of working-set pages across the storage units over the clients
  function automatic int working_set_spread();
    int worst;
    worst = 0;
    for (int c = 0; c < client_count; c++) begin
      int count [UNITS];
      foreach (count[u]) begin
        count[u] = 0;
      end
      foreach (working_set[c][k]) begin
        count[request_unit(working_set[c][k])]++;
      end
      if (count.max()[0] - count.min()[0] > worst) begin
        worst = count.max()[0] - count.min()[0];
      end
    end
    return worst;
  endfunction

  // Fresh page in one of the 16 directory entries of a context that
  // fresh_vpn draws from (entry 0 to 15), in a given storage unit
  function automatic logic [VPN_W-1:0] page_in_entry(input int ctx, input int entry, input int unit);
    logic [VPN_W-1:0] vpn;
    do begin
      vpn        = 28'(random32());
      vpn[27:11] = 17'(ctx * 8 + entry / 4);
      vpn[10:9]  = 2'(entry % 4);
      vpn        = in_unit(vpn, unit);
    end while (page_mapped(ctx, vpn));
    map_page(ctx, vpn);
    return vpn;
  endfunction

  task automatic run_workload();
    int          pct;
    int          port_pct;
    int          permille;
    longint      stalled;
    int          warm_tags [$];
    longint      start_sent;
    longint      start_acked;
    longint      stop_sent;
    longint      stop_acked;
    longint      shortest;
    longint      longest;
    logic [31:0] perf_cycles;
    logic [31:0] perf_grants;
    logic [31:0] cycles_again;
    if (!$value$plusargs("miss_permille=%d", permille)) begin
      permille = 10;
    end
    start_up(1, 4);
    for (int c = 0; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 4);
    end
    // Shared working set of each context, one page in every directory entry
    // that new pages can take, and every storage unit
    for (int ctx = 1; ctx <= 4; ctx++) begin
      for (int k = 0; k < 16; k++) begin
        logic [VPN_W-1:0] vpn;
        vpn = page_in_entry(ctx, k, k % UNITS);
        warm_tags.push_back(issue(ctx - 1, page_va(vpn), ctx));
        for (int c = 0; c < client_count; c++) begin
          if (1 + c % 4 == ctx) begin
            add_working_page(c, ctx, vpn);
          end
        end
      end
    end

    // Warm-up. Streams started cold would leave 64 pages of misses queued
    // at the walker well into the window, so every working page is walked
    // once and the walker is idle before the streams start. The walks also
    // fill the directory-entry cache, so a new page in the window walks its
    // page entry alone.
    foreach (warm_tags[k]) begin
      wait_tag(warm_tags[k], walk_bound(warm_tags.size()), "workload warm-up");
    end
    wait_walker_quiet(20);

    for (int c = 0; c < client_count; c++) begin
      unit_first[c] = 1'b1;
      set_stream(c, permille);
    end
    wait_cycles(1500);

    // Bank counters and port responses
    $display("NOTE: working-set pages per storage unit differ by at most %0d in a client at the window start", working_set_spread());
    perf_write(32'd1, start_sent, start_acked);
    responses_window = 0;
    window_cycles    = 0;
    measuring        = 1'b1;
    stalled          = 0;
    repeat (GRANT_WINDOW) begin
      @(posedge clk);
      stalled += $countones(req_valid & ~cl_req_ready);
    end
    measuring = 1'b0;
    $display("NOTE: working-set pages per storage unit differ by at most %0d in a client at the window end", working_set_spread());
    perf_write(32'd0, stop_sent, stop_acked);

    ring_read(REG_PERF_CYCLES, perf_cycles);
    ring_read(REG_PERF_GRANTS, perf_grants);
    ring_read(REG_PERF_CYCLES, cycles_again);
    $display("NOTE: %0d client cycles waiting for ready in the window", stalled);
    $display("NOTE: %0d responses in %0d cycles, %0d accepted in all", responses_window, window_cycles, accepted_total);
    port_pct = int'((responses_window * 100) / (window_cycles * NUM_BANKS));
    $display("NOTE: port responses give a grant_pct of at least %0d", port_pct);

    // The core performs each write between its first flit and its
    // acknowledge, which brackets the counted window. Two cycles more allow
    // for the grant counted one cycle late and the sampling of both ends.
    shortest = stop_sent - start_acked - 2;
    longest  = stop_acked - start_sent + 2;
    $display("NOTE: PERF_CYCLES %0d, PERF_GRANTS %0d, window from the ring %0d to %0d cycles",
             perf_cycles, perf_grants, shortest, longest);
    if (cycles_again != perf_cycles) begin
      fail($sformatf("PERF_CYCLES moved from %0d to %0d after the stop", perf_cycles, cycles_again));
    end
    if (longint'(perf_cycles) < longint'(GRANT_WINDOW) || longint'(perf_cycles) < shortest
        || longint'(perf_cycles) > longest) begin
      fail($sformatf("PERF_CYCLES %0d outside the window of %0d to %0d cycles (at least %0d)",
                     perf_cycles, shortest, longest, GRANT_WINDOW));
    end
    if (longint'(perf_grants) > NUM_BANKS * longint'(perf_cycles)) begin
      fail($sformatf("PERF_GRANTS %0d exceeds %0d grants a cycle over %0d cycles", perf_grants, NUM_BANKS, perf_cycles));
    end
    if (longint'(perf_grants) < responses_window) begin
      fail($sformatf("PERF_GRANTS %0d below the %0d responses of a shorter window", perf_grants, responses_window));
    end
    if (perf_cycles == 0) begin
      fail("PERF_CYCLES read 0, no grant_pct");
    end else begin
      pct = int'((longint'(perf_grants) * 100) / (longint'(perf_cycles) * NUM_BANKS));
      $display("FIGURE grant_pct %0d", pct);
    end
    drain(walk_bound(possible_walks()), "workload");
  endtask

  // ===========================================================================
  // Run: latency
  // ===========================================================================
  task automatic run_latency();
    int worst;
    int first;
    int clients [2] = '{0, 15};
    start_up(1, 1);
    worst = 0;
    first = -1;
    foreach (clients[i]) begin
      int c;
      c = clients[i];
      for (int u = 0; u < UNITS; u++) begin
        logic [VPN_W-1:0] vpn;
        int               tag;
        longint           valid_before;
        vpn = new_mapped_page(1, u);
        tag = issue(c, page_va(vpn), 1);
        wait_tag(tag, 500, "latency warm-up");
        wait_cycles(40);
        valid_before = rsp_valid_cycles[c];
        tag = issue(c, page_va(vpn), 1);
        wait_tag(tag, 100, "latency probe");
        if (tag_result[tag].fault != FAULT_NONE) begin
          fail("latency probe faulted");
        end
        $display("NOTE: client %0d unit %0d (bank %0d, half %0d) hit latency %0d", c, u,
                 bank_of(vpn), half_of(vpn), latency_last);
        if (first < 0) begin
          first = latency_last;
        end else if (latency_last != first) begin
          fail($sformatf("hit latency %0d on client %0d unit %0d differs from %0d", latency_last, c, u, first));
        end
        if (latency_last > worst) begin
          worst = latency_last;
        end
        wait_cycles(20);

        // A lone hit raises cl_rsp_valid for one cycle alone
        if (rsp_valid_cycles[c] - valid_before != 1) begin
          fail($sformatf("client %0d unit %0d: cl_rsp_valid high for %0d cycles for one hit", c, u,
                         rsp_valid_cycles[c] - valid_before));
        end
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    drain(500, "latency");

    // One valid cycle at the port for every request taken
    foreach (clients[i]) begin
      if (rsp_valid_cycles[clients[i]] != client_accepts[clients[i]]) begin
        fail($sformatf("client %0d: cl_rsp_valid high for %0d cycles against %0d requests", clients[i],
                       rsp_valid_cycles[clients[i]], client_accepts[clients[i]]));
      end
    end
  endtask

  // ===========================================================================
  // Run: flush
  // ===========================================================================
  localparam int FLUSH_CTX = 5;

  // First AXI read of a watched walk, by the cycle of its handshake. Both
  // channels change only at the rising edge, so the falling edge sees the
  // handshake of the next one.
  logic [39:0] walk_directory_read;
  logic [39:0] walk_entry_read;
  longint      walk_first_read = -1;
  bit          walk_watch = 1'b0;

  always @(negedge clk) begin
    if (walk_watch && walk_first_read < 0 && axi_arvalid && axi_arready
        && (axi_araddr == walk_directory_read || axi_araddr == walk_entry_read)) begin
      walk_first_read = cycle + 1;
    end
  end

  // Walk of one page, bounded from its first read at the AXI port. The wait
  // in the client ahead of the walk has no bound of its own, so the read is
  // awaited for several bounds before that counts as a failure.
  task automatic walk_from_first_read(input int c, input int ctx, input logic [VPN_W-1:0] vpn, input string what);
    int     tag;
    longint taken;
    int     margin;
    walk_directory_read = directory_address(dir_base[ctx], vpn);
    walk_entry_read     = entry_of(ctx, vpn);
    walk_first_read     = -1;
    walk_watch          = 1'b1;
    tag = issue(c, page_va(vpn), ctx);
    for (int waited = 0; waited < 4 * walk_bound(1) && walk_first_read < 0 && !answered(tag); waited++) begin
      @(posedge clk);
    end
    if (walk_first_read < 0) begin
      walk_watch = 1'b0;
      fail($sformatf("%s: no walk read at the AXI port within %0d cycles", what, 4 * walk_bound(1)));
      wait_tag(tag, walk_bound(1), what);
      return;
    end
    while (!answered(tag) && cycle - walk_first_read <= walk_bound(1)) begin
      @(posedge clk);
    end
    walk_watch = 1'b0;
    taken  = answered(tag) ? tag_answer_cycle[tag] - walk_first_read : cycle - walk_first_read;
    margin = walk_bound(1) - int'(taken);
    $display("MARGIN reuse_walk %0d", margin);
    if (!answered(tag) || margin < 0) begin
      fail($sformatf("%s: %s %0d cycles after its first read at %0d, bound %0d", what,
                     answered(tag) ? "answered" : "not answered", taken, walk_first_read, walk_bound(1)));
    end
  endtask

  task automatic run_flush();
    logic [VPN_W-1:0] flushed_pages [$];
    logic [VPN_W-1:0] reuse_page;
    logic [VPN_W-1:0] cached_region_page;
    logic [VPN_W-1:0] slow_page;
    logic [VPN_W-1:0] slow_region_page;
    logic [39:0]      slow_pde;
    longint           cycles_a;
    longint           cycles_b;
    longint           busy_send;
    longint           idle_send;
    longint           busy_sample;
    longint           idle_sample;
    longint           done_seen;
    longint           slack;
    int               tags_after [$];
    int               other_tags [$];
    int               warm_tags [$];
    int               tag;
    int               grant_offset;
    int               second_offset;

    start_up(1, FLUSH_CTX);
    for (int c = 0; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 4);
    end

    // Working pages are walked once by clients 4 to 7 ahead of the streams
    for (int ctx = 1; ctx <= 4; ctx++) begin
      for (int k = 0; k < 8; k++) begin
        logic [VPN_W-1:0] vpn;
        vpn = new_mapped_page(ctx, k % UNITS);
        warm_tags.push_back(issue(3 + ctx, page_va(vpn), ctx));
        for (int c = 0; c < client_count; c++) begin
          if (1 + c % 4 == ctx) begin
            add_working_page(c, ctx, vpn);
          end
        end
      end
    end

    // Pages of the flushed context are requested only by directed requests,
    // so that the walker holds no other page of it when the flush starts
    for (int k = 0; k < 8; k++) begin
      flushed_pages.push_back(new_mapped_page(FLUSH_CTX, k % UNITS));
      warm_tags.push_back(issue(2, page_va(flushed_pages[k]), FLUSH_CTX));
    end
    cached_region_page = flushed_pages[0];

    // Warm-up, so that the walker is idle under the hit streams
    foreach (warm_tags[k]) begin
      wait_tag(warm_tags[k], walk_bound(warm_tags.size()), "warm-up");
    end
    wait_walker_quiet(20);
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 0, 24);
    end
    wait_cycles(300);

    // Walk slot left holding a page of the flushed context
    reuse_page = new_mapped_page(FLUSH_CTX, 1);
    walk_from_first_read(3, FLUSH_CTX, reuse_page, "reuse page walk");

    // A walk whose directory read is still in flight when the flush starts
    slow_page        = 28'(FLUSH_CTX * 2048 + 5 * 512 + 9);
    slow_region_page = slow_page + 28'd4;
    map_page(FLUSH_CTX, slow_page);
    map_page(FLUSH_CTX, slow_region_page);
    slow_pde = directory_address(dir_base[FLUSH_CTX], slow_page);
    bus_delay[slow_pde] = 400;
    tag = issue(7, page_va(slow_page), FLUSH_CTX);
    for (int waited = 0; waited < walk_bound(1) && !u_memory.reads_at.exists(slow_pde); waited++) begin
      @(posedge clk);
    end
    if (!u_memory.reads_at.exists(slow_pde)) begin
      fail("directory read of the slow walk never issued");
    end

    // New tables: two directory entries point at new table pages, and
    // every page is mapped again to a new physical page
    take_copy();
    replace_directory_entry(FLUSH_CTX, cached_region_page, 1'b1);
    replace_directory_entry(FLUSH_CTX, slow_page, 1'b1);
    foreach (flushed_pages[k]) begin
      map_page(FLUSH_CTX, flushed_pages[k], 1);
    end
    map_page(FLUSH_CTX, reuse_page, 1);
    map_page(FLUSH_CTX, slow_page, 1);
    map_page(FLUSH_CTX, slow_region_page, 1);
    open_table_window(FLUSH_CTX);

    // First flush: the hub stalls for longer than the whole sweep, so the
    // flush can only complete if it does not wait for walks
    hold_arready = 1'b1;
    flush_context(FLUSH_CTX, cycles_a, busy_send, done_seen);
    $display("NOTE: flush with arready held low took at most %0d cycles", cycles_a);
    hold_arready = 1'b0;
    table_window_ctx = -1;
    bus_delay.delete(slow_pde);

    // After completion only the new tables may answer
    tags_after.push_back(issue(3, page_va(reuse_page), FLUSH_CTX));
    tags_after.push_back(issue(4, page_va(slow_region_page), FLUSH_CTX));
    tags_after.push_back(issue(5, page_va(cached_region_page), FLUSH_CTX));
    foreach (flushed_pages[k]) begin
      tags_after.push_back(issue(8 + k % 8, page_va(flushed_pages[k]), FLUSH_CTX));
    end
    // These walks and the slow one, whose directory read is held 400 cycles
    foreach (tags_after[k]) begin
      wait_tag(tags_after[k], walk_bound(tags_after.size() + 1) + 400, "request after flush");
    end
    wait_tag(tag, walk_bound(1) + 400, "walk in flight across the flush");
    wait_walker_quiet(20);

    // Second flush: walks, fills and other contexts' misses across the sweep
    take_copy();
    foreach (flushed_pages[k]) begin
      map_page(FLUSH_CTX, flushed_pages[k], 2);
    end
    open_table_window(FLUSH_CTX);
    fork
      begin
        flush_context(FLUSH_CTX, cycles_b, busy_send, done_seen);
      end
      begin
        int points [4] = '{0, 60, 450, 900};
        int elapsed;
        logic [VPN_W-1:0] vpn;
        elapsed = 0;
        foreach (points[i]) begin
          wait_cycles(points[i] - elapsed);
          elapsed = points[i];
          // At 0.04 walks a cycle the walker ends 18 walks by the 450 point and 20 after it, so own walks stay at two a point, 15 in all by 450
          vpn = new_mapped_page(FLUSH_CTX, i % UNITS);
          void'(issue(3, page_va(vpn), FLUSH_CTX));
          void'(issue((i % 2 == 0) ? 7 : 2 + 8 * (i / 2), page_va(flushed_pages[(i * 3) % 8]), FLUSH_CTX));

          // Another context in the same client, the first in the same unit
          for (int k = 0; k < 3; k++) begin
            vpn = new_mapped_page(4, (i + k) % UNITS);
            other_tags.push_back(issue(3, page_va(vpn), 4));
          end
        end
      end
    join
    table_window_ctx = -1;
    $display("NOTE: flush under walks took at most %0d cycles", cycles_b);

    // Last poll that showed BUSY and first that showed idle
    busy_sample = -1;
    idle_sample = -1;
    foreach (flush_polls[p]) begin
      if (flush_polls[p].busy && idle_sample < 0) begin
        busy_sample = flush_polls[p].earliest;
        busy_send   = flush_polls[p].sent;
      end else if (!flush_polls[p].busy && idle_sample < 0) begin
        idle_sample = flush_polls[p].latest;
        idle_send   = flush_polls[p].sent;
      end
    end
    if (busy_sample < 0 || idle_sample < 0) begin
      fail("second flush: no FLUSH read showed BUSY and then idle");
    end
    $display("NOTE: second flush: last busy read sent at %0d and sampled from %0d, first idle read sent at %0d and sampled by %0d",
             busy_send, busy_sample, idle_send, idle_sample);

    // A miss answered between the two samples is undecided, and fails
    slack = longint'(1) << 40;
    foreach (other_tags[k]) begin
      if (k < 9) begin
        longint answer;
        longint margin;
        string  verdict;
        answer = answered(other_tags[k]) ? tag_answer_cycle[other_tags[k]] : cycle;
        margin = busy_sample - answer;
        $display("MARGIN flush_other_context %0d", margin);
        if (!answered(other_tags[k])) begin
          verdict = "not answered";
        end else if (answer >= idle_sample) begin
          verdict = $sformatf("answered at %0d, after the flush", answer);
        end else begin
          verdict = $sformatf("answered at %0d, undecided", answer);
        end
        if (margin < 0) begin
          fail($sformatf("miss %0d of another context in the flushing client not answered during the flush (%s, last busy sample %0d, first idle sample %0d)",
                         k, verdict, busy_sample, idle_sample));
        end
        if (margin < slack) begin
          slack = margin;
        end
      end
    end
    $display("NOTE: other context's misses answered at least %0d cycles before the last busy sample", slack);
    $display("FIGURE flush_cycles %0d", cycles_a > cycles_b ? cycles_a : cycles_b);

    tags_after.delete();
    foreach (flushed_pages[k]) begin
      tags_after.push_back(issue(2, page_va(flushed_pages[k]), FLUSH_CTX));
    end
    wait_cycles(200);
    drain(walk_bound(possible_walks()), "flush");

    flush_against_fill(1'b0, grant_offset);
    flush_against_fill(1'b1, second_offset);
    for (int half = 0; half < HALVES; half++) begin
      fill_beside_sweep(grant_offset, half);
    end
  endtask

  // ===========================================================================
  // Run: flush, against a granted fill
  // ===========================================================================
  localparam int FILL_CTX   = 0;
  localparam int OTHER_CTX  = 4;
  localparam int FILL_BANK  = 0;
  localparam int SWEEP_BANK = 1;

  // A fill is done five cycles after its grant, and the walker offers the
  // next one only after that, so a fill queued behind another is done at
  // least six cycles after it
  localparam int FILL_SPACING = 6;

  // Phase of the ring edge that sends the FLUSH write, in core periods
  localparam real FLUSH_PHASE = 0.265;

  longint hub_offset;
  int     data_beat_lag;

  // Answer a read at a testbench cycle, given in the hub's own count
  function automatic void answer_read_at(input logic [39:0] address, input longint at);
    bus_due[address] = at + hub_offset;
  endfunction

  function automatic void hold_read(input logic [39:0] address);
    bus_due[address] = u_memory.cycle + 64'd1_000_000;
  endfunction

  function automatic void release_read(input logic [39:0] address);
    bus_due.delete(address);
    data_beat_cycle.delete(address);
  endfunction

  function automatic logic [39:0] entry_of(input int ctx, input logic [VPN_W-1:0] vpn);
    return page_entry_address(table_page_of(ctx, vpn), vpn);
  endfunction

  task automatic wait_read_issued(input logic [39:0] address, input string what);
    for (int waited = 0; waited < walk_bound(1) && !u_memory.reads_at.exists(address); waited++) begin
      @(posedge clk);
    end
    if (!u_memory.reads_at.exists(address)) begin
      fail($sformatf("%s: page entry read never issued", what));
    end
  endtask

  // A held read must reach the ports exactly where its release puts it, or
  // the case has not placed flush_start where it says
  function automatic void check_beat(input logic [39:0] address, input longint released, input string what);
    if (!data_beat_cycle.exists(address)) begin
      fail($sformatf("%s: no data beat seen for %010h", what, address));
    end else if (data_beat_cycle[address] != released + data_beat_lag) begin
      fail($sformatf("%s: data beat at cycle %0d, expected %0d", what, data_beat_cycle[address],
                     released + data_beat_lag));
    end
  endfunction

  // The FLUSH write reaches flush_start a whole number of core cycles after
  // its first flit, and that number moves by one with the place of the ring
  // edge in the core period. The ring clock is therefore steered until its
  // next rising edge falls at FLUSH_PHASE with the ring master idle, so that
  // every case sees the same count whatever the ratio of the two periods.
  task automatic align_ring_edge();
    bit idle;
    do begin
      ring_phase_ps = longint'(FLUSH_PHASE * real'(period_ps));
      do begin
        @(negedge ring_clk);
      end while (!ring_on_phase);
      idle = send_queue.size() == 0 && tx_flit == 0 && tx_gap == 0;
    end while (!idle);
  endtask

  // One flush of FILL_CTX against a walk of page P in one half of FILL_BANK.
  // The walk's page-entry read is held in the hub, which took frame A when it
  // accepted the read, and is answered offset cycles after the first flit of
  // the FLUSH write. The tables map P to frame B before that write. With
  // second_client, client 1 misses on page Q of OTHER_CTX, which is P with
  // VPN[1] inverted and so has P's set and tag in the other half. Its data
  // comes two cycles after P's, and it must wait for its own fill, which the
  // flush keeps.
  //
  // Client 0 asks for P again as soon as its answer arrives. P lies in the
  // upper half of the sets, which the sweep reaches more than 500 cycles
  // after flush_start, so that request hits exactly when the fill was
  // written. That shows at the ports whether the fill was granted, without
  // relying on where the offset puts the grant.
  task automatic fill_case(input int half, input bit second_client, input int offset, input int filled_delay,
                           output int response_delay, output bit filled, output int other_delay);
    logic [VPN_W-1:0] page;
    logic [VPN_W-1:0] other_page;
    logic [39:0]      page_entry;
    logic [39:0]      other_entry;
    translation_t     frame_a;
    translation_t     frame_b;
    translation_t     frame_c;
    longint           cycles;
    longint           busy_send;
    longint           done_seen;
    longint           responses_before [3];
    int               requests [3];
    int               reads_before;
    int               tag;
    int               other_tag;
    int               check_tag;
    int               kept_tag;
    int               again_tag;
    int               after_tags [$];
    string            where;

    where = $sformatf("half %0d offset %0d%s", half, offset, string'(second_client ? " with Q" : ""));
    for (int c = 0; c < 3; c++) begin
      responses_before[c] = client_responses[c];
      requests[c]         = 0;
    end
    other_delay = -1;

    do begin
      page       = fresh_vpn(FILL_CTX, unit_at(FILL_BANK, half));
      other_page = in_unit(page, unit_at(FILL_BANK, 1 - half));
    end while (set_of(page) < SETS / 2 || page_mapped(OTHER_CTX, other_page));
    if (set_of(other_page) != set_of(page) || tag_of(other_page) != tag_of(page)
        || half_of(other_page) == half_of(page) || bank_of(other_page) != bank_of(page)) begin
      fail($sformatf("%s: page Q %07h is not page P %07h in the other half", where, other_page, page));
    end
    map_page(FILL_CTX, page);
    page_entry = entry_of(FILL_CTX, page);
    hold_read(page_entry);
    tag = issue(0, page_va(page), FILL_CTX);
    requests[0]++;
    if (second_client) begin
      map_page(OTHER_CTX, other_page);
      other_entry = entry_of(OTHER_CTX, other_page);
      frame_c     = walk(OTHER_CTX, other_page);
      hold_read(other_entry);
      other_tag = issue(1, page_va(other_page), OTHER_CTX);
      requests[1]++;
      wait_read_issued(other_entry, "second client");
    end
    wait_read_issued(page_entry, "flush against fill");

    // Frame B before the FLUSH write
    frame_a = walk(FILL_CTX, page);
    take_copy();
    map_page(FILL_CTX, page, 1);
    frame_b = walk(FILL_CTX, page);
    open_table_window(FILL_CTX);

    align_ring_edge();
    flush_write_sent = -1;
    check_tag        = -1;
    again_tag        = -1;
    fork
      flush_context(FILL_CTX, cycles, busy_send, done_seen);
      begin
        wait (flush_write_sent >= 0);
        answer_read_at(page_entry, flush_write_sent + offset);
        if (second_client) begin
          answer_read_at(other_entry, flush_write_sent + offset + 2);
        end
      end
      begin
        for (int waited = 0; waited < walk_bound(1) + offset && !answered(tag); waited++) begin
          @(posedge clk);
        end
        again_tag = issue(0, page_va(page), FILL_CTX);
        requests[0]++;
      end
      if (second_client) begin
        for (int waited = 0; waited < walk_bound(1) + offset && !answered(other_tag); waited++) begin
          @(posedge clk);
        end
        check_tag = issue(1, page_va(other_page), OTHER_CTX);
        requests[1]++;
      end
    join
    table_window_ctx = -1;
    check_beat(page_entry, flush_write_sent + offset, where);
    if (second_client) begin
      check_beat(other_entry, flush_write_sent + offset + 2, {where, ", Q"});
    end

    // The walk read its page entry before the change, so frame A
    wait_tag(tag, walk_bound(1), $sformatf("miss at %s", where));
    response_delay = answered(tag) ? int'(tag_answer_cycle[tag] - flush_write_sent - offset) : -1;
    if (answered(tag) && tag_result[tag] != frame_a) begin
      fail($sformatf("%s: miss answered with %s, expected frame A %s", where,
                     image(tag_result[tag]), image(frame_a)));
    end

    // A written fill means a granted one, which the answer must wait for
    wait_tag(again_tag, walk_bound(2), $sformatf("request again at %s", where));
    filled = u_memory.reads_at[page_entry] == 1;
    if (filled && response_delay < filled_delay) begin
      fail($sformatf("%s: miss answered %0d cycles after its data, before its granted fill (%0d)",
                     where, response_delay, filled_delay));
    end else if (!filled && response_delay >= filled_delay) begin
      fail($sformatf("%s: miss answered %0d cycles after its data as if filled, but the page was not in the bank",
                     where, response_delay));
    end

    // Accepted after FLUSH read idle, so frame B alone
    after_tags.push_back(issue(0, page_va(page), FILL_CTX));
    after_tags.push_back(issue(2, page_va(page), FILL_CTX));
    requests[0]++;
    requests[2]++;
    foreach (after_tags[k]) begin
      wait_tag(after_tags[k], walk_bound(2), $sformatf("request after the flush at %s", where));
      if (answered(after_tags[k]) && tag_result[after_tags[k]] != frame_b) begin
        fail($sformatf("%s: request after the flush answered with %s, expected frame B %s", where,
                       image(tag_result[after_tags[k]]), image(frame_b)));
      end
    end

    if (second_client) begin
      wait_tag(other_tag, walk_bound(1), $sformatf("second client at %s", where));
      wait_tag(check_tag, walk_bound(1), $sformatf("second client again at %s", where));
      other_delay = int'(tag_answer_cycle[other_tag] - flush_write_sent - offset - 2);
      if (other_delay < filled_delay) begin
        fail($sformatf("%s: second client answered %0d cycles after its data, before its own fill (%0d)",
                       where, other_delay, filled_delay));
      end
      if (filled && answered(tag) && tag_answer_cycle[other_tag] - tag_answer_cycle[tag] < FILL_SPACING) begin
        fail($sformatf("%s: second client answered %0d cycles after client 0, before a fill behind that of P could end (%0d)",
                       where, tag_answer_cycle[other_tag] - tag_answer_cycle[tag], FILL_SPACING));
      end
      if (u_memory.reads_at[other_entry] != 1) begin
        fail($sformatf("%s: second client's page walked %0d times, not filled when answered",
                       where, u_memory.reads_at[other_entry]));
      end

      // Q's line of another context survives the sweep of P's set
      reads_before = u_memory.read_count;
      kept_tag     = issue(1, page_va(other_page), OTHER_CTX);
      requests[1]++;
      wait_tag(kept_tag, walk_bound(1), $sformatf("page Q after the flush at %s", where));
      if (answered(kept_tag) && tag_result[kept_tag] != frame_c) begin
        fail($sformatf("%s: page Q after the flush answered with %s, expected frame C %s", where,
                       image(tag_result[kept_tag]), image(frame_c)));
      end
      if (u_memory.read_count != reads_before) begin
        fail($sformatf("%s: page Q after the flush made %0d memory reads, expected a hit",
                       where, u_memory.read_count - reads_before));
      end
      release_read(other_entry);
    end
    release_read(page_entry);

    // Each request of the case answered exactly once
    for (int c = 0; c < 3; c++) begin
      if (client_responses[c] - responses_before[c] != requests[c] || outstanding[c] != 0) begin
        fail($sformatf("%s: client %0d gave %0d responses to %0d requests, %0d open", where, c,
                       client_responses[c] - responses_before[c], requests[c], outstanding[c]));
      end
    end
    wait_cycles(20);
  endtask

  // Flush against a granted fill. A stale walk whose fill was granted in or
  // before the cycle of flush_start waits for the fill, so its response comes
  // as long after its data as that of an unflushed walk. One whose fill was
  // not yet granted answers sooner. The last offset at which the fill is
  // still written is found by bisection in half 0, and there the grant and
  // flush_start share a cycle. The search follows the fill rather than the
  // response time, so that a walker that answers too early does not move
  // the cases away from the grant. In each half, seven cases then put
  // flush_start from two cycles before the grant to four after, so that the
  // cases at -1 and 0 find the same boundary again in both halves.
  task automatic flush_against_fill(input bit second_client, output int grant_offset);
    logic [VPN_W-1:0] page;
    logic [39:0]      page_entry;
    longint           cycles;
    longint           busy_send;
    longint           done_seen;
    longint           answer_at;
    int               filled_delay;
    int               low;
    int               high;
    int               middle;
    int               delay;
    int               other_delay;
    bit               filled;
    int               tag;
    string            delays;

    program_dir_base(FILL_CTX);
    @(negedge clk);
    hub_offset = u_memory.cycle - cycle;

    // Calibration: a lone walk from its page-entry data to its response
    page       = new_mapped_page(FILL_CTX, unit_at(FILL_BANK, 0));
    page_entry = entry_of(FILL_CTX, page);
    hold_read(page_entry);
    tag = issue(0, page_va(page), FILL_CTX);
    wait_read_issued(page_entry, "calibration");
    answer_at = cycle + 40;
    answer_read_at(page_entry, answer_at);
    wait_tag(tag, walk_bound(1), "calibration walk");
    filled_delay  = int'(tag_answer_cycle[tag] - answer_at);
    data_beat_lag = data_beat_cycle.exists(page_entry) ? int'(data_beat_cycle[page_entry] - answer_at) : -1;
    if (data_beat_lag < 0) begin
      fail("calibration walk: no data beat seen");
    end
    release_read(page_entry);

    // Calibration: FLUSH write to its acknowledge, block idle
    align_ring_edge();
    flush_context(FILL_CTX, cycles, busy_send, done_seen);

    // Search range. The flush starts after the write's four flits and
    // ahead of the four of its acknowledge, and the fill is granted after
    // its data and ahead of the response.
    low  = ring_to_core(4) - filled_delay - 4;
    high = int'(flush_write_acked - flush_write_sent) - ring_to_core(4) + 2;
    if (low < 4) begin
      low = 4;
    end
    $display("NOTE: flush against fill, %0d clients: data to response %0d, FLUSH write to acknowledge %0d, search %0d to %0d, data beat %0d after its release",
             second_client ? 2 : 1, filled_delay, flush_write_acked - flush_write_sent, low, high, data_beat_lag);

    fill_case(0, second_client, low, filled_delay, delay, filled, other_delay);
    if (delay != filled_delay) begin
      fail($sformatf("flush against fill: response at offset %0d came %0d cycles after its data, expected %0d",
                     low, delay, filled_delay));
    end
    fill_case(0, second_client, high, filled_delay, delay, filled, other_delay);
    if (delay >= filled_delay || delay < 0) begin
      fail($sformatf("flush against fill: response at offset %0d came %0d cycles after its data, expected fewer than %0d",
                     high, delay, filled_delay));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      fill_case(0, second_client, middle, filled_delay, delay, filled, other_delay);
      if (filled) begin
        low = middle;
      end else begin
        high = middle;
      end
    end

    // Distance from the grant to flush_start, positive when the flush is later
    for (int half = 0; half < HALVES; half++) begin
      delays = "";
      for (int distance = -2; distance <= 4; distance++) begin
        fill_case(half, second_client, low - distance, filled_delay, delay, filled, other_delay);
        delays = {delays, $sformatf(" %0d:%0d%s", distance, delay, string'(filled ? "" : "u"))};
        if (second_client) begin
          delays = {delays, $sformatf("/%0d", other_delay)};
        end
        if (distance >= 0 && (delay != filled_delay || !filled)) begin
          fail($sformatf("half %0d: flush %0d cycles after the fill grant: response %0d cycles after its data, %s, expected %0d and filled",
                         half, distance, delay, string'(filled ? "filled" : "not filled"), filled_delay));
        end else if (distance < 0 && (delay < 0 || delay >= filled_delay || filled)) begin
          fail($sformatf("half %0d: flush %0d cycles before the fill grant: response %0d cycles after its data, %s, expected fewer than %0d and no fill",
                         half, -distance, delay, string'(filled ? "filled" : "not filled"), filled_delay));
        end
      end
      $display("NOTE: flush against fill in half %0d at offset %0d from the FLUSH write, distance:delay (u unfilled)%s%s",
               half, low, string'(second_client ? ", /delay of Q in the other half" : ""), delays);
    end
    grant_offset = low;
  endtask

  // ===========================================================================
  // Run: flush, against fills in both halves of a bank
  // ===========================================================================
  // The sweep reads and rewrites one set in both halves of a bank in each
  // window, while a fill writes one half. Misses of OTHER_CTX in both halves
  // of SWEEP_BANK have their page-entry data released so that each
  // fill is offered near the sweep's window of its own set, at each of the
  // four cycles of the window. Every such fill must be kept and hit later.
  // Misses of FILL_CTX in both halves, sent after the flush has started,
  // must be answered without a fill and miss again after the flush.
  localparam int SWEEP_FILLS = 4;

  // Storage unit of a bank and half
  function automatic int unit_at(input int bank, input int half);
    for (int u = 0; u < UNITS; u++) begin
      if (bank_of(in_unit('0, u)) == bank && half_of(in_unit('0, u)) == half) begin
        return u;
      end
    end
    fail($sformatf("no storage unit in bank %0d half %0d", bank, half));
    return 0;
  endfunction

  task automatic fill_beside_sweep(input int grant_offset, input int first_half);
    logic [VPN_W-1:0] kept [SWEEP_FILLS];
    logic [39:0]      entries [SWEEP_FILLS];
    int               offsets [SWEEP_FILLS];
    int               kept_tags [SWEEP_FILLS];
    logic [VPN_W-1:0] dropped [HALVES];
    int               dropped_tags [HALVES];
    int               bank;
    longint           cycles;
    longint           busy_send;
    longint           done_seen;
    string            delays;

    bank = SWEEP_BANK;
    wait_walker_quiet(20);

    // The sweep passes set s about 4 s cycles after flush_start, and each
    // fill granted in the bank before it adds a window of 4 cycles
    for (int k = 0; k < SWEEP_FILLS; k++) begin
      int set;
      set        = 32 + 40 * k;
      kept[k]    = in_unit(fresh_vpn(OTHER_CTX), unit_at(bank, (first_half + k) % HALVES), set);
      while (page_mapped(OTHER_CTX, kept[k])) begin
        kept[k] = in_unit(fresh_vpn(OTHER_CTX), unit_at(bank, (first_half + k) % HALVES), set);
      end
      map_page(OTHER_CTX, kept[k]);
      entries[k] = entry_of(OTHER_CTX, kept[k]);
      offsets[k] = grant_offset + 4 * set + 4 * k + k;
      hold_read(entries[k]);
      kept_tags[k] = issue(8 + k, page_va(kept[k]), OTHER_CTX);
    end
    for (int k = 0; k < SWEEP_FILLS; k++) begin
      wait_read_issued(entries[k], "fill beside the sweep");
    end
    for (int h = 0; h < HALVES; h++) begin
      dropped[h] = in_unit(fresh_vpn(FILL_CTX), unit_at(bank, h), 8 + 8 * h);
      while (page_mapped(FILL_CTX, dropped[h])) begin
        dropped[h] = in_unit(fresh_vpn(FILL_CTX), unit_at(bank, h), 8 + 8 * h);
      end
      map_page(FILL_CTX, dropped[h]);
    end

    align_ring_edge();
    flush_write_sent  = -1;
    flush_write_acked = -1;
    fork
      flush_context(FILL_CTX, cycles, busy_send, done_seen);
      begin
        wait (flush_write_sent >= 0);
        for (int k = 0; k < SWEEP_FILLS; k++) begin
          answer_read_at(entries[k], flush_write_sent + offsets[k]);
        end
        wait (flush_write_acked >= 0);
        for (int h = 0; h < HALVES; h++) begin
          dropped_tags[h] = issue(2, page_va(dropped[h]), FILL_CTX);
        end
      end
    join

    // Fills answered while the flush ran, then hits
    delays = "";
    for (int k = 0; k < SWEEP_FILLS; k++) begin
      wait_tag(kept_tags[k], walk_bound(SWEEP_FILLS), "fill beside the sweep");
      if (answered(kept_tags[k])) begin
        delays = {delays, $sformatf(" %0d", tag_answer_cycle[kept_tags[k]] - flush_write_sent - offsets[k])};
        if (busy_send < 0 || tag_answer_cycle[kept_tags[k]] >= busy_send) begin
          fail($sformatf("fill %0d of context %0d in unit %0d answered at cycle %0d, not while the flush ran (last busy poll sent at %0d)",
                         k, OTHER_CTX, unit_of(kept[k]), tag_answer_cycle[kept_tags[k]], busy_send));
        end
      end
      bus_due.delete(entries[k]);
    end
    $display("NOTE: fills beside the sweep from half %0d: data to response%s cycles, flush took at most %0d",
             first_half, delays, cycles);
    for (int h = 0; h < HALVES; h++) begin
      wait_tag(dropped_tags[h], walk_bound(SWEEP_FILLS + HALVES), "miss of the flushed context in the sweep");
    end
    for (int k = 0; k < SWEEP_FILLS; k++) begin
      lone_request(0, OTHER_CTX, kept[k], 1, $sformatf("fill %0d of context %0d beside the sweep, set %0d of unit %0d",
                                                       k, OTHER_CTX, set_of(kept[k]), unit_of(kept[k])));
    end
    for (int h = 0; h < HALVES; h++) begin
      lone_request(0, FILL_CTX, dropped[h], 2, $sformatf("page of the flushed context walked in the sweep, unit %0d",
                                                         unit_of(dropped[h])));
    end
  endtask

  // ===========================================================================
  // Run: reset_core
  // ===========================================================================
  task automatic run_reset_core();
    int          tag_untiled;
    int          tag_tiled;
    int          ring_n;
    int          waited;
    fence_t      fence;
    logic [31:0] data;

    start_up(1, 4);
    for (int c = 0; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 4);
    end
    seed_working_sets(8);
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 60, 24);
    end
    wait_cycles(600);

    // Hold an address waiting for arready with other reads outstanding
    waited = 0;
    while (!(axi_arvalid && !axi_arready && u_memory.occupancy > 0) && waited < 3000) begin
      hold_arready = u_memory.occupancy > 0;
      @(posedge clk);
      waited++;
    end
    hold_arready = 1'b1;
    wait_cycles(3);
    if (!axi_arvalid || u_memory.occupancy == 0) begin
      fail("no read outstanding with an address waiting before the core reset");
    end
    $display("NOTE: core reset with %0d reads outstanding and an address held", u_memory.occupancy);

    // Core reset alone, the ring keeps running and is refused meanwhile
    fork
      core_reset_hold(100);
      begin
        wait_cycles(40);
        ring_n = ring_post(OP_READ, REG_ID, 32'd0);
      end
    join
    hold_arready = 1'b0;

    // Requests in the first cycle after the reset ends
    traffic_off_all();
    tag_untiled = issue(0, {28'(1 * 2048 + 77), 12'h040}, 1);
    tag_tiled   = issue(1, {28'h0000100, 12'h000}, 2, 1'b1);
    core_reset_release();
    ring_wait(ring_n);
    if (accesses[ring_n].state != ACCESS_DONE || accesses[ring_n].read_data != ID_VALUE) begin
      fail("ring read sent during the core reset not answered correctly");
    end
    if (accesses[ring_n].refusals == 0) begin
      fail("ring read sent during the core reset was not refused");
    end
    wait_tag(tag_untiled, 1000, "untiled request after core reset");
    wait_tag(tag_tiled, 1000, "tiled request after core reset");
    if (u_memory.dropped_count == 0) begin
      fail("hub had no reads to drop at the core reset");
    end

    // Bring the block back and check translation
    wait_init_done();
    for (int ctx = 1; ctx <= 4; ctx++) begin
      program_dir_base(ctx);
    end
    fence        = '0;
    fence.enable = 1'b1;
    fence.pitch_log2 = 4'd12;
    fence.base   = 28'h0000100;
    fence.limit  = 28'h000011F;
    for (int vpn = 'h100; vpn <= 'h11F; vpn++) begin
      map_page(2, 28'(vpn));
    end
    program_fence(1, fence);
    void'(issue(1, {28'h0000104, 12'h9A0}, 2, 1'b1));
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 20, 24);
    end
    wait_cycles(1500);
    ring_read(REG_STATUS, data);
    drain(3000, "reset_core");
    reset_idle_block();
  endtask

  // Core reset of a block that has been idle. A page of each storage unit is
  // in the banks before it and mapped to a new frame under it, so a lookup
  // that finds a line from before the reset returns the old frame and reads
  // no page entry.
  localparam int IDLE_RESET_CYCLES = 100;

  task automatic reset_idle_block();
    logic [VPN_W-1:0] kept [UNITS];
    for (int u = 0; u < UNITS; u++) begin
      kept[u] = new_mapped_page(1, u);
      lone_request(u, 1, kept[u], 1, $sformatf("page of unit %0d before the idle reset", u));
      lone_request(u, 1, kept[u], 1, $sformatf("hit in unit %0d before the idle reset", u));
    end
    idle_spell("core reset of an idle block");
    core_reset_hold(IDLE_RESET_CYCLES);
    core_reset_release();
    wait_init_done();
    for (int ctx = 1; ctx <= 4; ctx++) begin
      program_dir_base(ctx);
    end
    foreach (kept[u]) begin
      map_page(1, kept[u], 1);
    end
    foreach (kept[u]) begin
      lone_request(u, 1, kept[u], 2, $sformatf("page of unit %0d after the idle reset", u));
    end
  endtask

  // ===========================================================================
  // Run: reset_ring
  // ===========================================================================
  task automatic run_reset_ring();
    int          n_crossing;
    int          n_cut;
    longint      responses_before;
    logic [31:0] data;
    fence_t      fence;

    start_up(1, 4);
    program_walk_attr(11'h0A5);
    for (int c = 0; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 4);
    end
    seed_working_sets(8);
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 20, 24);
    end
    wait_cycles(500);

    // One access crossing, the next cut after two flits
    attr_alternate       = 11'h35A;
    attr_alternate_valid = 1'b1;
    ring_gap   = 0;
    n_crossing = ring_post(OP_WRITE, REG_WALK_ATTR, 32'h35A);
    n_cut      = ring_post(OP_WRITE, fence_register(3, REG_FENCE_BASE), 32'h0000123);
    while (!(tx_flit == 2 && tx_packet.access == n_cut)) begin
      @(posedge ring_clk);
    end
    #2.0;
    responses_before = responses_total;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    ring_gap   = 1;

    // Access in the first ring cycle after the reset
    ring_read(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID read after the ring reset gave %08h", data));
    end
    if (responses_total == responses_before) begin
      fail("translation stopped during the ring reset");
    end
    ring_wait(n_cut);
    if (accesses[n_cut].state == ACCESS_LOST) begin
      note("write sent in the first ring cycle after the reset was dropped, sent again");
      ring_write(fence_register(3, REG_FENCE_BASE), 32'h0000123);
    end
    if (accesses[n_crossing].state == ACCESS_DONE) begin
      fail("access crossing at the ring reset was still answered");
    end

    // The crossing write may or may not have been done, never half done
    ring_read(REG_WALK_ATTR, data);
    if (data[10:0] != 11'h0A5 && data[10:0] != 11'h35A) begin
      fail($sformatf("WALK_ATTR %03h after the ring reset is neither value", data[10:0]));
    end
    attr_expect          = data[10:0];
    attr_alternate_valid = 1'b0;
    ring_expect(fence_register(3, REG_FENCE_BASE), 32'h0FFF_FFFF, 32'h0000123, "cut write sent again");

    // Ring and crossing fully usable again
    program_walk_attr(11'h1C3);
    fence            = '0;
    fence.enable     = 1'b1;
    fence.y_tile     = 1'b1;
    fence.pitch_log2 = 4'd10;
    fence.base       = 28'h0000200;
    fence.limit      = 28'h000023F;
    for (int vpn = 'h200; vpn <= 'h23F; vpn++) begin
      map_page(4, 28'(vpn));
    end
    program_fence(3, fence);
    for (int k = 0; k < 6; k++) begin
      void'(issue(3, {28'h0000200 + 28'(random_below(64)), 12'(random_below(4096))}, 4, 1'b1));
    end
    wait_cycles(800);
    drain(3000, "reset_ring");
  endtask

  // ===========================================================================
  // Run: fences
  // ===========================================================================
  function automatic fence_t surface(input logic [VPN_W-1:0] base, input int pages, input bit y_tile,
                                     input int pitch_log2);
    fence_t f;
    f.enable     = 1'b1;
    f.y_tile     = y_tile;
    f.pitch_log2 = 4'(pitch_log2);
    f.base       = base;
    f.limit      = base + 28'(pages - 1);
    return f;
  endfunction

  // Random tiled address in a fence, sometimes one page outside it
  function automatic logic [VA_W-1:0] fence_va(input fence_t f, input int outside_permille);
    logic [VPN_W-1:0] vpn;
    int               roll;
    roll = random_below(1000);
    if (roll < outside_permille / 2) begin
      vpn = f.base - 28'd1;
    end else if (roll < outside_permille) begin
      vpn = f.limit + 28'd1;
    end else begin
      vpn = f.base + 28'(random_below(int'(32'(f.limit) - 32'(f.base)) + 1));
    end
    return {vpn, 12'(random_below(4096))};
  endfunction

  task automatic run_fences();
    fence_t fences [8];
    fence_t moved;
    int     ctx;
    int     tag;
    bit     walked_pages [logic [35:0]];

    start_up(1, 8);
    // X and Y tiles at several pitches, each surface aligned to its tile row
    fences[0] = surface(28'h0010000, 16,  1'b0, 9);
    fences[1] = surface(28'h0020000, 32,  1'b0, 12);
    fences[2] = surface(28'h0030000, 64,  1'b0, 15);
    fences[3] = surface(28'h0040000, 16,  1'b1, 9);
    fences[4] = surface(28'h0050000, 32,  1'b1, 11);
    fences[5] = surface(28'h0060000, 128, 1'b1, 14);
    fences[6] = surface(28'h0070000, 16,  1'b0, 12);
    fences[6].enable = 1'b0;
    fences[7] = surface(28'h0080000, 16,  1'b0, 8);
    for (int c = 0; c < 8; c++) begin
      ctx = 1 + c;
      for (logic [VPN_W-1:0] vpn = fences[c].base - 28'd1; vpn <= fences[c].limit + 28'd1; vpn++) begin
        map_page(ctx, vpn);
      end
      program_fence(c, fences[c]);
    end

    // Bounds exactly: first and last page pass, one outside faults
    for (int c = 0; c < 8; c++) begin
      ctx = 1 + c;
      void'(issue(c, {fences[c].base, 12'h000}, ctx, 1'b1));
      void'(issue(c, {fences[c].limit, 12'hFFF}, ctx, 1'b1));
      void'(issue(c, {fences[c].base - 28'd1, 12'hFFF}, ctx, 1'b1));
      void'(issue(c, {fences[c].limit + 28'd1, 12'h000}, ctx, 1'b1));
      void'(issue(c, {fences[c].base - 28'd1, 12'h123}, ctx, 1'b0));
    end
    drain(walk_bound(possible_walks()), "fence bounds");

    // Random tiled traffic. Nearly every request of the larger surfaces is a
    // new page, so the drain is bounded by the pages that can walk.
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < 40; k++) begin
        logic [VA_W-1:0] va;
        logic            tiled;
        va    = fence_va(fences[c], 100);
        tiled = random_below(8) != 0;
        void'(issue(c, va, 1 + c, tiled));
        if (!tiled || fence_pass(fences[c], va)) begin
          walked_pages[{8'(1 + c), vpn_of(linear_address(fences[c], va, tiled))}] = 1'b1;
        end
      end
    end
    $display("NOTE: tiled traffic on %0d pages", walked_pages.size());
    drain(walk_bound(walked_pages.size()), "tiled traffic");

    // Fence moved under traffic. Pages between the two surfaces pass only a
    // fence made of the old base and the new limit, so they must always fault.
    moved = surface(28'h0010040, 16, 1'b1, 10);
    for (logic [VPN_W-1:0] vpn = 28'h0010000; vpn <= 28'h0010050; vpn++) begin
      if (!page_mapped(1, vpn)) begin
        map_page(1, vpn);
      end
    end
    for (int k = 0; k < 60; k++) begin
      request_t r;
      r = make_request({28'h0010000 + 28'(random_below(80)), 12'(random_below(4096))}, 1, 1'b1);
      working_set[0].push_back(r);
    end
    client_contexts[0].push_back(1);
    set_stream(0, 0, 16);
    wait_cycles(100);
    program_fence(0, moved);
    wait_cycles(200);
    program_fence(0, fences[0]);
    wait_cycles(200);
    drain(walk_bound(total_outstanding()), "fence rewrite");
    tag = issue(0, {28'h0010020, 12'h000}, 1, 1'b1);
    wait_tag(tag, 200, "page between the fences");
    if (tag_result[tag].fault != FAULT_FENCE) begin
      fail("page between the old and new fence did not fault");
    end

    unaligned_registers();
    pitch_sweep();
  endtask

  // Writes posted together and all waited for
  task automatic ring_write_all(input logic [23:0] addresses [$], input logic [31:0] values [$]);
    int posted [$];
    foreach (addresses[k]) begin
      posted.push_back(ring_post(OP_WRITE, addresses[k], values[k]));
    end
    foreach (posted[k]) begin
      ring_wait(posted[k]);
      if (accesses[posted[k]].state != ACCESS_DONE) begin
        fail($sformatf("ring write of %06h not acknowledged", addresses[k]));
      end
    end
  endtask

  // An address matches only with bits [1:0] zero, others are unmapped
  task automatic unaligned_registers();
    logic [23:0] targets [5];
    logic [31:0] values  [5];
    logic [31:0] mask    [5];
    targets[0] = fence_register(5, REG_FENCE_BASE);
    targets[1] = fence_register(9, REG_FENCE_LIMIT);
    targets[2] = fence_register(13, REG_FENCE_BASE);
    targets[3] = fence_register(2, REG_FENCE_LIMIT);
    targets[4] = dir_base_register(50);
    foreach (targets[k]) begin
      values[k] = 32'h0A5_C3E1 + 32'(k * 32'h0111_0000);
      mask[k]   = 32'h0FFF_FFFF;
      ring_write(targets[k], values[k] & mask[k]);
    end
    foreach (targets[k]) begin
      for (int off = 1; off < 4; off++) begin
        ring_write(targets[k] + 24'(off), 32'h0FED_0000 | 32'(off * 16 + k));
      end
    end
    foreach (targets[k]) begin
      ring_expect(targets[k], mask[k], values[k] & mask[k], "register after unaligned writes");
      for (int off = 1; off < 4; off++) begin
        ring_expect(targets[k] + 24'(off), 32'hFFFF_FFFF, 32'd0, $sformatf("unaligned read at +%0d", off));
      end
    end
    for (int off = 1; off < 4; off++) begin
      ring_expect(REG_ID + 24'(off), 32'hFFFF_FFFF, 32'd0, $sformatf("unaligned ID read at +%0d", off));
      ring_expect(REG_STATUS + 24'(off), 32'hFFFF_FFFF, 32'd0, $sformatf("unaligned STATUS read at +%0d", off));
    end
  endtask

  // Every client on every legal pitch code in both tile modes
  task automatic pitch_sweep();
    logic [23:0] addresses [$];
    logic [31:0] values    [$];
    fence_t      f [NUM_CLIENTS];
    int          walks;
    for (int r = 0; r < 14; r++) begin
      addresses.delete();
      values.delete();
      for (int c = 0; c < client_count; c++) begin
        // Surfaces 256 pages apart, aligned to the largest tile row
        f[c] = surface(28'h0400000 + 28'(c * 256), 256, r >= 7, 9 + r % 7);
        if (r == 0) begin
          addresses.push_back(fence_register(c, REG_FENCE_BASE));
          values.push_back({4'd0, f[c].base});
          addresses.push_back(fence_register(c, REG_FENCE_LIMIT));
          values.push_back({4'd0, f[c].limit});
        end
        addresses.push_back(fence_register(c, REG_FENCE_CTRL));
        values.push_back(fence_ctrl_word(f[c]));
      end
      ring_write_all(addresses, values);
      for (int c = 0; c < client_count; c++) begin
        fence_model[c] = f[c];
      end
      walks = 0;
      for (int c = 0; c < client_count; c++) begin
        for (int k = 0; k < 2; k++) begin
          logic [VA_W-1:0]  va;
          logic [VPN_W-1:0] lin;
          // Prefer an address whose page the map moves
          for (int t = 0; t < 8; t++) begin
            va  = fence_va(f[c], 0);
            lin = vpn_of(linear_address(f[c], va, 1'b1));
            if (lin != vpn_of(va)) begin
              break;
            end
          end
          if (!page_mapped(1 + c % 8, lin)) begin
            map_page(1 + c % 8, lin);
          end
          void'(issue(c, va, 1 + c % 8, 1'b1));
          walks++;
        end
      end
      drain(walk_bound(walks), $sformatf("pitch sweep %s tile pitch code %0d", r >= 7 ? "Y" : "X", 9 + r % 7));
    end
  endtask

  // ===========================================================================
  // Run: faults
  // ===========================================================================
  task automatic run_faults();
    logic [VPN_W-1:0] no_base_page;
    logic [VPN_W-1:0] no_directory_page;
    logic [VPN_W-1:0] no_entry_page;
    logic [VPN_W-1:0] directory_error_page;
    logic [VPN_W-1:0] entry_error_page;
    logic [39:0]      directory_error_address;
    logic [39:0]      entry_error_address;
    int               tags [5];
    int               retry [$];
    logic [1:0]       want [5] = '{FAULT_NOT_PRESENT, FAULT_NOT_PRESENT, FAULT_NOT_PRESENT, FAULT_BUS, FAULT_BUS};

    start_up(1, 2);
    program_dir_base(11);

    // Woken misses in slot order
    woken_order();

    // Directory base missing, directory entry missing, page entry missing
    no_base_page      = 28'(9 * 2048 + 3);
    no_directory_page = 28'(1 * 2048 + 1024 + 6);
    no_entry_page     = new_mapped_page(2, 1);
    no_entry_page     = no_entry_page ^ 28'h10;

    // Errors on the directory read and on the page entry read
    directory_error_page    = 28'(11 * 2048 + 40);
    directory_error_address = directory_address(dir_base[11], directory_error_page);
    bus_error[directory_error_address] = 1'b1;
    entry_error_page        = new_mapped_page(2, 3);
    entry_error_address     = page_entry_address(table_page_of(2, entry_error_page), entry_error_page);
    bus_error[entry_error_address] = 1'b1;

    tags[0] = issue(0, page_va(no_base_page), 9);
    tags[1] = issue(1, page_va(no_directory_page), 1);
    tags[2] = issue(2, page_va(no_entry_page), 2);
    tags[3] = issue(3, page_va(directory_error_page), 11);
    tags[4] = issue(4, page_va(entry_error_page), 2);
    foreach (tags[k]) begin
      wait_tag(tags[k], 1000, "fault");
      if (answered(tags[k]) && tag_result[tags[k]].fault != want[k]) begin
        fail($sformatf("fault case %0d answered with fault %0d, expected %0d", k, tag_result[tags[k]].fault, want[k]));
      end
    end

    // Mapped at once, retried from two clients: faults are never reused
    program_dir_base(9);
    map_page(9, no_base_page);
    map_page(1, no_directory_page);
    map_page(2, no_entry_page);
    bus_error.delete(directory_error_address);
    map_page(11, directory_error_page);
    bus_error.delete(entry_error_address);
    retry.push_back(issue(0, page_va(no_base_page), 9));
    retry.push_back(issue(5, page_va(no_directory_page), 1));
    retry.push_back(issue(2, page_va(no_entry_page), 2));
    retry.push_back(issue(6, page_va(no_entry_page), 2));
    retry.push_back(issue(3, page_va(directory_error_page), 11));
    retry.push_back(issue(4, page_va(entry_error_page), 2));
    retry.push_back(issue(7, page_va(entry_error_page), 2));
    foreach (retry[k]) begin
      wait_tag(retry[k], 1000, "retry after mapping");
      if (answered(retry[k]) && tag_result[retry[k]].fault != FAULT_NONE) begin
        fail($sformatf("retry %0d still faulted with %0d", k, tag_result[retry[k]].fault));
      end
    end

    // Errors under traffic
    for (int c = 8; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 2);
    end
    seed_working_sets(8);
    for (int c = 8; c < client_count; c++) begin
      set_stream(c, 40, 16);
    end
    for (int k = 0; k < 6; k++) begin
      logic [VPN_W-1:0] vpn;
      vpn = new_mapped_page(1, k % UNITS);
      bus_error[page_entry_address(table_page_of(1, vpn), vpn)] = 1'b1;
      void'(issue(k, page_va(vpn), 1));
    end
    wait_cycles(1200);
    drain(3000, "faults");

    // Turns on a faulting page
    program_dir_base(0);
    program_dir_base(3);
    fault_turns();
  endtask

  // ---------------------------------------------------------------------------
  // Woken scan order
  // ---------------------------------------------------------------------------
  localparam int ORDER_CTX        = 2;
  localparam int ORDER_FIRST      = 5;
  localparam int ORDER_LATER [2]  = '{2, 9};
  localparam int ORDER_LATENCY    = 200;
  localparam int ORDER_LIMIT      = 3 * (2 * ORDER_LATENCY + 40);

  bit         order_watch = 1'b0;
  int         order_clients [$];
  int         order_ids     [$];
  int         order_tags    [$];
  logic [1:0] order_faults  [$];

  // Sampled at the falling edge, while the answered request is still open
  always @(negedge clk) begin
    if (order_watch) begin
      for (int c = 0; c < client_count; c++) begin
        if (cl_rsp_valid[c]) begin
          order_clients.push_back(c);
          order_ids.push_back(int'(cl_rsp_id[c]));
          order_faults.push_back(cl_rsp_fault[c]);
          order_tags.push_back(pending[c][cl_rsp_id[c]].valid ? pending[c][cl_rsp_id[c]].request.tag : -1);
        end
      end
    end
  end

  // Each answer hands the turn to the next parked miss in slot order after
  // the answered slot. That miss starts a walk of the page and the rest park
  // behind it again, so the clients are answered in cyclic slot order.
  function automatic void expected_order(input int first, input int later [$], input int unit,
                                         output int order [$]);
    int last;
    int next;
    order = '{first};
    last  = first * UNITS + unit;
    while (later.size() > 0) begin
      next = 0;
      foreach (later[k]) begin
        if ((later[k] * UNITS + unit - last - 1 + MISS_SLOTS) % MISS_SLOTS
            < (later[next] * UNITS + unit - last - 1 + MISS_SLOTS) % MISS_SLOTS) begin
          next = k;
        end
      end
      order.push_back(later[next]);
      last = later[next] * UNITS + unit;
      later.delete(next);
    end
  endfunction

  function automatic string client_list(input int clients [$]);
    string text;
    text = "";
    foreach (clients[k]) begin
      text = {text, $sformatf(" %0d", clients[k])};
    end
    return text;
  endfunction

  // The case runs first in the faults run. No miss has been woken since
  // reset, so a turn pointer left unloaded at the wake still points at slot 0
  // and would take client 2 ahead of client 9.
  task automatic woken_order();
    logic [VPN_W-1:0] page;
    int               latency_min;
    int               latency_max;
    int               tags [int];
    int               expected [$];
    int               seen [int];
    int               later [$];
    int               matched;

    // Present directory entry, page entry clear
    page = fresh_vpn(ORDER_CTX);
    void'(table_page_of(ORDER_CTX, page));
    latency_min = u_memory.latency_min;
    latency_max = u_memory.latency_max;
    u_memory.latency_min = ORDER_LATENCY;
    u_memory.latency_max = ORDER_LATENCY;
    order_clients.delete();
    order_ids.delete();
    order_tags.delete();
    order_faults.delete();
    order_watch = 1'b1;

    // Later misses while the first walk waits for its page entry
    tags[ORDER_FIRST] = issue(ORDER_FIRST, page_va(page), ORDER_CTX);
    wait_read_issued(entry_of(ORDER_CTX, page), "woken order");
    foreach (ORDER_LATER[k]) begin
      tags[ORDER_LATER[k]] = issue(ORDER_LATER[k], page_va(page), ORDER_CTX);
      wait_cycles(20);
    end

    foreach (tags[c]) begin
      wait_tag(tags[c], ORDER_LIMIT, "woken order");
    end
    order_watch = 1'b0;
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;

    foreach (ORDER_LATER[k]) begin
      if (answered(tags[ORDER_FIRST]) && tag_accept_cycle.exists(tags[ORDER_LATER[k]])
          && tag_accept_cycle[tags[ORDER_LATER[k]]] >= tag_answer_cycle[tags[ORDER_FIRST]]) begin
        fail($sformatf("woken order: client %0d accepted after client %0d was answered", ORDER_LATER[k], ORDER_FIRST));
      end
    end

    // One answer each, fault 2 under the request's own ID
    foreach (order_clients[k]) begin
      int c;
      c = order_clients[k];
      if (!tags.exists(c)) begin
        fail($sformatf("woken order: client %0d answered id %0d, but sent no request", c, order_ids[k]));
        continue;
      end
      seen[c] = seen.exists(c) ? seen[c] + 1 : 1;
      if (order_tags[k] != tags[c]) begin
        fail($sformatf("woken order: client %0d answered id %0d, which is not its request", c, order_ids[k]));
      end
      if (order_faults[k] != FAULT_NOT_PRESENT) begin
        fail($sformatf("woken order: client %0d id %0d answered with fault %0d, expected %0d",
                       c, order_ids[k], order_faults[k], FAULT_NOT_PRESENT));
      end
    end
    foreach (tags[c]) begin
      if (!seen.exists(c) || seen[c] != 1) begin
        fail($sformatf("woken order: client %0d answered %0d times, expected once", c, seen.exists(c) ? seen[c] : 0));
      end
    end

    // Order from the slot numbers
    foreach (ORDER_LATER[k]) begin
      later.push_back(ORDER_LATER[k]);
    end
    expected_order(ORDER_FIRST, later, unit_of(page), expected);
    matched = order_clients.size() == expected.size();
    foreach (expected[k]) begin
      if (matched && order_clients[k] != expected[k]) begin
        matched = 0;
      end
    end
    if (!matched) begin
      fail($sformatf("woken order: answers to clients%s, expected%s (slot order after slot %0d)",
                     client_list(order_clients), client_list(expected), ORDER_FIRST * UNITS + unit_of(page)));
    end
    note($sformatf("woken order: page %07h in unit %0d answered to clients%s", page, unit_of(page),
                   client_list(order_clients)));
  endtask

  // ===========================================================================
  // Run: fault_turns
  // ===========================================================================
  localparam int               TURN_CLIENTS = 4;
  localparam int               TURN_CYCLES  = 30000;
  localparam int               TURN_CTX     = 2;
  localparam logic [VPN_W-1:0] TURN_PAGE    = 28'h2ddf049;

  // The page is answered in rounds. The scan takes up each client's next miss
  // of the page once a round, and the misses parked behind the page's walk
  // are woken in slot order from the one after the miss answered, so each
  // client is answered once a round. Which client goes first in a round
  // depends on the other walks' answers, and a client first in one round and
  // last in the next sees twice (TURN_CLIENTS - 1) answers to the others.
  localparam int TURN_BOUND = 2 * (TURN_CLIENTS - 1);

  // A request waits behind at most ENTRIES + 1 older requests of its client,
  // in the table and the ingress FIFO. A round walks the 48 misses of the
  // other twelve clients in the three walk slots that the page leaves them,
  // at most 117 cycles a walk at the memory's 100 cycles, about 1,900 cycles
  // with the scan.
  localparam int TURN_ROUND = 2000;
  localparam int TURN_WAIT  = (ENTRIES + 2) * TURN_ROUND;

  bit     turns_watch  = 1'b0;
  bit     turns_window = 1'b0;
  longint turn_answers [TURN_CLIENTS];
  int     turn_others  [TURN_CLIENTS];
  int     turn_worst;
  longint turn_wait_worst;
  string  turn_wait_request;

  // Answers to the other clients since a client's last answer or the window
  // start. A client still waiting at the end of the window is judged too.
  function automatic void judge_turn(input int c, input string what);
    if (turn_others[c] > turn_worst) begin
      turn_worst = turn_others[c];
    end
    if (turn_others[c] > TURN_BOUND) begin
      fail($sformatf("fault turns: client %0d %s after %0d answers to the other clients (at most %0d)",
                     c, what, turn_others[c], TURN_BOUND));
    end
  endfunction

  // Sampled at the falling edge, while the answered request is still open
  function automatic void turn_answer(input int c);
    int     id;
    longint waited;
    id = int'(cl_rsp_id[c]);
    if (cl_rsp_fault[c] != FAULT_NOT_PRESENT) begin
      fail($sformatf("fault turns: client %0d id %0d answered with fault %0d, expected %0d",
                     c, id, cl_rsp_fault[c], FAULT_NOT_PRESENT));
    end
    if (!pending[c][id].valid || !pending[c][id].accepted || vpn_of(pending[c][id].request.va) != TURN_PAGE) begin
      fail($sformatf("fault turns: client %0d answered id %0d, which is no open request for page %07h",
                     c, id, TURN_PAGE));
      return;
    end

    // The scoreboard takes the answer at the next rising edge
    waited = cycle + 1 - pending[c][id].accept_cycle;
    if (waited > turn_wait_worst) begin
      turn_wait_worst   = waited;
      turn_wait_request = $sformatf("client %0d id %0d", c, id);
    end
    if (!turns_window) begin
      return;
    end

    if (trace) begin
      $display("TRACE: cycle %0d: fault turns: client %0d id %0d answered after %0d cycles and %0d answers to the others",
               cycle, c, id, waited, turn_others[c]);
    end
    turn_answers[c]++;
    judge_turn(c, "answered");
    turn_others[c] = 0;
    for (int other = 0; other < TURN_CLIENTS; other++) begin
      if (other != c) begin
        turn_others[other]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (turns_watch) begin
      for (int c = 0; c < TURN_CLIENTS; c++) begin
        if (cl_rsp_valid[c]) begin
          turn_answer(c);
        end
      end
    end
  end

  task automatic fault_turns();
    int     latency_min;
    int     latency_max;
    int     page_open;
    int     most;
    int     fewest;
    longint oldest;
    string  oldest_request;
    string  counts;

    // Page entry left clear under a present directory entry
    void'(table_page_of(TURN_CTX, TURN_PAGE));
    latency_min = u_memory.latency_min;
    latency_max = u_memory.latency_max;
    u_memory.latency_min = 50;
    u_memory.latency_max = 100;

    // Four clients on the page, the others on new pages of contexts 0 to 3
    for (int c = 0; c < client_count; c++) begin
      working_set[c].delete();
      client_contexts[c].delete();
      unit_first[c] = 1'b0;
    end
    for (int c = 0; c < TURN_CLIENTS; c++) begin
      client_contexts[c].push_back(TURN_CTX);
      add_working_page(c, TURN_CTX, TURN_PAGE);
      set_stream(c, 0);
    end
    for (int c = TURN_CLIENTS; c < client_count; c++) begin
      for (int ctx = 0; ctx < 4; ctx++) begin
        client_contexts[c].push_back(ctx);
      end
      set_chance(c, 50, 1000);
    end

    foreach (turn_answers[c]) begin
      turn_answers[c] = 0;
      turn_others[c]  = 0;
    end
    turn_worst        = 0;
    turn_wait_worst   = 0;
    turn_wait_request = "none";
    turns_watch       = 1'b1;
    turns_window      = 1'b1;
    wait_cycles(TURN_CYCLES);
    turns_window      = 1'b0;
    foreach (turn_others[c]) begin
      judge_turn(c, "still waiting");
    end

    // Oldest request still open at the end of the window
    oldest = 0;
    for (int c = 0; c < TURN_CLIENTS; c++) begin
      for (int id = 0; id < id_count; id++) begin
        if (pending[c][id].valid && pending[c][id].accepted && cycle - pending[c][id].accept_cycle > oldest) begin
          oldest         = cycle - pending[c][id].accept_cycle;
          oldest_request = $sformatf("client %0d id %0d", c, id);
        end
      end
    end
    if (oldest > TURN_WAIT) begin
      fail($sformatf("fault turns: %s still open after %0d cycles (at most %0d)", oldest_request, oldest, TURN_WAIT));
    end

    // The walks of the page run one at a time, each a lone walk
    page_open = 0;
    for (int c = 0; c < TURN_CLIENTS; c++) begin
      page_open += outstanding[c] + int'(presenting[c]);
    end
    drain(walk_bound(possible_walks()) + LONE_WALK * page_open, "fault turns");
    turns_watch = 1'b0;
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;

    if (turn_wait_worst > TURN_WAIT) begin
      fail($sformatf("fault turns: %s waited %0d cycles (at most %0d)", turn_wait_request, turn_wait_worst, TURN_WAIT));
    end

    // Fair share
    most   = 0;
    fewest = 0;
    counts = "";
    foreach (turn_answers[c]) begin
      counts = {counts, $sformatf(" %0d", turn_answers[c])};
      if (turn_answers[c] > turn_answers[most]) begin
        most = c;
      end
      if (turn_answers[c] < turn_answers[fewest]) begin
        fewest = c;
      end
    end
    if (2 * turn_answers[fewest] < turn_answers[most]) begin
      fail($sformatf("fault turns: client %0d got %0d answers against %0d of client %0d (at least half)",
                     fewest, turn_answers[fewest], turn_answers[most], most));
    end

    note($sformatf("fault turns: answers by client%s, worst turn %0d (at most %0d), worst wait %0d cycles, oldest open %0d cycles (at most %0d)",
                   counts, turn_worst, TURN_BOUND, turn_wait_worst, oldest, TURN_WAIT));
    report_margin("fault_turns_wait", int'(TURN_WAIT - (turn_wait_worst > oldest ? turn_wait_worst : oldest)));
  endtask

  task automatic run_fault_turns();
    start_up(0, 3);
    fault_turns();
  endtask

  // ===========================================================================
  // Run: ring
  // ===========================================================================
  task automatic run_ring();
    int          writes [$];
    logic [31:0] data;
    logic [31:0] values [8];
    fence_t      fence;

    fork
      measure_ring_period();
      watch_tag_clear();
    join_none
    start_up(1, 3);
    start_up_waiting_host(1, 3);
    for (int c = 0; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 3);
    end
    seed_working_sets(8);
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 10, 16);
    end

    // Back-to-back writes without waiting: refused ones come around again
    ring_gap = 0;
    for (int k = 0; k < 8; k++) begin
      values[k] = 32'h0ABC000 + 32'(k * 17);
      writes.push_back(ring_post(OP_WRITE, fence_register(8 + k, REG_FENCE_BASE), values[k]));
    end
    foreach (writes[k]) begin
      ring_wait(writes[k]);
      if (accesses[writes[k]].state != ACCESS_DONE) begin
        fail($sformatf("burst write %0d not acknowledged", k));
      end
    end
    ring_gap = 1;
    if (refused_total == 0) begin
      fail("no packet of the burst was refused, so retry was not exercised");
    end
    $display("NOTE: %0d packets refused and sent again", refused_total);
    for (int k = 0; k < 8; k++) begin
      ring_expect(fence_register(8 + k, REG_FENCE_BASE), 32'hFFFF_FFFF, values[k] & 32'h0FFF_FFFF, "burst read-back");
    end

    // Reads and writes among other nodes' packets, with and without gaps
    for (int k = 0; k < 24; k++) begin
      int roll;
      roll = random_below(6);
      ring_gap = random_below(3);
      case (roll)
        0: ring_post_foreign(OP_WRITE, 4'd2, 24'(random32()), random32());
        1: ring_post_foreign(OP_READ, 4'd7, 24'(random32()), random32());
        2: ring_post_foreign(OP_READ_RESPONSE, GTT_NODE, 24'(random32()), random32());
        3: ring_post_foreign(OP_WRITE_ACK, 4'd3, 24'(random32()), random32());
        4: begin
          int n;
          n = ring_post(OP_READ, REG_ID, 32'd0);
        end
        default: begin
          int n;
          n = ring_post(OP_READ, REG_STATUS, 32'd0);
        end
      endcase
    end
    while (send_queue.size() > 0 || active_accesses.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (20) @(posedge ring_clk);
    ring_gap = 1;
    foreach (accesses[n]) begin
      if (accesses[n].op == OP_READ && accesses[n].state == ACCESS_DONE) begin
        if (accesses[n].address == REG_ID && accesses[n].read_data != ID_VALUE) begin
          fail($sformatf("ID read gave %08h", accesses[n].read_data));
        end
      end
    end
    check_status_reads();
    if (foreign_expected.size() != 0) begin
      fail($sformatf("%0d packets of other nodes never came out", foreign_expected.size()));
    end

    // Dependent writes, each sent after the previous answer, behind reads that
    // fill the node's queue so that the first of them is likely refused
    fence = surface(28'h0009000, 16, 1'b0, 11);
    for (logic [VPN_W-1:0] vpn = 28'h0009000; vpn <= 28'h000900F; vpn++) begin
      map_page(2, vpn);
    end
    ring_gap = 0;
    for (int k = 0; k < 4; k++) begin
      void'(ring_post(OP_READ, REG_ID, 32'd0));
    end
    begin
      int refused;
      refused = refused_total;
      program_fence(4, fence);
      $display("NOTE: %0d refusals while the dependent fence writes were sent", refused_total - refused);
    end
    ring_gap = 1;
    for (int k = 0; k < 16; k++) begin
      void'(issue(4, fence_va(fence, 200), 2, 1'b1));
    end

    // Register read-back
    ring_expect(fence_register(4, REG_FENCE_BASE),  32'hFFFF_FFFF, 32'h0009000, "fence base");
    ring_expect(fence_register(4, REG_FENCE_LIMIT), 32'hFFFF_FFFF, 32'h000900F, "fence limit");
    ring_expect(fence_register(4, REG_FENCE_CTRL),  32'hFFFF_FFFF, fence_ctrl_word(fence), "fence control");
    ring_expect(dir_base_register(2), 32'hFFFF_FFFF, {1'b1, 3'd0, default_dir_base(2)}, "directory base");
    ring_expect(dir_base_register(40), 32'h8000_0000, 32'd0, "unwritten directory base");
    ring_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'd0, "BIST status after reset");
    ring_expect(REG_STATUS, 32'h0000_0007, 32'h0000_0001, "status");
    program_walk_attr(11'h7FF);
    ring_expect(REG_WALK_ATTR, 32'hFFFF_FFFF, 32'h7FF, "walk attributes");
    program_walk_attr(11'h000);
    ring_write(24'h00300C, 32'hFFFF_FFFF);
    ring_expect(24'h00300C, 32'hFFFF_FFFF, 32'd0, "unmapped address");
    ring_expect(REG_FLUSH, 32'h8000_0000, 32'd0, "flush idle");
    wait_cycles(300);
    drain(3000, "ring");
  endtask

  // ===========================================================================
  // Ring run: STATUS around the tag clear
  // ===========================================================================
  // One entry for each core reset release: its cycle, the first cycle with
  // the ports open and the first cycle with a request accepted
  longint status_release [$];
  longint status_open [$];
  longint status_first_accept [$];
  real    ring_period_ns;

  task automatic measure_ring_period();
    realtime first_edge;
    @(posedge ring_clk);
    first_edge = $realtime;
    @(posedge ring_clk);
    ring_period_ns = $realtime - first_edge;
  endtask

  // Nothing can fill an ingress FIFO while the ports are closed, so they
  // open in the cycle in which init_done rises. Sampling is at the falling
  // edge, clear of the gated clocks.
  task automatic watch_tag_clear();
    longint accepted_before;
    int     e;
    forever begin
      @(posedge rst_n);
      status_release.push_back(cycle);
      status_open.push_back(-1);
      status_first_accept.push_back(-1);
      e = status_release.size() - 1;
      accepted_before = accepted_total;
      do @(negedge clk); while (rst_n && cl_req_ready == '0);
      if (rst_n) begin
        status_open[e] = cycle;
        do @(negedge clk); while (rst_n && accepted_total == accepted_before);
        if (rst_n) begin
          status_first_accept[e] = cycle;
        end
      end
    end
  endtask

  // Core cycles in which the register can have been read: after the last
  // flit of the request reached the node and before the first flit of the
  // answer left it
  function automatic void status_window(input int n, output longint earliest, output longint latest);
    longint flits;
    flits    = longint'($floor(4.0 * ring_period_ns / period_ns));
    earliest = accesses[n].sent_core_cycle + flits;
    latest   = accesses[n].done_core_cycle - flits;
  endfunction

  // Reset period of the read: the last core reset released before it
  function automatic int status_epoch(input longint earliest);
    int e;
    e = -1;
    foreach (status_release[k]) begin
      if (status_release[k] <= earliest) begin
        e = k;
      end
    end
    return e;
  endfunction

  // The ring run starts no flush and no BIST, so FLUSH_BUSY, BIST_BUSY and
  // the reserved bits read 0 throughout. A read wholly inside the tag clear
  // gives exactly WALKER_IDLE, one wholly after it has INIT_DONE, and one
  // that may fall on either side of the end may show either. The cycle of
  // the end is taken from the ports, with one cycle allowed either way.
  task automatic check_status_reads();
    int     during;
    int     across;
    int     after;
    longint earliest;
    longint latest;
    longint open;
    longint first_accept;
    int     e;
    logic [31:0] data;

    during = 0;
    across = 0;
    after  = 0;
    foreach (accesses[n]) begin
      if (accesses[n].op == OP_READ && accesses[n].address == REG_STATUS && accesses[n].state == ACCESS_DONE) begin
        data = accesses[n].read_data;
        status_window(n, earliest, latest);
        e = status_epoch(earliest);
        if (e < 0) begin
          fail($sformatf("STATUS read sent at cycle %0d falls before any core reset release", accesses[n].sent_core_cycle));
          continue;
        end
        open         = (status_open[e] < 0) ? longint'(64'h7FFF_FFFF_FFFF_FFFF) : status_open[e];
        first_accept = (status_first_accept[e] < 0) ? longint'(64'h7FFF_FFFF_FFFF_FFFF) : status_first_accept[e];

        if ((data & 32'hFFFF_FFF6) != 32'd0) begin
          fail($sformatf("STATUS read gave %08h with a busy or reserved bit set, though no flush or BIST ran", data));
        end
        if (latest < open - 1) begin
          during++;
          if (data != 32'h0000_0008) begin
            fail($sformatf("STATUS read gave %08h during the tag clear, expected 00000008 (read in cycles %0d to %0d, ports open at %0d)",
                           data, earliest, latest, open));
          end
        end else if (earliest > open + 1) begin
          after++;
          if (!data[0]) begin
            fail($sformatf("STATUS read gave %08h without init done", data));
          end
        end else begin
          across++;
        end
        if (latest < first_accept && !data[3]) begin
          fail($sformatf("STATUS read gave %08h without walker idle before any request was accepted", data));
        end
      end
    end
    $display("NOTE: STATUS reads: %0d during the tag clear, %0d across its end, %0d after it", during, across, after);
  endtask

  // Both domains are reset again, and the host then keeps to the rule of the
  // Orographic-GTT Interface, section 7.3. Its first flit leaves the bench at
  // the second ring edge after ring_rst_n rises and is on the node's input in
  // the third ring cycle. The node passes that packet on while its copy of
  // the core reset is still low, and takes it when it comes around, which is
  // still during the tag clear.
  task automatic start_up_waiting_host(input int contexts_low, input int contexts_high);
    longint release_cycle;
    longint earliest;
    longint latest;
    int     polls [$];
    int     n;
    int     e;
    int     margin;

    // Reset, held for five ring cycles
    while (send_queue.size() > 0 || active_accesses.size() > 0) begin
      @(posedge ring_clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n    = 1'b1;
    release_cycle = ring_cycle;
    core_reset_release();

    // First poll in the third ring cycle
    do @(negedge ring_clk); while (ring_cycle < release_cycle + 1);
    n = ring_post(OP_READ, REG_STATUS, 32'd0);
    while (accesses[n].state == ACCESS_QUEUED) begin
      @(posedge ring_clk);
    end
    if (accesses[n].sent_ring_cycle != release_cycle + 2) begin
      fail($sformatf("waiting host: first flit sent %0d ring edges after the ring reset, expected 2",
                     accesses[n].sent_ring_cycle - release_cycle));
    end

    // Back-to-back polls until init done
    polls.push_back(n);
    forever begin
      ring_wait(n);
      if (accesses[n].state != ACCESS_DONE) begin
        fail($sformatf("waiting host: STATUS poll %0d was not answered", polls.size()));
        break;
      end
      if (accesses[n].refusals > 0) begin
        note($sformatf("waiting host: STATUS poll %0d refused %0d times", polls.size(), accesses[n].refusals));
      end
      if (accesses[n].read_data[0] || polls.size() >= 20) begin
        break;
      end
      n = ring_post(OP_READ, REG_STATUS, 32'd0);
      polls.push_back(n);
    end
    if (accesses[n].state == ACCESS_DONE && !accesses[n].read_data[0]) begin
      fail($sformatf("waiting host: STATUS never showed init done in %0d polls", polls.size()));
    end

    // The first poll must fall wholly inside the tag clear, or the run
    // would not judge STATUS there
    for (int k = 0; k < 100 && status_open[status_open.size() - 1] < 0; k++) begin
      @(posedge ring_clk);
    end
    status_window(polls[0], earliest, latest);
    e = status_epoch(earliest);
    if (e < 0 || status_open[e] < 0) begin
      fail("waiting host: the ports never opened after the core reset");
    end else begin
      margin = int'(status_open[e] - 2 - latest);
      $display("NOTE: waiting host: %0d STATUS polls, first read by cycle %0d, ports open at %0d, %0d cycles after the core reset release",
               polls.size(), latest, status_open[e], status_open[e] - status_release[e]);
      $display("MARGIN ring_status_clear %0d", margin);
      if (margin < 0) begin
        fail($sformatf("waiting host: first STATUS poll may have been read after the tag clear (up to cycle %0d, ports open at %0d)",
                       latest, status_open[e]));
      end
    end

    for (int ctx = contexts_low; ctx <= contexts_high; ctx++) begin
      program_dir_base(ctx);
    end
  endtask

  // ===========================================================================
  // Run: bist
  // ===========================================================================
  // An idle block keeps its ports closed for the two drain cycles that sample
  // idle, the 2,560 March steps, three settle cycles and the 260-cycle recovery
  localparam int BIST_CLOSED_CYCLES = 2 + 2560 + 3 + 260;

  task automatic run_bist();
    logic [31:0] data;
    int          n;
    int          polls;
    longint      ack_cycle;
    int          tag;

    start_up(1, 4);
    for (int c = 0; c < client_count; c++) begin
      client_contexts[c].push_back(1 + c % 4);
    end
    seed_working_sets(8);
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 30, 16);
    end
    wait_cycles(800);

    // Start in mid-traffic; every port must close until the test and clear end
    n = ring_post(OP_WRITE, REG_BIST_CTRL, 32'd1);
    ring_wait(n);
    ack_cycle         = cycle;
    first_ready_cycle = -1;
    watch_ready       = 1'b1;
    for (int c = 0; c < client_count; c++) begin
      new_page_permille[c] = 0;
    end
    polls = 0;
    do begin
      ring_read(REG_BIST_CTRL, data);
      polls++;
    end while (data[0] && polls < 400);
    watch_ready = 1'b0;
    if (data[1:0] != 2'b10) begin
      fail($sformatf("BIST_CTRL reads %08h after the test, expected done and not busy", data));
    end
    if (first_ready_cycle < 0) begin
      fail("ports never reopened after BIST");
    end else begin
      $display("NOTE: ports closed for %0d cycles during BIST", first_ready_cycle - ack_cycle);
      if (first_ready_cycle - ack_cycle < 2500) begin
        fail($sformatf("ports reopened %0d cycles after the BIST start, before the March test could end",
                       first_ready_cycle - ack_cycle));
      end
    end

    // Directory bases were cleared with the test: requests since then fault
    ring_expect(REG_BIST_STATUS, 32'h0000_07FF, 32'd0, "every macro passes");
    ring_expect(REG_STATUS, 32'h0000_0004, 32'd0, "BIST not busy");
    ring_expect(dir_base_register(1), 32'h8000_0000, 32'd0, "directory base invalid after BIST");
    drain(3000, "bist");
    tag = issue(0, page_va(working_set[0][0].va[39:12]), 1);
    wait_tag(tag, 500, "request before the bases are rewritten");
    if (answered(tag) && tag_result[tag].fault != FAULT_NOT_PRESENT) begin
      fail("request after BIST with no directory base did not fault");
    end

    // Rewrite the bases and resume
    for (int ctx = 1; ctx <= 4; ctx++) begin
      program_dir_base(ctx);
    end
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 20, 16);
    end
    wait_cycles(1200);
    drain(3000, "after BIST");

    // Second test on an idle block, timed at the ports
    wait_walker_quiet(100);
    first_closed_cycle = -1;
    watch_closed       = 1'b1;
    n = ring_post(OP_WRITE, REG_BIST_CTRL, 32'd1);
    ring_wait(n);
    watch_closed      = 1'b0;
    first_ready_cycle = -1;
    watch_ready       = 1'b1;
    polls = 0;
    do begin
      ring_read(REG_BIST_CTRL, data);
      polls++;
    end while (data[0] && polls < 400);
    watch_ready = 1'b0;
    if (data[1:0] != 2'b10) begin
      fail($sformatf("BIST_CTRL reads %08h after the idle test, expected done and not busy", data));
    end
    if (first_closed_cycle < 0 || first_ready_cycle < 0) begin
      fail($sformatf("idle BIST: ports closed at cycle %0d and reopened at cycle %0d",
                     first_closed_cycle, first_ready_cycle));
    end else begin
      $display("NOTE: ports closed for %0d cycles during the idle BIST", first_ready_cycle - first_closed_cycle);
      if (first_ready_cycle - first_closed_cycle != BIST_CLOSED_CYCLES) begin
        fail($sformatf("idle BIST closed the ports for %0d cycles, expected %0d",
                       first_ready_cycle - first_closed_cycle, BIST_CLOSED_CYCLES));
      end
    end
    ring_expect(REG_BIST_STATUS, 32'h0000_07FF, 32'd0, "every macro passes the idle test");

    for (int ctx = 1; ctx <= 4; ctx++) begin
      program_dir_base(ctx);
    end
    for (int c = 0; c < client_count; c++) begin
      set_stream(c, 20, 16);
    end
    wait_cycles(600);
    drain(3000, "after the idle BIST");
  endtask

  // ===========================================================================
  // Run: idle
  // ===========================================================================
  task automatic run_idle();
    int          reads;
    longint      responses;
    logic [31:0] data;
    start_up(1, 4);
    for (int c = 0; c < client_count; c++) begin
      fence_t f;
      f = surface(28'h0100000 + 28'(c * 64), 64, c % 2 == 1, 9 + c % 6);
      program_fence(c, f);
    end
    wait_cycles(50);
    reads     = u_memory.read_count;
    responses = responses_total;
    wait_cycles(3000);
    if (u_memory.read_count != reads || responses_total != responses) begin
      fail("activity while every client was idle");
    end
    ring_expect(REG_STATUS, 32'h0000_000F, 32'h0000_0009, "idle status");
    events_after_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Single events, each into a block that has been idle
  // ---------------------------------------------------------------------------
  // Each event waits until the ports have been silent for IDLE_SPELL cycles,
  // which leaves every unit of the block idle for at least 20 of them.
  localparam int IDLE_SPELL       = 40;
  localparam int IDLE_SPELL_LIMIT = 5000;
  localparam int HIT_CYCLES       = 7;
  localparam int SWEEP_CYCLES     = 1025;
  localparam int LONE_ACCESS_RING = 30;
  localparam int EVENT_CTX        = 1;
  localparam int BASE_CTX         = 5;
  localparam int FENCE_CLIENT     = 3;

  function automatic bit ports_silent();
    return req_valid == '0 && cl_rsp_valid == '0 && !axi_arvalid && !axi_rvalid && u_memory.occupancy == 0
           && !ring_in_valid && !ring_out_valid && send_queue.size() == 0 && active_accesses.size() == 0
           && total_outstanding() == 0;
  endfunction

  task automatic idle_spell(input string what);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < IDLE_SPELL && waited < IDLE_SPELL_LIMIT) begin
      @(posedge clk);
      quiet = ports_silent() ? quiet + 1 : 0;
      waited++;
    end
    if (quiet < IDLE_SPELL) begin
      fail($sformatf("%s: ports never silent for %0d cycles", what, IDLE_SPELL));
    end
  endtask

  // A register write into an idle block is taken at once and answered
  task automatic lone_write(input logic [23:0] address, input logic [31:0] data, input string what);
    int     n;
    longint sent;
    idle_spell(what);
    n = ring_post(OP_WRITE, address, data);
    while (accesses[n].state == ACCESS_QUEUED && accesses[n].refusals == 0) begin
      @(posedge ring_clk);
    end
    sent = ring_cycle;
    while ((accesses[n].state == ACCESS_QUEUED || accesses[n].state == ACCESS_SENT)
           && accesses[n].refusals == 0 && ring_cycle - sent <= LONE_ACCESS_RING) begin
      @(posedge ring_clk);
    end
    if (accesses[n].state != ACCESS_DONE || accesses[n].refusals != 0) begin
      fail($sformatf("%s: write of %06h not answered within %0d ring cycles of its first flit (%0d refusals)",
                     what, address, LONE_ACCESS_RING, accesses[n].refusals));
      ring_wait(n);
    end
  endtask

  // One request into an idle block, with its answer and page-entry reads
  task automatic lone_request(input int c, input int ctx, input logic [VPN_W-1:0] vpn, input int reads_wanted,
                              input string what);
    int tag;
    idle_spell(what);
    tag = issue(c, page_va(vpn), ctx);
    wait_tag(tag, walk_bound(1), what);
    if (answered(tag) && tag_result[tag].fault != FAULT_NONE) begin
      fail($sformatf("%s: answered with fault %0d", what, tag_result[tag].fault));
    end
    if (entry_reads(ctx, vpn) != reads_wanted) begin
      fail($sformatf("%s: page entry read %0d times, expected %0d", what, entry_reads(ctx, vpn), reads_wanted));
    end
  endtask

  task automatic events_after_idle();
    logic [VPN_W-1:0] pages [UNITS];
    logic [VPN_W-1:0] based_page;
    logic [PAGE_W-1:0] new_base;
    fence_t            fence;
    longint            cycles;
    longint            busy_send;
    longint            done_seen;
    int                tag;

    // A miss and then a hit in every storage unit, each alone
    for (int u = 0; u < UNITS; u++) begin
      pages[u] = new_mapped_page(EVENT_CTX, u);
      lone_request(u, EVENT_CTX, pages[u], 1, $sformatf("lone miss in unit %0d", u));
      lone_request(u, EVENT_CTX, pages[u], 1, $sformatf("lone hit in unit %0d", u));
      if (latency_last != HIT_CYCLES) begin
        fail($sformatf("lone hit in unit %0d took %0d cycles, expected %0d", u, latency_last, HIT_CYCLES));
      end
    end

    // Fence rewrite, each of its three writes after an idle spell, and
    // requests inside and just outside the new bounds
    fence = surface(28'h0090000, 16, 1'b1, 11);
    for (logic [VPN_W-1:0] vpn = fence.base - 28'd1; vpn <= fence.limit + 28'd1; vpn++) begin
      map_page(2, vpn);
    end
    lone_write(fence_register(FENCE_CLIENT, REG_FENCE_BASE), {4'd0, fence.base}, "idle fence base write");
    lone_write(fence_register(FENCE_CLIENT, REG_FENCE_LIMIT), {4'd0, fence.limit}, "idle fence limit write");
    open_fence_window(FENCE_CLIENT, fence);
    lone_write(fence_register(FENCE_CLIENT, REG_FENCE_CTRL), fence_ctrl_word(fence), "idle fence control write");
    close_fence_window(FENCE_CLIENT);
    ring_expect(fence_register(FENCE_CLIENT, REG_FENCE_CTRL), 32'hFFFF_FFFF, fence_ctrl_word(fence),
                "fence control written into an idle block");
    idle_spell("tiled request after the fence write");
    tag = issue(FENCE_CLIENT, {fence.base + 28'd5, 12'h9C4}, 2, 1'b1);
    wait_tag(tag, walk_bound(1), "tiled request after the fence write");
    if (answered(tag) && tag_result[tag].fault != FAULT_NONE) begin
      fail("tiled request inside the fence written into an idle block faulted");
    end
    tag = issue(FENCE_CLIENT, {fence.limit + 28'd1, 12'h000}, 2, 1'b1);
    wait_tag(tag, 200, "tiled request outside the fence");
    if (answered(tag) && tag_result[tag].fault != FAULT_FENCE) begin
      fail("tiled request outside the fence written into an idle block did not fault");
    end

    // Flush of an idle block: the sweep runs, and every page of the context
    // misses after it and reads the new tables
    foreach (pages[u]) begin
      map_page(EVENT_CTX, pages[u], 1);
    end
    idle_spell("flush of an idle block");
    flush_context(EVENT_CTX, cycles, busy_send, done_seen);
    $display("NOTE: flush of an idle block took at most %0d cycles", cycles);
    if (busy_send < 0 || cycles < SWEEP_CYCLES) begin
      fail($sformatf("flush of an idle block read busy %s and ended %0d cycles after its write, under the %0d-cycle sweep",
                     busy_send < 0 ? "never" : "at first", cycles, SWEEP_CYCLES));
    end
    foreach (pages[u]) begin
      lone_request(u, EVENT_CTX, pages[u], 2, $sformatf("request after the idle flush in unit %0d", u));
    end

    // Directory base written into an idle block: the next walk reads the
    // directory under the new base
    program_dir_base(BASE_CTX);
    based_page = new_mapped_page(BASE_CTX, 3 % UNITS);
    new_base   = default_dir_base(BASE_CTX) + 28'h0000200;
    set_dir_base(BASE_CTX, new_base);
    map_page(BASE_CTX, based_page, 1);
    lone_write(dir_base_register(BASE_CTX), {4'd0, new_base}, "idle directory base write");
    ring_expect(dir_base_register(BASE_CTX), 32'hFFFF_FFFF, {1'b1, 3'd0, new_base}, "directory base written into an idle block");
    lone_request(7, BASE_CTX, based_page, 1, "walk after the idle directory base write");
    if (!u_memory.reads_at.exists(directory_address(new_base, based_page))) begin
      fail("walk after the idle directory base write did not read the new directory");
    end
  endtask

  // ===========================================================================
  // Run: display
  // ===========================================================================
  task automatic run_display();
    fence_t fence;
    start_up(1, 2);

    // Linear surface on client 14, X-tiled surface on client 15
    for (int vpn = 0; vpn < 16; vpn++) begin
      map_page(1, 28'h0020000 + 28'(vpn));
    end
    fence = surface(28'h0030000, 32, 1'b0, 13);
    for (int vpn = 0; vpn < 32; vpn++) begin
      map_page(2, 28'h0030000 + 28'(vpn));
    end
    program_fence(15, fence);

    set_periodic(14, 6);
    set_sequence(14, {28'h0020000, 12'h000}, {28'h0020010, 12'h000}, 40'd64, 1, 1'b0);
    set_periodic(15, 6);
    set_sequence(15, {28'h0030000, 12'h000}, {28'h0030020, 12'h000}, 40'd64, 2, 1'b1);
    wait_cycles(4000);
    drain(1000, "display");
  endtask

  // ===========================================================================
  // Run: miss_stress
  // ===========================================================================
  task automatic run_miss_stress();
    int               tags [$];
    logic [VPN_W-1:0] shared;
    logic [39:0]      entry_address;
    logic [VPN_W-1:0] stream_pages [$];
    longint           start;
    int               tag_a;
    int               tag_b;

    start_up(1, 4);
    victim_choice(3, 8'h5A);

    // Cold start: every client on new pages in every storage unit at once
    for (int c = 0; c < client_count; c++) begin
      for (int k = 0; k < 6; k++) begin
        tags.push_back(issue(c, page_va(new_mapped_page(1 + c % 4, k % UNITS)), 1 + c % 4));
      end
    end
    foreach (tags[k]) begin
      wait_tag(tags[k], 4000, "cold start");
    end
    tags.delete();

    // All four miss slots of a client busy, more misses behind them
    hold_arready = 1'b1;
    for (int k = 0; k < 12; k++) begin
      tags.push_back(issue(5, page_va(new_mapped_page(2, k % UNITS)), 2));
    end
    wait_cycles(300);
    hold_arready = 1'b0;
    foreach (tags[k]) begin
      wait_tag(tags[k], 3000, "misses behind busy slots");
    end
    tags.delete();

    // Two clients missing on one page: one walk
    wait_walker_quiet(20);
    for (int k = 0; k < 3; k++) begin
      shared        = new_mapped_page(3, k);
      entry_address = page_entry_address(table_page_of(3, shared), shared);
      tag_a = issue(8, page_va(shared), 3);
      if (k == 0) begin
        tag_b = issue(9, page_va(shared), 3);
      end else if (k == 1) begin
        wait_cycles(45);
        tag_b = issue(9, page_va(shared), 3);
      end else begin
        wait_tag(tag_a, 500, "first of two misses");
        tag_b = issue(9, page_va(shared), 3);
      end
      wait_tag(tag_a, 500, "shared page");
      wait_tag(tag_b, 500, "shared page");
      if (!u_memory.reads_at.exists(entry_address) || u_memory.reads_at[entry_address] != 1) begin
        fail($sformatf("shared page case %0d read its page entry %0d times",
                       k, u_memory.reads_at.exists(entry_address) ? u_memory.reads_at[entry_address] : 0));
      end
      wait_walker_quiet(20);
    end

    // One client streaming hits into one bank, in its second half
    for (int k = 0; k < 8; k++) begin
      stream_pages.push_back(new_mapped_page(4, 2));
    end
    touch_pages(4, 4, stream_pages, 1000);
    client_contexts[4].push_back(4);
    foreach (stream_pages[k]) begin
      add_working_page(4, 4, stream_pages[k]);
    end
    set_stream(4, 0);
    wait_cycles(50);
    start = client_responses[4];
    wait_cycles(500);
    $display("NOTE: one client into one bank: %0d responses in 500 cycles", client_responses[4] - start);
    if (client_responses[4] - start < 475) begin
      fail($sformatf("one client streaming into one bank got %0d responses in 500 cycles",
                     client_responses[4] - start));
    end
    drain(2000, "miss_stress");
    every_miss_slot();
    misses_beside_held_walk();
    done_pressure();
    done_in_every_entry();
    fault_waits_in_every_entry();
  endtask

  // One fresh page of a context in a storage unit, never in the given set of that unit
  function automatic logic [VPN_W-1:0] page_outside(input int ctx, input int unit, input int avoid_unit,
                                                   input int avoid_set);
    logic [VPN_W-1:0] vpn;
    do begin
      vpn = fresh_vpn(ctx, unit);
    end while (unit == avoid_unit && set_of(vpn) == avoid_set);
    map_page(ctx, vpn);
    return vpn;
  endfunction

  function automatic int entry_reads(input int ctx, input logic [VPN_W-1:0] vpn);
    logic [39:0] address;
    address = page_entry_address(table_page_of(ctx, vpn), vpn);
    return u_memory.reads_at.exists(address) ? u_memory.reads_at[address] : 0;
  endfunction

  // Fill way choice in one set: the way holding the page, else the lowest
  // invalid way, else the victim counter of the set's storage unit, which
  // then advances. The hit or miss of each request is read from the
  // page-entry reads.
  task automatic victim_choice(input int unit, input logic [7:0] set);
    logic [VPN_W-1:0] pool [6];
    logic [VPN_W-1:0] ways [4];
    bit               way_valid [4];
    int               victim;
    int               steps [$];
    int               used_sets [int];
    int               tags [$];
    int               tag;
    int               reads_before;
    int               hit_way;
    int               fill_way;
    int               evictions;
    logic [VPN_W-1:0] noise;
    evictions = 0;
    for (int k = 0; k < 6; k++) begin
      pool[k] = in_unit({17'(3 * 8 + k % 4), 1'(k / 4), 10'd0}, unit, int'(set));
      map_page(3, pool[k]);
    end
    foreach (way_valid[w]) begin
      way_valid[w] = 1'b0;
    end
    victim = 0;
    steps  = {0, 1, 2, 3, 4, 0, 1, 2, 3, 5, 4, 2, 0, 5, 1, 3, 4, 0, 2, 5, 1, 4, 3, 0};
    used_sets[int'(set)] = 1;
    // Hits of another set of the unit all along, at a period that drifts
    // against the walks, which must not move the counter
    noise = page_outside(4, unit, unit, int'(set));
    used_sets[set_of(noise)] = 1;
    tag = issue(3, page_va(noise), 4);
    wait_tag(tag, walk_bound(1), "victim test, noise page");
    add_working_page(3, 4, noise);
    set_periodic(3, 3, 4);
    foreach (steps[n]) begin
      logic [VPN_W-1:0] page;
      page = pool[steps[n]];
      // Four walks at once take every walk slot, so no answer of an
      // earlier walk of this page can be reused
      tags.delete();
      for (int u = 0; u < UNITS; u++) begin
        logic [VPN_W-1:0] other;
        do begin
          other = page_outside(4, u, unit, int'(set));
        end while (u == unit && used_sets.exists(set_of(other)));
        if (u == unit) begin
          used_sets[set_of(other)] = 1;
        end
        tags.push_back(issue(1, page_va(other), 4));
      end
      foreach (tags[k]) begin
        wait_tag(tags[k], walk_bound(4), "victim test, other pages");
      end
      // A hit on a page of the full set, which must not move the counter
      if (way_valid[0] && way_valid[1] && way_valid[2] && way_valid[3]) begin
        int w;
        w   = n % 4;
        tag = issue(2, page_va(ways[w]), 3);
        wait_tag(tag, 200, "victim test, hit in the full set");
      end
      reads_before = entry_reads(3, page);
      hit_way = -1;
      foreach (ways[w]) begin
        if (way_valid[w] && ways[w] == page) begin
          hit_way = w;
        end
      end
      tag = issue(2, page_va(page), 3);
      wait_tag(tag, walk_bound(1), "victim test");
      if (hit_way < 0) begin
        fill_way = -1;
        for (int w = 3; w >= 0; w--) begin
          if (!way_valid[w]) begin
            fill_way = w;
          end
        end
        if (fill_way < 0) begin
          fill_way = victim;
          victim   = (victim + 1) % 4;
          evictions++;
        end
        ways[fill_way]      = page;
        way_valid[fill_way] = 1'b1;
      end
      if (entry_reads(3, page) - reads_before != (hit_way < 0 ? 1 : 0)) begin
        fail($sformatf("victim test step %0d: page %0d of unit %0d set %02h read its page entry %0d times, expected %0d (%s)",
                       n, steps[n], unit, set, entry_reads(3, page) - reads_before, hit_way < 0 ? 1 : 0,
                       hit_way < 0 ? "a miss" : $sformatf("held in way %0d", hit_way)));
      end
    end
    drain(500, "victim test");
    working_set[3].delete();
    $display("NOTE: victim test: %0d evictions in unit %0d set %02h, counter at %0d", evictions, unit, set, victim);
  endtask

  // A miss of every client in every storage unit at once, each answered
  task automatic every_miss_slot();
    int tags [$];
    for (int c = 0; c < client_count; c++) begin
      for (int u = 0; u < UNITS; u++) begin
        tags.push_back(issue(c, page_va(new_mapped_page(1 + (c + u) % 4, (u + c) % UNITS)), 1 + (c + u) % 4));
      end
    end
    foreach (tags[k]) begin
      wait_tag(tags[k], walk_bound(tags.size()),
               $sformatf("miss slot %0d", (k / UNITS) * UNITS + (k % UNITS + k / UNITS) % UNITS));
    end
  endtask

  // Misses of every client and storage unit while walk slot 3 is held. Walks
  // take the lowest free slot, so four walks started one after another fill
  // slots 0 to 3. The first three are let go and the last is held until
  // every other miss is answered. Client 0 keeps unit 3 out, because its
  // miss slot there belongs to the held walk.
  localparam int HELD_UNIT = 3 % UNITS;

  task automatic misses_beside_held_walk();
    logic [VPN_W-1:0] page;
    logic [39:0]      entries [4];
    int               held [4];
    int               tags [$];

    wait_walker_quiet(20);
    for (int w = 0; w < 4; w++) begin
      page       = new_mapped_page(1, w % UNITS);
      entries[w] = entry_of(1, page);
      hold_read(entries[w]);
      held[w] = issue(0, page_va(page), 1);
      wait_read_issued(entries[w], "held walk");
    end
    for (int w = 0; w < 3; w++) begin
      bus_due.delete(entries[w]);
      wait_tag(held[w], walk_bound(1), "walk let go");
    end

    for (int c = 0; c < client_count; c++) begin
      for (int u = 0; u < UNITS; u++) begin
        if (c != 0 || u != HELD_UNIT) begin
          tags.push_back(issue(c, page_va(new_mapped_page(1 + c % 4, u)), 1 + c % 4));
        end
      end
    end
    foreach (tags[k]) begin
      wait_tag(tags[k], walk_bound(tags.size()), "miss beside a held walk");
    end
    if (answered(held[3])) begin
      fail("held walk answered before its data");
    end

    bus_due.delete(entries[3]);
    wait_tag(held[3], walk_bound(1), "held walk");
  endtask

  // Every client: hits of all four storage units mixed with fence faults,
  // which enter the table done, and misses whose responses take the output
  // register first, so hits and faults wait as DONE entries
  task automatic done_pressure();
    logic [VPN_W-1:0] hot [NUM_CLIENTS][UNITS];
    int               tags [$];
    for (int c = 0; c < client_count; c++) begin
      for (int u = 0; u < UNITS; u++) begin
        hot[c][u] = new_mapped_page(1 + c % 4, u);
        tags.push_back(issue(c, page_va(hot[c][u]), 1 + c % 4));
      end
    end
    foreach (tags[k]) begin
      wait_tag(tags[k], walk_bound(tags.size()), "hot pages");
    end
    for (int c = 0; c < client_count; c++) begin
      for (int k = 0; k < 120; k++) begin
        int ctx;
        ctx = 1 + c % 4;
        if (k % 15 == 3) begin
          void'(issue(c, page_va(new_mapped_page(ctx, (k / 15 + c) % UNITS)), ctx));
        end else if (k % 3 == 1) begin
          void'(issue(c, page_va(hot[c][(k + c) % UNITS]), ctx, 1'b1));
        end else begin
          void'(issue(c, page_va(hot[c][(k + c) % UNITS]), ctx));
        end
      end
    end
    drain(walk_bound(possible_walks()), "done pressure");
  endtask

  // Each client alone: hits and fence faults mixed at random, one a cycle,
  // so that a hit of either bank often arrives while one fault drains and
  // another enters DONE, and one of the two DONE entries must wait for the
  // output register. The mix runs on an empty table and then beside misses
  // held at the hub, one in each storage unit, with one to four more BLOCKED
  // behind their busy slots, which moves it across the table entries. Every
  // hit and fault must be answered while the misses are still held.
  localparam int MIXED_REQUESTS = 48;

  // A page of the context in each storage unit, walked once so that it hits
  task automatic map_hot_pages(input int c, input int ctx, input string what,
                               output logic [VPN_W-1:0] hot [UNITS]);
    int tags [$];
    for (int u = 0; u < UNITS; u++) begin
      hot[u] = new_mapped_page(ctx, u);
      tags.push_back(issue(c, page_va(hot[u]), ctx));
    end
    foreach (tags[k]) begin
      wait_tag(tags[k], walk_bound(UNITS), what);
    end
  endtask

  task automatic done_in_every_entry();
    logic [VPN_W-1:0] hot [UNITS];
    int               tags [$];
    for (int c = 0; c < client_count; c++) begin
      int ctx;
      ctx = 1 + c % 4;
      wait_walker_quiet(20);
      map_hot_pages(c, ctx, "mixed hits and faults, hot pages", hot);

      for (int blocked = 0; blocked <= UNITS; blocked++) begin
        tags.delete();
        if (blocked > 0) begin
          hold_arready = 1'b1;
          for (int k = 0; k < UNITS + blocked; k++) begin
            void'(issue(c, page_va(new_mapped_page(ctx, k % UNITS)), ctx));
          end
          wait_cycles(60);
        end
        for (int k = 0; k < MIXED_REQUESTS; k++) begin
          tags.push_back(issue(c, page_va(hot[(k + c) % UNITS]), ctx, 1'(random_below(2))));
        end
        foreach (tags[k]) begin
          wait_tag(tags[k], 1000, $sformatf("client %0d, mixed hits and faults beside %0d BLOCKED entries", c, blocked));
        end
        hold_arready = 1'b0;
        drain(walk_bound(possible_walks()), "mixed hits and faults");
      end
    end
  endtask

  // Fault that waits as DONE behind an older hit. Hits A and B go in back to
  // back, then faults G and F. When G is DONE in the cycle that the result
  // of B arrives, B goes to DONE instead of bypassing, and F, allocated in
  // that cycle, must wait one cycle behind B. With A in front, the bypass of
  // A frees the entry below B in time for F. Without A, F takes the entry
  // two above B. The wait shows at the ports as G, B and F answered in three
  // successive cycles while F came in one cycle after G.
  localparam int GAP_MOST     = 16;
  localparam int BLOCKED_MOST = ENTRIES - 3;

  int fault_gap = 0;

  task automatic waiting_fault(input int c, input int ctx, input logic [VPN_W-1:0] page_a,
                               input logic [VPN_W-1:0] page_b, input bit with_a, input int gap,
                               output bit waited);
    int tag_a;
    int tag_b;
    int tag_g;
    int tag_f;
    string what;
    if (with_a) begin
      what = $sformatf("client %0d, fault behind a DONE hit after a bypass, gap %0d", c, gap);
    end else begin
      what = $sformatf("client %0d, fault behind a DONE hit, gap %0d", c, gap);
    end

    if (with_a) begin
      tag_a = issue(c, page_va(page_a), ctx);
    end
    tag_b = issue(c, page_va(page_b), ctx);
    wait_cycles(gap);
    tag_g = issue(c, page_va(page_a), ctx, 1'b1);
    tag_f = issue(c, page_va(page_b), ctx, 1'b1);

    if (with_a) begin
      wait_tag(tag_a, 200, what);
    end
    wait_tag(tag_b, 200, what);
    wait_tag(tag_g, 200, what);
    wait_tag(tag_f, 200, what);
    wait_cycles(4);

    waited = answered(tag_b) && answered(tag_g) && answered(tag_f)
             && tag_accept_cycle[tag_f] == tag_accept_cycle[tag_g] + 1
             && tag_answer_cycle[tag_b] == tag_answer_cycle[tag_g] + 1
             && tag_answer_cycle[tag_f] == tag_answer_cycle[tag_b] + 1;
    if (with_a) begin
      waited = waited && answered(tag_a) && tag_answer_cycle[tag_g] == tag_answer_cycle[tag_a] + 1;
    end
  endtask

  // Each client alone, with one miss held at the hub in every storage unit.
  // Round k puts k requests BLOCKED behind those misses, which take entries
  // 0 to k-1, and then makes a fault wait in entry k and in entry k+2. The
  // gap from B to G that lines the two up is searched once and kept while it
  // still works. Every entry of every slice must have held a waiting fault.
  task automatic fault_waits_in_every_entry();
    logic [VPN_W-1:0] hot [UNITS];
    int               waits [ENTRIES];
    bit               waited;
    string            counts;

    for (int c = 0; c < client_count; c++) begin
      int ctx;
      ctx = 1 + c % 4;
      wait_walker_quiet(20);
      map_hot_pages(c, ctx, "waiting faults, hot pages", hot);

      // Held misses
      hold_arready = 1'b1;
      for (int u = 0; u < UNITS; u++) begin
        void'(issue(c, page_va(new_mapped_page(ctx, u)), ctx));
      end
      wait_cycles(30);

      foreach (waits[e]) begin
        waits[e] = 0;
      end
      for (int blocked = 0; blocked <= BLOCKED_MOST; blocked++) begin
        if (blocked > 0) begin
          void'(issue(c, page_va(new_mapped_page(ctx, (c + blocked) % UNITS)), ctx));
          wait_cycles(30);
        end

        for (int with_a = 1; with_a >= 0; with_a--) begin
          logic [VPN_W-1:0] page_a;
          logic [VPN_W-1:0] page_b;
          page_a = hot[(c + blocked) % UNITS];
          page_b = hot[(c + blocked + with_a) % UNITS];
          waiting_fault(c, ctx, page_a, page_b, 1'(with_a), fault_gap, waited);
          for (int gap = 0; gap <= GAP_MOST && !waited; gap++) begin
            if (gap != fault_gap) begin
              waiting_fault(c, ctx, page_a, page_b, 1'(with_a), gap, waited);
              if (waited) begin
                fault_gap = gap;
              end
            end
          end
          if (waited) begin
            waits[with_a ? blocked : blocked + 2]++;
          end
        end
      end

      hold_arready = 1'b0;
      drain(walk_bound(possible_walks()), "waiting faults");

      counts = "";
      foreach (waits[e]) begin
        counts = {counts, $sformatf(" %0d", waits[e])};
        if (waits[e] == 0) begin
          fail($sformatf("client %0d: no fault waited as DONE in entry %0d", c, e));
        end
      end
      note($sformatf("client %0d: faults waiting as DONE by entry:%s (gap %0d)", c, counts, fault_gap));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  bit started = 1'b0;

  initial begin
    errors                  = 0;
    cycle                   = 0;
    ring_cycle              = 0;
    next_tag                = 0;
    next_access             = 0;
    tx_flit                 = 0;
    tx_gap                  = 0;
    ring_gap                = 1;
    idle_run                = 0;
    rx_count                = 0;
    refused_total           = 0;
    foreign_seen            = 0;
    answer_timeout          = 400;
    lost_timeout            = 60;
    ring_reset_release      = -100;
    core_reset_release_ring = -100;
    table_window_ctx        = -1;
    measuring               = 1'b0;
    watch_ready             = 1'b0;
    first_ready_cycle       = -1;
    watch_closed            = 1'b0;
    first_closed_cycle      = -1;
    accepted_total          = 0;
    responses_total         = 0;
    hold_arready            = 1'b0;
    attr_expect             = '0;
    attr_alternate          = '0;
    attr_alternate_valid    = 1'b0;
    req_valid               = '0;
    req_va                  = '0;
    req_ctx                 = '0;
    req_id                  = '0;
    req_tiled               = '0;
    ring_in_valid           = 1'b0;
    ring_in_first           = 1'b0;
    ring_in_data            = '0;
    rst_n                   = 1'b0;
    ring_rst_n              = 1'b0;
    for (int c = 0; c < client_count; c++) begin
      traffic_mode[c]          = TRAFFIC_OFF;
      traffic_source[c]        = SOURCE_WORKING;
      outstanding_limit[c]     = IDS - 8;
      new_page_permille[c]     = 0;
      next_id[c]               = 0;
      fence_model[c]           = '0;
      fence_alternate_valid[c] = 1'b0;
      client_responses[c]      = 0;
      client_accepts[c]        = 0;
      client_lost[c]           = 0;
      rsp_valid_cycles[c]      = 0;
      rsp_valid_last[c]        = 1'b0;
    end
    reset_clients();

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 32'h9E3779B9 + 32'h1;
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("NOTE: test %s seed %0d", test_name, seed);

    case (test_name)
      "workload", "latency", "flush", "reset_core", "reset_ring", "fences",
      "faults", "ring", "bist", "idle", "display", "miss_stress", "fault_turns": started = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endcase
  end

  longint watchdog_limit = 0;

  task automatic finish_run();
    if (u_memory.error_count > 0) begin
      errors += u_memory.error_count;
    end
    if (active_accesses.size() != 0 || send_queue.size() != 0) begin
      fail($sformatf("%0d ring accesses left unanswered", active_accesses.size() + send_queue.size()));
    end

    // Every request taken is answered once, lost in a core reset or still open
    for (int c = 0; c < client_count; c++) begin
      if (client_accepts[c] != client_responses[c] + client_lost[c] + longint'(outstanding[c])
          || rsp_valid_cycles[c] != client_responses[c]) begin
        fail($sformatf("client %0d: %0d requests taken, %0d valid cycles, %0d responses, %0d lost in reset, %0d open",
                       c, client_accepts[c], rsp_valid_cycles[c], client_responses[c], client_lost[c], outstanding[c]));
      end
    end
    $display("NOTE: %0d requests accepted, %0d responses, %0d AXI reads, %0d ring accesses, %0d cycles",
             accepted_total, responses_total, u_memory.read_count, next_access, cycle);
    $display("MARGIN watchdog %0d", watchdog_limit - cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // One process a run keeps each one's code apart
  initial begin wait (started); if (test_name == "workload")    begin run_workload();    finish_run(); end end
  initial begin wait (started); if (test_name == "latency")     begin run_latency();     finish_run(); end end
  initial begin wait (started); if (test_name == "flush")       begin run_flush();       finish_run(); end end
  initial begin wait (started); if (test_name == "reset_core")  begin run_reset_core();  finish_run(); end end
  initial begin wait (started); if (test_name == "reset_ring")  begin run_reset_ring();  finish_run(); end end
  initial begin wait (started); if (test_name == "fences")      begin run_fences();      finish_run(); end end
  initial begin wait (started); if (test_name == "faults")      begin run_faults();      finish_run(); end end
  initial begin wait (started); if (test_name == "ring")        begin run_ring();        finish_run(); end end
  initial begin wait (started); if (test_name == "bist")        begin run_bist();        finish_run(); end end
  initial begin wait (started); if (test_name == "idle")        begin run_idle();        finish_run(); end end
  initial begin wait (started); if (test_name == "display")     begin run_display();     finish_run(); end end
  initial begin wait (started); if (test_name == "miss_stress") begin run_miss_stress(); finish_run(); end end
  initial begin wait (started); if (test_name == "fault_turns") begin run_fault_turns(); finish_run(); end end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  // A run takes core cycles of its own and ring cycles of its ring traffic,
  // and the ring part grows in core cycles as the core period shrinks. Each
  // limit therefore adds a core budget and a ring budget counted at the
  // run's period. The flush run ends with two sets of about 23 flushes
  // against fills each.
  initial begin
    int core_budget;
    int ring_budget;
    wait (started && period_ps > 0);
    case (test_name)
      "flush":       begin core_budget = 120000; ring_budget = 4500; end
      "fences":      begin core_budget = 30000;  ring_budget = 6000; end
      "miss_stress": begin core_budget = 75000;  ring_budget = 600;  end
      "faults":      begin core_budget = 60000;  ring_budget = 1200; end
      "fault_turns": begin core_budget = 50000;  ring_budget = 1200; end
      default:       begin core_budget = 30000;  ring_budget = 1200; end
    endcase
    watchdog_limit = longint'(core_budget) + longint'(ring_to_core(ring_budget));
    $display("NOTE: watchdog at cycle %0d (%0d core cycles and %0d ring cycles)",
             watchdog_limit, core_budget, ring_budget);
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
    $display("MARGIN watchdog %0d", watchdog_limit - cycle);
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
