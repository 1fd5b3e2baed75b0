// Miter of the fill scope with one tracked bank word, behind one shared list reader

module fill_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [2:0]   fill_bank,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  input  logic         list_valid,
  input  logic [63:0]  list_data,
  input  logic [63:0]  list_ram_read_data,
  input  logic         result_full,
  input  logic         result_empty,
  input  logic         mac_busy,
  input  logic         accumulate_busy,
  input  logic         requant_busy,
  input  logic [2:0]   tracked_bank,
  input  logic [7:0]   tracked_address,
  input  logic [127:0] other_word [8]
);

  typedef struct packed {
    logic         fill_ready;
    logic         list_stop;
    logic [1:0]   prefetch_read_pointer;
    logic [3:0]   lane_valid;
    logic [20:0]  issue_token;
    logic [2:0]   pairs_issued;
    logic [2:0]   errors;
    logic [20:0]  gather_token;
    logic [511:0] gather_feature;
    logic [127:0] gather_weight;
    logic         issue_busy;
    logic         gather_busy;
    logic         fill_owned;
  } outputs_t;

  outputs_t    original;
  outputs_t    mutant;
  logic        compute_clear;
  logic        compute_reset;
  logic [7:0]  hold;
  logic        list_empty;
  logic [63:0] prefetch_word0;
  logic [63:0] prefetch_word1;
  logic [21:0] prefetch_conflict0;
  logic [21:0] prefetch_conflict1;
  logic [1:0]  prefetch_write_pointer;

  // Shared reset, stall and list reader, fed back from the original copy
  bevp_reset_sync #(.DELAY(1)) u_compute_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .clear       (compute_clear),
    .early       (),
    .reset       (compute_reset)
  );

  bevp_stall u_stall (
    .clk             (clk),
    .clear           (compute_clear),
    .reset           (compute_reset),
    .result_full     (result_full),
    .result_empty    (result_empty),
    .list_empty      (list_empty),
    .issue_busy      (original.issue_busy),
    .gather_busy     (original.gather_busy),
    .mac_busy        (mac_busy),
    .accumulate_busy (accumulate_busy),
    .requant_busy    (requant_busy),
    .hold            (hold),
    .busy            ()
  );

  bevp_list u_list (
    .clk                    (clk),
    .clear                  (compute_clear),
    .reset                  (compute_reset),
    .list_valid             (list_valid),
    .list_ready             (),
    .list_data              (list_data),
    .list_stop              (original.list_stop),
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

  fill_scope u_original (
    .clk                    (clk),
    .compute_clear          (compute_clear),
    .compute_reset          (compute_reset),
    .scan_en                (scan_en),
    .hold                   (hold),
    .fill_valid             (fill_valid),
    .fill_ready             (original.fill_ready),
    .fill_bank              (fill_bank),
    .fill_addr              (fill_addr),
    .fill_data              (fill_data),
    .list_valid             (list_valid),
    .list_empty             (list_empty),
    .list_stop              (original.list_stop),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (original.prefetch_read_pointer),
    .lane_valid             (original.lane_valid),
    .issue_token            (original.issue_token),
    .pairs_issued           (original.pairs_issued),
    .errors                 (original.errors),
    .gather_token           (original.gather_token),
    .gather_feature         (original.gather_feature),
    .gather_weight          (original.gather_weight),
    .issue_busy             (original.issue_busy),
    .gather_busy            (original.gather_busy),
    .fill_owned             (original.fill_owned)
  );

  mutant_fill_scope u_mutant (
    .clk                    (clk),
    .compute_clear          (compute_clear),
    .compute_reset          (compute_reset),
    .scan_en                (scan_en),
    .hold                   (hold),
    .fill_valid             (fill_valid),
    .fill_ready             (mutant.fill_ready),
    .fill_bank              (fill_bank),
    .fill_addr              (fill_addr),
    .fill_data              (fill_data),
    .list_valid             (list_valid),
    .list_empty             (list_empty),
    .list_stop              (mutant.list_stop),
    .prefetch_word0         (prefetch_word0),
    .prefetch_word1         (prefetch_word1),
    .prefetch_conflict0     (prefetch_conflict0),
    .prefetch_conflict1     (prefetch_conflict1),
    .prefetch_write_pointer (prefetch_write_pointer),
    .prefetch_read_pointer  (mutant.prefetch_read_pointer),
    .lane_valid             (mutant.lane_valid),
    .issue_token            (mutant.issue_token),
    .pairs_issued           (mutant.pairs_issued),
    .errors                 (mutant.errors),
    .gather_token           (mutant.gather_token),
    .gather_feature         (mutant.gather_feature),
    .gather_weight          (mutant.gather_weight),
    .issue_busy             (mutant.issue_busy),
    .gather_busy            (mutant.gather_busy),
    .fill_owned             (mutant.fill_owned)
  );

  // Hold scan_en low, since shift strings the flops into chains that only the netlist has (integration notes, Scan)
  always_comb begin
    no_shift: assume (!scan_en);
  end

  // Start from one arbitrary state, the power-up state, through a reset edge
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Hold scan_mode low, or with TEST_MODE at either level, since it is static (interface, Ports).
  // In test mode a pin reset reaches the fill unit without the clear a cycle ahead.
  logic previous_mode;

  always_ff @(posedge clk) begin
    previous_mode <= scan_mode;
  end

  always_comb begin
`ifdef TEST_MODE
    if (!first) begin
      static_mode: assume (scan_mode == previous_mode);
    end
`else
    functional_mode: assume (!scan_mode);
`endif
  end

  // Start in reset, as power-up holds rst_n low (integration notes, Resets)
  always_comb begin
    if (first) begin
      first_reset: assume (compute_reset);
    end
  end

  // Track one word of one bank, fixed for the whole run. Every other word reads
  // as a free value that is the same in both copies.
  logic [2:0] previous_bank;
  logic [7:0] previous_address;

  always_ff @(posedge clk) begin
    previous_bank <= tracked_bank;
    previous_address <= tracked_address;
  end

  always_comb begin
    if (!first) begin
      tracked_fixed: assume (tracked_bank == previous_bank && tracked_address == previous_address);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_tie
    always_comb begin
      tie_original_feature: assume (u_original.g_bank[b].u_feature.u_macro.tracked == (tracked_bank == 3'(b)) &&
                                    u_original.g_bank[b].u_feature.u_macro.tracked_address == tracked_address &&
                                    u_original.g_bank[b].u_feature.u_macro.other_word == other_word[b]);
      tie_mutant_feature: assume (u_mutant.g_bank[b].u_feature.u_macro.tracked == (tracked_bank == 3'(b)) &&
                                  u_mutant.g_bank[b].u_feature.u_macro.tracked_address == tracked_address &&
                                  u_mutant.g_bank[b].u_feature.u_macro.other_word == other_word[b]);
      tie_original_depth: assume (u_original.g_bank[b].u_depth.u_macro.tracked == (tracked_bank == 3'(b + 4)) &&
                                  u_original.g_bank[b].u_depth.u_macro.tracked_address == tracked_address &&
                                  u_original.g_bank[b].u_depth.u_macro.other_word == other_word[b + 4]);
      tie_mutant_depth: assume (u_mutant.g_bank[b].u_depth.u_macro.tracked == (tracked_bank == 3'(b + 4)) &&
                                u_mutant.g_bank[b].u_depth.u_macro.tracked_address == tracked_address &&
                                u_mutant.g_bank[b].u_depth.u_macro.other_word == other_word[b + 4]);
    end
  end

  // Note when the original first writes the tracked word after the power-up edge
  wire       tracked_enable = u_original.bank_enable[tracked_bank];
  wire       tracked_write = u_original.bank_write[tracked_bank];
  wire [7:0] tracked_port = u_original.bank_address[tracked_bank*8 +: 8];
  wire       tracked_hit = tracked_enable & (tracked_port == tracked_address);
  logic      written = 1'b0;

  // Forget the word when a reset edge drops a beat for it, since a fill cut by a reset is sent again (interface, Resets)
  wire       cut_beat = compute_reset && u_original.u_fill.accept &&
                        fill_bank == tracked_bank && fill_addr == tracked_address;

  always_ff @(posedge clk) begin
    if (!first && cut_beat) begin
      written <= 1'b0;
    end else if (!first && tracked_hit && tracked_write) begin
      written <= 1'b1;
    end
  end

  always_comb begin
    unwritten_at_power_up: assert (!(first && written));
  end

  // Read only words that a fill wrote, since a tile is filled before its list is sent (integration notes, DMA ordering)
  always_comb begin
    read_filled_only: assume (!(tracked_hit & !tracked_write) || written);
  end

  // Compare the outputs after the first reset edge
  always_comb begin
    if (!first) begin
      outputs_equal: assert (original == mutant);
    end
  end

  // Gather the tracked words and read data of both copies
  logic [127:0] original_word [8];
  logic [127:0] mutant_word [8];
  logic [127:0] original_read [8];
  logic [127:0] mutant_read [8];

  for (genvar b = 0; b < 4; b++) begin : g_view
    assign original_word[b] = u_original.g_bank[b].u_feature.u_macro.word;
    assign mutant_word[b] = u_mutant.g_bank[b].u_feature.u_macro.word;
    assign original_word[b + 4] = u_original.g_bank[b].u_depth.u_macro.word;
    assign mutant_word[b + 4] = u_mutant.g_bank[b].u_depth.u_macro.word;
    assign original_read[b] = u_original.g_bank[b].u_feature.u_macro.rd_out;
    assign mutant_read[b] = u_mutant.g_bank[b].u_feature.u_macro.rd_out;
    assign original_read[b + 4] = u_original.g_bank[b].u_depth.u_macro.rd_out;
    assign mutant_read[b + 4] = u_mutant.g_bank[b].u_depth.u_macro.rd_out;
  end

  wire         beat_original = u_original.u_fill.beat_valid_q;
  wire         beat_mutant = u_mutant.u_fill.beat_valid_q;
  wire [2:0]   beat_bank = u_original.u_fill.beat_bank_q;
  wire [7:0]   beat_address = u_original.u_fill.beat_address_q;
  wire [127:0] beat_data = u_original.u_fill.beat_data_q;

  always_comb begin
    if (!first) begin
      filled_word_equal: assert (!written || original_word[tracked_bank] == mutant_word[tracked_bank]);
      beat_stored: assert (!(written && beat_bank == tracked_bank && beat_address == tracked_address && !beat_original) ||
                           original_word[tracked_bank] == beat_data);
      extra_beat_only_after_reset: assert (!beat_original || beat_mutant);
      extra_beat_without_reads: assert (!(beat_mutant && !beat_original) ||
                                        (u_original.u_gather.valid_q == 4'd0 && u_original.u_issue.read_q == 8'd0));
    end
  end

  // Keep the issue and gather stages idle while the fill unit owns the banks or has a beat to write
  wire [1:0] prefetch_count = u_list.prefetch_write_pointer_q - u_original.u_issue.read_pointer_q;
  wire       list_idle = u_list.input_count_q == 3'd0 && u_list.ram_count_q == 9'd0 &&
                         !u_list.read_pending_q && u_list.read_count_q == 2'd0 &&
                         prefetch_count == 2'd0 && !u_list.list_ready_q;
  wire       front_idle = !u_original.u_issue.token_q[20] && u_original.u_issue.read_q == 8'd0 &&
                          u_original.u_issue.lane_valid_q == 4'd0 && !u_original.u_gather.select_token_q[20] &&
                          !u_original.u_gather.token_q[20] && u_original.u_gather.valid_q == 4'd0;

  always_comb begin
    if (!first) begin
      hold_copies_equal: assert (hold == {8{hold[0]}});
`ifndef TEST_MODE
      // In functional mode the clear comes a cycle ahead of the reset, so no beat is taken on a reset edge
      no_owner_in_reset: assert (!compute_reset || (!u_original.u_fill.owned_q && !u_original.u_fill.request_q));
`endif
      request_stops_list: assert (!u_original.u_fill.request_q || !u_list.list_ready_q);
      owner_requests: assert (!u_original.u_fill.owned_q || u_original.u_fill.request_q);
      owned_banks_idle: assert (!(u_original.u_fill.owned_q || beat_original) || (list_idle && front_idle));
      reads_carry_token: assert ((u_original.u_issue.read_q == 8'd0 && u_original.u_issue.lane_valid_q == 4'd0) ||
                                 u_original.u_issue.token_q[20]);
      lanes_carry_token: assert (u_original.u_gather.valid_q == 4'd0 || u_original.u_gather.select_token_q[20]);
    end
  end

  // Read both banks of every lane that the issue register fills
  for (genvar l = 0; l < 4; l++) begin : g_issue_lane
    always_comb begin
      if (!first && u_original.u_issue.lane_valid_q[l]) begin
        lane_banks_read: assert (u_original.u_issue.read_q[u_original.u_issue.lane_feature_q[l]] &&
                                 u_original.u_issue.read_q[4 + u_original.u_issue.lane_depth_q[l]]);
      end
    end
  end

  // Keep the read data equal wherever a gather lane will take it
  for (genvar l = 0; l < 4; l++) begin : g_lane
    wire [2:0] feature_bank = {1'b0, u_original.u_gather.feature_select_q[l]};
    wire [2:0] depth_bank = {1'b1, u_original.u_gather.depth_select_q[l]};

    always_comb begin
      if (!first && u_original.u_gather.valid_q[l]) begin
        feature_read_equal: assert (original_read[feature_bank] == mutant_read[feature_bank]);
        depth_read_equal: assert (original_read[depth_bank] == mutant_read[depth_bank]);
      end
    end
  end

endmodule
