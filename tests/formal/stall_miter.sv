// Miter of the stall scope behind one shared list reader

module stall_miter (
  input  logic             clk,
  input  logic             compute_clear,
  input  logic             compute_reset,
  input  logic             scan_en,
  input  logic             list_valid,
  input  logic [63:0]      list_data,
  input  logic             list_stop,
  input  logic [63:0]      list_ram_read_data,
  input  logic [7:0]       fill_write,
  input  logic [7:0]       fill_address,
  input  logic [4*128-1:0] feature_data,
  input  logic [4*128-1:0] depth_data,
  input  logic [16*18-1:0] mac_sum,
  input  logic [4:0]       shift,
`ifdef RELU
  input  logic             relu,
`endif
  input  logic             result_ready
);

  typedef struct packed {
    logic [1:0]   prefetch_read_pointer;
    logic [7:0]   bank_enable;
    logic [7:0]   bank_write;
    logic [63:0]  bank_address;
    logic         result_valid;
    logic [127:0] result_data;
    logic [15:0]  result_cell;
    logic [1:0]   result_group;
    logic         result_taken;
    logic         busy;
    logic         issue_busy;
    logic         gather_busy;
    logic [2:0]   pairs_issued;
    logic [2:0]   errors;
  } outputs_t;

  outputs_t    original;
  outputs_t    mutant;
  logic        list_empty;
  logic [63:0] prefetch_word0;
  logic [63:0] prefetch_word1;
  logic [21:0] prefetch_conflict0;
  logic [21:0] prefetch_conflict1;
  logic [1:0]  prefetch_write_pointer;

  // Shared list reader, which sits outside the stall

  bevp_list u_list (
    .clk                    (clk),
    .clear                  (compute_clear),
    .reset                  (compute_reset),
    .list_valid             (list_valid),
    .list_ready             (),
    .list_data              (list_data),
    .list_stop              (list_stop),
    .ram_enable             (),
    .ram_write              (),
    .ram_address            (),
    .ram_write_data         (),
    .ram_read_data          (list_ram_read_data),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (original.prefetch_read_pointer),
    .empty                  (list_empty),
    .word_accepted          ()
  );

  logic [63:0] original_address;
  logic [63:0] mutant_address;

  stall_scope u_original (
    .clk                    (clk),
    .clear                  (compute_clear),
    .reset                  (compute_reset),
    .scan_en                (scan_en),
    .list_empty             (list_empty),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (original.prefetch_read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (original.bank_enable),
    .bank_write             (original.bank_write),
    .bank_address           (original_address),
    .feature_data           (feature_data),
    .depth_data             (depth_data),
    .mac_sum                (mac_sum),
    .shift                  (shift),
`ifdef RELU
    .relu                   (relu),
`endif
    .result_valid           (original.result_valid),
    .result_ready           (result_ready),
    .result_data            (original.result_data),
    .result_cell            (original.result_cell),
    .result_group           (original.result_group),
    .result_taken           (original.result_taken),
    .busy                   (original.busy),
    .issue_busy             (original.issue_busy),
    .gather_busy            (original.gather_busy),
    .pairs_issued           (original.pairs_issued),
    .errors                 (original.errors)
  );

  mutant_stall_scope u_mutant (
    .clk                    (clk),
    .clear                  (compute_clear),
    .reset                  (compute_reset),
    .scan_en                (scan_en),
    .list_empty             (list_empty),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (mutant.prefetch_read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (mutant.bank_enable),
    .bank_write             (mutant.bank_write),
    .bank_address           (mutant_address),
    .feature_data           (feature_data),
    .depth_data             (depth_data),
    .mac_sum                (mac_sum),
    .shift                  (shift),
`ifdef RELU
    .relu                   (relu),
`endif
    .result_valid           (mutant.result_valid),
    .result_ready           (result_ready),
    .result_data            (mutant.result_data),
    .result_cell            (mutant.result_cell),
    .result_group           (mutant.result_group),
    .result_taken           (mutant.result_taken),
    .busy                   (mutant.busy),
    .issue_busy             (mutant.issue_busy),
    .gather_busy            (mutant.gather_busy),
    .pairs_issued           (mutant.pairs_issued),
    .errors                 (mutant.errors)
  );

  // Compare a bank address only while its bank is enabled, because an idle macro ignores it
  for (genvar b = 0; b < 8; b++) begin : g_address
    assign original.bank_address[b*8 +: 8] = original_address[b*8 +: 8] & {8{original.bank_enable[b]}};
    assign mutant.bank_address[b*8 +: 8] = mutant_address[b*8 +: 8] & {8{mutant.bank_enable[b]}};
  end

  // Hold scan_en low, since shift strings the flops into chains that only the netlist has (integration notes, Scan)
  always_comb begin
    no_shift: assume (!scan_en);
  end

  // Start from one arbitrary state through a reset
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

  always_comb begin
    if (!first) begin
      outputs_equal: assert (original == mutant);
    end
  end

  // Both copies add the one mac_sum, which is zero behind an empty multiplier slot once a
  // reset has settled. The datapath lemma proves that, and that an extra edge on an idle
  // pipeline leaves the gathered words and the multiplier registers as they are.
  always_comb begin
    if (!first) begin
      empty_slot_sum: assume (u_original.u_mac.out_token[20] || recent3 || mac_sum == '0);
    end
  end

  // Name the original's tokens and state
  wire [20:0] issue_token = u_original.u_issue.token_q;
  wire [20:0] select_token = u_original.u_gather.select_token_q;
  wire [20:0] gather_token = u_original.u_gather.token_q;
  wire [20:0] partial_token = u_original.u_mac.partial_token_q;
  wire [20:0] mac_token = u_original.u_mac.out_token;
  wire [1:0]  prefetch_count = u_list.prefetch_write_pointer_q - u_original.u_issue.read_pointer_q;
  wire [2:0]  error_flags = {u_original.u_issue.short_error_q, u_original.u_issue.orphan_error_q,
                             u_original.u_issue.kind_error_q};
  wire [2:0]  mutant_flags = {u_mutant.u_issue.short_error_q, u_mutant.u_issue.orphan_error_q,
                              u_mutant.u_issue.kind_error_q};
  wire        pipeline_idle = !issue_token[20] && !select_token[20] && !gather_token[20] && !partial_token[20] &&
                              !mac_token[20] && !u_original.u_accumulate.closed_valid &&
                              !u_original.u_requant.rounded_valid_q && !u_original.u_requant.out_valid;
  wire        hold_original = u_original.u_stall.hold_q[0];
  wire        hold_mutant = u_mutant.u_stall.hold_q[0];

  // Empty slots carry zeros once a reset has settled
  wire        issue_clean = u_original.u_issue.read_q == 8'd0 && u_original.u_issue.lane_valid_q == 4'd0 &&
                            issue_token == 21'd0;
  logic       address_clean;
  logic       lanes_clean;
  logic       selects_clean;
  logic       controls_equal;

  always_comb begin
    address_clean = 1'b1;
    for (int b = 0; b < 8; b++) begin
      address_clean &= u_original.u_issue.address_q[b] == 8'd0;
    end
  end

  // Keep the registers that steer the cut datapath in both copies, compared and clean when empty
  always_comb begin
    lanes_clean = 1'b1;
    selects_clean = u_original.u_gather.valid_q == 4'd0;
    controls_equal = u_original.u_gather.valid_q == u_mutant.u_gather.valid_q;
    for (int l = 0; l < 4; l++) begin
      lanes_clean &= u_original.u_issue.lane_feature_q[l] == 2'd0 && u_original.u_issue.lane_depth_q[l] == 2'd0 &&
                     u_original.u_issue.lane_byte_q[l] == 4'd0;
      selects_clean &= u_original.u_gather.feature_select_q[l] == 2'd0 &&
                       u_original.u_gather.depth_select_q[l] == 2'd0 && u_original.u_gather.byte_select_q[l] == 4'd0;
      controls_equal &= u_original.u_issue.lane_feature_q[l] == u_mutant.u_issue.lane_feature_q[l] &&
                        u_original.u_issue.lane_depth_q[l] == u_mutant.u_issue.lane_depth_q[l] &&
                        u_original.u_issue.lane_byte_q[l] == u_mutant.u_issue.lane_byte_q[l] &&
                        u_original.u_gather.feature_select_q[l] == u_mutant.u_gather.feature_select_q[l] &&
                        u_original.u_gather.depth_select_q[l] == u_mutant.u_gather.depth_select_q[l] &&
                        u_original.u_gather.byte_select_q[l] == u_mutant.u_gather.byte_select_q[l];
    end
  end

  // Tie the reset count to the start
  always_comb begin
    start_ghosts: assert (!first || run == 3'd0);
    run_bounded: assert (run <= 3'd4);
    if (!first) begin
      hold_cleared: assert (!reset_q || (u_original.u_stall.hold_q == 8'd0 && u_mutant.u_stall.hold_q == 8'd0));
      tokens_cleared: assert (!reset_q || (issue_token == 21'd0 && u_original.u_issue.lane_valid_q == 4'd0 &&
                                           !select_token[20] && !gather_token[20] &&
                                           !partial_token[20] && !mac_token[20] && !u_original.u_accumulate.closed_valid &&
                                           !u_original.u_requant.rounded_valid_q && !u_original.u_requant.out_valid &&
                                           u_list.prefetch_write_pointer_q == 2'd0 &&
                                           u_original.u_issue.read_pointer_q == 2'd0 && !u_original.u_issue.open_q));
    end
  end

  always_comb begin
    if (!first) begin
      hold_copies: assert (u_original.u_stall.hold_q == {8{hold_original}} && u_mutant.u_stall.hold_q == {8{hold_mutant}});
      empty_issue: assert (issue_token[20] || (issue_clean && (recent1 || (address_clean && lanes_clean))));
      empty_select: assert (select_token[20] || (select_token == 21'd0 && (recent2 || selects_clean)));
      lanes_carry_token: assert (u_original.u_gather.valid_q == 4'd0 || select_token[20]);
      datapath_controls_equal: assert (controls_equal);
      empty_gather: assert (gather_token[20] || gather_token == 21'd0);
      empty_partial: assert (partial_token[20] || recent1 || partial_token == 21'd0);
      empty_mac: assert (mac_token[20] || recent2 || mac_token == 21'd0);
    end
  end

  // The mutant runs while the original holds only on an empty list and an empty pipeline
  always_comb begin
    if (!first) begin
      mutant_holds_less: assert (!hold_mutant || hold_original);
      differ_only_when_idle: assert (hold_mutant == hold_original ||
                                     (pipeline_idle && prefetch_count == 2'd0 && !recent3));
      short_carries_token: assert (!u_original.u_issue.short_error_q || issue_token[20]);
      errors_differ_only_when_idle: assert (error_flags == mutant_flags ||
                                            (pipeline_idle && !u_original.u_issue.loaded && mutant_flags == 3'd0));
      loads_counted_alike: assert (u_original.u_issue.loaded == u_mutant.u_issue.loaded ||
                                   (u_original.u_issue.lane_valid_q == 4'd0 &&
                                    (!u_original.u_issue.loaded || error_flags == 3'd0) &&
                                    (!u_mutant.u_issue.loaded || mutant_flags == 3'd0)));
      shift_differs_only_when_idle: assert (u_original.u_requant.shift_q == u_mutant.u_requant.shift_q ||
                                            (pipeline_idle && !recent3));
`ifdef RELU
      relu_differs_only_when_idle: assert (u_original.u_requant.relu_q == u_mutant.u_requant.relu_q ||
                                           (pipeline_idle && !recent3));
`endif
    end
  end

endmodule
