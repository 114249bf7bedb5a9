diff -ruN a/tb/das_top_tb.sv b/tb/das_top_tb.sv
--- a/tb/das_top_tb.sv
+++ b/tb/das_top_tb.sv
@@ -27,6 +27,8 @@
   localparam int C_OWN_STIMULUS = 17;
   localparam int C_LOOP = 18;
   localparam int C_SWITCH = 19;
+  localparam int C_RESTART_FIRST = 20;
+  localparam int C_STREAM_END = 24;
   localparam int C_RECORD_BASE = 32;
   localparam int C_RECORD_SIZE = 32;
   localparam logic [31:0] CASE_MAGIC = 32'hDA5C_0001;
@@ -36,12 +38,14 @@
   localparam int REFUSED_SET = 1;
   localparam int ALTERNATE_SET = 2;
   localparam int CUT_SET = 3;
+  localparam int DROPPED_SET = 4;
+  localparam int RESTART_SET = 5;
   localparam int R_KIND = 0;
   localparam int R_SHOT = 1;
   localparam int R_SHOT_PERIOD = 2;
   localparam int R_OFFSET = 3;
   localparam int R_STROBE_WIDTH = 6;
-  localparam int R_RUN = 7;
+  localparam int R_TOP_CONTROL = 7;
   localparam int R_FREQ = 8;
   localparam int R_RANGE_ZERO = 12;
   localparam int R_N_BINS = 16;
@@ -51,6 +55,7 @@
   localparam logic [6:0] A_NCO_FREQ = 7'h00;
   localparam logic [6:0] A_RANGE_ZERO = 7'h01;
   localparam logic [6:0] A_BAND_STATUS = 7'h04;
+  localparam logic [6:0] A_TOP_CONTROL = 7'h05;
   localparam logic [6:0] A_TOP_STATUS = 7'h06;
   localparam logic [6:0] A_COMMIT = 7'h7F;
   localparam int TOP = 4;
@@ -103,6 +108,7 @@
 
   // Run selection and errors
   string test = "workload";
+  string cases = "tests/cases";
   string case_dir;
   real period_ns = 8.695;
   int errors = 0;
@@ -161,14 +167,15 @@
   task automatic load_case();
     string name;
     for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
-    case_dir = {"tests/cases/", test};
+    void'($value$plusargs("cases=%s", cases));
+    case_dir = {cases, "/", test};
     $readmemh({case_dir, "/case.hex"}, case_words);
     if (case_words[C_MAGIC] !== CASE_MAGIC) begin
       fail($sformatf("%s/case.hex is missing or not a case file", case_dir));
       finish_run();
     end
     if (case_word(C_OWN_STIMULUS) != 0) $readmemh({case_dir, "/stimulus.hex"}, stimulus);
-    else $readmemh("tests/cases/stimulus.hex", stimulus);
+    else $readmemh({cases, "/stimulus.hex"}, stimulus);
     for (int k = 0; k < 4; k++) begin
       name = $sformatf("%s/band%0d.hex", case_dir, k);
       if (case_word(C_AVAILABLE + k) > 0) $readmemh(name, expected, k * BAND_DEPTH, k * BAND_DEPTH + case_word(C_AVAILABLE + k) - 1);
@@ -279,8 +286,8 @@
       if (!in_reset && epoch > 0) begin
         epoch_on = 1'b0;
         for (int b = 0; b < 4; b++) begin
-          got[b] = 0;
-          required[b] = case_word(C_REQUIRED2 + b);
+          got[b] = case_word(C_RESTART_FIRST + b);
+          required[b] = got[b] + case_word(C_REQUIRED2 + b);
         end
       end
       in_reset = 1'b1;
@@ -529,7 +536,7 @@
     case (addr)
       0, 1, 2, 3: return 32'h0000_FFFF;
       4: return 32'h0000_00FF;
-      5: return 32'h0000_0001;
+      5: return 32'h0000_0003;
       default: return 32'h0;
     endcase
   endfunction
@@ -586,7 +593,7 @@
     for (int k = 1; k < 4; k++)
       if (top_reg[k] != 32'(record_value(r, R_OFFSET + k - 1))) write_register(TOP, k, 35'(record_value(r, R_OFFSET + k - 1)));
     if (top_reg[4] != 32'(record_value(r, R_STROBE_WIDTH))) write_register(TOP, 4, 35'(record_value(r, R_STROBE_WIDTH)));
-    if (top_reg[5] != 32'(record_value(r, R_RUN))) write_register(TOP, 5, 35'(record_value(r, R_RUN)));
+    if (top_reg[5] != 32'(record_value(r, R_TOP_CONTROL))) write_register(TOP, 5, 35'(record_value(r, R_TOP_CONTROL)));
   endtask
 
   // Commit, wait for the handshake and check the verdict of the top
@@ -650,6 +657,34 @@
     repeat (2) @(posedge ring_clk);
   endtask
 
+  // Commit to the top alone, cut by ring_rst_n the given time after the top's node took byte 6 and raised
+  // its request. Up to about 60 ns the core has not yet kept its capture, so the commit is dropped whole.
+  task automatic cut_top_commit(real delay);
+    int id;
+    int next;
+    real edge_time;
+    next = frame_tail;
+    fork
+      ring_send(1'b1, TOP, A_COMMIT, '0, 1'b0, '0, '0, id);
+      begin
+        int start;
+        while (frame_tail <= next) @(negedge ring_clk);
+        start = frame_start[next % FRAMES];
+        while (ring_cycle < start + 11) @(negedge ring_clk);
+        edge_time = ring_rise_time[(start + 11) % 1024] + RING_PERIOD_NS;
+        #(edge_time + delay - $realtime);
+        ring_rst_n = 1'b0;
+        $display("INFO %s: top commit cut at %0.1fns after the top's edge, cycle %0d", test, $realtime - edge_time,
+                 cycle);
+        #(RING_PERIOD_NS * 1.5 + 2.9);
+        ring_rst_n = 1'b1;
+        registers_reset();
+      end
+    join
+    while (!ring_rst_n) @(negedge ring_clk);
+    repeat (2) @(posedge ring_clk);
+  endtask
+
   // Record r takes effect at the start of its shot; refused ones are committed during theirs
   task automatic apply_record(int r);
     int shot;
@@ -671,11 +706,22 @@
       if (rises > shot) fail($sformatf("record %0d: shot %0d already began before its commit", r, shot));
       wait_rises(shot);
       commit_to(TOP, 1'b0);
+    end else if (record_value(r, R_KIND) == DROPPED_SET) begin
+      if (rises > shot) fail($sformatf("record %0d: shot %0d already ended before its commit", r, shot));
+      wait_rises(shot + 1);
+      expect_register(TOP, A_TOP_CONTROL);
+      cut_top_commit(26.0);
+      // first frame after the ring reset: the node's CONTROL is back at 0
+      expect_register(TOP, A_TOP_CONTROL);
     end
   endtask
 
+  function automatic bit applied_kind(int r);
+    return record_value(r, R_KIND) != ALTERNATE_SET && record_value(r, R_KIND) != RESTART_SET;
+  endfunction
+
   task automatic apply_records();
-    for (int r = 0; r < record_count; r++) if (record_value(r, R_KIND) != ALTERNATE_SET) apply_record(r);
+    for (int r = 0; r < record_count; r++) if (applied_kind(r)) apply_record(r);
   endtask
 
   // Which record's launch timing the last complete shot shows, or -1
@@ -718,8 +764,12 @@
     end
   endtask
 
+  // Runs whose stream the change thins wait a fixed time, so that their inputs do not depend on the stream
   task automatic wait_stream();
-    while (!stream_complete()) @(negedge clk);
+    if (case_word(C_STREAM_END) > 0)
+      while (!(epoch_on && cycle - base >= case_word(C_STREAM_END))) @(negedge clk);
+    else
+      while (!stream_complete()) @(negedge clk);
     repeat (16) @(negedge clk);
   endtask
 
@@ -1103,6 +1153,67 @@
     ring_drain();
   endtask
 
+  // LIVE_ONLY set and cleared through the records, a ring reset alone in mid-traffic in the event shot, and
+  // the node's read-back after every record
+  task automatic run_live_only();
+    bit ring_reset_done;
+    ring_reset_done = 1'b0;
+    reset_both();
+    for (int r = 0; r < record_count; r++) begin
+      if (!ring_reset_done && record_value(r, R_SHOT) > case_word(C_SHOTS)) begin
+        wait_rises(case_word(C_SHOTS) + 1);
+        repeat (2 * record_value(r - 1, R_SHOT_PERIOD)) @(posedge clk);
+        $display("INFO %s: ring_rst_n alone at cycle %0d", test, cycle);
+        ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);
+        expect_register(TOP, A_TOP_CONTROL);
+        expect_register(TOP, 0);
+        ring_reset_done = 1'b1;
+      end
+      if (applied_kind(r)) apply_record(r);
+      expect_register(TOP, A_TOP_CONTROL);
+    end
+    ring_drain();
+    wait_stream();
+  endtask
+
+  // LIVE_ONLY in force, then ring_rst_n alone in mid-traffic, the set written again without a commit and
+  // with its own LIVE_ONLY, and rst_n alone in mid-traffic. The core takes the written set after the release.
+  task automatic run_live_reset();
+    int restart;
+    restart = 0;
+    for (int r = 0; r < record_count; r++) if (record_value(r, R_KIND) == RESTART_SET) restart = r;
+    reset_both();
+    apply_records();
+    expect_register(TOP, A_TOP_CONTROL);
+
+    wait_rises(1);
+    repeat (100) @(posedge clk);
+    $display("INFO %s: ring_rst_n alone at cycle %0d", test, cycle);
+    ring_reset_pulse(RING_PERIOD_NS * 1.5 + 2.9);
+    expect_register(TOP, A_TOP_CONTROL);
+    program_record(restart);
+    expect_register(TOP, A_TOP_CONTROL);
+    ring_drain();
+
+    wait_rises(case_word(C_SHOTS) + 1);
+    if (rises > case_word(C_SHOTS) + 1) fail("the set was written again too late for the rst_n shot");
+    repeat (4 * record_value(0, R_SHOT_PERIOD) / 3) @(posedge clk);
+    @(negedge ring_clk);
+    #(7.3);
+    rst_n = 1'b0;
+    repeat (40) @(posedge clk);
+    expect_register(TOP, A_TOP_CONTROL);
+    repeat (20) @(posedge clk);
+    @(posedge ring_clk);
+    #(RING_PERIOD_NS / 2.0 - 1.3);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    expect_register(TOP, A_TOP_CONTROL);
+    ring_drain();
+    wait_epoch(2, "rst_n");
+    wait_stream();
+  endtask
+
   initial begin
     #0;
     void'($value$plusargs("test=%s", test));
@@ -1121,6 +1232,8 @@
       "rst":       run_core_reset();
       "ring_rst":  run_ring_reset();
       "registers": run_registers();
+      "live_only": run_live_only();
+      "live_rst":  run_live_reset();
       default:     run_plain();
     endcase
     finish_run();
