Okra-BEVP release 1.3.1 (interface revision 3), applied after eco/bevp-1.1.patch; written by make eco2-patch
--- a/model/bevp_model.py
+++ b/model/bevp_model.py
@@ -25,7 +25,7 @@
 MASK32 = (1 << 32) - 1
 
 ID_PREFIX = 0x4256
-ID_REVISION = 2
+ID_REVISION = 3
 
 ADDR_ID = 0x000
 ADDR_SHIFT = 0x004
@@ -37,6 +37,9 @@
 
 CONTROL_RELU = 1 << 0
 
+RESP_OKAY = 0b00
+RESP_SLVERR = 0b10
+
 
 class ModelError(Exception):
     pass
@@ -416,6 +419,10 @@
         }
         return registers.get(address & 0xFFC, 0)
 
+    def response(self, address):
+        # Reads and writes share the map, so a write to a read-only register is OKAY
+        return RESP_OKAY if address & 0xFFC <= ADDR_CONTROL else RESP_SLVERR
+
     def fill(self, bank, address, data):
         raw = data.to_bytes(16, "little")
         if bank < 4:
--- a/rtl/bevp_regs.sv
+++ b/rtl/bevp_regs.sv
@@ -44,7 +44,7 @@
   output logic        relu
 );
 
-  localparam logic [31:0] IDENTITY = {16'h4256, 4'h0, 4'(LANES), 8'h02};
+  localparam logic [31:0] IDENTITY = {16'h4256, 4'h0, 4'(LANES), 8'h03};
 
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] SHIFT_WORD = 10'h001;
@@ -59,6 +59,7 @@
   logic        write_status_q;
   logic        write_control_q;
   logic [4:0]  write_data_q;
+  logic        write_unmapped_q;
   logic [6:0]  read_select_q;
   logic        word_event_q;
   logic [2:0]  pair_event_q;
@@ -70,10 +71,6 @@
   logic [31:0] pairs_q;
   logic [31:0] cells_q;
 
-  // Answer OKAY to every request
-  assign s_axi_bresp = 2'b00;
-  assign s_axi_rresp = 2'b00;
-
   // Raise both readies one aclk cycle after address and data are both seen.
   // The valids and data must then stay unchanged until the handshake, so the
   // write is decoded here and performed from registers on the handshake edge.
@@ -103,6 +100,19 @@
     end
   end
 
+  // Answer SLVERR to a write above CONTROL. The flag is reset with the
+  // handshake so that bresp is known from reset on.
+  always_ff @(posedge aclk) begin
+    if (register_clear | register_reset) begin
+      write_unmapped_q <= 1'b0;
+    end
+    else if (write_start) begin
+      write_unmapped_q <= s_axi_awaddr[11:2] > CONTROL_WORD;
+    end
+  end
+
+  assign s_axi_bresp = {write_unmapped_q, 1'b0};
+
   // Hold the shift
   always_ff @(posedge aclk) begin
     if (register_reset) begin
@@ -168,6 +178,10 @@
     end
   end
 
+  // Answer SLVERR to a read that selects no register. The select has no
+  // reset, so rvalid qualifies it.
+  assign s_axi_rresp = {s_axi_rvalid & ~|read_select_q, 1'b0};
+
   // Register the counted events, dropping those of a register reset cycle
   always_ff @(posedge clk) begin
     if (register_reset) begin
--- a/tests/bench/bevp_tb.sv
+++ b/tests/bench/bevp_tb.sv
@@ -14,7 +14,10 @@
   localparam logic [11:0] ADDR_CELLS  = 12'h014;
   localparam logic [11:0] ADDR_CONTROL = 12'h018;
 
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
+
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam int FILL_DEPTH   = 8192;
   localparam int LIST_DEPTH   = 65536;
@@ -139,6 +142,11 @@
   logic [31:0] block_id;
   int unsigned last_activity = 0;
 
+  // Addresses 0x000 to 0x01B are mapped, read-only registers included
+  function automatic logic [1:0] response_for(logic [11:0] address);
+    return address[11:2] <= ADDR_CONTROL[11:2] ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
   function automatic void note(string message);
     $display("[%0d] %s", cycle, message);
   endfunction
@@ -254,9 +262,19 @@
   bit          ar_fire;
   bit          r_fire;
   logic [31:0] r_fire_data;
+  logic [1:0]  r_fire_resp;
+  logic [1:0]  b_fire_resp;
   int unsigned aw_fire_cycle = 0;
   int unsigned ar_fire_cycle = 0;
 
+  // Response due for the write and the read in progress, from the address taken
+  logic [11:0] write_address_due = '0;
+  logic [1:0]  write_response_due = RESP_OKAY;
+  bit          write_response_judged = 0;
+  logic [11:0] read_address_due = '0;
+  logic [1:0]  read_response_due = RESP_OKAY;
+  bit          read_response_judged = 0;
+
   // Measurements
   int unsigned first_list_cycle = 0;
   int unsigned last_result_cycle = 0;
@@ -431,6 +449,14 @@
   int unsigned compute_reset_count = 0;
   int unsigned register_reset_count = 0;
 
+  // Code that bresp holds between responses, from the last write taken or register reset
+  bit          p_awready = 0;
+  bit          p_bvalid = 0;
+  bit          p_bready = 0;
+  logic [1:0]  bresp_want = RESP_OKAY;
+  logic [11:0] bresp_address = '0;
+  bit          bresp_from_reset = 1;
+
   function automatic void score_result();
     result_t     result;
     logic [127:0] want;
@@ -527,9 +553,44 @@
       fail($sformatf("compute domain in reset: list_ready %b fill_ready %b result_valid %b",
                      s_list_ready, s_fill_ready, s_result_valid));
 
-    // Check response codes
-    if (s_bresp !== 2'b00 || s_rresp !== 2'b00)
-      fail($sformatf("response not OKAY: bresp %b rresp %b", s_bresp, s_rresp));
+    // Check bit 0 of both response codes, which no response sets
+    if (s_bresp[0] !== 1'b0 || s_rresp[0] !== 1'b0)
+      fail($sformatf("response bit 0 not 0: bresp %b rresp %b", s_bresp, s_rresp));
+
+    // Check rresp outside a read response
+    if (!s_rvalid && s_rresp !== RESP_OKAY)
+      fail($sformatf("rresp %b with rvalid low, expected 00", s_rresp));
+
+    // Follow bresp through writes and register-domain resets
+    if (s_awready && !p_awready) begin
+      bresp_want = response_for(s_axi_awaddr);
+      bresp_address = s_axi_awaddr;
+      bresp_from_reset = 0;
+      if (s_bresp !== bresp_want)
+        fail($sformatf("bresp %b on the edge that raised awready for the write to %h, expected %b",
+                       s_bresp, s_axi_awaddr, bresp_want));
+    end else if (!s_axi_aresetn && (register_closed || (s_bresp === RESP_OKAY && !s_awready && !s_bvalid))) begin
+      bresp_want = RESP_OKAY;
+      bresp_from_reset = 1;
+    end
+
+    // A response that the register-domain reset drops while bready is low takes bresp to
+    // OKAY on the same edge
+    if (!s_axi_aresetn && p_bvalid && !p_bready && !s_bvalid && s_bresp !== RESP_OKAY)
+      fail($sformatf("bresp %b on the edge that dropped a waiting write response in register-domain reset, expected 00",
+                     s_bresp));
+    else if (s_bresp !== bresp_want) begin
+      if (register_closed)
+        fail($sformatf("bresp %b in register-domain reset, expected 00", s_bresp));
+      else if (bresp_from_reset)
+        fail($sformatf("bresp %b after register-domain reset with no write taken, expected 00", s_bresp));
+      else
+        fail($sformatf("bresp %b after the write to %h, expected %b until the next write is taken",
+                       s_bresp, bresp_address, bresp_want));
+    end
+    p_awready = s_awready;
+    p_bvalid = s_bvalid;
+    p_bready = s_axi_bready;
 
     // Check AXI4-Lite outputs change only on aclk edges
     if (phase_running && phase_was_running && !p_aclk_phase &&
@@ -596,12 +657,37 @@
       fail("write response withdrawn or changed before bready");
     if (pa_known && pa_rvalid && !pa_rready && (!s_rvalid || s_rdata !== pa_rdata || s_rresp !== pa_rresp))
       fail($sformatf("read data withdrawn or changed before rready: %h -> %h", pa_rdata, s_rdata));
-    if (aw_fire)
+
+    // Check each response against the address of its own access, once
+    if (s_bvalid && write_outstanding && !write_response_judged) begin
+      write_response_judged = 1;
+      if (s_bresp !== write_response_due)
+        fail($sformatf("write to %h answered bresp %b, expected %b", write_address_due, s_bresp,
+                       write_response_due));
+    end
+    if (s_rvalid && read_outstanding && !read_response_judged) begin
+      read_response_judged = 1;
+      if (s_rresp !== read_response_due)
+        fail($sformatf("read of %h answered rresp %b, expected %b", read_address_due, s_rresp,
+                       read_response_due));
+      if (read_response_due == RESP_SLVERR && s_rdata !== 32'h0)
+        fail($sformatf("read of unmapped %h returned %h, expected 0", read_address_due, s_rdata));
+    end
+
+    if (aw_fire) begin
       write_outstanding = 1;
+      write_address_due = s_axi_awaddr;
+      write_response_due = response_for(s_axi_awaddr);
+      write_response_judged = 0;
+    end
     if (b_fire)
       write_outstanding = 0;
-    if (ar_fire)
+    if (ar_fire) begin
       read_outstanding = 1;
+      read_address_due = s_axi_araddr;
+      read_response_due = response_for(s_axi_araddr);
+      read_response_judged = 0;
+    end
     if (r_fire)
       read_outstanding = 0;
     pa_known = 1;
@@ -709,8 +795,12 @@
       aw_fire_cycle = cycle;
     if (ar_fire)
       ar_fire_cycle = cycle;
-    if (r_fire)
+    if (r_fire) begin
       r_fire_data = s_rdata;
+      r_fire_resp = s_rresp;
+    end
+    if (b_fire)
+      b_fire_resp = s_bresp;
     if (list_fire || fill_fire || result_fire || aw_fire || ar_fire || b_fire || r_fire)
       last_activity = cycle;
 
@@ -777,6 +867,8 @@
   int unsigned  reads_asked = 0;
   int unsigned  reads_done = 0;
   logic [31:0]  read_answer;
+  logic [1:0]   read_answer_resp;
+  logic [1:0]   write_answer_resp;
 
   // Requests go through one write and one read process each, so that the
   // protocol code is built once and not at every call site.
@@ -838,9 +930,10 @@
         s_axi_awvalid = 1'b1;
         s_axi_awaddr = request.address;
       end
-      if (b_fire)
+      if (b_fire) begin
+        write_answer_resp = b_fire_resp;
         done = 1;
-      else if (s_bvalid && !s_axi_bready) begin
+      end else if (s_bvalid && !s_axi_bready) begin
         if (wait_count > 0)
           wait_count--;
         if (wait_count == 0)
@@ -850,6 +943,7 @@
         fail($sformatf("write to %h not answered in 200 aclk cycles", request.address));
         s_axi_awvalid = 1'b0;
         s_axi_wvalid = 1'b0;
+        write_answer_resp = 2'bxx;
         done = 1;
       end
     end
@@ -882,6 +976,7 @@
       end
       if (r_fire) begin
         read_answer = r_fire_data;
+        read_answer_resp = r_fire_resp;
         done = 1;
       end else if (s_rvalid && !s_axi_rready) begin
         if (wait_count > 0)
@@ -893,6 +988,7 @@
         fail($sformatf("read of %h not answered in 200 aclk cycles", request.address));
         s_axi_arvalid = 1'b0;
         read_answer = '0;
+        read_answer_resp = 2'bxx;
         done = 1;
       end
     end
@@ -901,11 +997,21 @@
     reads_done++;
   end
 
-  task automatic expect_register(logic [11:0] address, logic [31:0] want, string name);
+  task automatic expect_register(logic [11:0] address, logic [31:0] want, string name,
+                                 logic [1:0] want_resp = RESP_OKAY);
     logic [31:0] value;
     axi_read(address, value);
     if (value !== want)
       fail($sformatf("%s (%h) read %h, expected %h", name, address, value, want));
+    if (read_answer_resp !== want_resp)
+      fail($sformatf("%s (%h) read answered rresp %b, expected %b", name, address, read_answer_resp, want_resp));
+  endtask
+
+  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic [1:0] want_resp, string name,
+                              logic [3:0] strobe = 4'hf, int order = 0);
+    axi_write(address, data, strobe, order);
+    if (write_answer_resp !== want_resp)
+      fail($sformatf("%s (%h) write answered bresp %b, expected %b", name, address, write_answer_resp, want_resp));
   endtask
 
   task automatic write_shift(int value);
@@ -1073,7 +1179,7 @@
     axi_read(ADDR_ID, id);
     lanes = int'(id[11:8]);
     if (id[31:12] !== 20'h42560 || id[7:0] !== REVISION || lanes < 2 || lanes > 4)
-      stop($sformatf("ID read %h", id));
+      stop($sformatf("ID read %h, expected 4256_0n%h with n from 2 to 4", id, REVISION));
     model = new(lanes);
     block_id = id;
     result_mode = 0;
@@ -1544,8 +1650,64 @@
                 results_seen - results_before, words.size() - cell_words + 1);
   endtask
 
-  // Place a compute-domain reset in mid-traffic and restart from the first undelivered cell
-  task automatic compute_reset_in_traffic(bit fill_first);
+  // Start a write and leave its response waiting with bready low
+  task automatic hold_write_response(logic [11:0] address);
+    int waited;
+    waited = 0;
+    aclk_step();
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = address;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = random32();
+    s_axi_wstrb = 4'hf;
+    s_axi_bready = 1'b0;
+    do begin
+      aclk_step();
+      if (aw_fire) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      if (++waited > 32)
+        stop($sformatf("write to %h not answered", address));
+    end while (!s_bvalid);
+  endtask
+
+  // Start a read and leave its data waiting with rready low
+  task automatic hold_read_data(logic [11:0] address);
+    int waited;
+    waited = 0;
+    aclk_step();
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr = address;
+    s_axi_rready = 1'b0;
+    do begin
+      aclk_step();
+      if (ar_fire)
+        s_axi_arvalid = 1'b0;
+      if (++waited > 32)
+        stop($sformatf("read of %h not answered", address));
+    end while (!s_rvalid);
+  endtask
+
+  // Take the waiting write response and check its status
+  task automatic take_write_response(logic [1:0] want, string when);
+    int waited;
+    waited = 0;
+    aclk_step();
+    s_axi_bready = 1'b1;
+    do begin
+      aclk_step();
+      if (++waited > 32)
+        stop($sformatf("write response held %s not taken", when));
+    end while (!b_fire);
+    s_axi_bready = 1'b0;
+    if (b_fire_resp !== want)
+      fail($sformatf("write response held %s answered bresp %b, expected %b", when, b_fire_resp, want));
+  endtask
+
+  // Place a compute-domain reset in mid-traffic and restart from the first undelivered cell.
+  // With HOLD_WRITE an unmapped write waits for bready across the reset.
+  task automatic compute_reset_in_traffic(bit fill_first, bit hold_write = 0);
     int unsigned  headers [$];
     int unsigned  restart;
     int unsigned  low_cycles;
@@ -1575,6 +1737,13 @@
       tick(30);
     end
 
+    // Leave an unmapped write response waiting
+    if (hold_write) begin
+      hold_write_response(12'h01c);
+      note("write to 01c answered, bready held low");
+      tick(random_below(4));
+    end
+
     // Drop rst_n at a random phase
     #(period_ns * (0.05 + 0.1 * random_below(8)));
     rst_n = 1'b0;
@@ -1635,6 +1804,15 @@
       wait_until_fill_done();
       list_enable = 1;
     end
+
+    // Take the held response, then check the next accesses
+    if (hold_write) begin
+      take_write_response(RESP_SLVERR, "across the compute-domain reset");
+      expect_write(12'hffc, 32'hffff_ffff, RESP_SLVERR, "unmapped 0xffc after compute reset");
+      expect_register(12'h020, 32'h0, "unmapped 0x020 after compute reset", RESP_SLVERR);
+      expect_write(ADDR_SHIFT, 32'(expect_shift), RESP_OKAY, "SHIFT after compute reset");
+      note("held write answered SLVERR, next unmapped write SLVERR, SHIFT write OKAY");
+    end
   endtask
 
   task automatic test_reset_compute();
@@ -1656,9 +1834,9 @@
     expect_idle_registers();
 
     // Repeat with RELU set, which the compute-domain reset keeps
-    note("compute-domain reset in traffic with RELU set");
+    note("compute-domain reset in traffic with RELU set and an unmapped write waiting");
     write_relu(1);
-    compute_reset_in_traffic(0);
+    compute_reset_in_traffic(0, 1);
     wait_drained();
     expect_idle_registers();
   endtask
@@ -1795,9 +1973,64 @@
     expect_idle_registers();
 
     register_reset_with_relu();
+    register_reset_with_unmapped_access();
     register_reset_in_scan_mode();
   endtask
 
+  // Drop s_axi_aresetn in traffic while an unmapped write and an unmapped read wait with bready
+  // and rready low. The reset discards both answers, which must not come back after release.
+  task automatic register_reset_with_unmapped_access();
+    int unsigned fall_cycle;
+    int unsigned answers;
+    note("fourth register-domain reset in traffic, with an unmapped write and read waiting");
+    result_mode = 1;
+    list_gap_percent = 3;
+    queue_list(0, case_words);
+    tick(150 + random_below(600));
+    hold_write_response(12'hffc);
+    hold_read_data(12'h01c);
+    tick(random_below(4));
+
+    #(period_ns * (0.05 + 0.1 * random_below(8)));
+    s_axi_aresetn = 1'b0;
+    register_reset_count++;
+    fall_cycle = cycle;
+    tick(60 + random_below(60));
+    list_enable = 0;
+    wait_drained();
+    tick(30);
+    #(period_ns * (0.05 + 0.1 * random_below(8)));
+    s_axi_aresetn = 1'b1;
+    note($sformatf("s_axi_aresetn high after %0d cycles", cycle - fall_cycle));
+    exp_words = 0;
+    exp_cells = 0;
+    pairs_base = 0;
+    model.pairs = 0;
+
+    // Offer to take answers for 16 aclk cycles, then check the next accesses
+    aclk_step();
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    answers = 0;
+    repeat (16) begin
+      aclk_step();
+      if (b_fire || r_fire)
+        answers++;
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (answers != 0)
+      fail($sformatf("%0d answers given after the register-domain reset with no access taken", answers));
+    expect_write(12'h01c, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x01c after register reset in traffic");
+    expect_register(12'hffc, 32'h0, "unmapped 0xffc after register reset in traffic", RESP_SLVERR);
+    expect_register(ADDR_SHIFT, 32'h0, "SHIFT after register reset in traffic");
+    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after register reset in traffic");
+    list_enable = 1;
+    result_mode = 0;
+    wait_drained();
+    expect_idle_registers();
+  endtask
+
   // Drop s_axi_aresetn in traffic with RELU set. Results that close after the reset has acted
   // use SHIFT 0 and RELU 0, and some of them must show it.
   task automatic register_reset_with_relu();
@@ -1975,19 +2208,19 @@
 
     // Check unmapped and read-only addresses
     note("unmapped and read-only addresses");
-    expect_register(12'h01c, 32'h0, "unmapped 0x01c");
-    expect_register(12'h100, 32'h0, "unmapped 0x100");
-    expect_register(12'h818, 32'h0, "unmapped 0x818");
-    expect_register(12'hffc, 32'h0, "unmapped 0xffc");
-    axi_write(12'h01c, 32'hffff_ffff);
-    axi_write(12'h804, 32'hffff_ffff);
-    axi_write(12'h818, 32'hffff_ffff);
-    axi_write(ADDR_ID, 32'h0);
-    axi_write(ADDR_WORDS, 32'hffff_ffff);
-    axi_write(ADDR_PAIRS, 32'hffff_ffff);
-    axi_write(ADDR_CELLS, 32'hffff_ffff);
-    axi_write(ADDR_STATUS, 32'hffff_fff8);
-    expect_register(12'h01c, 32'h0, "unmapped 0x01c after a write");
+    expect_register(12'h01c, 32'h0, "unmapped 0x01c", RESP_SLVERR);
+    expect_register(12'h100, 32'h0, "unmapped 0x100", RESP_SLVERR);
+    expect_register(12'h818, 32'h0, "unmapped 0x818", RESP_SLVERR);
+    expect_register(12'hffc, 32'h0, "unmapped 0xffc", RESP_SLVERR);
+    expect_write(12'h01c, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x01c");
+    expect_write(12'h804, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x804");
+    expect_write(12'h818, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x818");
+    expect_write(ADDR_ID, 32'h0, RESP_OKAY, "ID");
+    expect_write(ADDR_WORDS, 32'hffff_ffff, RESP_OKAY, "WORDS");
+    expect_write(ADDR_PAIRS, 32'hffff_ffff, RESP_OKAY, "PAIRS");
+    expect_write(ADDR_CELLS, 32'hffff_ffff, RESP_OKAY, "CELLS");
+    expect_write(ADDR_STATUS, 32'hffff_fff8, RESP_OKAY, "STATUS");
+    expect_register(12'h01c, 32'h0, "unmapped 0x01c after a write", RESP_SLVERR);
     expect_register(ADDR_ID, id, "ID after a write");
     expect_register(ADDR_SHIFT, 32'h03, "SHIFT after other writes");
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL after other writes");
@@ -2109,6 +2342,9 @@
 
     registers_across_resets();
     relu_window();
+    unmapped_addresses();
+    back_to_back_accesses();
+    unmapped_across_resets();
   endtask
 
   // Find a pair of group 0 whose product is negative in some channels and positive in others
@@ -2304,6 +2540,337 @@
     expect_idle_registers();
   endtask
 
+  // Read ID, SHIFT and CONTROL, then STATUS and the counters
+  task automatic expect_every_register(string when);
+    expect_register(ADDR_ID, block_id, {"ID ", when});
+    expect_register(ADDR_SHIFT, 32'(expect_shift), {"SHIFT ", when});
+    expect_register(ADDR_CONTROL, 32'(expect_relu), {"CONTROL ", when});
+    expect_idle_registers();
+  endtask
+
+  // Read and write unmapped addresses with SHIFT, CONTROL, STATUS and the counters away from
+  // their reset values. Besides the first unmapped words and the top word, each register's
+  // address is tried with one more address bit set from bit 5 up, so that a decoder that
+  // ignores a bit shows.
+  task automatic unmapped_addresses();
+    logic [11:0] addresses [$];
+    logic [11:0] address;
+
+    note("unmapped reads and writes answer SLVERR");
+    write_shift(12);
+    write_relu(1);
+    send_short_cell(16'h7a00);
+    inject({2'b11, 62'(random32())}, -1);
+    expect_every_register("before unmapped accesses");
+
+    // Try each write order and an empty strobe at the named addresses
+    addresses = '{12'h01c, 12'h020, 12'hffc};
+    foreach (addresses[i]) begin
+      address = addresses[i];
+      expect_register(address, 32'h0, $sformatf("unmapped %h", address), RESP_SLVERR);
+      expect_write(address, 32'hffff_ffff, RESP_SLVERR, $sformatf("unmapped %h", address));
+      expect_write(address, 32'h0, RESP_SLVERR, $sformatf("unmapped %h, address first", address), 4'hf, 1);
+      expect_write(address, 32'hffff_ffff, RESP_SLVERR, $sformatf("unmapped %h, data first", address), 4'hf, 2);
+      expect_write(address, 32'h0, RESP_SLVERR, $sformatf("unmapped %h with no strobe", address), 4'h0);
+      expect_register(address, 32'h0, $sformatf("unmapped %h after writes", address), RESP_SLVERR);
+    end
+    expect_every_register("after writes to 0x01c, 0x020 and 0xffc");
+
+    // Sweep the rest
+    addresses = '{12'h01f, 12'h024, 12'h7fc, 12'h800, 12'hfff};
+    for (int bit_index = 5; bit_index < 12; bit_index++)
+      for (int word = 0; word <= 6; word++)
+        addresses.push_back(12'(4 * word) | (12'h1 << bit_index));
+    foreach (addresses[i]) begin
+      address = addresses[i];
+      expect_register(address, 32'h0, $sformatf("unmapped %h", address), RESP_SLVERR);
+      expect_write(address, 32'hffff_ffff, RESP_SLVERR, $sformatf("unmapped %h", address));
+      expect_write(address, 32'h0, RESP_SLVERR, $sformatf("unmapped %h", address));
+    end
+    note($sformatf("%0d unmapped addresses read and written", addresses.size() + 3));
+    expect_every_register("after unmapped accesses");
+
+    // Write the read-only registers and bits, which answer OKAY and keep their values
+    note("writes to read-only registers answer OKAY");
+    expect_write(ADDR_ID, 32'hffff_ffff, RESP_OKAY, "ID");
+    expect_write(12'h002, 32'h0, RESP_OKAY, "ID at 0x002", 4'h4);
+    expect_write(12'h001, 32'hffff_ffff, RESP_OKAY, "ID at 0x001 with no strobe", 4'h0);
+    expect_write(ADDR_WORDS, 32'h0, RESP_OKAY, "WORDS");
+    expect_write(ADDR_PAIRS, 32'h0, RESP_OKAY, "PAIRS", 4'h1, 1);
+    expect_write(ADDR_CELLS, 32'h0, RESP_OKAY, "CELLS", 4'hf, 2);
+    expect_write(ADDR_STATUS, 32'hffff_fcf8, RESP_OKAY, "STATUS above the error bits");
+    expect_every_register("after writes to read-only registers");
+
+    // Clear KIND_ERROR and RELU for the steps that follow
+    axi_write(ADDR_STATUS, 32'h1);
+    model.errors[0] = 0;
+    write_relu(0);
+    expect_every_register("after clearing STATUS and CONTROL");
+  endtask
+
+  // Present a second write as soon as the first is taken, and hold the first response for
+  // HOLD aclk cycles. The block then holds both accesses at once.
+  task automatic write_pair(logic [11:0] first, logic [31:0] first_data, logic [11:0] second,
+                            logic [31:0] second_data, int hold, output logic [1:0] first_resp,
+                            output logic [1:0] second_resp);
+    int taken;
+    int answered;
+    int held;
+    int waited;
+    taken = 0;
+    answered = 0;
+    held = 0;
+    waited = 0;
+    first_resp = 2'bxx;
+    second_resp = 2'bxx;
+    aclk_step();
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = first;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = first_data;
+    s_axi_wstrb = 4'hf;
+    s_axi_bready = hold == 0;
+    while (answered < 2) begin
+      aclk_step();
+      if (aw_fire) begin
+        taken++;
+        if (taken == 1) begin
+          s_axi_awaddr = second;
+          s_axi_wdata = second_data;
+        end else begin
+          s_axi_awvalid = 1'b0;
+          s_axi_wvalid = 1'b0;
+        end
+      end
+      if (b_fire) begin
+        if (answered == 0)
+          first_resp = b_fire_resp;
+        else
+          second_resp = b_fire_resp;
+        answered++;
+        held = 0;
+        s_axi_bready = hold == 0;
+      end else if (s_bvalid && !s_axi_bready) begin
+        held++;
+        if (held >= hold)
+          s_axi_bready = 1'b1;
+      end
+      if (++waited > 64)
+        stop($sformatf("writes to %h and %h back to back not answered", first, second));
+    end
+    s_axi_bready = 1'b0;
+  endtask
+
+  // The same for reads, with RREADY held low for HOLD aclk cycles
+  task automatic read_pair(logic [11:0] first, logic [11:0] second, int hold,
+                           output logic [31:0] first_data, output logic [1:0] first_resp,
+                           output logic [31:0] second_data, output logic [1:0] second_resp);
+    int taken;
+    int answered;
+    int held;
+    int waited;
+    taken = 0;
+    answered = 0;
+    held = 0;
+    waited = 0;
+    first_data = 'x;
+    first_resp = 2'bxx;
+    second_data = 'x;
+    second_resp = 2'bxx;
+    aclk_step();
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr = first;
+    s_axi_rready = hold == 0;
+    while (answered < 2) begin
+      aclk_step();
+      if (ar_fire) begin
+        taken++;
+        if (taken == 1)
+          s_axi_araddr = second;
+        else
+          s_axi_arvalid = 1'b0;
+      end
+      if (r_fire) begin
+        if (answered == 0) begin
+          first_data = r_fire_data;
+          first_resp = r_fire_resp;
+        end else begin
+          second_data = r_fire_data;
+          second_resp = r_fire_resp;
+        end
+        answered++;
+        held = 0;
+        s_axi_rready = hold == 0;
+      end else if (s_rvalid && !s_axi_rready) begin
+        held++;
+        if (held >= hold)
+          s_axi_rready = 1'b1;
+      end
+      if (++waited > 64)
+        stop($sformatf("reads of %h and %h back to back not answered", first, second));
+    end
+    s_axi_rready = 1'b0;
+  endtask
+
+  task automatic expect_write_pair(logic [11:0] first, logic [31:0] first_data, logic [1:0] first_want,
+                                   logic [11:0] second, logic [31:0] second_data, logic [1:0] second_want,
+                                   int hold);
+    logic [1:0] first_resp;
+    logic [1:0] second_resp;
+    write_pair(first, first_data, second, second_data, hold, first_resp, second_resp);
+    if (first_resp !== first_want || second_resp !== second_want)
+      fail($sformatf("writes to %h and %h back to back, bready after %0d cycles: bresp %b then %b, expected %b then %b",
+                     first, second, hold, first_resp, second_resp, first_want, second_want));
+  endtask
+
+  task automatic expect_read_pair(logic [11:0] first, logic [31:0] first_want, logic [1:0] first_want_resp,
+                                  logic [11:0] second, logic [31:0] second_want, logic [1:0] second_want_resp,
+                                  int hold);
+    logic [31:0] first_data;
+    logic [1:0]  first_resp;
+    logic [31:0] second_data;
+    logic [1:0]  second_resp;
+    read_pair(first, second, hold, first_data, first_resp, second_data, second_resp);
+    if (first_data !== first_want || first_resp !== first_want_resp ||
+        second_data !== second_want || second_resp !== second_want_resp)
+      fail($sformatf("reads of %h and %h back to back, rready after %0d cycles: %h %b then %h %b, expected %h %b then %h %b",
+                     first, second, hold, first_data, first_resp, second_data, second_resp,
+                     first_want, first_want_resp, second_want, second_want_resp));
+  endtask
+
+  // Alternate mapped and unmapped accesses with the response taken at once and held, so that
+  // every response is given while the next access waits
+  task automatic back_to_back_accesses();
+    note("mapped and unmapped accesses back to back");
+    for (int hold = 0; hold <= 3; hold += 3) begin
+      expect_write_pair(ADDR_SHIFT, 32'h7, RESP_OKAY, 12'h01c, 32'hffff_ffff, RESP_SLVERR, hold);
+      expect_write_pair(12'hffc, 32'hffff_ffff, RESP_SLVERR, ADDR_SHIFT, 32'h9, RESP_OKAY, hold);
+      expect_write_pair(ADDR_WORDS, 32'hffff_ffff, RESP_OKAY, 12'h020, 32'h0, RESP_SLVERR, hold);
+      expect_write_pair(12'h020, 32'hffff_ffff, RESP_SLVERR, ADDR_ID, 32'h0, RESP_OKAY, hold);
+      expect_write_pair(12'h01c, 32'h0, RESP_SLVERR, 12'hffc, 32'h0, RESP_SLVERR, hold);
+      expect_write_pair(ADDR_CONTROL, 32'h0, RESP_OKAY, ADDR_SHIFT, 32'h9, RESP_OKAY, hold);
+      expect_shift = 9;
+      expect_register(ADDR_SHIFT, 32'h9, "SHIFT after writes back to back");
+
+      expect_read_pair(ADDR_SHIFT, 32'h9, RESP_OKAY, 12'h01c, 32'h0, RESP_SLVERR, hold);
+      expect_read_pair(12'hffc, 32'h0, RESP_SLVERR, ADDR_ID, block_id, RESP_OKAY, hold);
+      expect_read_pair(12'h020, 32'h0, RESP_SLVERR, 12'h01c, 32'h0, RESP_SLVERR, hold);
+      expect_read_pair(ADDR_ID, block_id, RESP_OKAY, ADDR_SHIFT, 32'h9, RESP_OKAY, hold);
+    end
+
+    // Run a write and a read of different status side by side
+    note("unmapped and mapped accesses side by side");
+    fork
+      expect_write(12'h01c, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x01c beside a read of SHIFT");
+      expect_register(ADDR_SHIFT, 32'h9, "SHIFT beside an unmapped write");
+    join
+    fork
+      expect_write(ADDR_SHIFT, 32'hb, RESP_OKAY, "SHIFT beside an unmapped read");
+      expect_register(12'hffc, 32'h0, "unmapped 0xffc beside a write of SHIFT", RESP_SLVERR);
+    join
+    expect_shift = 11;
+    expect_every_register("after accesses back to back");
+  endtask
+
+  // Present an unmapped write and a read at once, keep both ready signals high, and check
+  // both answers
+  task automatic access_at_release(logic [11:0] write_address, logic [11:0] read_address,
+                                   logic [1:0] write_want, logic [31:0] read_want, logic [1:0] read_want_resp,
+                                   string when, int unsigned release_cycle);
+    int waited;
+    bit written;
+    bit read;
+    waited = 0;
+    written = 0;
+    read = 0;
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr = write_address;
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = random32();
+    s_axi_wstrb = 4'hf;
+    s_axi_bready = 1'b1;
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr = read_address;
+    s_axi_rready = 1'b1;
+    while (!(written && read)) begin
+      aclk_step();
+      if (aw_fire) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      if (ar_fire)
+        s_axi_arvalid = 1'b0;
+      if (b_fire) begin
+        written = 1;
+        if (b_fire_resp !== write_want)
+          fail($sformatf("write to %h %s answered bresp %b, expected %b", write_address, when, b_fire_resp,
+                         write_want));
+      end
+      if (r_fire) begin
+        read = 1;
+        if (r_fire_data !== read_want || r_fire_resp !== read_want_resp)
+          fail($sformatf("read of %h %s answered %h rresp %b, expected %h rresp %b", read_address, when,
+                         r_fire_data, r_fire_resp, read_want, read_want_resp));
+      end
+      if (++waited > 32)
+        stop($sformatf("write to %h and read of %h %s not answered", write_address, read_address, when));
+    end
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    note($sformatf("write to %h and read of %h %s taken %0d and %0d cycles after release", write_address,
+                   read_address, when, aw_fire_cycle - release_cycle, ar_fire_cycle - release_cycle));
+  endtask
+
+  // Present unmapped accesses from the first cycle after each domain's reset ends
+  task automatic unmapped_across_resets();
+    int unsigned release_cycle;
+    note("unmapped accesses at the end of each reset");
+
+    // Release rst_n on an aclk edge and one clk cycle after it
+    for (int late = 0; late < 2; late++) begin
+      rst_n = 1'b0;
+      compute_reset_count++;
+      tick(COMPUTE_CLOSE_EDGES + 2);
+      if (late == 0) begin
+        expect_write(12'h020, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x020 in compute reset");
+        expect_register(12'h020, 32'h0, "unmapped 0x020 in compute reset", RESP_SLVERR);
+      end
+      aclk_step();
+      tick(late);
+      rst_n = 1'b1;
+      release_cycle = cycle;
+      if (late)
+        aclk_step();
+      access_at_release(12'h01c, 12'hffc, RESP_SLVERR, 32'h0, RESP_SLVERR,
+                        late ? "at rst_n release one clk cycle after an aclk edge" : "at rst_n release on an aclk edge",
+                        release_cycle);
+    end
+    expect_every_register("after compute-domain resets");
+
+    // Release s_axi_aresetn after an even and an odd count, with the accesses waiting
+    for (int i = 0; i < 2; i++) begin
+      s_axi_aresetn = 1'b0;
+      register_reset_count++;
+      tick(REGISTER_CLOSE_EDGES + 4 + i);
+      #(period_ns * (0.05 + 0.1 * random_below(8)));
+      s_axi_aresetn = 1'b1;
+      release_cycle = cycle;
+      expect_shift = 0;
+      expect_relu = 0;
+      exp_words = 0;
+      exp_cells = 0;
+      pairs_base = 0;
+      model.pairs = 0;
+      if (i == 0)
+        access_at_release(12'h01c, 12'hfff, RESP_SLVERR, 32'h0, RESP_SLVERR, "at s_axi_aresetn release", release_cycle);
+      else
+        access_at_release(12'hffc, ADDR_ID, RESP_SLVERR, block_id, RESP_OKAY, "at s_axi_aresetn release", release_cycle);
+      expect_write(12'h020, 32'hffff_ffff, RESP_SLVERR, "unmapped 0x020 after register reset");
+      expect_register(ADDR_SHIFT, 32'h0, "SHIFT after register reset", RESP_OKAY);
+    end
+    expect_every_register("after register-domain resets");
+  endtask
+
   task automatic run_parts(string name);
     string       directory;
     int          found = 0;
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -99,8 +99,8 @@
 
 def test_control_register():
     model = bevp.BevpModel()
-    assert model.read_register(bevp.ADDR_ID) == 0x4256_0402
-    assert model.read_register(bevp.ADDR_ID, lanes=2) == 0x4256_0202
+    assert model.read_register(bevp.ADDR_ID) == 0x4256_0403
+    assert model.read_register(bevp.ADDR_ID, lanes=2) == 0x4256_0203
     assert model.read_register(bevp.ADDR_CONTROL) == 0
 
     # write through byte 0 only
@@ -121,6 +121,28 @@
     assert (model.read_register(bevp.ADDR_CONTROL), model.read_register(bevp.ADDR_SHIFT)) == (0, 0)
 
 
+@pytest.mark.parametrize("address, response", [
+    (0x000, bevp.RESP_OKAY),
+    (0x003, bevp.RESP_OKAY),
+    (bevp.ADDR_STATUS, bevp.RESP_OKAY),
+    (bevp.ADDR_CELLS, bevp.RESP_OKAY),
+    (0x01B, bevp.RESP_OKAY),
+    (0x01C, bevp.RESP_SLVERR),
+    (0x01F, bevp.RESP_SLVERR),
+    (0x020, bevp.RESP_SLVERR),
+    (0x100, bevp.RESP_SLVERR),
+    (0x818, bevp.RESP_SLVERR),
+    (0xFFC, bevp.RESP_SLVERR),
+])
+def test_response_by_address(address, response):
+    model = bevp.BevpModel()
+    model.write_shift(0x1F)
+    model.write_control(1)
+    assert model.response(address) == response
+    if response == bevp.RESP_SLVERR:
+        assert model.read_register(address) == 0
+
+
 def test_model_applies_relu_when_the_cell_closes():
     model = bevp.BevpModel()
     features = [-3, -1, 0, 1, 5, -128, 127, -2] * 2
