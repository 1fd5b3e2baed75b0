// Okra-BEVP top-level testbench

`timescale 1ns/1ps

module bevp_tb;

  import bevp_tb_pkg::*;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_SHIFT  = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WORDS  = 12'h00C;
  localparam logic [11:0] ADDR_PAIRS  = 12'h010;
  localparam logic [11:0] ADDR_CELLS  = 12'h014;

  localparam int FILL_DEPTH   = 8192;
  localparam int LIST_DEPTH   = 65536;
  localparam int EXPECT_DEPTH = 16384;
  localparam int META_DEPTH   = 16;

  localparam int LIST_FIFO_WORDS = 256;

  // A reset pin must be seen when held low for four clk cycles, so the compute
  // ports are required closed from the fourth rising edge after it falls. The
  // register domain gets one more aclk cycle, because its ports fall one aclk
  // cycle before its logic resets.
  localparam int COMPUTE_CLOSE_EDGES  = 4;
  localparam int REGISTER_CLOSE_EDGES = 6;
  localparam int ERROR_LIMIT          = 8;

  // Clock
  realtime period_ns = 0.938;
  logic    clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // Ports
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         aclk_phase;
  logic         fill_valid;
  logic         fill_ready;
  logic [2:0]   fill_bank;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;
  logic         list_valid;
  logic         list_ready;
  logic [63:0]  list_data;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic [15:0]  result_cell;
  logic [1:0]   result_group;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bevp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .aclk_phase    (aclk_phase),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_data     (list_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_cell   (result_cell),
    .result_group  (result_group),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string       test_name = "workload";
  string       case_root = "tests/cases";
  int unsigned seed = 1;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 150000;
  int          error_count = 0;
  int          lanes = 4;
  logic [31:0] block_id;
  int unsigned last_activity = 0;

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%0d] %s", cycle, message);
  endfunction

  always @(posedge clk)
    if (error_count >= ERROR_LIMIT) begin
      $display("[%0d] stopping after %0d errors", cycle, error_count);
      $display("BENCH FAIL");
      $finish;
    end

  function automatic void stop(string message);
    error_count++;
    $display("ERROR [%0d] %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Random numbers (xorshift, independent of the simulator's generator)
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned bound);
    return random32() % bound;
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Sample outputs at the falling edge and drive inputs there too. The block
  // clocks its flops through gates, so reading at the rising edge could race them.
  logic         s_aclk_phase;
  logic         s_fill_ready;
  logic         s_list_ready;
  logic         s_result_valid;
  logic [127:0] s_result_data;
  logic [15:0]  s_result_cell;
  logic [1:0]   s_result_group;
  logic         s_awready;
  logic         s_wready;
  logic         s_bvalid;
  logic [1:0]   s_bresp;
  logic         s_arready;
  logic         s_rvalid;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;

  // Model and scoreboard
  pool_model   model;
  int          expect_shift = 0;
  bit          shift_switching = 0;
  int          shift_before = 0;
  int          shift_after = 0;
  bit          shift_switched = 0;
  int unsigned shift_fall_cycle = 0;
  int unsigned results_seen = 0;
  int unsigned pairs_delivered = 0;
  longint unsigned exp_words = 0;
  longint unsigned exp_cells = 0;
  longint unsigned pairs_base = 0;

  // Transfers at the latest rising edge
  bit          list_fire;
  bit          fill_fire;
  bit          result_fire;
  bit          aclk_edge;
  bit          aw_fire;
  bit          w_fire;
  bit          b_fire;
  bit          ar_fire;
  bit          r_fire;
  logic [31:0] r_fire_data;
  int unsigned aw_fire_cycle = 0;
  int unsigned ar_fire_cycle = 0;

  // Measurements
  int unsigned first_list_cycle = 0;
  int unsigned last_result_cycle = 0;
  int          latency_cycles = -1;
  int unsigned ready_low_words = 0;
  int unsigned ready_low_words_most = 0;
  bit          fill_rose_on_last_word = 0;

  // Drivers
  logic [63:0]  list_queue [$];
  int unsigned  list_gap_percent = 0;
  bit           list_enable = 1;
  bit           list_source = 0;
  logic [63:0]  inject_word;
  bit           inject_pending = 0;
  int           inject_phase = -1;
  int unsigned  inject_cycle = 0;
  int unsigned  inject_fire_cycle = 0;
  logic [143:0] fill_queue [$];
  int unsigned  fill_gap_percent = 0;
  bit           fill_after_list = 0;
  int           result_mode = 3;
  int unsigned  result_run = 0;
  int unsigned  result_low_from = 0;
  int unsigned  result_low_until = 0;

  // Tile boundary timing, started by the first list word after arming
  bit           boundary_armed = 0;
  logic [63:0]  boundary_word;
  int unsigned  boundary_words = 0;
  int unsigned  boundary_pause = 0;
  int           boundary_offset = 0;
  int unsigned  boundary_hold = 0;

  // Result stall timing, started by the first list word after arming
  bit           stall_armed = 0;
  int unsigned  stall_offset = 0;
  int unsigned  stall_hold = 0;

  function automatic void drive_list();
    if (list_valid && !list_fire)
      return;
    list_valid = 1'b0;
    if (list_enable && list_queue.size() > 0) begin
      if (!chance(list_gap_percent)) begin
        list_valid = 1'b1;
        list_data = list_queue[0];
        list_source = 1'b0;
      end
    end else if (inject_pending && cycle + 1 >= inject_cycle &&
                 (inject_phase < 0 || (s_list_ready && int'(s_aclk_phase) == inject_phase))) begin
      list_valid = 1'b1;
      list_data = inject_word;
      list_source = 1'b1;
    end
    if (!list_valid)
      list_data = {random32(), random32()};
  endfunction

  function automatic void drive_fill();
    bit start;
    if (fill_valid && !fill_fire)
      return;
    fill_valid = 1'b0;
    start = fill_queue.size() > 0;

    // Raise the first beat of a tile in the cycle that takes the last list word
    if (start && fill_after_list) begin
      if (list_queue.size() == 0 && !list_valid && !inject_pending) begin
        fill_after_list = 0;
      end else if (list_valid && s_list_ready &&
                   (list_source == 0 ? list_queue.size() == 1 && !inject_pending : list_queue.size() == 0)) begin
        fill_after_list = 0;
        fill_rose_on_last_word = 1;
      end else begin
        start = 0;
      end
    end else if (start && chance(fill_gap_percent)) begin
      start = 0;
    end

    if (start) begin
      fill_valid = 1'b1;
      fill_bank = fill_queue[0][138:136];
      fill_addr = fill_queue[0][135:128];
      fill_data = fill_queue[0][127:0];
    end else begin
      fill_bank = 3'(random32());
      fill_addr = 8'(random32());
      fill_data = {random32(), random32(), random32(), random32()};
    end
  endfunction

  // Modes: 0 always ready, 1 random, 2 bursts with long pauses, 3 held low, 4 low in a window
  function automatic void drive_result();
    case (result_mode)
      0: result_ready = 1'b1;
      1: result_ready = chance(50);
      2: begin
        if (result_run == 0) begin
          result_ready = !result_ready;
          if (result_ready)
            result_run = 1 + random_below(40);
          else if (chance(12))
            result_run = 300 + random_below(400);
          else
            result_run = 1 + random_below(40);
        end
        result_run--;
      end
      4: result_ready = cycle + 1 < result_low_from || cycle + 1 >= result_low_until;
      default: result_ready = 1'b0;
    endcase
  endfunction

  always @(negedge clk) begin
    s_aclk_phase = aclk_phase;
    s_fill_ready = fill_ready;
    s_list_ready = list_ready;
    s_result_valid = result_valid;
    s_result_data = result_data;
    s_result_cell = result_cell;
    s_result_group = result_group;
    s_awready = s_axi_awready;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bresp = s_axi_bresp;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
    drive_list();
    drive_fill();
    drive_result();
  end

  // Monitor state from the previous edge
  bit          p_rst_n = 0;
  bit          p_aclk_phase = 0;
  bit          p_fill_valid = 0;
  bit          p_fill_ready = 0;
  bit          p_list_fire = 0;
  bit          p_result_valid = 0;
  bit          p_result_ready = 0;
  logic [127:0] p_result_data;
  logic [15:0] p_result_cell;
  logic [1:0]  p_result_group;
  logic [5:0]  p_axi_outputs;
  logic [35:0] p_axi_values;
  bit          pa_known = 0;
  bit          pa_bvalid = 0;
  bit          pa_bready = 0;
  logic [1:0]  pa_bresp;
  bit          pa_rvalid = 0;
  bit          pa_rready = 0;
  logic [31:0] pa_rdata;
  logic [1:0]  pa_rresp;
  int unsigned rst_low_edges = 0;
  int unsigned areset_low_edges = 0;
  int unsigned areset_release_cycle = 0;
  bit          phase_running = 0;
  bit          phase_waiting = 0;
  bit          phase_was_running = 0;
  bit          write_outstanding = 0;
  bit          read_outstanding = 0;
  bit          giveback_pending = 0;
  int unsigned giveback_cycle = 0;
  int unsigned phase_start_cycle = 0;
  bit          record_fires = 0;
  int unsigned list_fire_cycles [$];
  int unsigned result_fire_cycles [$];
  int unsigned compute_reset_count = 0;
  int unsigned register_reset_count = 0;

  function automatic void score_result();
    result_t     result;
    logic [127:0] want;
    logic [127:0] want_before;
    logic [127:0] want_after;
    if (model.closed.size() == 0) begin
      fail($sformatf("result with no cell closed: cell %h group %0d data %h",
                     s_result_cell, s_result_group, s_result_data));
      return;
    end
    result = model.closed.pop_front();
    want = expected_data(result, expect_shift);

    // Accept either SHIFT across a register-domain reset, but switch only once
    if (shift_switching) begin
      want_before = expected_data(result, shift_before);
      want_after = expected_data(result, shift_after);
      if (cycle < shift_fall_cycle)
        want = want_before;
      else if (result.close_cycle >= shift_fall_cycle + REGISTER_CLOSE_EDGES + 4 || shift_switched)
        want = want_after;
      else if (s_result_data == want_before)
        want = want_before;
      else
        want = want_after;
      if (want == want_after && want_after != want_before && s_result_data == want)
        shift_switched = 1;
    end

    if (s_result_cell !== result.cell_index || s_result_group !== result.group || s_result_data !== want)
      fail($sformatf("result %0d: cell %h group %0d data %h, expected cell %h group %0d data %h",
                     results_seen, s_result_cell, s_result_group, s_result_data,
                     result.cell_index, result.group, want));
    results_seen++;
    exp_cells++;
    pairs_delivered += result.pairs;
    last_result_cycle = cycle;
  endfunction

  function automatic void check_ports();
    bit compute_closed;
    bit register_closed;
    logic [5:0] axi_outputs;
    logic [35:0] axi_values;

    compute_closed = !rst_n && rst_low_edges >= COMPUTE_CLOSE_EDGES;
    register_closed = !s_axi_aresetn && areset_low_edges >= REGISTER_CLOSE_EDGES;
    axi_outputs = {s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_aclk_phase};
    axi_values = {s_bresp, s_rvalid ? s_rdata : 32'h0, s_rresp};

    // Check the aclk phase
    if (s_aclk_phase && p_aclk_phase)
      fail("aclk_phase high in two cycles running");
    if (!s_axi_aresetn) begin
      phase_running = 0;
      phase_waiting = 0;
    end else if (phase_running) begin
      if (s_aclk_phase == p_aclk_phase)
        fail("aclk_phase stopped alternating outside register-domain reset");
    end else if (s_aclk_phase) begin
      phase_running = 1;
      phase_waiting = 0;
      phase_start_cycle = cycle;
    end else if (phase_waiting && cycle - areset_release_cycle > 10) begin
      fail("aclk_phase not running 10 cycles after register-domain reset release");
      phase_waiting = 0;
    end

    // Check ports closed in reset
    if (register_closed && axi_outputs != '0)
      fail($sformatf("register domain in reset: awready %b wready %b bvalid %b arready %b rvalid %b aclk_phase %b",
                     s_awready, s_wready, s_bvalid, s_arready, s_rvalid, s_aclk_phase));
    if (compute_closed && (s_list_ready || s_fill_ready || s_result_valid))
      fail($sformatf("compute domain in reset: list_ready %b fill_ready %b result_valid %b",
                     s_list_ready, s_fill_ready, s_result_valid));

    // Check response codes
    if (s_bresp !== 2'b00 || s_rresp !== 2'b00)
      fail($sformatf("response not OKAY: bresp %b rresp %b", s_bresp, s_rresp));

    // Check AXI4-Lite outputs change only on aclk edges
    if (phase_running && phase_was_running && !p_aclk_phase &&
        (axi_outputs[5:1] != p_axi_outputs[5:1] || axi_values != p_axi_values))
      fail("AXI4-Lite output changed on a clk edge that is not an aclk edge");
    p_axi_outputs = axi_outputs;
    p_axi_values = axi_values;
    phase_was_running = phase_running;

    // Check the result hold
    if (rst_low_edges <= 2 && p_result_valid && !p_result_ready) begin
      if (!s_result_valid)
        fail("result_valid withdrawn before the transfer");
      else if (s_result_data !== p_result_data || s_result_cell !== p_result_cell || s_result_group !== p_result_group)
        fail($sformatf("result changed while waiting: cell %h->%h data %h->%h",
                       p_result_cell, s_result_cell, p_result_data, s_result_data));
    end

    // Check bank ownership
    if (s_list_ready && s_fill_ready)
      fail("list_ready and fill_ready high together");
    if (p_fill_valid && s_list_ready)
      fail("list_ready high in the cycle after fill_valid was seen");
    if (!p_fill_ready && s_fill_ready) begin
      if (!p_fill_valid)
        fail("fill_ready rose without fill_valid");
      if (p_list_fire)
        fail("fill_ready rose in the cycle after a list transfer");
    end
    if (giveback_pending) begin
      if (!s_fill_ready || fill_valid)
        giveback_pending = 0;
      else if (cycle - giveback_cycle > 2) begin
        fail("fill_ready still high two cycles after list_valid with fill_valid low");
        giveback_pending = 0;
      end
    end
    if (p_fill_ready && !s_fill_ready && rst_n && p_rst_n && cycle - giveback_cycle > 2)
      fail("fill_ready fell while the fill unit owned the banks");
    if (s_fill_ready && list_valid && !fill_valid && !giveback_pending) begin
      giveback_pending = 1;
      giveback_cycle = cycle;
    end
  endfunction

  // The pins pass through synchronizers, so nothing at the ports may react
  // to a falling reset pin before the third rising edge.
  function automatic void check_axi_edge();
    if (areset_low_edges > 2)
      return;
    if (s_awready != s_wready)
      fail($sformatf("awready %b and wready %b differ", s_awready, s_wready));
    if (s_awready && !(s_axi_awvalid && s_axi_wvalid))
      fail("awready raised without both address and data");
    if (s_awready && write_outstanding)
      fail("write taken before the previous response was accepted");
    if (s_bvalid && !write_outstanding)
      fail("bvalid with no write taken");
    if (s_arready && read_outstanding)
      fail("read taken before the previous data was accepted");
    if (s_rvalid && !read_outstanding)
      fail("rvalid with no read taken");
    if (pa_known && pa_bvalid && !pa_bready && (!s_bvalid || s_bresp !== pa_bresp))
      fail("write response withdrawn or changed before bready");
    if (pa_known && pa_rvalid && !pa_rready && (!s_rvalid || s_rdata !== pa_rdata || s_rresp !== pa_rresp))
      fail($sformatf("read data withdrawn or changed before rready: %h -> %h", pa_rdata, s_rdata));
    if (aw_fire)
      write_outstanding = 1;
    if (b_fire)
      write_outstanding = 0;
    if (ar_fire)
      read_outstanding = 1;
    if (r_fire)
      read_outstanding = 0;
    pa_known = 1;
    pa_bvalid = s_bvalid;
    pa_bready = s_axi_bready;
    pa_bresp = s_bresp;
    pa_rvalid = s_rvalid;
    pa_rready = s_axi_rready;
    pa_rdata = s_rdata;
    pa_rresp = s_rresp;
  endfunction

  always @(posedge clk) begin
    bit judge;
    cycle++;
    judge = cycle > 8;

    // Track the reset pins
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (!s_axi_aresetn) begin
      areset_low_edges++;
    end else if (areset_low_edges > 0) begin
      areset_low_edges = 0;
      areset_release_cycle = cycle;
      phase_waiting = 1;
    end

    // Find the transfers of this edge
    list_fire = list_valid && s_list_ready;
    fill_fire = fill_valid && s_fill_ready;
    result_fire = s_result_valid && result_ready;
    aclk_edge = s_aclk_phase;
    aw_fire = aclk_edge && s_axi_awvalid && s_awready;
    w_fire = aclk_edge && s_axi_wvalid && s_wready;
    b_fire = aclk_edge && s_bvalid && s_axi_bready;
    ar_fire = aclk_edge && s_axi_arvalid && s_arready;
    r_fire = aclk_edge && s_rvalid && s_axi_rready;
    if (!judge) begin
      list_fire = 0;
      fill_fire = 0;
      result_fire = 0;
      aclk_edge = 0;
      aw_fire = 0;
      w_fire = 0;
      b_fire = 0;
      ar_fire = 0;
      r_fire = 0;
    end

    if (judge) begin
      check_ports();
      if (aclk_edge)
        check_axi_edge();
    end

    // Score the transfers
    if (list_fire) begin
      exp_words++;
      if (first_list_cycle == 0)
        first_list_cycle = cycle;
      model.word(list_data, cycle);
      if (list_source == 0)
        void'(list_queue.pop_front());
      else begin
        inject_pending = 0;
        inject_fire_cycle = cycle;
      end
      if (!result_ready) begin
        ready_low_words++;
        if (ready_low_words > ready_low_words_most)
          ready_low_words_most = ready_low_words;
      end
    end
    if (result_ready)
      ready_low_words = 0;

    // Place the last word and the result_ready pause from the first word's edge
    if (list_fire && boundary_armed) begin
      boundary_armed = 0;
      inject_word = boundary_word;
      inject_phase = -1;
      inject_cycle = cycle + boundary_words - 1 + boundary_pause;
      inject_pending = 1;
      result_low_from = int'(inject_cycle) + boundary_offset;
      result_low_until = result_low_from + boundary_hold;
    end
    if (list_fire && stall_armed) begin
      stall_armed = 0;
      result_low_from = cycle + stall_offset;
      result_low_until = result_low_from + stall_hold;
    end
    if (fill_fire) begin
      model.fill(fill_bank, fill_addr, fill_data);
      void'(fill_queue.pop_front());
    end
    if (judge && s_result_valid && latency_cycles < 0 && model.closed.size() > 0)
      latency_cycles = int'(cycle - 1 - model.closed[0].close_cycle);
    if (result_fire)
      score_result();
    if (record_fires && list_fire)
      list_fire_cycles.push_back(cycle);
    if (record_fires && result_fire)
      result_fire_cycles.push_back(cycle);
    if (aw_fire)
      aw_fire_cycle = cycle;
    if (ar_fire)
      ar_fire_cycle = cycle;
    if (r_fire)
      r_fire_data = s_rdata;
    if (list_fire || fill_fire || result_fire || aw_fire || ar_fire || b_fire || r_fire)
      last_activity = cycle;

    // Drop what a compute-domain reset discards
    if (!rst_n && rst_low_edges == COMPUTE_CLOSE_EDGES) begin
      model.forget();
      giveback_pending = 0;
    end

    // Drop what a register-domain reset discards
    if (!s_axi_aresetn && areset_low_edges == REGISTER_CLOSE_EDGES) begin
      write_outstanding = 0;
      read_outstanding = 0;
      pa_known = 0;
      model.errors = '0;
    end

    // Keep this edge for the next
    p_rst_n = rst_n;
    p_aclk_phase = s_aclk_phase;
    p_fill_valid = fill_valid;
    p_fill_ready = s_fill_ready;
    p_list_fire = list_fire;
    p_result_valid = s_result_valid;
    p_result_ready = result_ready;
    p_result_data = s_result_data;
    p_result_cell = s_result_cell;
    p_result_group = s_result_group;

    // Watchdogs
    if (cycle > cycle_limit)
      stop($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
    if (cycle - last_activity > 6000)
      stop($sformatf("watchdog: no transfer for 6000 cycles; list_valid %b list_ready %b fill_valid %b fill_ready %b result_valid %b result_ready %b; %0d words and %0d beats queued, %0d words taken, %0d results outstanding",
                     list_valid, s_list_ready, fill_valid, s_fill_ready, s_result_valid, result_ready,
                     list_queue.size(), fill_queue.size(), exp_words, model.closed.size()));
  end

  // Main-thread timing: a quarter period after the rising edge
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #(period_ns / 4);
  endtask

  task automatic aclk_step();
    do
      tick();
    while (!aclk_edge);
  endtask

  // AXI4-Lite master
  typedef struct packed {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  order;
  } axi_request_t;

  int           axi_ready_delay = 0;
  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int unsigned  writes_asked = 0;
  int unsigned  writes_done = 0;
  int unsigned  reads_asked = 0;
  int unsigned  reads_done = 0;
  logic [31:0]  read_answer;

  // Requests go through one write and one read process each, so that the
  // protocol code is built once and not at every call site.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, int order = 0);
    int unsigned ticket;
    write_requests.push_back({address, data, strobe, 2'(order)});
    ticket = ++writes_asked;
    wait (writes_done == ticket);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int unsigned ticket;
    read_requests.push_back({address, 32'h0, 4'h0, 2'd0});
    ticket = ++reads_asked;
    wait (reads_done == ticket);
    data = read_answer;
  endtask

  // Order 0 sends address and data together, 1 the address first, 2 the data first
  initial forever begin
    axi_request_t request;
    int  steps;
    int  wait_count;
    bit  done;
    wait (write_requests.size() > 0);
    request = write_requests[0];
    steps = 0;
    done = 0;
    aclk_step();
    if (request.order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = request.address;
    end
    if (request.order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
    end
    s_axi_bready = axi_ready_delay == 0;
    wait_count = axi_ready_delay;
    while (!done) begin
      aclk_step();
      steps++;
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(random32());
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random32();
        s_axi_wstrb = 4'(random32());
      end
      if (steps == 2 && request.order == 1) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
      end
      if (steps == 2 && request.order == 2) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = request.address;
      end
      if (b_fire)
        done = 1;
      else if (s_bvalid && !s_axi_bready) begin
        if (wait_count > 0)
          wait_count--;
        if (wait_count == 0)
          s_axi_bready = 1'b1;
      end
      if (steps > 200) begin
        fail($sformatf("write to %h not answered in 200 aclk cycles", request.address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        done = 1;
      end
    end
    s_axi_bready = 1'b0;
    void'(write_requests.pop_front());
    writes_done++;
  end

  // Serve reads one at a time
  initial forever begin
    axi_request_t request;
    int  steps;
    int  wait_count;
    bit  done;
    wait (read_requests.size() > 0);
    request = read_requests[0];
    steps = 0;
    done = 0;
    aclk_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = request.address;
    s_axi_rready = axi_ready_delay == 0;
    wait_count = axi_ready_delay;
    while (!done) begin
      aclk_step();
      steps++;
      if (ar_fire) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'(random32());
      end
      if (r_fire) begin
        read_answer = r_fire_data;
        done = 1;
      end else if (s_rvalid && !s_axi_rready) begin
        if (wait_count > 0)
          wait_count--;
        if (wait_count == 0)
          s_axi_rready = 1'b1;
      end
      if (steps > 200) begin
        fail($sformatf("read of %h not answered in 200 aclk cycles", request.address));
        s_axi_arvalid = 1'b0;
        read_answer = '0;
        done = 1;
      end
    end
    s_axi_rready = 1'b0;
    void'(read_requests.pop_front());
    reads_done++;
  end

  task automatic expect_register(logic [11:0] address, logic [31:0] want, string name);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== want)
      fail($sformatf("%s (%h) read %h, expected %h", name, address, value, want));
  endtask

  task automatic write_shift(int value);
    axi_write(ADDR_SHIFT, 32'(value));
    expect_shift = value;
    expect_register(ADDR_SHIFT, 32'(value), "SHIFT");
  endtask

  function automatic logic [31:0] status_word(bit busy);
    return {22'b0, s_fill_ready, busy, 5'b0, model.errors};
  endfunction

  // Read STATUS and the counters with the block idle
  task automatic expect_idle_registers();
    tick(8);
    expect_register(ADDR_STATUS, status_word(0), "STATUS");
    expect_register(ADDR_WORDS, 32'(exp_words), "WORDS");
    expect_register(ADDR_PAIRS, 32'(pairs_base + model.pairs), "PAIRS");
    expect_register(ADDR_CELLS, 32'(exp_cells), "CELLS");
  endtask

  // Case files
  logic [143:0] fill_mem [FILL_DEPTH];
  logic [63:0]  list_mem [LIST_DEPTH];
  logic [159:0] expect_mem [EXPECT_DEPTH];
  logic [31:0]  meta_mem [META_DEPTH];
  logic [47:0]  cycles_mem [EXPECT_DEPTH];
  bit           case_has_cycles;
  string        case_name;
  int unsigned  case_fills;
  int unsigned  case_words;
  int unsigned  case_results;
  int           case_shift;
  int unsigned  case_pairs;
  logic [2:0]   case_errors;
  int unsigned  case_slots;
  int unsigned  case_cells;
  longint unsigned own_slots;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(string directory);
    pool_model   check;
    logic [127:0] want;
    foreach (meta_mem[i])
      meta_mem[i] = '0;
    foreach (fill_mem[i])
      fill_mem[i] = '0;
    foreach (list_mem[i])
      list_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    foreach (cycles_mem[i])
      cycles_mem[i] = '1;

    // Read the case files
    case_name = directory;
    if (!file_exists({directory, "/meta.hex"}) || !file_exists({directory, "/fill.hex"}) ||
        !file_exists({directory, "/list.hex"}) || !file_exists({directory, "/expect.hex"}))
      stop($sformatf("case %s is incomplete or missing", directory));
    $readmemh({directory, "/meta.hex"}, meta_mem);
    case_fills = meta_mem[0];
    case_words = meta_mem[1];
    case_results = meta_mem[2];
    case_shift = int'(meta_mem[3]);
    case_pairs = meta_mem[4];
    case_errors = meta_mem[5][2:0];
    case_slots = meta_mem[6];
    case_cells = meta_mem[7];
    if (case_fills > FILL_DEPTH || case_words > LIST_DEPTH || case_results > EXPECT_DEPTH || case_shift > 31)
      stop($sformatf("case %s exceeds the bench's sizes", directory));
    if (case_fills > 0)
      $readmemh({directory, "/fill.hex"}, fill_mem);
    if (case_words > 0)
      $readmemh({directory, "/list.hex"}, list_mem);
    if (case_results > 0)
      $readmemh({directory, "/expect.hex"}, expect_mem);
    case_has_cycles = file_exists({directory, "/cycles.hex"});
    if (case_has_cycles) begin
      $readmemh({directory, "/cycles.hex"}, cycles_mem);
      if (case_results == 0 || cycles_mem[case_results - 1] === '1 ||
          (case_results < EXPECT_DEPTH && cycles_mem[case_results] !== '1))
        fail($sformatf("%s: cycles.hex does not hold one line per result", directory));
    end

    // Cross-check the case against the bench model
    check = new(lanes);
    for (int i = 0; i < case_fills; i++) begin
      if (fill_mem[i][143:139] != 0)
        fail($sformatf("%s fill beat %0d names bank %0d", directory, i, fill_mem[i][143:136]));
      check.fill(fill_mem[i][138:136], fill_mem[i][135:128], fill_mem[i][127:0]);
    end
    for (int i = 0; i < case_words; i++)
      check.word(list_mem[i], 0);
    if (check.closed.size() != case_results)
      fail($sformatf("%s: model gives %0d results, expect.hex has %0d", directory, check.closed.size(), case_results));
    for (int i = 0; i < case_results && check.closed.size() > 0; i++) begin
      result_t result;
      result = check.closed.pop_front();
      want = expected_data(result, case_shift);
      if (expect_mem[i] !== {result.cell_index, 6'b0, result.group, 8'b0, want})
        fail($sformatf("%s result %0d: expect.hex %h, model %h", directory, i, expect_mem[i],
                       {result.cell_index, 6'b0, result.group, 8'b0, want}));
    end
    if (check.pairs != case_pairs)
      fail($sformatf("%s: model counts %0d pairs, meta.hex %0d", directory, check.pairs, case_pairs));
    if (check.errors != case_errors)
      fail($sformatf("%s: model sets STATUS %b, meta.hex %b", directory, check.errors, case_errors));
    if (check.headers != case_cells)
      fail($sformatf("%s: model counts %0d headers, meta.hex %0d", directory, check.headers, case_cells));
    if (lanes == 4 && case_errors == 0 && check.slots != case_slots)
      fail($sformatf("%s: model bound %0d issue slots, meta.hex %0d", directory, check.slots, case_slots));
    own_slots = check.slots;
    note($sformatf("case %s: %0d fill beats, %0d words, %0d results, SHIFT %0d, %0d pairs, %0d issue slots at %0d lanes",
                   directory, case_fills, case_words, case_results, case_shift, case_pairs, own_slots, lanes));
  endtask

  // Traffic helpers
  task automatic wait_until_fill_done(int unsigned limit = 20000);
    int unsigned start = cycle;
    tick();
    while (fill_queue.size() > 0 || fill_valid) begin
      tick();
      if (cycle - start > limit)
        stop("fill did not finish");
    end
  endtask

  task automatic send_fill(int unsigned gap_percent = 0);
    fill_gap_percent = gap_percent;
    for (int i = 0; i < case_fills; i++)
      fill_queue.push_back(fill_mem[i]);
    wait_until_fill_done();
  endtask

  task automatic queue_list(int unsigned first, int unsigned count);
    for (int unsigned i = first; i < first + count; i++)
      list_queue.push_back(list_mem[i]);
  endtask

  task automatic wait_drained(int unsigned limit = 40000);
    int unsigned start = cycle;
    tick();
    while ((list_enable && list_queue.size() > 0) || list_valid || fill_queue.size() > 0 || fill_valid ||
           model.closed.size() > 0) begin
      tick();
      if (cycle - start > limit)
        stop($sformatf("traffic did not drain: %0d words queued, %0d results outstanding",
                       list_queue.size(), model.closed.size()));
    end
  endtask

  // Reset both domains and read the ID
  task automatic start_block();
    logic [31:0] id;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tick(16);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tick(8);
    axi_read(ADDR_ID, id);
    lanes = int'(id[11:8]);
    if (id[31:12] !== 20'h42560 || id[7:0] !== 8'h01 || lanes < 2 || lanes > 4)
      stop($sformatf("ID read %h", id));
    model = new(lanes);
    block_id = id;
    result_mode = 0;
    note($sformatf("block out of reset, ID %h, %0d lanes", id, lanes));
  endtask

  task automatic check_count(string what, longint unsigned seen, longint unsigned want);
    if (seen != want)
      fail($sformatf("%s: %0d, expected %0d", what, seen, want));
  endtask

  function automatic real rate(longint unsigned pairs, longint unsigned cycles);
    return real'(pairs) / (real'(lanes) * real'(cycles));
  endfunction

  // Fill, program SHIFT, stream the list and check every result
  task automatic run_case(string directory, string figure, int unsigned list_gap = 0, int unsigned fill_gap = 0,
                          real least_rate = 0.0, real least_share = 0.0);
    int unsigned results_before;
    int unsigned cycles;
    real measured;
    real bound;
    load_case(directory);
    note($sformatf("filling %s", directory));
    send_fill(fill_gap);
    write_shift(case_shift);
    results_before = results_seen;
    first_list_cycle = 0;
    latency_cycles = -1;
    list_gap_percent = list_gap;
    note($sformatf("streaming %0d list words", case_words));
    queue_list(0, case_words);
    wait_drained();
    check_count({directory, " results"}, results_seen - results_before, case_results);
    if (figure != "" && case_results > 0) begin
      cycles = last_result_cycle - first_list_cycle + 1;
      measured = rate(case_pairs, cycles);
      bound = rate(case_pairs, own_slots);
      $display("FIGURE %s %0.3f", figure, measured);
      if (figure == "pairs_per_lane")
        $display("FIGURE latency_cycles %0d", latency_cycles);
      note($sformatf("%0d pairs in %0d cycles at %0d lanes: %0.3f pairs per lane per cycle, %0.3f of the bound %0.3f",
                     case_pairs, cycles, lanes, measured, measured / bound, bound));
      if (measured > bound)
        fail($sformatf("rate %0.3f above the bound %0.3f", measured, bound));
      if (measured < least_rate)
        fail($sformatf("rate %0.3f below the target %0.3f", measured, least_rate));
      if (measured < least_share * bound)
        fail($sformatf("rate %0.3f below %0.2f of the bound %0.3f", measured, least_share, bound));
    end
  endtask

  // Build cells of random pairs from a few pixels and bins, so that slots meet in
  // banks and share pixels. Reserved words are mixed into open cells.
  function automatic int make_cells(ref logic [63:0] words [$], input int cells, input int most_words,
                                    input bit one_bank);
    logic [63:0] word;
    int          count;
    int          base_pixel;
    int          base_bin;
    int          pixel;
    int          bin;
    for (int c = 0; c < cells; c++) begin
      count = one_bank ? most_words : random_below(most_words + 1);
      base_pixel = random_below(256);
      base_bin = random_below(64);
      words.push_back({2'b01, 29'h0, 15'(count), 2'(random32()), 16'(random32())});
      for (int w = 0; w < count; w++) begin
        word = {2'b10, 62'h0};
        for (int k = 0; k < 4; k++) begin
          pixel = one_bank ? (base_pixel + 4 * (4 * w + k)) % 256 : (base_pixel + 4 * random_below(3) + random_below(2)) % 256;
          bin = one_bank ? base_bin : (base_bin + 4 * random_below(3) + random_below(2)) % 64;
          word[15*k +: 15] = {1'b1, 8'(pixel), 6'(bin)};
          if (!one_bank && chance(20))
            word[15*k + 14] = 1'b0;
        end
        words.push_back(word);
        if (!one_bank && chance(4))
          words.push_back({chance(50) ? 2'b11 : 2'b00, 62'(random32())});
      end
    end
    return cells;
  endfunction

  // Build cells of word pairs in which one slot of the second word meets slot 0 of the
  // first in a feature bank, a depth bank or both, at another address. The first word
  // holds fewer pairs than there are lanes, so slot 0 is issued in the cycle that also
  // draws on the second word. Slots ahead of the aimed slot are empty or clash as well,
  // and the aimed slot avoids the banks of the other head pairs, so that nothing but
  // slot 0 can hold it back.
  function automatic int make_clash_cells(ref logic [63:0] words [$], input int cells, input int word_pairs);
    logic [63:0] head;
    logic [63:0] next;
    logic [63:0] slow;
    logic [63:0] cell_words [$];
    int          slow_words;
    bit [3:0]    head_feature;
    bit [3:0]    head_depth;
    int          head_pairs;
    int          aim;
    int          pixel0;
    int          bin0;
    int          pixel;
    int          bin;
    int          clash;
    int          spare;
    for (int c = 0; c < cells; c++) begin
      cell_words.delete();
      for (int w = 0; w < word_pairs; w++) begin

        head = {2'b10, 2'b00, 60'(random32()) << 30 | 60'(random32())};
        next = head;
        for (int k = 0; k < 4; k++) begin
          head[15*k + 14] = 1'b0;
          next[15*k + 14] = 1'b0;
        end

        // Fill slot 0 and up to lanes - 2 more slots of the head word in distinct banks
        pixel0 = random_below(256);
        bin0 = random_below(64);
        head[14:0] = {1'b1, 8'(pixel0), 6'(bin0)};
        head_feature = 4'b1 << (pixel0 % 4);
        head_depth = 4'b1 << (bin0 % 4);

        // Lead with a word of four other pixels in slot 0's depth bank. It takes four issue
        // cycles, so the list backs up, and its last pair keeps slot 0 of the head word from
        // going early, so the head word meets the next word with slot 0 still pending.
        slow = {2'b10, 62'h0};
        for (int k = 0; k < 4; k++)
          slow[15*k +: 15] = {1'b1, 8'((pixel0 + 1 + 61 * k) % 256), 6'((bin0 + 4 * (k + 1)) % 64)};
        slow_words = 1 + random_below(3);
        head_pairs = random_below(lanes - 1);
        for (int k = 1; k < 4 && head_pairs > 0; k++) begin
          if (chance(30) && 4 - k > head_pairs)
            continue;
          pixel = 4 * random_below(64) + (pixel0 + k) % 4;
          bin = 4 * random_below(16) + (bin0 + k) % 4;
          head[15*k +: 15] = {1'b1, 8'(pixel), 6'(bin)};
          head_feature[pixel % 4] = 1'b1;
          head_depth[bin % 4] = 1'b1;
          head_pairs--;
        end

        // Aim one slot of the next word at slot 0: 1 feature bank, 2 depth bank, 3 both
        aim = random_below(4);
        for (int k = 0; k < 4; k++) begin
          if (k < aim && chance(50))
            continue;
          clash = k <= aim ? 1 + random_below(3) : random_below(4);
          if (k > aim && chance(30))
            continue;
          spare = random_below(4);
          while (clash == 1 && head_depth[spare] || clash == 2 && head_feature[spare])
            spare = (spare + 1) % 4;
          if (clash == 1 || clash == 3)
            pixel = (pixel0 + 4 * (1 + random_below(63))) % 256;
          else if (clash == 2)
            pixel = 4 * random_below(64) + spare;
          else
            pixel = 4 * random_below(64) + (pixel0 + 1 + random_below(3)) % 4;
          if (clash == 2 || clash == 3)
            bin = 4 * random_below(16) + bin0 % 4;
          else if (clash == 1)
            bin = 4 * random_below(16) + spare;
          else
            bin = 4 * random_below(16) + (bin0 + 1 + random_below(3)) % 4;
          next[15*k +: 15] = {1'b1, 8'(pixel), 6'(bin)};
        end
        for (int i = 0; i < slow_words; i++)
          cell_words.push_back(slow);
        cell_words.push_back(head);
        cell_words.push_back(next);
      end
      words.push_back({2'b01, 29'h0, 15'(cell_words.size()), 2'(random32()), 16'(random32())});
      foreach (cell_words[i])
        words.push_back(cell_words[i]);
    end
    return cells;
  endfunction

  // Tests
  task automatic test_throughput(string name, string figure, real least_rate, real least_share);
    start_block();
    run_case({case_root, "/", name}, figure, 0, 0, least_rate, least_share);
    expect_idle_registers();
  endtask

  task automatic test_random();
    int unsigned own_results;
    int unsigned results_before;
    start_block();
    run_case({case_root, "/random"}, "random_pairs_per_lane", 0, 0, 0.0, 0.75);
    expect_idle_registers();

    // Stream cells whose word pairs meet in a bank across the head and the next word
    results_before = results_seen;
    own_results = make_clash_cells(list_queue, 32, 8);
    note($sformatf("streaming %0d cells of word pairs that clash with slot 0", own_results));
    wait_drained();
    check_count("clash cell results", results_seen - results_before, own_results);
    expect_idle_registers();

    // Repeat them in short cells with result_ready in bursts. Only a stall can hold a head
    // word's slot 0 until the next word has arrived, and short cells make stalls frequent.
    results_before = results_seen;
    result_mode = 2;
    own_results = make_clash_cells(list_queue, 300, 1);
    note($sformatf("streaming %0d clash cells with result_ready in bursts", own_results));
    wait_drained();
    result_mode = 0;
    check_count("clash cell results under stalls", results_seen - results_before, own_results);
    expect_idle_registers();
  endtask

  task automatic test_backpressure();
    int unsigned own_results;
    bit          reading = 1;
    start_block();
    load_case({case_root, "/random"});
    axi_ready_delay = 2;
    send_fill(25);
    write_shift(case_shift);
    result_mode = 2;
    list_gap_percent = 10 + random_below(30);
    note($sformatf("streaming %0d words, %0d%% gaps, result_ready in bursts", case_words, list_gap_percent));
    queue_list(0, case_words);

    // Add short cells that close almost every cycle and cells full of conflicts
    own_results = make_cells(list_queue, 120, 1, 0);
    own_results += make_cells(list_queue, 30, 12, 0);
    note($sformatf("then %0d own cells, short ones first", own_results));
    fork
      wait_drained(80000);
      while (reading) begin
        expect_register(ADDR_ID, {16'h4256, 4'h0, 4'(lanes), 8'h01}, "ID");
        expect_register(ADDR_SHIFT, 32'(case_shift), "SHIFT");
        if (list_queue.size() == 0)
          reading = 0;
      end
    join
    result_mode = 0;
    check_count("results", results_seen, case_results + own_results);
    note($sformatf("most list words taken in one result_ready pause: %0d", ready_low_words_most));
    expect_idle_registers();

    fill_list_path();
  endtask

  // Hold result_ready low and offer a long list. Once the result buffer is full the
  // pipeline stops, and the words taken after that wait in the list path, whose list
  // FIFO alone holds LIST_FIFO_WORDS.
  task automatic fill_list_path();
    int unsigned own_results;
    int unsigned results_before;
    longint unsigned words_before;
    int unsigned quiet;
    results_before = results_seen;
    words_before = exp_words;
    result_mode = 3;
    list_gap_percent = 0;
    own_results = make_cells(list_queue, 2 * LIST_FIFO_WORDS, 2, 0);
    note($sformatf("offering %0d words with result_ready low", list_queue.size()));

    // Wait until no word has been taken for 64 cycles
    quiet = 0;
    while (quiet < 64) begin
      tick();
      quiet = list_fire ? 0 : quiet + 1;
    end
    note($sformatf("%0d list words taken with result_ready low, %0d results waiting",
                   exp_words - words_before, model.closed.size()));
    if (exp_words - words_before < LIST_FIFO_WORDS)
      fail($sformatf("only %0d list words taken with the pipeline stalled, the list FIFO holds %0d",
                     exp_words - words_before, LIST_FIFO_WORDS));

    result_mode = 0;
    wait_drained();
    check_count("results after the list path filled", results_seen - results_before, own_results);
    expect_idle_registers();
  endtask

  task automatic test_fill();
    logic [63:0]  tile0_words [$];
    logic [255:0] last_feature [4];
    logic [255:0] last_depth [4];
    int unsigned  last_header = 0;
    int unsigned  tile0_results;
    int           tile0_shift;
    logic [143:0] beats [$];
    logic [143:0] early [$];
    logic [143:0] later [$];
    logic [63:0]  word;
    int unsigned  pauses [4] = '{2, 4, 6, 9};
    int unsigned  late;

    start_block();
    load_case({case_root, "/twotile/tile0"});
    tile0_results = case_results;
    tile0_shift = case_shift;
    send_fill(10);
    write_shift(case_shift);

    // End tile 0 with a cell whose words each need four issue cycles
    for (int i = 0; i < case_words; i++)
      tile0_words.push_back(list_mem[i]);
    tile0_results += make_cells(tile0_words, 1, 12, 1);

    // Find the banks that the last cell of tile 0 reads
    for (int i = 0; i < tile0_words.size(); i++)
      if (tile0_words[i][63:62] == 2'b01)
        last_header = i;
    for (int b = 0; b < 4; b++) begin
      last_feature[b] = '0;
      last_depth[b] = '0;
    end
    for (int i = last_header + 1; i < tile0_words.size(); i++) begin
      word = tile0_words[i];
      for (int k = 0; k < 4; k++)
        if (word[63:62] == 2'b10 && word[15*k + 14]) begin
          last_feature[word[15*k + 6 +: 2]][{tile0_words[last_header][17:16], word[15*k + 8 +: 6]}] = 1'b1;
          last_depth[word[15*k +: 2]][word[15*k + 6 +: 8]] = 1'b1;
        end
    end
    note($sformatf("streaming tile 0 with an own last cell of %0d words, tile 1 fill starts with its last word",
                   tile0_words.size() - 1 - last_header));
    list_gap_percent = 0;
    for (int i = 0; i < tile0_words.size() - 1; i++)
      list_queue.push_back(tile0_words[i]);

    // Send first the tile 1 beats that overwrite what the last cell reads
    load_case({case_root, "/twotile/tile1"});
    for (int i = 0; i < case_fills; i++) begin
      logic [2:0] bank_index;
      logic [7:0] address;
      bank_index = fill_mem[i][138:136];
      address = fill_mem[i][135:128];
      if ((bank_index < 4 && last_feature[bank_index][address]) || (bank_index >= 4 && last_depth[bank_index - 4][address]))
        early.push_back(fill_mem[i]);
      else
        later.push_back(fill_mem[i]);
    end
    beats = {early, later};
    note($sformatf("%0d tile 1 beats overwrite words that the last cell of tile 0 reads", early.size()));

    // Send the last word alone after a pause, so that it meets an empty pipeline
    while (list_queue.size() > 0 || list_valid)
      tick();
    tick(30);
    list_queue.push_back(tile0_words[tile0_words.size() - 1]);
    fill_gap_percent = 30;
    fill_after_list = 1;
    for (int i = 0; i < beats.size() / 2; i++)
      fill_queue.push_back(beats[i]);
    wait_until_fill_done();
    if (!fill_rose_on_last_word)
      fail("fill_valid did not rise in the cycle of the last list word");

    // Read FILL_OWNED and BUSY in a long gap of the fill
    tick(40);
    if (!s_fill_ready)
      fail("fill_ready fell in a gap of the fill");
    note($sformatf("%0d tile 0 results still held in the fill gap", model.closed.size()));
    expect_register(ADDR_STATUS, status_word(model.closed.size() > 0), "STATUS in a fill gap");
    for (int i = beats.size() / 2; i < beats.size(); i++)
      fill_queue.push_back(beats[i]);
    wait_until_fill_done();
    if (case_shift != tile0_shift)
      write_shift(case_shift);
    note("streaming tile 1");
    queue_list(0, case_words);
    wait_drained();
    check_count("tile 1 results", results_seen, tile0_results + case_results);
    expect_idle_registers();

    // Sweep the result_ready pause across many tile boundaries. The stall has to catch the
    // last word between its issue and its bank read, which the ports do not show, so the
    // fall is moved one cycle at a time from 14 cycles before that word to 8 after it.
    write_shift(8);
    foreach (pauses[p]) begin
      late = 0;
      for (int offset = -14; offset <= 8; offset++)
        cross_boundary(pauses[p], offset, 1 + (offset + 14) % 3, late);
      note($sformatf("23 tile boundaries with a pause of %0d cycles before the last word, %0d taken late",
                     pauses[p], late));
    end
    result_mode = 0;
    expect_idle_registers();
  endtask

  // End a tile with result_ready low around its last list word, while the first beats
  // of the next tile overwrite the words that this word reads. Twelve empty cells come
  // first so that results are arriving when the buffer fills and the pipeline stalls.
  task automatic cross_boundary(int unsigned pause, int offset, int unsigned cell_words, inout int unsigned late);
    logic [63:0]  words [$];
    logic [63:0]  word;
    logic [1:0]   group;
    logic [143:0] beats [$];
    logic [127:0] data;
    int unsigned  pair_pixels [$];
    int unsigned  pair_bins [$];
    int unsigned  results_before;
    int unsigned  start;

    // Build the empty cells and the last cell of one-pair words
    results_before = results_seen;
    for (int i = 0; i < 12; i++)
      words.push_back({2'b01, 29'h0, 15'd0, 2'(random32()), 16'(random32())});
    group = 2'(random32());
    words.push_back({2'b01, 29'h0, 15'(cell_words), group, 16'(random32())});
    for (int i = 0; i < cell_words; i++) begin
      pair_pixels.push_front(random_below(256));
      pair_bins.push_front(random_below(64));
      word = {2'b10, 2'b00, 60'(random32()) << 30 | 60'(random32())};
      for (int k = 0; k < 4; k++)
        word[15*k + 14] = 1'b0;
      word[15*random_below(4) +: 15] = {1'b1, 8'(pair_pixels[0]), 6'(pair_bins[0])};
      words.push_back(word);
    end

    // Overwrite the words of the last pair first. Flip the top bit of its weight so that
    // a read of the new words gives another product.
    foreach (pair_pixels[i]) begin
      data = {random32(), random32(), random32(), random32()};
      beats.push_back({5'b0, 3'(pair_pixels[i] % 4), group, 6'(pair_pixels[i] / 4), data});
      data = {random32(), random32(), random32(), random32()};
      data[8 * (pair_bins[i] / 4) +: 8] = model.bank[4 + pair_bins[i] % 4][pair_pixels[i]][8 * (pair_bins[i] / 4) +: 8] ^ 8'h80;
      beats.push_back({5'b0, 3'(4 + pair_bins[i] % 4), 8'(pair_pixels[i]), data});
    end
    fill_gap_percent = 0;
    fill_after_list = 1;
    fill_rose_on_last_word = 0;
    foreach (beats[i])
      fill_queue.push_back(beats[i]);

    // Arm the timing and stream all but the last word
    result_low_from = '1;
    result_low_until = '1;
    result_mode = 4;
    boundary_word = words[words.size() - 1];
    boundary_words = words.size() - 1;
    boundary_pause = pause;
    boundary_offset = offset;
    boundary_hold = 40;
    boundary_armed = 1;
    for (int i = 0; i < words.size() - 1; i++)
      list_queue.push_back(words[i]);
    start = cycle;
    while (boundary_armed || inject_pending) begin
      tick();
      if (cycle - start > 2000)
        stop("last word of the boundary not taken");
    end
    if (inject_fire_cycle != inject_cycle)
      late++;

    // Finish the fill and hand the banks back with an empty cell of the next tile
    wait_until_fill_done();
    if (!fill_rose_on_last_word)
      fail($sformatf("fill_valid did not rise with the last list word (pause %0d, offset %0d)", pause, offset));
    list_queue.push_back({2'b01, 29'h0, 15'd0, 2'(random32()), 16'(random32())});
    wait_drained();
    check_count($sformatf("boundary results (pause %0d, offset %0d)", pause, offset),
                results_seen - results_before, words.size() - cell_words + 1);
  endtask

  // Place a compute-domain reset in mid-traffic and restart from the first undelivered cell
  task automatic compute_reset_in_traffic(bit fill_first);
    int unsigned  headers [$];
    int unsigned  restart;
    int unsigned  low_cycles;
    int unsigned  fall_cycle;
    int unsigned  pairs_lower;
    int unsigned  pairs_upper;
    int unsigned  delivered_before;
    int unsigned  open_wait;
    logic [31:0]  value;

    for (int i = 0; i < case_words; i++)
      if (list_mem[i][63:62] == 2'b01)
        headers.push_back(i);
    delivered_before = results_seen;
    pairs_delivered = 0;
    pairs_base += model.pairs;
    model.pairs = 0;
    compute_reset_count++;
    result_mode = 1;
    list_gap_percent = 5;
    queue_list(0, case_words);
    tick(200 + random_below(case_words > 600 ? case_words - 400 : 200));

    // Hold results back first when the list restarts, so the reset meets a waiting result
    if (!fill_first) begin
      result_mode = 3;
      tick(30);
    end

    // Drop rst_n at a random phase
    #(period_ns * (0.05 + 0.1 * random_below(8)));
    rst_n = 1'b0;
    fall_cycle = cycle;
    pairs_upper = model.pairs;
    note($sformatf("rst_n low, %0d results delivered", results_seen - delivered_before));
    tick(COMPUTE_CLOSE_EDGES + 1);
    result_mode = 0;
    pairs_lower = pairs_delivered;
    pairs_upper = model.pairs;

    // Check registers and counters kept
    expect_register(ADDR_SHIFT, 32'(expect_shift), "SHIFT in compute reset");
    axi_read(ADDR_STATUS, value);
    if (value[2:0] !== model.errors)
      fail($sformatf("STATUS errors %b in compute reset, expected %b", value[2:0], model.errors));
    expect_register(ADDR_WORDS, 32'(exp_words), "WORDS in compute reset");
    expect_register(ADDR_CELLS, 32'(exp_cells), "CELLS in compute reset");
    axi_read(ADDR_PAIRS, value);
    if (value < pairs_base + pairs_lower || value > pairs_base + pairs_upper)
      fail($sformatf("PAIRS %0d in compute reset, expected %0d to %0d", value, pairs_base + pairs_lower,
                     pairs_base + pairs_upper));
    pairs_base = value;
    model.pairs = 0;

    // Present the first access before release
    restart = results_seen - delivered_before < headers.size() ? headers[results_seen - delivered_before] : case_words;
    list_queue.delete();
    list_valid = 1'b0;
    if (fill_first) begin
      list_enable = 0;
      fill_gap_percent = 0;
      for (int i = 0; i < case_fills; i += 7) begin
        logic [143:0] beat;
        beat = fill_mem[i];
        beat[127:0] = {random32(), random32(), random32(), random32()};
        fill_queue.push_back(beat);
      end
    end
    queue_list(restart, case_words - restart);
    low_cycles = COMPUTE_CLOSE_EDGES + random_below(40);
    tick(low_cycles);
    #(period_ns * (0.05 + 0.1 * random_below(8)));
    rst_n = 1'b1;
    note($sformatf("rst_n high after %0d cycles, %s first, list restarts at word %0d", cycle - fall_cycle,
                   fill_first ? "fill beat" : "list word", restart));

    // Check the port opens within a few cycles
    open_wait = 0;
    tick();
    while (!(fill_first ? s_fill_ready : s_list_ready)) begin
      tick();
      if (++open_wait > 16)
        stop($sformatf("%s not ready 16 cycles after rst_n release", fill_first ? "fill" : "list"));
    end
    if (fill_first) begin
      wait_until_fill_done();
      list_enable = 1;
    end
  endtask

  task automatic test_reset_compute();
    logic [63:0] bad_word;
    start_block();
    load_case({case_root, "/random"});
    send_fill(0);
    write_shift(case_shift == 0 ? 6 : case_shift);

    // Set KIND_ERROR so that a kept STATUS shows
    bad_word = 64'hc000_0000_0000_0000 | 64'(random32());
    list_queue.push_back(bad_word);
    wait_drained();

    compute_reset_in_traffic(0);
    wait_drained();
    compute_reset_in_traffic(1);
    wait_drained();
    expect_idle_registers();
  endtask

  task automatic test_reset_register();
    int unsigned fall_cycle;
    int unsigned waited;
    int          new_shift;
    logic [31:0] value;

    start_block();
    load_case({case_root, "/workload"});
    send_fill(0);
    shift_before = case_shift == 0 ? 9 : case_shift;
    shift_after = 0;
    new_shift = shift_before == 17 ? 21 : 17;
    write_shift(shift_before);
    list_queue.push_back(64'h0000_0000_0000_0001);
    wait_drained();
    expect_register(ADDR_STATUS, 32'h1, "STATUS after a reserved word");

    // Leave a write response and read data waiting when the reset falls
    result_mode = 1;
    list_gap_percent = 3;
    queue_list(0, case_words);
    tick(150 + random_below(case_words > 800 ? 600 : 150));
    aclk_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_SHIFT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'(shift_before);
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_SHIFT;
    s_axi_rready = 1'b0;
    waited = 0;
    do begin
      aclk_step();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (ar_fire)
        s_axi_arvalid = 1'b0;
      if (++waited > 32)
        stop("write or read before register-domain reset not answered");
    end while (!(s_bvalid && s_rvalid));
    tick(random_below(4));

    // Drop s_axi_aresetn at a random phase
    #(period_ns * (0.05 + 0.1 * random_below(8)));
    s_axi_aresetn = 1'b0;
    register_reset_count++;
    fall_cycle = cycle;
    shift_fall_cycle = cycle + 1;
    shift_switched = 0;
    shift_switching = 1;
    note($sformatf("s_axi_aresetn low with traffic running, SHIFT %0d", shift_before));
    tick(60 + random_below(60));
    list_enable = 0;
    wait_drained();
    tick(30);

    // Release with a write already waiting
    #(period_ns * (0.05 + 0.1 * random_below(8)));
    s_axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_SHIFT;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'(new_shift);
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b1;
    note($sformatf("s_axi_aresetn high after %0d cycles, SHIFT %0d written at once; results switched to SHIFT 0: %s",
                   cycle - fall_cycle, new_shift, shift_switched ? "yes" : "no"));
    exp_words = 0;
    exp_cells = 0;
    pairs_base = 0;
    model.pairs = 0;
    waited = 0;
    do begin
      aclk_step();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        note($sformatf("first write taken %0d cycles after release", aw_fire_cycle - areset_release_cycle));
      end
      if (++waited > 32)
        stop("write after register-domain reset not answered");
    end while (!b_fire);
    s_axi_bready = 1'b0;
    shift_switching = 0;
    expect_shift = new_shift;

    // Check reset values and the written SHIFT
    expect_register(ADDR_SHIFT, 32'(new_shift), "SHIFT after register reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after register reset");
    expect_register(ADDR_WORDS, 32'h0, "WORDS after register reset");
    expect_register(ADDR_PAIRS, 32'h0, "PAIRS after register reset");
    expect_register(ADDR_CELLS, 32'h0, "CELLS after register reset");
    list_enable = 1;
    wait_drained();
    expect_idle_registers();

    // Stream headers across a second release to find where counting restarts
    note("second register-domain reset with a header offered in every cycle");
    record_fires = 1;
    for (int i = 0; i < 80; i++)
      list_queue.push_back({2'b01, 29'h0, 15'd0, 2'(random32()), 16'(i)});
    tick(10);
    #(period_ns * (0.05 + 0.1 * random_below(8)));
    s_axi_aresetn = 1'b0;
    register_reset_count++;
    tick(REGISTER_CLOSE_EDGES + 10 + random_below(10));
    #(period_ns * (0.05 + 0.1 * random_below(8)));
    s_axi_aresetn = 1'b1;
    wait_drained();
    record_fires = 0;
    expect_shift = 0;

    // Count from the cycle before the first aclk edge, two cycles after the last reset edge
    exp_words = 0;
    exp_cells = 0;
    foreach (list_fire_cycles[i])
      if (list_fire_cycles[i] + 1 >= phase_start_cycle)
        exp_words++;
    foreach (result_fire_cycles[i])
      if (result_fire_cycles[i] + 1 >= phase_start_cycle)
        exp_cells++;
    note($sformatf("first aclk edge %0d cycles after release, %0d of %0d words and %0d results after it",
                   phase_start_cycle - areset_release_cycle, exp_words, list_fire_cycles.size(), exp_cells));
    pairs_base = 0;
    model.pairs = 0;
    expect_idle_registers();

    register_reset_in_scan_mode();
  endtask

  // Send one cell of a few pairs and wait for its result
  task automatic send_short_cell(logic [15:0] cell_index);
    inject({2'b01, 29'h0, 15'd2, 2'(random32()), cell_index}, -1);
    inject({2'b10, 2'b00, 1'b0, 14'h0, 1'b1, 8'(random32()), 6'(random32()),
            1'b1, 8'(random32()), 6'(random32()), 1'b1, 8'(random32()), 6'(random32())}, -1);
    inject({2'b10, 2'b00, 45'h0, 1'b1, 8'(random32()), 6'(random32())}, -1);
    wait_drained();
  endtask

  // In scan mode the reset pins bypass the synchronizers, and the first aclk edge comes three
  // clk cycles after the last reset edge rather than two, so register reads fall on the other
  // clk parity. Release after an even and an odd number of cycles, then check the registers.
  task automatic register_reset_in_scan_mode();
    int unsigned low_cycles [2] = '{8, 11};
    note("register-domain resets in scan mode");
    scan_mode = 1'b1;
    scan_en = 1'b0;
    tick(4);
    foreach (low_cycles[i]) begin
      write_shift(13 + i);
      send_short_cell(16'h5c00 + 16'(i));
      inject({2'b11, 62'(random32())}, -1);
      expect_idle_registers();

      #(period_ns * (0.05 + 0.1 * random_below(8)));
      s_axi_aresetn = 1'b0;
      register_reset_count++;
      tick(low_cycles[i]);
      #(period_ns * (0.05 + 0.1 * random_below(8)));
      s_axi_aresetn = 1'b1;
      note($sformatf("s_axi_aresetn high after %0d cycles in scan mode", low_cycles[i]));
      expect_shift = 0;
      exp_words = 0;
      exp_cells = 0;
      pairs_base = 0;
      model.pairs = 0;
      model.errors = '0;
      tick(12);
      if (!phase_running)
        fail("aclk_phase not running after a register-domain reset in scan mode");

      // Check the reset values, then count again from zero
      expect_register(ADDR_ID, block_id, "ID after reset in scan mode");
      expect_register(ADDR_SHIFT, 32'h0, "SHIFT after reset in scan mode");
      expect_idle_registers();
      write_shift(9);
      send_short_cell(16'h5c10 + 16'(i));
      expect_idle_registers();
    end
    scan_mode = 1'b0;
  endtask

  task automatic inject(logic [63:0] word, int phase);
    int unsigned start = cycle;
    inject_word = word;
    inject_phase = phase;
    inject_cycle = 0;
    inject_pending = 1;
    while (inject_pending) begin
      tick();
      if (cycle - start > 200)
        stop("injected list word not taken");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] id;
    int          deltas [$];
    int          bits [$];
    int          highest_clear;
    int          lowest_set;
    int unsigned base;

    start_block();
    id = {16'h4256, 4'h0, 4'(lanes), 8'h01};
    axi_ready_delay = 1;

    // Check ID and address bits [1:0]
    expect_register(ADDR_ID, id, "ID");
    expect_register(12'h003, id, "ID at 0x003");

    // Check SHIFT, byte strobes and write order
    note("SHIFT and byte strobes");
    expect_register(ADDR_SHIFT, 32'h0, "SHIFT after reset");
    axi_write(ADDR_SHIFT, 32'h15, 4'hf, 1);
    expect_register(ADDR_SHIFT, 32'h15, "SHIFT, address first");
    axi_write(ADDR_SHIFT, 32'hffff_ffff, 4'hf, 2);
    expect_register(ADDR_SHIFT, 32'h1f, "SHIFT, data first");
    axi_write(ADDR_SHIFT, 32'h0, 4'h0);
    expect_register(ADDR_SHIFT, 32'h1f, "SHIFT after a write with no strobe");
    axi_write(ADDR_SHIFT, 32'h0, 4'he);
    expect_register(ADDR_SHIFT, 32'h1f, "SHIFT after a write to bytes 1 to 3");
    axi_write(ADDR_SHIFT, 32'h0a, 4'h1);
    expect_register(ADDR_SHIFT, 32'h0a, "SHIFT after a write to byte 0");
    axi_write(12'h006, 32'h03);
    expect_register(ADDR_SHIFT, 32'h03, "SHIFT written at 0x006");

    // Check unmapped and read-only addresses
    note("unmapped and read-only addresses");
    expect_register(12'h018, 32'h0, "unmapped 0x018");
    expect_register(12'h01c, 32'h0, "unmapped 0x01c");
    expect_register(12'h100, 32'h0, "unmapped 0x100");
    expect_register(12'hffc, 32'h0, "unmapped 0xffc");
    axi_write(12'h018, 32'hffff_ffff);
    axi_write(12'h804, 32'hffff_ffff);
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_WORDS, 32'hffff_ffff);
    axi_write(ADDR_PAIRS, 32'hffff_ffff);
    axi_write(ADDR_CELLS, 32'hffff_ffff);
    axi_write(ADDR_STATUS, 32'hffff_fff8);
    expect_register(12'h018, 32'h0, "unmapped 0x018 after a write");
    expect_register(ADDR_ID, id, "ID after a write");
    expect_register(ADDR_SHIFT, 32'h03, "SHIFT after other writes");
    expect_idle_registers();

    // Check a read and a write of SHIFT started on one aclk edge
    fork
      axi_write(ADDR_SHIFT, 32'h11);
      axi_read(ADDR_SHIFT, value);
    join
    if (ar_fire_cycle <= aw_fire_cycle && value !== 32'h03)
      fail($sformatf("read taken with or before the write returned %h, expected 3", value));
    if (ar_fire_cycle >= aw_fire_cycle + 4 && value !== 32'h11)
      fail($sformatf("read taken after the write returned %h, expected 11", value));
    note($sformatf("read taken %0d cycles after the write", int'(ar_fire_cycle) - int'(aw_fire_cycle)));
    expect_shift = 32'h11;

    // Run the counters case
    run_case({case_root, "/counters"}, "");
    expect_idle_registers();

    // Check errors in odd and even cycles
    note("errors in both phases of aclk");
    for (int phase = 0; phase < 2; phase++) begin
      inject(64'h0000_0000_0000_0000 | 64'(random32()), phase);
      expect_idle_registers();
      axi_write(ADDR_STATUS, 32'h1);
      model.errors[0] = 0;
      expect_idle_registers();
      inject(64'h8000_0000_0000_4000 | 64'(random32() & 32'h3fff), phase);
      expect_idle_registers();
      axi_write(ADDR_STATUS, 32'h2);
      model.errors[1] = 0;
      expect_idle_registers();
    end

    // Close a cell short and clear one bit at a time
    inject({2'b01, 29'h0, 15'd3, 2'd1, 16'h1234}, -1);
    inject({2'b10, 2'b00, 1'b1, 8'd17, 6'd9, 1'b0, 14'h0, 1'b1, 8'd18, 6'd9, 1'b1, 8'd33, 6'd2}, -1);
    inject({2'b01, 29'h0, 15'd0, 2'd2, 16'h4321}, 1);
    inject({2'b11, 62'h1}, 0);
    inject({2'b10, 62'h0}, 0);
    expect_idle_registers();
    axi_write(ADDR_STATUS, 32'h7, 4'h0);
    expect_idle_registers();
    axi_write(ADDR_STATUS, 32'h2);
    model.errors[1] = 0;
    expect_idle_registers();
    axi_write(ADDR_STATUS, 32'h5);
    model.errors = '0;
    expect_idle_registers();

    // Check BUSY while a result waits
    result_mode = 3;
    inject({2'b01, 29'h0, 15'd1, 2'd0, 16'h0042}, -1);
    inject({2'b10, 2'b00, 45'h0, 1'b1, 8'd5, 6'd7}, -1);
    tick(40);
    expect_register(ADDR_STATUS, 32'h100, "STATUS with a result waiting");
    result_mode = 0;
    wait_drained();
    expect_idle_registers();

    // Check FILL_OWNED in a fill that pauses
    for (int i = 0; i < 4; i++)
      fill_queue.push_back({5'b0, 3'(4 + i), 8'(random32()), random32(), random32(), random32(), random32()});
    wait_until_fill_done();
    tick(20);
    expect_register(ADDR_STATUS, 32'h200, "STATUS with the fill owning the banks");
    inject({2'b01, 29'h0, 15'd0, 2'd3, 16'h0077}, -1);
    wait_drained();
    expect_idle_registers();

    // Sweep an error word across a STATUS clear
    note("error word against a STATUS clear");
    for (int offset = 0; offset < 32; offset++) begin
      aclk_step();
      base = cycle;
      inject_word = {2'b11, 62'(random32())};
      inject_phase = -1;
      inject_cycle = base + offset;
      inject_pending = 1;
      tick(15);
      axi_write(ADDR_STATUS, 32'h1);
      while (inject_pending)
        tick();
      tick(12);
      axi_read(ADDR_STATUS, value);
      deltas.push_back(int'(inject_fire_cycle) - int'(aw_fire_cycle));
      bits.push_back(int'(value[0]));
      axi_write(ADDR_STATUS, 32'h1);
    end
    model.errors = '0;
    highest_clear = -1000;
    lowest_set = 1000;
    foreach (deltas[i]) begin
      if (bits[i] == 0 && deltas[i] > highest_clear)
        highest_clear = deltas[i];
      if (bits[i] == 1 && deltas[i] < lowest_set)
        lowest_set = deltas[i];
    end
    if (highest_clear == -1000 || lowest_set == 1000 || highest_clear >= lowest_set)
      fail($sformatf("STATUS clear against errors: last cleared error at %0d, first kept at %0d cycles from the write",
                     highest_clear, lowest_set));
    else
      note($sformatf("errors from %0d cycles after the write survive the clear", lowest_set));
    expect_idle_registers();
  endtask

  task automatic run_requant();
    string directory;
    int    found = 0;
    for (int i = 0; i < 64; i++) begin
      directory = $sformatf("%s/requant/tile%0d", case_root, i);
      if (file_exists({directory, "/meta.hex"})) begin
        run_case(directory, "");
        found++;
      end
    end
    if (found == 0)
      stop("no requant part found");
    note($sformatf("%0d requant parts run", found));
  endtask

  task automatic test_requant();
    start_block();
    run_requant();
    expect_idle_registers();
  endtask

  // Replay the malformed, bigcell and requant cases in turn, without a reset between them
  task automatic test_cases();
    start_block();
    run_case({case_root, "/malformed"}, "");
    expect_idle_registers();
    run_case({case_root, "/bigcell"}, "");
    expect_idle_registers();
    run_requant();
    expect_idle_registers();
  endtask

  // Stream one segment of the loaded list with result_ready low for a few cycles from a
  // fixed offset after its first word, and check every result
  task automatic stall_segment(int unsigned first, int unsigned last, int unsigned offset, int unsigned hold);
    int unsigned results;
    int unsigned results_before;
    results = 0;
    for (int unsigned i = first; i <= last; i++)
      if (list_mem[i][63:62] == 2'b01)
        results++;
    results_before = results_seen;
    result_low_from = '1;
    result_low_until = '1;
    result_mode = 4;
    stall_offset = offset;
    stall_hold = hold;
    stall_armed = 1;
    queue_list(first, last - first + 1);
    wait_drained();
    check_count($sformatf("results of words %0d to %0d with a stall from offset %0d", first, last, offset),
                results_seen - results_before, results);
  endtask

  // Sweep the start of a result stall over every cycle of each clash cell. Head slot 0 meets the
  // next word only when a stall starts in the head word's first cycle, which the ports do not show,
  // so the stall moves one cycle at a time across the empty cells and the clash cell behind them.
  // The empty cells keep results arriving, so the buffer fills as soon as result_ready falls.
  task automatic test_clash();
    int unsigned firsts [$];
    int unsigned lasts [$];
    int unsigned first;
    int unsigned count;
    int unsigned runs;
    start_block();
    run_case({case_root, "/clash"}, "");
    expect_idle_registers();

    // Cut the list after each cell with pairs
    first = 0;
    for (int unsigned i = 0; i < case_words; i++) begin
      if (list_mem[i][63:62] == 2'b01 && list_mem[i][32:18] != 0) begin
        count = list_mem[i][32:18];
        firsts.push_back(first);
        lasts.push_back(i + count);
        i += count;
        first = i + 1;
      end
    end
    if (firsts.size() == 0)
      stop("clash case holds no cell with pairs");

    runs = 0;
    foreach (firsts[segment]) begin
      for (int unsigned offset = 0; offset < lasts[segment] - firsts[segment] + 16; offset++) begin
        stall_segment(firsts[segment], lasts[segment], offset, 1 + offset % 4);
        runs++;
      end
      note($sformatf("clash cell %0d of %0d: stall swept over %0d cycles", segment + 1, firsts.size(),
                     lasts[segment] - firsts[segment] + 16));
    end
    result_mode = 0;
    note($sformatf("%0d stalled passes, every result checked", runs));
    expect_idle_registers();
  endtask

  // Stream the samepixel case with no list gap and result_ready high, so that each result
  // follows the one before it by exactly the issue cycles of its cell
  task automatic test_samepixel();
    int unsigned seen;
    int unsigned want;
    int unsigned total_seen;
    int unsigned total_want;
    int unsigned results_before;
    start_block();
    load_case({case_root, "/samepixel"});
    if (!case_has_cycles)
      stop("samepixel case has no cycles.hex");
    note($sformatf("filling %s/samepixel", case_root));
    send_fill(0);
    write_shift(case_shift);
    result_mode = 0;
    list_gap_percent = 0;
    results_before = results_seen;
    result_fire_cycles.delete();
    record_fires = 1;
    note($sformatf("streaming %0d list words with result_ready high", case_words));
    queue_list(0, case_words);
    wait_drained();
    record_fires = 0;
    check_count("samepixel results", results_seen - results_before, case_results);

    // Compare each gap between results with the model's issue cycles of the later cell
    total_seen = 0;
    total_want = 0;
    for (int i = 1; i < result_fire_cycles.size() && i < case_results; i++) begin
      seen = result_fire_cycles[i] - result_fire_cycles[i - 1];
      want = cycles_mem[i][16 * (lanes - 2) +: 16];
      total_seen += seen;
      total_want += want;
      if (seen != want)
        fail($sformatf("cell %0d (cell index %h) took %0d issue cycles, the model %0d at %0d lanes",
                       i, expect_mem[i][159:144], seen, want, lanes));
    end
    note($sformatf("cells 1 to %0d: %0d issue cycles, the model %0d", case_results - 1, total_seen, total_want));
    expect_idle_registers();
  endtask

  task automatic test_case(string name);
    start_block();
    run_case({case_root, "/", name}, "");
    expect_idle_registers();
  endtask

  // Give every test its own process, which keeps each compiled function small
  bit test_started = 0;
  bit test_finished = 0;

  initial begin wait (test_started); if (test_name == "workload") begin test_throughput("workload", "pairs_per_lane", 0.8, 0.0); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "nearfield") begin test_throughput("nearfield", "nearfield_pairs_per_lane", 0.0, 0.9); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "random") begin test_random(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "backpressure") begin test_backpressure(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "fill") begin test_fill(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reset_compute") begin test_reset_compute(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "reset_register") begin test_reset_register(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "registers") begin test_registers(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "malformed") begin test_case("malformed"); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "requant") begin test_requant(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "bigcell") begin test_case("bigcell"); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "cases") begin test_cases(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "clash") begin test_clash(); test_finished = 1; end end
  initial begin wait (test_started); if (test_name == "samepixel") begin test_samepixel(); test_finished = 1; end end

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    fill_valid = 1'b0;
    fill_bank = '0;
    fill_addr = '0;
    fill_data = '0;
    list_valid = 1'b0;
    list_data = '0;
    result_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    model = new(4);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    if (!(test_name inside {"workload", "nearfield", "random", "backpressure", "fill", "reset_compute",
                            "reset_register", "registers", "malformed", "requant", "bigcell", "cases", "clash",
                            "samepixel"}))
      stop($sformatf("unknown test %s", test_name));
    test_started = 1;
    wait (test_finished);

    // Check nothing is left over
    tick(20);
    if (model.closed.size() != 0)
      fail($sformatf("%0d results never delivered", model.closed.size()));
    if (result_valid)
      fail("result_valid high with no cell closed");
    note($sformatf("%0d results checked, %0d compute and %0d register resets", results_seen,
                   compute_reset_count, register_reset_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
