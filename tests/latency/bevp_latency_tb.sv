// Issue-to-accumulator latency probe

`timescale 1ps/1ps

module bevp_latency_tb #(
  parameter int LANES = 4,
  parameter int CYCLE_LIMIT = 20000
);

  localparam int CELLS = 3;
  localparam int WORDS = 16;
  localparam int PAIRS = CELLS * WORDS * 4;

  // A pair is issued on the clk edge that loads it into the issue register of
  // u_issue (lane_valid_q, counted by PAIRS) and added on the edge that loads
  // its product into closed_sum of u_accumulate. The latency is the number of
  // clk edges between them, which is the edge number of the accumulator row
  // in the pipeline table.

  // Give each pixel a feature of 1 in channel pixel mod 16 only, and each bin
  // a weight of 1 << (bin mod 8). A cell holds one pixel per channel and four
  // consecutive bins per pixel, so a set bit of a channel's addend names one
  // pair in flight.

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic aclk_phase;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [2:0] fill_bank = 3'd0;
  logic [7:0] fill_addr = 8'd0;
  logic [127:0] fill_data = 128'd0;
  logic list_valid = 1'b0;
  logic list_ready;
  logic [63:0] list_data = 64'd0;
  logic result_valid;
  logic [127:0] result_data;
  logic [15:0] result_cell;
  logic [1:0] result_group;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  bevp #(.LANES(LANES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .aclk_phase(aclk_phase),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_bank(fill_bank),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_data(list_data),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_data(result_data),
    .result_cell(result_cell),
    .result_group(result_group),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  always #469 clk = ~clk;

  // Count clk edges and the loading edges of both registers
  int cycle = 0;
  int issue_loads = 0;
  int accumulate_loads = 0;

  always @(posedge clk) cycle = cycle + 1;
  always @(posedge dut.u_issue.gated_clk) issue_loads = issue_loads + 1;
  always @(posedge dut.u_accumulate.gated_clk) accumulate_loads = accumulate_loads + 1;

  // Pairs in flight, oldest first
  int flight_pixel [$];
  int flight_bin [$];
  int flight_edge [$];
  bit measuring = 1'b0;
  int issue_seen = 0;
  int accumulate_seen = 0;
  int issued = 0;
  int added = 0;
  int results = 0;
  int stalled = 0;
  int first_add = -1;
  int last_add = -1;
  int first_load = 0;
  int last_load = 0;
  int errors = 0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int cell_min [CELLS];
  int cell_max [CELLS];
  int cell_pairs [CELLS];
  bit seen_issue [256][64];
  logic [16*18-1:0] sample_sum;
  logic [20:0] sample_token;
  logic [16*32-1:0] sample_closed;

  // Report and count an error
  function automatic void error(input string message);
    errors = errors + 1;
    $display("issue_latency: ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Place the pairs of a cell
  function automatic int pixel_of(input int cell_index, input int word);
    return 16 * cell_index + word;
  endfunction

  function automatic int bin_of(input int cell_index, input int word, input int slot);
    return 4 * ((word + 5 * cell_index) % 16) + slot;
  endfunction

  // Record the pairs loaded into the issue register on the last edge
  function automatic void record_issue();
    int count;
    int lane_depth;
    int lane_feature;
    int pixel;
    int bin;
    int feature_pixel;
    count = 0;
    for (int l = 0; l < LANES; l++) begin
      if (dut.lane_valid[l]) begin
        lane_depth = dut.lane_depth[2*l +: 2];
        lane_feature = dut.lane_feature[2*l +: 2];
        pixel = dut.bank_address[(4 + lane_depth)*8 +: 8];
        bin = {dut.lane_byte[4*l +: 4], 2'(lane_depth)};
        feature_pixel = {dut.bank_address[lane_feature*8 +: 6], 2'(lane_feature)};
        if (feature_pixel != pixel)
          error($sformatf("lane %0d reads feature pixel %0d and depth pixel %0d", l, feature_pixel, pixel));
        if (seen_issue[pixel][bin])
          error($sformatf("pair (%0d, %0d) issued twice", pixel, bin));
        seen_issue[pixel][bin] = 1'b1;
        flight_pixel.push_back(pixel);
        flight_bin.push_back(bin);
        flight_edge.push_back(cycle);
        count = count + 1;
      end
    end
    if (count != int'(dut.pairs_issued))
      error($sformatf("%0d lanes loaded but pairs_issued is %0d", count, dut.pairs_issued));
    issued = issued + count;
  endfunction

  // Match each product in the addend to the oldest pair in flight with its tag
  function automatic void record_add();
    int value;
    int found;
    int latency;
    int cell_index;
    int issue_edge;
    logic [31:0] addend;
    logic [31:0] expected;
    issue_edge = -1;
    if ($isunknown(sample_sum))
      error("addend is unknown");
    for (int c = 0; c < 16; c++) begin
      value = $signed(sample_sum[c*18 +: 18]);
      if (value < 0 || value > 255)
        error($sformatf("channel %0d addend %0d is not a set of tags", c, value));
      for (int b = 0; b < 8; b++) begin
        if (value >= 0 && value[b]) begin
          found = -1;
          for (int i = 0; i < flight_pixel.size() && found < 0; i++)
            if (flight_pixel[i] % 16 == c && flight_bin[i] % 8 == b)
              found = i;
          if (found < 0) begin
            error($sformatf("product of channel %0d bit %0d matches no pair in flight", c, b));
          end else begin
            latency = cycle - flight_edge[found];
            if (issue_edge >= 0 && issue_edge != flight_edge[found])
              error("one addend holds pairs of two issue edges");
            issue_edge = flight_edge[found];
            cell_index = flight_pixel[found] / 16;
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
            cell_min[cell_index] = latency < cell_min[cell_index] ? latency : cell_min[cell_index];
            cell_max[cell_index] = latency > cell_max[cell_index] ? latency : cell_max[cell_index];
            cell_pairs[cell_index] = cell_pairs[cell_index] + 1;
            added = added + 1;
            if (first_add < 0) begin
              first_add = cycle;
              first_load = accumulate_loads;
            end
            last_add = cycle;
            last_load = accumulate_loads;
            flight_pixel.delete(found);
            flight_bin.delete(found);
            flight_edge.delete(found);
          end
        end
      end
    end

    // Check the accumulator took the addend
    for (int c = 0; c < 16; c++) begin
      addend = {{14{sample_sum[c*18+17]}}, sample_sum[c*18 +: 18]};
      expected = (sample_token[20] && sample_token[19]) ? addend : sample_closed[c*32 +: 32] + addend;
      if (dut.u_accumulate.closed_sum[c*32 +: 32] !== expected)
        error($sformatf("channel %0d accumulator %h, expected %h", c, dut.u_accumulate.closed_sum[c*32 +: 32], expected));
    end
  endfunction

  // Watch both registers between edges
  always @(negedge clk) begin
    if (measuring) begin
      if (issue_loads != issue_seen) begin
        issue_seen = issue_loads;
        record_issue();
      end
      if (accumulate_loads != accumulate_seen) begin
        accumulate_seen = accumulate_loads;
        record_add();
      end
      if (dut.hold != 8'd0 && flight_pixel.size() > 0)
        stalled = stalled + 1;
      if (result_valid) begin
        $display("issue_latency: result of cell %h at cycle %0d", result_cell, cycle);
        results = results + 1;
      end
    end
    sample_sum = dut.u_accumulate.in_sum;
    sample_token = dut.u_accumulate.in_token;
    sample_closed = dut.u_accumulate.closed_sum;
  end

  // Stop a run that hangs
  always @(posedge clk)
    if (cycle > CYCLE_LIMIT) begin
      $display("issue_latency: ERROR timeout after %0d cycles", cycle);
      $finish;
    end

  // Offer a word and wait for its transfer
  task automatic send_fill(input logic [2:0] bank, input logic [7:0] address, input logic [127:0] data);
    fill_valid = 1'b1;
    fill_bank = bank;
    fill_addr = address;
    fill_data = data;
    while (!fill_ready)
      @(negedge clk);
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic send_list(input logic [63:0] word);
    list_valid = 1'b1;
    list_data = word;
    while (!list_ready)
      @(negedge clk);
    @(negedge clk);
    list_valid = 1'b0;
  endtask

  initial begin
    logic [127:0] data;
    logic [63:0] word;
    int pixel;
    int start;

    for (int c = 0; c < CELLS; c++) begin
      cell_min[c] = 1 << 30;
      cell_max[c] = -1;
      cell_pairs[c] = 0;
    end

    // Reset both domains
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);
    $display("issue_latency: reset released at cycle %0d, LANES = %0d", cycle, LANES);

    // Fill the feature banks
    start = cycle;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 256; a++) begin
        pixel = 4 * (a % 64) + b;
        data = 128'd1 << (8 * (pixel % 16));
        send_fill(3'(b), 8'(a), data);
      end
    end

    // Fill the depth banks
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++)
        data[8*k +: 8] = 8'd1 << ((4 * k + b) % 8);
      for (int a = 0; a < 256; a++)
        send_fill(3'(4 + b), 8'(a), data);
    end
    $display("issue_latency: tile filled, 2048 beats in %0d cycles", cycle - start);

    // Send the cells
    issue_seen = issue_loads;
    accumulate_seen = accumulate_loads;
    measuring = 1'b1;
    $display("issue_latency: sending %0d cells of %0d pairs", CELLS, WORDS * 4);
    for (int c = 0; c < CELLS; c++) begin
      word = 64'd0;
      word[63:62] = 2'b01;
      word[15:0] = 16'(16'h0100 + c);
      word[32:18] = 15'(WORDS);
      send_list(word);
      for (int w = 0; w < WORDS; w++) begin
        word = 64'd0;
        word[63:62] = 2'b10;
        for (int s = 0; s < 4; s++) begin
          word[15*s+14] = 1'b1;
          word[15*s+6 +: 8] = 8'(pixel_of(c, w));
          word[15*s +: 6] = 6'(bin_of(c, w, s));
        end
        send_list(word);
      end
    end

    // Wait for every result
    while (results < CELLS || flight_pixel.size() > 0)
      @(negedge clk);
    repeat (4) @(negedge clk);

    for (int c = 0; c < CELLS; c++)
      $display("issue_latency: cell %0d: %0d pairs, %0d to %0d cycles", c, cell_pairs[c], cell_min[c], cell_max[c]);
    if (issued != PAIRS)
      error($sformatf("%0d pairs issued, %0d sent", issued, PAIRS));
    $display("issue_latency: accumulator loaded on %0d of %0d edges from the first add to the last",
             last_load - first_load + 1, last_add - first_add + 1);
    $display("issue_latency: SUMMARY pairs %0d issued %0d added %0d min %0d max %0d stalled %0d loads %0d edges %0d errors %0d",
             PAIRS, issued, added, latency_min, latency_max, stalled,
             last_load - first_load + 1, last_add - first_add + 1, errors);
    $finish;
  end

endmodule
