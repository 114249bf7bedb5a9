diff -ruN a/rtl/das_top/das_top.sv b/rtl/das_top/das_top.sv
--- a/rtl/das_top/das_top.sv
+++ b/rtl/das_top/das_top.sv
@@ -51,6 +51,8 @@
   logic [3:1][15:0] set_offset;
   logic [7:0]       set_strobe_width;
   logic             set_run;
+  logic             set_live_only;
+  logic             live_only;
   logic [3:0][15:0] set_range_zero;
   logic [3:0][11:0] set_n_bins;
   logic             refused;
@@ -72,11 +74,13 @@
     .set_offset       (set_offset),
     .set_strobe_width (set_strobe_width),
     .set_run          (set_run),
+    .set_live_only    (set_live_only),
     .set_range_zero   (set_range_zero),
     .set_n_bins       (set_n_bins),
     .refused          (refused),
     .clears_done      (clears_done),
     .running          (running),
+    .live_only        (live_only),
     .stagger_weight   (stagger_weight)
   );
 
@@ -138,6 +142,7 @@
     .clk          (clk),
     .rst_n        (core_rst_n),
     .scan_en      (scan_en),
+    .live_only    (live_only),
     .slot         (slot),
     .update_valid (update_valid),
     .update_live  (update_live),
@@ -165,6 +170,7 @@
     .set_offset       (set_offset),
     .set_strobe_width (set_strobe_width),
     .set_run          (set_run),
+    .set_live_only    (set_live_only),
     .set_range_zero   (set_range_zero),
     .set_n_bins       (set_n_bins),
     .refused          (refused),
diff -ruN a/rtl/das_top/top_front.sv b/rtl/das_top/top_front.sv
--- a/rtl/das_top/top_front.sv
+++ b/rtl/das_top/top_front.sv
@@ -19,11 +19,13 @@
   input  logic [3:1][15:0] set_offset,
   input  logic [7:0]       set_strobe_width,
   input  logic             set_run,
+  input  logic             set_live_only,
   input  logic [3:0][15:0] set_range_zero,
   input  logic [3:0][11:0] set_n_bins,
   output logic             refused,
   output logic             clears_done,
   output logic             running,
+  output logic             live_only,
   output logic [3:1][7:0]  stagger_weight
 );
 
@@ -257,6 +259,7 @@
   logic [3:1][15:0] staged_offset;
   logic [7:0]       staged_strobe_width;
   logic             staged_run;
+  logic             staged_live_only;
   logic [16:0]      staged_bin0_last;
   logic signed [21:0] staged_cut_base [4];
   logic signed [21:0] staged_strobe_base [4];
@@ -321,12 +324,14 @@
       staged_offset <= '0;
       staged_strobe_width <= 8'd0;
       staged_run <= 1'b0;
+      staged_live_only <= 1'b0;
       staged_bin0_last <= 17'd0;
     end else begin
       staged_shot_period <= set_shot_period;
       staged_offset <= set_offset;
       staged_strobe_width <= set_strobe_width;
       staged_run <= set_run;
+      staged_live_only <= set_live_only;
       staged_bin0_last <= check_bin0[3];
     end
   end
@@ -408,11 +413,13 @@
       active_offset <= '0;
       active_strobe_width <= 8'd0;
       active_bin0_last <= 17'd0;
+      live_only <= 1'b0;
     end else begin
       shot_last <= {staged_shot_period - 16'd1, 2'b11};
       active_offset <= staged_offset;
       active_strobe_width <= staged_strobe_width;
       active_bin0_last <= staged_bin0_last;
+      live_only <= staged_live_only;
     end
   end
 
diff -ruN a/rtl/das_top/top_ring.sv b/rtl/das_top/top_ring.sv
--- a/rtl/das_top/top_ring.sv
+++ b/rtl/das_top/top_ring.sv
@@ -18,6 +18,7 @@
   output logic [3:1][15:0] set_offset,
   output logic [7:0]       set_strobe_width,
   output logic             set_run,
+  output logic             set_live_only,
   output logic [3:0][15:0] set_range_zero,
   output logic [3:0][11:0] set_n_bins,
   input  logic             refused,
@@ -82,6 +83,7 @@
   logic [3:1][15:0] offset;
   logic [7:0]       strobe_width;
   logic             run;
+  logic             live_only;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -91,6 +93,7 @@
       offset[3] <= 16'd36;
       strobe_width <= 8'd8;
       run <= 1'b0;
+      live_only <= 1'b0;
     end else if (write) begin
       case (addr)
         TOP_SHOT_PERIOD: shot_period <= data[15:0];
@@ -98,7 +101,10 @@
         TOP_OFFSET2: offset[2] <= data[15:0];
         TOP_OFFSET3: offset[3] <= data[15:0];
         TOP_STROBE_WIDTH: strobe_width <= data[7:0];
-        TOP_CONTROL: run <= data[0];
+        TOP_CONTROL: begin
+          run <= data[0];
+          live_only <= data[1];
+        end
         default: ;
       endcase
     end
@@ -164,7 +170,7 @@
       TOP_OFFSET2: read_data[15:0] = offset[2];
       TOP_OFFSET3: read_data[15:0] = offset[3];
       TOP_STROBE_WIDTH: read_data[7:0] = strobe_width;
-      TOP_CONTROL: read_data[0] = run;
+      TOP_CONTROL: read_data[1:0] = {live_only, run};
       TOP_STATUS: read_data[3:0] = {commit_busy, running_ring, clears_done_ring, refused_ring};
       default: ;
     endcase
@@ -179,14 +185,14 @@
   end
 
   // commit crossing
-  localparam int SET_BITS = 185;
+  localparam int SET_BITS = 186;
 
   logic                commit_start;
   logic [SET_BITS-1:0] ring_set;
   logic [SET_BITS-1:0] core_set;
 
   assign commit_start = write & (addr == REG_COMMIT);
-  assign ring_set = {run, strobe_width, offset, shot_period, range_zero, n_bins};
+  assign ring_set = {live_only, run, strobe_width, offset, shot_period, range_zero, n_bins};
 
   cfg_crossing #(
     .WIDTH (SET_BITS)
@@ -203,6 +209,6 @@
     .taken      (set_taken)
   );
 
-  assign {set_run, set_strobe_width, set_offset, set_shot_period, set_range_zero, set_n_bins} = core_set;
+  assign {set_live_only, set_run, set_strobe_width, set_offset, set_shot_period, set_range_zero, set_n_bins} = core_set;
 
 endmodule
diff -ruN a/rtl/das_top/top_stream.sv b/rtl/das_top/top_stream.sv
--- a/rtl/das_top/top_stream.sv
+++ b/rtl/das_top/top_stream.sv
@@ -3,6 +3,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
+  input  logic             live_only,
   input  logic [1:0]       slot,
   input  logic [3:0]       update_valid,
   input  logic [3:0]       update_live,
@@ -64,7 +65,7 @@
   logic [10:0] word_bin;
   logic [15:0] word_phase;
 
-  assign word_valid = buffer_full[slot] | update_valid[slot];
+  assign word_valid = (buffer_full[slot] | update_valid[slot]) & (word_live | ~live_only);
   assign word_live = buffer_full[slot] ? buffer_live[slot] : update_live[slot];
   assign word_bin = buffer_full[slot] ? buffer_bin[slot] : update_bin[slot];
   assign word_phase = buffer_full[slot] ? buffer_phase[slot] : update_phase[slot];
