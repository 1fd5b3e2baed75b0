// Miter of the list reader in front of one shared issue stage

module list_miter (
  input  logic        clk,
  input  logic        clear,
  input  logic        reset,
  input  logic        hold,
  input  logic        scan_en,
  input  logic        list_valid,
  input  logic [63:0] list_data,
  input  logic        list_stop,
  input  logic [63:0] ram_read_data,
  input  logic [7:0]  fill_write,
  input  logic [7:0]  fill_address
);

  typedef struct packed {
    logic        list_ready;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [1:0]  prefetch_write_pointer;
    logic        empty;
    logic        word_accepted;
  } outputs_t;

  outputs_t    original;
  outputs_t    mutant;
  logic [63:0] original_word [2];
  logic [63:0] mutant_word [2];
  logic [21:0] original_conflict [2];
  logic [21:0] mutant_conflict [2];
  logic [1:0]  read_pointer;

  list_scope u_original (
    .clk                    (clk),
    .clear                  (clear),
    .reset                  (reset),
    .list_valid             (list_valid),
    .list_ready             (original.list_ready),
    .list_data              (list_data),
    .list_stop              (list_stop),
    .ram_enable             (original.ram_enable),
    .ram_write              (original.ram_write),
    .ram_address            (original.ram_address),
    .ram_write_data         (original.ram_write_data),
    .ram_read_data          (ram_read_data),
    .prefetch_word0         (original_word[0]),
    .prefetch_word1         (original_word[1]),
    .prefetch_conflict0     (original_conflict[0]),
    .prefetch_conflict1     (original_conflict[1]),
    .prefetch_write_pointer (original.prefetch_write_pointer),
    .prefetch_read_pointer  (read_pointer),
    .empty                  (original.empty),
    .word_accepted          (original.word_accepted)
  );

  mutant_list_scope u_mutant (
    .clk                    (clk),
    .clear                  (clear),
    .reset                  (reset),
    .list_valid             (list_valid),
    .list_ready             (mutant.list_ready),
    .list_data              (list_data),
    .list_stop              (list_stop),
    .ram_enable             (mutant.ram_enable),
    .ram_write              (mutant.ram_write),
    .ram_address            (mutant.ram_address),
    .ram_write_data         (mutant.ram_write_data),
    .ram_read_data          (ram_read_data),
    .prefetch_word0         (mutant_word[0]),
    .prefetch_word1         (mutant_word[1]),
    .prefetch_conflict0     (mutant_conflict[0]),
    .prefetch_conflict1     (mutant_conflict[1]),
    .prefetch_write_pointer (mutant.prefetch_write_pointer),
    .prefetch_read_pointer  (read_pointer),
    .empty                  (mutant.empty),
    .word_accepted          (mutant.word_accepted)
  );

  // Both copies take the read pointer of one issue stage fed by the original.
  // The issue lemma shows that the stage reads no prefetch entry that it does
  // not hold, so the mutant would steer it the same way.
  bevp_issue u_issue (
    .clk                    (clk),
    .hold                   (hold),
    .scan_en                (scan_en),
    .reset                  (reset),
    .prefetch_word0         (original_word[0]),
    .prefetch_word1         (original_word[1]),
    .prefetch_conflict0     (original_conflict[0]),
    .prefetch_conflict1     (original_conflict[1]),
    .prefetch_write_pointer (original.prefetch_write_pointer),
    .prefetch_read_pointer  (read_pointer),
    .fill_write             (fill_write),
    .fill_address           (fill_address),
    .bank_enable            (),
    .bank_write             (),
    .bank_address           (),
    .lane_valid             (),
    .lane_feature           (),
    .lane_depth             (),
    .lane_byte              (),
    .token                  (),
    .busy                   (),
    .pairs_issued           (),
    .kind_error             (),
    .orphan_error           (),
    .short_error            ()
  );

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

  // Compare the outputs, and the prefetch entries while they hold a word
  wire [1:0] prefetch_count = original.prefetch_write_pointer - read_pointer;
  wire       head = read_pointer[0];

  always_comb begin
    if (!first) begin
      outputs_equal: assert (original == mutant);
      if (prefetch_count != 2'd0) begin
        head_word_equal: assert (original_word[head] == mutant_word[head]);
        head_conflict_equal: assert (original_conflict[head][5:0] == mutant_conflict[head][5:0]);
      end
      if (prefetch_count == 2'd2) begin
        next_word_equal: assert (original_word[~head] == mutant_word[~head]);
        next_conflict_equal: assert (original_conflict[~head] == mutant_conflict[~head]);
      end
    end
  end

  // Bound the original's buffers
  wire [8:0] ram_count = u_original.u_list.ram_count_q;
  wire [1:0] read_count = u_original.u_list.read_count_q;
  wire       read_pending = u_original.u_list.read_pending_q;
  wire [2:0] in_flight = {1'b0, prefetch_count} + {1'b0, read_count} + {2'b00, read_pending};

  always_comb begin
    if (!first) begin
      prefetch_bounded: assert (prefetch_count != 2'd3);
      read_buffer_bounded: assert (read_count != 2'd3);
      in_flight_bounded: assert (in_flight <= 3'd4);
      input_bounded: assert ({1'b0, u_original.u_list.input_count_q} + {3'b000, u_original.u_list.list_ready_q} <= 4'd4);
      macro_bounded: assert (ram_count <= 9'd256);
      read_pointers: assert (u_original.u_list.read_tail_q == (u_original.u_list.read_head_q ^ read_count[0]));
      input_pointers: assert (u_original.u_list.input_tail_q == u_original.u_list.input_head_q + u_original.u_list.input_count_q[1:0]);
    end
  end

  // Keep macro words behind a read in flight or a full read buffer
  always_comb begin
    if (!first) begin
      macro_behind_reads: assert (ram_count == 9'd0 || read_pending || read_count == 2'd2);
    end
  end

  // Compare the words held in the read buffer. A reset edge from an arbitrary
  // state can load an empty entry differently in the two copies.
  wire read_head = u_original.u_list.read_head_q;

  always_comb begin
    if (!first) begin
      if (read_count != 2'd0) begin
        read_head_equal: assert (u_original.u_list.read_word[read_head] == u_mutant.u_list.read_word[read_head]);
      end
      if (read_count == 2'd2) begin
        read_next_equal: assert (u_original.u_list.read_word[~read_head] == u_mutant.u_list.read_word[~read_head]);
      end
    end
  end

endmodule
