// Issue stage against prefetch entries that it does not hold

module issue_lemma (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic [1:0]  prefetch_write_pointer,
  input  logic [63:0] first_word [2],
  input  logic [21:0] first_conflict [2],
  input  logic [63:0] second_word [2],
  input  logic [21:0] second_conflict [2],
  input  logic [7:0]  fill_write,
  input  logic [7:0]  fill_address
);

  typedef struct packed {
    logic [1:0]  prefetch_read_pointer;
    logic [7:0]  bank_enable;
    logic [7:0]  bank_write;
    logic [63:0] bank_address;
    logic [3:0]  lane_valid;
    logic [7:0]  lane_feature;
    logic [7:0]  lane_depth;
    logic [15:0] lane_byte;
    logic [20:0] token;
    logic        busy;
    logic [2:0]  pairs_issued;
    logic [2:0]  errors;
  } outputs_t;

  outputs_t first_copy;
  outputs_t second_copy;

  // Two copies of the unchanged stage, each with its own prefetch contents
  bevp_issue u_first (
    .clk                    (clk),
    .hold                   (hold),
    .scan_en                (scan_en),
    .reset                  (reset),
    .prefetch_word0         (first_word[0]),
    .prefetch_word1         (first_word[1]),
    .prefetch_conflict0     (first_conflict[0]),
    .prefetch_conflict1     (first_conflict[1]),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (first_copy.prefetch_read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (first_copy.bank_enable),
    .bank_write             (first_copy.bank_write),
    .bank_address           (first_copy.bank_address),
    .lane_valid             (first_copy.lane_valid),
    .lane_feature           (first_copy.lane_feature),
    .lane_depth             (first_copy.lane_depth),
    .lane_byte              (first_copy.lane_byte),
    .token                  (first_copy.token),
    .busy                   (first_copy.busy),
    .pairs_issued           (first_copy.pairs_issued),
    .kind_error             (first_copy.errors[0]),
    .orphan_error           (first_copy.errors[1]),
    .short_error            (first_copy.errors[2])
  );

  bevp_issue u_second (
    .clk                    (clk),
    .hold                   (hold),
    .scan_en                (scan_en),
    .reset                  (reset),
    .prefetch_word0         (second_word[0]),
    .prefetch_word1         (second_word[1]),
    .prefetch_conflict0     (second_conflict[0]),
    .prefetch_conflict1     (second_conflict[1]),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (second_copy.prefetch_read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (second_copy.bank_enable),
    .bank_write             (second_copy.bank_write),
    .bank_address           (second_copy.bank_address),
    .lane_valid             (second_copy.lane_valid),
    .lane_feature           (second_copy.lane_feature),
    .lane_depth             (second_copy.lane_depth),
    .lane_byte              (second_copy.lane_byte),
    .token                  (second_copy.token),
    .busy                   (second_copy.busy),
    .pairs_issued           (second_copy.pairs_issued),
    .kind_error             (second_copy.errors[0]),
    .orphan_error           (second_copy.errors[1]),
    .short_error            (second_copy.errors[2])
  );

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

  // Give both copies the same words in the entries that the stage holds, and the head's own conflicts
  wire [1:0] count = prefetch_write_pointer - u_first.read_pointer_q;
  wire       head = u_first.read_pointer_q[0];

  always_comb begin
    if (count != 2'd0) begin
      same_head: assume (first_word[head] == second_word[head] && first_conflict[head][5:0] == second_conflict[head][5:0]);
    end
    if (count == 2'd2) begin
      same_next: assume (first_word[~head] == second_word[~head] && first_conflict[~head] == second_conflict[~head]);
    end
  end

  always_comb begin
    if (!first) begin
      outputs_equal: assert (first_copy == second_copy);
    end
  end

endmodule
