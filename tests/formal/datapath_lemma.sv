// Empty slots of the gather and multiplier datapath

module datapath_lemma (
  input  logic             clk,
  input  logic             compute_clear,
  input  logic             compute_reset,
  input  logic             scan_en,
  input  logic             stall,
  input  logic [63:0]      prefetch_word0,
  input  logic [63:0]      prefetch_word1,
  input  logic [21:0]      prefetch_conflict0,
  input  logic [21:0]      prefetch_conflict1,
  input  logic [1:0]       prefetch_write_pointer,
  input  logic [7:0]       fill_write,
  input  logic [7:0]       fill_address,
  input  logic [4*128-1:0] feature_data,
  input  logic [4*128-1:0] depth_data
);

  logic [7:0]   hold;
  logic [3:0]   lane_valid;
  logic [7:0]   lane_feature;
  logic [7:0]   lane_depth;
  logic [15:0]  lane_byte;
  logic [20:0]  issue_token;
  logic [20:0]  gather_token;
  logic [511:0] gather_feature;
  logic [127:0] gather_weight;
  logic [20:0]  mac_token;
  logic [287:0] mac_sum;


  // Take any stall, registered and cleared as both stall units do
  always_ff @(posedge clk) begin
    if (compute_clear | compute_reset) begin
      hold <= 8'd0;
    end else begin
      hold <= {8{stall}};
    end
  end

  bevp_issue u_issue (
    .clk                    (clk),
    .hold                   (hold[0]),
    .scan_en                (scan_en),
    .reset                  (compute_reset),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (),
    .bank_write             (),
    .bank_address           (),
    .lane_valid             (lane_valid),
    .lane_feature           (lane_feature),
    .lane_depth             (lane_depth),
    .lane_byte              (lane_byte),
    .token                  (issue_token),
    .busy                   (),
    .pairs_issued           (),
    .kind_error             (),
    .orphan_error           (),
    .short_error            ()
  );

  bevp_gather u_gather (
    .clk          (clk),
    .hold         (hold[1]),
    .scan_en      (scan_en),
    .reset        (compute_reset),
    .lane_valid   (lane_valid),
    .lane_feature (lane_feature),
    .lane_depth   (lane_depth),
    .lane_byte    (lane_byte),
    .in_token     (issue_token),
    .feature_data (feature_data),
    .depth_data   (depth_data),
    .out_token    (gather_token),
    .out_feature  (gather_feature),
    .out_weight   (gather_weight),
    .busy         ()
  );

  bevp_mac u_mac (
    .clk        (clk),
    .hold       (hold[5:2]),
    .scan_en    (scan_en),
    .reset      (compute_reset),
    .in_token   (gather_token),
    .in_feature (gather_feature),
    .in_weight  (gather_weight),
    .out_token  (mac_token),
    .out_sum    (mac_sum),
    .busy       ()
  );

  // Hold scan_en low, since shift strings the flops into chains that only the netlist has (integration notes, Scan)
  always_comb begin
    no_shift: assume (!scan_en);
  end

  logic       first = 1'b1;
  logic [2:0] run = 3'd0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Count the edges of each compute reset, up to four
  always_ff @(posedge clk) begin
    if (!compute_reset) begin
      run <= 3'd0;
    end else if (run != 3'd4) begin
      run <= run + 3'd1;
    end
  end

  always_comb begin
    // Start in reset, as power-up holds rst_n low (integration notes, Resets)
    if (first) begin
      power_up_reset: assume (compute_reset);
    end
    // Keep each reset three edges long at least, since rst_n stays low for four clk cycles (interface, Resets)
    reset_length: assume (compute_reset || run == 3'd0 || run >= 3'd3);
  end

  // Data flops without a reset take up to three edges of a reset to hold the values of empty slots
  wire reset_q = run != 3'd0;
  wire recent1 = run == 3'd1;
  wire recent2 = run == 3'd1 || run == 3'd2;
  wire recent3 = run != 3'd0 && run != 3'd4;

  // The rows of an empty lane, from a channel that only ever sees zeros
  bevp_channel u_zero_channel (
    .clk     (clk),
    .hold    (1'b0),
    .scan_en (1'b0),
    .feature (32'd0),
    .weight  (32'd0),
    .sum     ()
  );

  wire idle = !u_gather.select_token_q[20] && !gather_token[20] && !u_mac.partial_token_q[20] && !mac_token[20];

  logic [3:0]  weights_zero;
  logic [3:0]  weights_kept;
  logic [15:0] rows_zero;
  logic [15:0] rows_kept;
  logic [15:0] sums_zero;
  logic [15:0] sums_kept;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign weights_zero[l] = u_gather.gen_lane[l].weight_q == 32'd0;
    assign weights_kept[l] = {4{u_gather.weight_d[l]}} == u_gather.gen_lane[l].weight_q;
  end

  for (genvar channel = 0; channel < 16; channel++) begin : g_channel
    // Six levels of full adders take the 33 rows of four lanes down to four
    wire [3:0][17:0] rows_next = u_mac.g_channel[channel].u_channel.g_level[5].reduced;
    wire [17:0]      sum_next = u_mac.g_channel[channel].u_channel.second_sum + u_mac.g_channel[channel].u_channel.second_carry;

    assign rows_zero[channel] = u_mac.g_channel[channel].u_channel.partial_q == u_zero_channel.partial_q;
    assign rows_kept[channel] = rows_next == u_mac.g_channel[channel].u_channel.partial_q;
    assign sums_zero[channel] = u_mac.g_channel[channel].u_channel.sum == 18'd0;
    assign sums_kept[channel] = sum_next == u_mac.g_channel[channel].u_channel.sum;
  end

  // Tie the reset count to the start
  always_comb begin
    start_ghosts: assert (!first || run == 3'd0);
    run_bounded: assert (run <= 3'd4);
    if (!first) begin
      hold_cleared: assert (!reset_q || (hold == 8'd0));
      tokens_cleared: assert (!reset_q || (issue_token == 21'd0 && lane_valid == 4'd0 && !u_gather.select_token_q[20] &&
                                           u_gather.valid_q == 4'd0 && !gather_token[20] && !u_mac.partial_token_q[20] &&
                                           !mac_token[20]));
    end
  end

  always_comb begin
    if (!first) begin
      hold_copies_equal: assert (hold == {8{hold[0]}});
      lanes_carry_token: assert (lane_valid == 4'd0 || issue_token[20]);
      selects_carry_token: assert (u_gather.valid_q == 4'd0 || u_gather.select_token_q[20]);
      empty_gather_slot: assert (gather_token[20] || recent1 || &weights_zero);
      empty_partial_slot: assert (u_mac.partial_token_q[20] || recent2 || &rows_zero);
      zero_rows_settled: assert (u_zero_channel.g_level[5].reduced == u_zero_channel.partial_q);
      empty_mac_slot: assert (mac_token[20] || recent3 || (&sums_zero && mac_sum == '0));
      idle_edge_keeps_datapath: assert (!idle || recent3 || (&weights_kept && &rows_kept && &sums_kept));
    end
  end

endmodule
