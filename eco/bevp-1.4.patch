Okra-BEVP release 1.4 (interface revision 3, register port acting on the handshake), applied after eco/bevp-1.3.1.patch; written by make r14-patch
--- a/rtl/bevp.sv
+++ b/rtl/bevp.sv
@@ -419,7 +419,6 @@
   ) u_regs (
     .clk            (clk),
     .aclk           (aclk),
-    .aclk_enable    (aclk_enable),
     .register_clear (register_clear),
     .register_reset (register_reset),
     .s_axi_awvalid  (s_axi_awvalid),
--- a/rtl/bevp_regs.sv
+++ b/rtl/bevp_regs.sv
@@ -3,7 +3,6 @@
 module bevp_regs #(parameter int LANES = 4) (
   input  logic        clk,
   input  logic        aclk,
-  input  logic        aclk_enable,
   input  logic        register_clear,
   input  logic        register_reset,
 
@@ -55,6 +54,8 @@
   localparam logic [9:0] CONTROL_WORD = 10'h006;
 
   logic        write_ready_q;
+  logic        status_write_q;
+  logic        status_write_seen_q;
   logic        write_shift_q;
   logic        write_status_q;
   logic        write_control_q;
@@ -65,6 +66,7 @@
   logic [2:0]  pair_event_q;
   logic        cell_event_q;
   logic [2:0]  error_q;
+  logic [2:0]  error_event_q;
   logic        busy_q;
   logic        fill_owned_q;
   logic [31:0] words_q;
@@ -76,6 +78,11 @@
   // write is decoded here and performed from registers on the handshake edge.
   wire write_start = ~write_ready_q & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
 
+  // Act on the handshake itself, not on the readies alone. A master that is
+  // reset drops its valids while the readies are high, and that write then
+  // never took place.
+  wire write_handshake = write_ready_q & s_axi_awvalid & s_axi_wvalid;
+
   always_ff @(posedge aclk) begin
     if (register_clear | register_reset) begin
       write_ready_q <= 1'b0;
@@ -83,7 +90,7 @@
     end
     else begin
       write_ready_q <= write_start;
-      s_axi_bvalid <= write_ready_q | (s_axi_bvalid & ~s_axi_bready);
+      s_axi_bvalid <= write_handshake | (s_axi_bvalid & ~s_axi_bready);
     end
   end
 
@@ -118,7 +125,7 @@
     if (register_reset) begin
       shift <= 5'd0;
     end
-    else if (write_ready_q & write_shift_q) begin
+    else if (write_handshake & write_shift_q) begin
       shift <= write_data_q;
     end
   end
@@ -129,13 +136,14 @@
     if (register_reset) begin
       relu <= 1'b0;
     end
-    else if (write_ready_q & write_control_q) begin
+    else if (write_handshake & write_control_q) begin
       relu <= write_data_q[0];
     end
   end
 
   // Take one read at a time
   wire read_start = ~s_axi_arready & ~s_axi_rvalid & s_axi_arvalid;
+  wire read_handshake = s_axi_arready & s_axi_arvalid;
 
   always_ff @(posedge aclk) begin
     if (register_clear | register_reset) begin
@@ -144,7 +152,7 @@
     end
     else begin
       s_axi_arready <= read_start;
-      s_axi_rvalid <= s_axi_arready | (s_axi_rvalid & ~s_axi_rready);
+      s_axi_rvalid <= read_handshake | (s_axi_rvalid & ~s_axi_rready);
     end
   end
 
@@ -173,7 +181,7 @@
                          | ({32{read_select_q[6]}} & {31'd0, relu});
 
   always_ff @(posedge aclk) begin
-    if (s_axi_arready) begin
+    if (read_handshake) begin
       s_axi_rdata <= read_value;
     end
   end
@@ -201,18 +209,37 @@
     fill_owned_q <= fill_owned;
   end
 
-  // Clear on the clk edge of the write handshake only. The error inputs are
-  // not registered first, so that an error on that same edge, and only
-  // there, keeps its bit set.
-  wire [2:0] error_clear = {3{aclk_enable & write_ready_q & write_status_q}} & write_data_q[2:0];
+  // Note a STATUS write on its handshake edge
+  always_ff @(posedge aclk) begin
+    if (register_clear | register_reset) begin
+      status_write_q <= 1'b0;
+    end
+    else begin
+      status_write_q <= write_handshake & write_status_q;
+    end
+  end
+
+  // Apply the STATUS clear on the clk edge after the handshake, as if it had
+  // been made on the handshake edge itself. The AXI4-Lite valids then reach
+  // only aclk registers, which leave them the aclk budget. A read samples
+  // STATUS on aclk edges only, so no read can see the cycle between. An
+  // error event of the handshake edge is added back, because it keeps its
+  // bit set.
+  wire status_clear_now = status_write_q & ~status_write_seen_q;
+  wire [2:0] error_clear = {3{status_clear_now}} & write_data_q[2:0];
   wire [2:0] error_event = {short_error, orphan_error, kind_error};
+  wire [2:0] error_kept = {3{status_clear_now}} & error_event_q;
 
   always_ff @(posedge clk) begin
     if (register_reset) begin
+      status_write_seen_q <= 1'b0;
+      error_event_q <= 3'd0;
       error_q <= 3'd0;
     end
     else begin
-      error_q <= (error_q & ~error_clear) | error_event;
+      status_write_seen_q <= status_write_q;
+      error_event_q <= error_event;
+      error_q <= (error_q & ~error_clear) | error_kept | error_event;
     end
   end
 
--- a/tests/bench/bevp_tb.sv
+++ b/tests/bench/bevp_tb.sv
@@ -239,6 +239,7 @@
   bit          relu_after = 0;
   bit          shift_switched = 0;
   int unsigned shift_fall_cycle = 0;
+  int unsigned shift_kept = 0;
   int unsigned results_seen = 0;
   int unsigned clamped_bytes = 0;
   bit          window_scoring = 0;
@@ -449,6 +450,13 @@
   int unsigned compute_reset_count = 0;
   int unsigned register_reset_count = 0;
 
+  // Answers and transfers while a cut access is watched
+  bit          cut_watching = 0;
+  int unsigned cut_bvalid_cycles = 0;
+  int unsigned cut_rvalid_cycles = 0;
+  int unsigned cut_first_answer = 0;
+  int unsigned cut_transfers = 0;
+
   // Code that bresp holds between responses, from the last write taken or register reset
   bit          p_awready = 0;
   bit          p_bvalid = 0;
@@ -484,6 +492,8 @@
         want = want_after;
       if (want == want_after && want_after != want_before && s_result_data == want)
         shift_switched = 1;
+      if (cycle >= shift_fall_cycle && want == want_before && want_after != want_before)
+        shift_kept++;
     end
 
     // Keep a result of the RELU window sweep, which judges its data by the write's distance
@@ -643,7 +653,9 @@
       return;
     if (s_awready != s_wready)
       fail($sformatf("awready %b and wready %b differ", s_awready, s_wready));
-    if (s_awready && !(s_axi_awvalid && s_axi_wvalid))
+    // Skip this while s_axi_aresetn is low. A master in reset drives its valids low, even
+    // against readies that the block raised before the pin fell.
+    if (s_awready && s_axi_aresetn && !(s_axi_awvalid && s_axi_wvalid))
       fail("awready raised without both address and data");
     if (s_awready && write_outstanding)
       fail("write taken before the previous response was accepted");
@@ -804,6 +816,18 @@
     if (list_fire || fill_fire || result_fire || aw_fire || ar_fire || b_fire || r_fire)
       last_activity = cycle;
 
+    // Count answers and transfers while a cut access is watched
+    if (cut_watching) begin
+      if ((s_bvalid || s_rvalid) && cut_bvalid_cycles + cut_rvalid_cycles == 0)
+        cut_first_answer = cycle;
+      if (s_bvalid)
+        cut_bvalid_cycles++;
+      if (s_rvalid)
+        cut_rvalid_cycles++;
+      if (aw_fire || w_fire || ar_fire)
+        cut_transfers++;
+    end
+
     // Drop what a compute-domain reset discards
     if (!rst_n && rst_low_edges == COMPUTE_CLOSE_EDGES) begin
       model.forget();
@@ -2871,6 +2895,211 @@
     expect_every_register("after register-domain resets");
   endtask
 
+  // Accesses cut by the register-domain reset
+  localparam int CUT_CELLS = 60;
+  int            cut_pixels [$];
+
+  // Fill the group 0 features and the depth words of eight pixels with small values. A cell of
+  // one of their pairs then has channels of both signs and does not saturate at SHIFT 0.
+  task automatic fill_small_pixels();
+    logic [127:0] data;
+    int           pixel;
+    cut_pixels.delete();
+    for (int i = 0; i < 8; i++) begin
+      pixel = (37 * i + 5) % 256;
+      cut_pixels.push_back(pixel);
+      for (int k = 0; k < 16; k++)
+        data[8*k +: 8] = (k + i) % 2 ? 8'(-1 - int'(random_below(11))) : 8'(1 + random_below(11));
+      fill_queue.push_back({5'b0, 3'(pixel % 4), 2'd0, 6'(pixel / 4), data});
+      for (int b = 0; b < 4; b++) begin
+        for (int k = 0; k < 16; k++)
+          data[8*k +: 8] = 8'(4 + random_below(8));
+        fill_queue.push_back({5'b0, 3'(4 + b), 8'(pixel), data});
+      end
+    end
+    fill_gap_percent = 0;
+    wait_until_fill_done();
+  endtask
+
+  // Offer an access and drop s_axi_aresetn after its readies have risen, before the aclk edge
+  // that would take it. The valids fall with the pin, as a master in reset drives them, so no
+  // edge sees a valid with its ready. Kinds: 0 write of SHIFT, 1 write of CONTROL, 2 read of
+  // SHIFT, 3 write of SHIFT beside a read of CONTROL. With ON_ACLK the first edge that samples
+  // the pin low is the aclk edge after the readies rose, otherwise the clk edge before it.
+  task automatic cut_access(int kind, bit on_aclk, logic [15:0] cell_base);
+    string       name;
+    string       edge_kind;
+    string       readies;
+    bit          writes;
+    bit          reads;
+    logic [11:0] write_address;
+    logic [31:0] write_data;
+    logic [11:0] read_address;
+    int          pixel;
+    int unsigned waited;
+    int unsigned ready_edge;
+    int unsigned low_cycles;
+    int unsigned results_before;
+    int unsigned results_at_fall;
+
+    writes = kind != 2;
+    reads = kind >= 2;
+    write_address = kind == 1 ? ADDR_CONTROL : ADDR_SHIFT;
+    write_data = kind == 1 ? 32'h0 : 32'h2;
+    read_address = kind == 2 ? ADDR_SHIFT : ADDR_CONTROL;
+    case (kind)
+      0: name = "write of 2 to SHIFT";
+      1: name = "write of 0 to CONTROL";
+      2: name = "read of SHIFT";
+      default: name = "write of 2 to SHIFT with a read of CONTROL";
+    endcase
+    edge_kind = "a clk edge between aclk edges";
+    if (on_aclk)
+      edge_kind = "an aclk edge";
+
+    // Set SHIFT and RELU so that the cut write would show in the results
+    shift_before = kind == 1 ? 2 : 9;
+    relu_before = 1;
+    shift_after = 0;
+    relu_after = 0;
+    write_shift(shift_before);
+    write_relu(relu_before);
+
+    // Stream one-pair cells, which close about every two cycles
+    results_before = results_seen;
+    list_gap_percent = 0;
+    result_mode = 0;
+    for (int i = 0; i < CUT_CELLS; i++) begin
+      pixel = cut_pixels[random_below(cut_pixels.size())];
+      list_queue.push_back({2'b01, 29'h0, 15'd1, 2'd0, cell_base + 16'(i)});
+      list_queue.push_back({2'b10, 2'b00, 45'h0, 1'b1, 8'(pixel), 6'(random_below(64))});
+    end
+    tick(20 + random_below(8));
+
+    // Offer the access and wait for its readies
+    aclk_step();
+    if (writes) begin
+      s_axi_awvalid = 1'b1;
+      s_axi_awaddr = write_address;
+      s_axi_wvalid = 1'b1;
+      s_axi_wdata = write_data;
+      s_axi_wstrb = 4'hf;
+    end
+    if (reads) begin
+      s_axi_arvalid = 1'b1;
+      s_axi_araddr = read_address;
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    waited = 0;
+    do begin
+      aclk_step();
+      if (aw_fire || w_fire || ar_fire)
+        stop($sformatf("%s taken before the reset could cut it", name));
+      @(negedge clk);
+      #(period_ns / 8);
+      if (++waited > 16)
+        stop($sformatf("%s: no ready in 16 aclk cycles", name));
+    end while (!(s_awready || s_arready));
+    ready_edge = cycle;
+    readies = "";
+    if (s_awready && s_wready)
+      readies = {readies, " awready wready"};
+    if (s_arready)
+      readies = {readies, " arready"};
+
+    // Drop the pin and the valids together
+    if (on_aclk) begin
+      tick();
+      #(period_ns * (0.05 + 0.1 * random_below(7)));
+    end else begin
+      #(period_ns * (0.05 + 0.05 * random_below(4)));
+    end
+    s_axi_aresetn = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    register_reset_count++;
+    shift_fall_cycle = cycle + 1;
+    shift_switched = 0;
+    shift_kept = 0;
+    shift_switching = 1;
+    results_at_fall = results_seen;
+    cut_bvalid_cycles = 0;
+    cut_rvalid_cycles = 0;
+    cut_transfers = 0;
+    cut_watching = 1;
+    note($sformatf("%s:%s up from edge 0, s_axi_aresetn first sampled low on edge %0d, %s",
+                   name, readies, cycle + 1 - ready_edge, edge_kind));
+
+    // Hold the pin low for four to six cycles
+    low_cycles = 4 + random_below(3);
+    #(period_ns * low_cycles);
+    s_axi_aresetn = 1'b1;
+    note($sformatf("s_axi_aresetn high after %0d cycles", low_cycles));
+
+    // Offer to take answers for 16 aclk cycles with no access
+    tick();
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    repeat (16)
+      aclk_step();
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    cut_watching = 0;
+    if (cut_transfers != 0)
+      fail($sformatf("%s: %0d transfers while the access was cut", name, cut_transfers));
+    if (cut_bvalid_cycles + cut_rvalid_cycles != 0)
+      fail($sformatf("%s cut by s_axi_aresetn, first sampled low on %s: bvalid in %0d cycles and rvalid in %0d, first up on edge %0d, expected no answer",
+                     name, edge_kind, cut_bvalid_cycles, cut_rvalid_cycles, cut_first_answer - 1 - ready_edge));
+
+    // Check the reset values
+    expect_register(ADDR_SHIFT, 32'h0, {"SHIFT after the cut ", name});
+    expect_register(ADDR_CONTROL, 32'h0, {"CONTROL after the cut ", name});
+
+    // Check that every cell used the values before or after the reset
+    wait_drained();
+    check_count({"results around the cut ", name}, results_seen - results_before, CUT_CELLS);
+    if (!shift_switched)
+      fail({"no result after the cut ", name, " showed SHIFT 0 and RELU 0"});
+    shift_switching = 0;
+    expect_shift = 0;
+    expect_relu = 0;
+    note($sformatf("%0d results taken before the pin fell and %0d after it, %0d of those still with SHIFT %0d and RELU 1",
+                   results_at_fall - results_before, results_seen - results_at_fall, shift_kept, shift_before));
+
+    // Write and read both registers, then send a cell with the new values
+    expect_write(ADDR_SHIFT, 32'h5, RESP_OKAY, {"SHIFT after the cut ", name});
+    expect_shift = 5;
+    expect_register(ADDR_SHIFT, 32'h5, {"SHIFT written after the cut ", name});
+    expect_write(ADDR_CONTROL, 32'h1, RESP_OKAY, {"CONTROL after the cut ", name});
+    expect_relu = 1;
+    expect_register(ADDR_CONTROL, 32'h1, {"CONTROL written after the cut ", name});
+    results_before = results_seen;
+    inject({2'b01, 29'h0, 15'd1, 2'd0, cell_base + 16'(CUT_CELLS)}, -1);
+    inject({2'b10, 2'b00, 45'h0, 1'b1, 8'(cut_pixels[0]), 6'(random_below(64))}, -1);
+    wait_drained();
+    check_count({"results after the cut ", name}, results_seen - results_before, 1);
+    expect_register(ADDR_STATUS, status_word(0), {"STATUS after the cut ", name});
+  endtask
+
+  // Cut each access at both aclk phases, twice, with cells closing around every reset. The
+  // counters restart while the list runs, so this test does not read them.
+  task automatic test_register_cut();
+    int unsigned trials;
+    start_block();
+    note("filling eight pixels with small features and weights");
+    fill_small_pixels();
+    trials = 0;
+    for (int round = 0; round < 2; round++)
+      for (int kind = 0; kind < 4; kind++)
+        for (int on_aclk = 1; on_aclk >= 0; on_aclk--) begin
+          cut_access(kind, on_aclk, 16'h9000 + 16'(trials << 7));
+          trials++;
+        end
+    note($sformatf("%0d accesses cut by s_axi_aresetn", trials));
+  endtask
+
   task automatic run_parts(string name);
     string       directory;
     int          found = 0;
@@ -3044,7 +3273,8 @@
   initial begin wait (test_started); if (test_name == "backpressure") begin test_backpressure(); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "fill") begin test_fill(); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "reset_compute") begin test_reset_compute(); test_finished = 1; end end
-  initial begin wait (test_started); if (test_name == "reset_register") begin test_reset_register(); test_finished = 1; end end
+  // The run reset_register also cuts register accesses by the reset, because sign-off takes at most 12 runs
+  initial begin wait (test_started); if (test_name == "reset_register") begin test_reset_register(); test_register_cut(); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "registers") begin test_registers(); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "malformed") begin test_case("malformed"); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "requant") begin test_requant(); test_finished = 1; end end
@@ -3052,6 +3282,7 @@
   initial begin wait (test_started); if (test_name == "cases") begin test_cases(); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "clash") begin test_clash(); test_finished = 1; end end
   initial begin wait (test_started); if (test_name == "samepixel") begin test_samepixel(); test_finished = 1; end end
+  initial begin wait (test_started); if (test_name == "register_cut") begin test_register_cut(); test_finished = 1; end end
 
   initial begin
     rst_n = 1'b0;
@@ -3087,7 +3318,7 @@
 
     if (!(test_name inside {"workload", "nearfield", "random", "backpressure", "fill", "reset_compute",
                             "reset_register", "registers", "malformed", "requant", "bigcell", "cases", "clash",
-                            "samepixel"}))
+                            "samepixel", "register_cut"}))
       stop($sformatf("unknown test %s", test_name));
     test_started = 1;
     wait (test_finished);
