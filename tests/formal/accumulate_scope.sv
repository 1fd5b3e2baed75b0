// Accumulator and requantizer

module accumulate_scope (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             hold_accumulate,
  input  logic             hold_requant,
  input  logic [4:0]       shift,
`ifdef RELU
  input  logic             relu,
`endif

  input  logic [20:0]      in_token,
  input  logic [16*18-1:0] in_sum,

  output logic             accumulate_busy,
  output logic             out_valid,
  output logic [15:0]      out_cell,
  output logic [1:0]       out_group,
  output logic [127:0]     out_data,
  output logic             requant_busy
);

  logic             closed_valid;
  logic [15:0]      closed_cell;
  logic [1:0]       closed_group;
  logic [16*32-1:0] closed_sum;

  bevp_accumulate u_accumulate (
    .clk          (clk),
    .hold         (hold_accumulate),
    .scan_en      (scan_en),
    .reset        (reset),
    .in_token     (in_token),
    .in_sum       (in_sum),
    .closed_valid (closed_valid),
    .closed_cell  (closed_cell),
    .closed_group (closed_group),
    .closed_sum   (closed_sum),
    .busy         (accumulate_busy)
  );

  bevp_requant u_requant (
    .clk       (clk),
    .hold      (hold_requant),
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
    .out_valid (out_valid),
    .out_cell  (out_cell),
    .out_group (out_group),
    .out_data  (out_data),
    .busy      (requant_busy)
  );

endmodule
