// Stall with the control of the pipeline that it holds

module stall_scope #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             list_empty,
  input  logic [63:0]      prefetch_word0,
  input  logic [63:0]      prefetch_word1,
  input  logic [21:0]      prefetch_conflict0,
  input  logic [21:0]      prefetch_conflict1,
  input  logic [1:0]       prefetch_write_pointer,
  output logic [1:0]       prefetch_read_pointer,

  input  logic [7:0]       fill_write,
  input  logic [7:0]       fill_address,
  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [63:0]      bank_address,
  input  logic [4*128-1:0] feature_data,
  input  logic [4*128-1:0] depth_data,
  input  logic [16*18-1:0] mac_sum,

  input  logic [4:0]       shift,
`ifdef RELU
  input  logic             relu,
`endif
  output logic             result_valid,
  input  logic             result_ready,
  output logic [127:0]     result_data,
  output logic [15:0]      result_cell,
  output logic [1:0]       result_group,
  output logic             result_taken,

  output logic             busy,
  output logic             issue_busy,
  output logic             gather_busy,
  output logic [2:0]       pairs_issued,
  output logic [2:0]       errors
);

  logic [7:0]           hold;
  logic [LANES-1:0]     lane_valid;
  logic [2*LANES-1:0]   lane_feature;
  logic [2*LANES-1:0]   lane_depth;
  logic [4*LANES-1:0]   lane_byte;
  logic [20:0]          issue_token;
  logic [20:0]          gather_token;
  logic [LANES*128-1:0] gather_feature;
  logic [LANES*32-1:0]  gather_weight;
  logic [20:0]          mac_token;
  logic                 mac_busy;
  logic                 closed_valid;
  logic [15:0]          closed_cell;
  logic [1:0]           closed_group;
  logic [16*32-1:0]     closed_sum;
  logic                 accumulate_busy;
  logic                 requant_valid;
  logic [15:0]          requant_cell;
  logic [1:0]           requant_group;
  logic [127:0]         requant_data;
  logic                 requant_busy;
  logic                 result_full;
  logic                 result_empty;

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
    .accumulate_busy (accumulate_busy),
    .requant_busy    (requant_busy),
    .hold            (hold),
    .busy            (busy)
  );

  bevp_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                    (clk),
    .hold                   (hold[0]),
    .scan_en                (scan_en),
    .reset                  (reset),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (prefetch_read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (bank_enable),
    .bank_write             (bank_write),
    .bank_address           (bank_address),
    .lane_valid             (lane_valid),
    .lane_feature           (lane_feature),
    .lane_depth             (lane_depth),
    .lane_byte              (lane_byte),
    .token                  (issue_token),
    .busy                   (issue_busy),
    .pairs_issued           (pairs_issued),
    .kind_error             (errors[0]),
    .orphan_error           (errors[1]),
    .short_error            (errors[2])
  );

  bevp_gather #(
    .LANES (LANES)
  ) u_gather (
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

  // The products come in from the shared mac_sum, so the multipliers and the gathered words drop out
  bevp_mac #(
    .LANES (LANES)
  ) u_mac (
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

  bevp_accumulate u_accumulate (
    .clk          (clk),
    .hold         (hold[6]),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_token     (mac_token),
    .in_sum       (mac_sum),
    .closed_valid (closed_valid),
    .closed_cell  (closed_cell),
    .closed_group (closed_group),
    .closed_sum   (closed_sum),
    .busy         (accumulate_busy)
  );

  bevp_requant u_requant (
    .clk       (clk),
    .hold      (hold[7]),
    .scan_en   (scan_en),
    .reset     (reset),
    .shift     (shift),
`ifdef RELU
    .relu      (relu),
`endif
    .in_valid  (closed_valid),
    .in_cell   (closed_cell),
    .in_group  (closed_group),
    .in_sum    (closed_sum),
    .out_valid (requant_valid),
    .out_cell  (requant_cell),
    .out_group (requant_group),
    .out_data  (requant_data),
    .busy      (requant_busy)
  );

  bevp_result u_result (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (clear),
    .reset        (reset),
    .hold         (hold[7]),
    .in_valid     (requant_valid),
    .in_cell      (requant_cell),
    .in_group     (requant_group),
    .in_data      (requant_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_cell  (result_cell),
    .result_group (result_group),
    .full         (result_full),
    .empty        (result_empty),
    .taken        (result_taken)
  );

endmodule
