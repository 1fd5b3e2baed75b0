// Miter of the accumulator scope behind one shared token path

module accumulate_miter (
  input  logic             clk,
  input  logic             clear,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [4:0]       shift,
`ifdef RELU
  input  logic             relu,
`endif
  input  logic             result_full,
  input  logic             result_empty,
  input  logic             list_empty,
  input  logic [63:0]      prefetch_word0,
  input  logic [63:0]      prefetch_word1,
  input  logic [21:0]      prefetch_conflict0,
  input  logic [21:0]      prefetch_conflict1,
  input  logic [1:0]       prefetch_write_pointer,
  input  logic [7:0]       fill_write,
  input  logic [7:0]       fill_address,
  input  logic [4*128-1:0] feature_data,
  input  logic [4*128-1:0] depth_data,
  input  logic [16*18-1:0] mac_sum
);

  typedef struct packed {
    logic         accumulate_busy;
    logic         out_valid;
    logic [15:0]  out_cell;
    logic [1:0]   out_group;
    logic [127:0] out_data;
    logic         requant_busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  logic [7:0]   hold;
  logic         busy;
  logic [3:0]   lane_valid;
  logic [7:0]   lane_feature;
  logic [7:0]   lane_depth;
  logic [15:0]  lane_byte;
  logic [20:0]  issue_token;
  logic         issue_busy;
  logic [20:0]  gather_token;
  logic [511:0] gather_feature;
  logic [127:0] gather_weight;
  logic         gather_busy;
  logic [20:0]  mac_token;
  logic         mac_busy;

  // Shared stall and token path, fed back from the original copy
  bevp_stall u_stall (
    .clk             (clk),
    .clear           (clear),
    .reset           (reset),
    .result_full     (result_full),
    .result_empty    (result_empty),
    .list_empty      (list_empty),
    .issue_busy      (issue_busy),
    .gather_busy     (gather_busy),
    .mac_busy        (mac_busy),
    .accumulate_busy (original.accumulate_busy),
    .requant_busy    (original.requant_busy),
    .hold            (hold),
    .busy            (busy)
  );

  bevp_issue u_issue (
    .clk                    (clk),
    .hold                   (hold[0]),
    .scan_en                (scan_en),
    .reset                  (reset),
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
    .busy                   (issue_busy),
    .pairs_issued           (),
    .kind_error             (),
    .orphan_error           (),
    .short_error            ()
  );

  bevp_gather u_gather (
    .clk          (clk),
    .hold         (hold[1]),
    .scan_en      (scan_en),
    .reset        (reset),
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
    .busy         (gather_busy)
  );

  // The products are cut to a shared free input, so the multipliers drop out
  bevp_mac u_mac (
    .clk        (clk),
    .hold       (hold[5:2]),
    .scan_en    (scan_en),
    .reset      (reset),
    .in_token   (gather_token),
    .in_feature (gather_feature),
    .in_weight  (gather_weight),
    .out_token  (mac_token),
    .out_sum    (),
    .busy       (mac_busy)
  );

  accumulate_scope u_original (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .hold_accumulate (hold[6]),
    .hold_requant    (hold[7]),
    .shift           (shift),
`ifdef RELU
    .relu            (relu),
`endif
    .in_token        (mac_token),
    .in_sum          (mac_sum),
    .accumulate_busy (original.accumulate_busy),
    .out_valid       (original.out_valid),
    .out_cell        (original.out_cell),
    .out_group       (original.out_group),
    .out_data        (original.out_data),
    .requant_busy    (original.requant_busy)
  );

  mutant_accumulate_scope u_mutant (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .hold_accumulate (hold[6]),
    .hold_requant    (hold[7]),
    .shift           (shift),
`ifdef RELU
    .relu            (relu),
`endif
    .in_token        (mac_token),
    .in_sum          (mac_sum),
    .accumulate_busy (mutant.accumulate_busy),
    .out_valid       (mutant.out_valid),
    .out_cell        (mutant.out_cell),
    .out_group       (mutant.out_group),
    .out_data        (mutant.out_data),
    .requant_busy    (mutant.requant_busy)
  );

  // Hold scan_en low, since shift strings the flops into chains that only the netlist has (integration notes, Scan)
  always_comb begin
    no_shift: assume (!scan_en);
  end

  // Start from one arbitrary state through a reset edge
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Start in reset, as power-up holds rst_n low (integration notes, Resets)
  always_comb begin
    if (first) begin
      first_reset: assume (reset);
    end
  end

  always_comb begin
    if (!first) begin
      outputs_equal: assert (original == mutant);
    end
  end

  // Name the tokens from the accumulator back to the issue register
  wire [20:0] token1 = u_mac.out_token;
  wire [20:0] token2 = u_mac.partial_token_q;
  wire [20:0] token3 = u_gather.token_q;
  wire [20:0] token4 = u_gather.select_token_q;
  wire [20:0] token5 = u_issue.token_q;

  // A start bit without the valid bit is left only by a reset of the multiplier tokens
  function automatic logic stray(input logic [20:0] token);
    return token[19] & ~token[20];
  endfunction

  // No cell is open in flight when the first valid token on the way is a start,
  // or when none is valid and the issue stage has no open cell
  wire no_open_cell = token1[20] ? token1[19] :
                      token2[20] ? token2[19] :
                      token3[20] ? token3[19] :
                      token4[20] ? token4[19] :
                      token5[20] ? token5[19] : ~u_issue.open_q;

  wire accumulators_equal = u_original.u_accumulate.closed_sum == u_mutant.u_accumulate.closed_sum &&
                            u_original.u_accumulate.closed_cell == u_mutant.u_accumulate.closed_cell &&
                            u_original.u_accumulate.closed_group == u_mutant.u_accumulate.closed_group;

  always_comb begin
    if (!first) begin
      hold_copies_equal: assert (hold == {8{hold[0]}});
      no_stray_before_multiplier: assert (!stray(token3) && !stray(token4) && !stray(token5));
      stray_only_after_reset: assert (!stray(token2) || (!token1[20] && no_open_cell));
      stray_before_open_cell: assert (!stray(token1) || no_open_cell);
      accumulators_differ_only_between_cells: assert (accumulators_equal || no_open_cell);
      closed_cells_equal: assert (!u_original.u_accumulate.closed_valid || accumulators_equal);
    end
  end

endmodule
