// Fill unit with issue, banks and gather

module fill_scope #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 compute_clear,
  input  logic                 compute_reset,
  input  logic                 scan_en,
  input  logic [7:0]           hold,

  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [2:0]           fill_bank,
  input  logic [7:0]           fill_addr,
  input  logic [127:0]         fill_data,

  input  logic                 list_valid,
  input  logic                 list_empty,
  output logic                 list_stop,
  input  logic [63:0]          prefetch_word0,
  input  logic [63:0]          prefetch_word1,
  input  logic [21:0]          prefetch_conflict0,
  input  logic [21:0]          prefetch_conflict1,
  input  logic [1:0]           prefetch_write_pointer,
  output logic [1:0]           prefetch_read_pointer,

  output logic [LANES-1:0]     lane_valid,
  output logic [20:0]          issue_token,
  output logic [2:0]           pairs_issued,
  output logic [2:0]           errors,
  output logic [20:0]          gather_token,
  output logic [LANES*128-1:0] gather_feature,
  output logic [LANES*32-1:0]  gather_weight,
  output logic                 issue_busy,
  output logic                 gather_busy,
  output logic                 fill_owned
);

  logic [7:0]         fill_write;
  logic [7:0]         fill_write_address;
  logic [127:0]       fill_write_data;
  logic [7:0]         bank_enable;
  logic [7:0]         bank_write;
  logic [63:0]        bank_address;
  logic [4*128-1:0]   feature_data;
  logic [4*128-1:0]   depth_data;
  logic [2*LANES-1:0] lane_feature;
  logic [2*LANES-1:0] lane_depth;
  logic [4*LANES-1:0] lane_byte;

  bevp_fill u_fill (
    .clk           (clk),
    .clear         (compute_clear),
    .reset         (compute_reset),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .list_valid    (list_valid),
    .list_empty    (list_empty),
    .front_empty   (~issue_busy & ~gather_busy),
    .list_stop     (list_stop),
    .owned         (fill_owned),
    .write_bank    (fill_write),
    .write_address (fill_write_address),
    .write_data    (fill_write_data)
  );

  bevp_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk                    (clk),
    .hold                   (hold[0]),
    .scan_en                (scan_en),
    .reset                  (compute_reset),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (prefetch_read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_write_address),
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

  // Feature banks, then depth banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    bevp_sram_256x128 u_feature (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b*8 +: 8]),
      .write_data   (fill_write_data),
      .read_data    (feature_data[b*128 +: 128])
    );

    bevp_sram_256x128 u_depth (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (bank_enable[b+4]),
      .write_enable (bank_write[b+4]),
      .address      (bank_address[(b+4)*8 +: 8]),
      .write_data   (fill_write_data),
      .read_data    (depth_data[b*128 +: 128])
    );
  end

  bevp_gather #(
    .LANES (LANES)
  ) u_gather (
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
    .busy         (gather_busy)
  );

endmodule
