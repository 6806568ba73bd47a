diff --git a/design.json b/design.json
index b6b6e22..821aff3 100644
--- a/design.json
+++ b/design.json
@@ -53,7 +53,9 @@
       "+test=advance",
       "+test=monitor",
       "+test=saturation",
-      "+test=ramp127"
+      "+test=ramp127",
+      "+test=flags",
+      "+test=testmode"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/blff.sv b/rtl/blff.sv
index 771f277..7d57901 100644
--- a/rtl/blff.sv
+++ b/rtl/blff.sv
@@ -341,6 +341,7 @@ module blff #(
   logic [15:0] y1;
   logic        y_valid;
   logic        y_turn_start;
+  logic [1:0]  fir_saturated;
 
   fir_sum #(
     .TAPS (TAPS)
@@ -354,7 +355,8 @@ module blff #(
     .y0           (y0),
     .y1           (y1),
     .y_valid      (y_valid),
-    .y_turn_start (y_turn_start)
+    .y_turn_start (y_turn_start),
+    .saturated    (fir_saturated)
   );
 
   // correction
@@ -366,6 +368,7 @@ module blff #(
   logic [15:0] delay_rdata;
   logic [8:0]  turn_length;
   logic        turn_valid;
+  logic [1:0]  output_clipped;
 
   turn_corr u_turn_corr (
     .clk          (core_clock),
@@ -374,6 +377,7 @@ module blff #(
     .drive1_in    (drive1_in),
     .dac0_out     (dac0_out),
     .dac1_out     (dac1_out),
+    .clipped      (output_clipped),
     .y0           (y0),
     .y1           (y1),
     .y_valid      (y_valid),
@@ -441,7 +445,9 @@ module blff #(
     .slice_first   (slice_first),
     .lane_aligned  (lane_aligned),
     .lane_misalign (lane_misalign),
-    .lane_overflow (lane_overflow),
+    .lane_overflow  (lane_overflow),
+    .output_clipped (output_clipped),
+    .fir_saturated  (fir_saturated),
     .rev_accept    (rev_accept),
     .turn_offset   (turn_offset),
     .swap_done     (swap_done),
diff --git a/rtl/fir_sum.sv b/rtl/fir_sum.sv
index 6745eca..3a900e3 100644
--- a/rtl/fir_sum.sv
+++ b/rtl/fir_sum.sv
@@ -10,7 +10,8 @@ module fir_sum #(
   output logic [15:0]               y0,
   output logic [15:0]               y1,
   output logic                      y_valid,
-  output logic                      y_turn_start
+  output logic                      y_turn_start,
+  output logic [1:0]                saturated
 );
 
   localparam int GROUPS = TAPS / 4;
@@ -55,6 +56,7 @@ module fir_sum #(
 
   // scale and saturate
   logic [1:0][WIDTH-1:0] total;
+  logic [1:0]            overflow;
   logic [1:0][15:0]      result;
   logic [1:0][15:0]      y_q;
 
@@ -62,7 +64,8 @@ module fir_sum #(
 
   always_comb begin
     for (int c = 0; c < 2; c++) begin
-      if (total[c][WIDTH-1:26] == {(WIDTH - 26){total[c][WIDTH-1]}}) begin
+      overflow[c] = total[c][WIDTH-1:26] != {(WIDTH - 26){total[c][WIDTH-1]}};
+      if (!overflow[c]) begin
         result[c] = total[c][26:11];
       end else if (total[c][WIDTH-1]) begin
         result[c] = 16'h8000;
@@ -100,4 +103,18 @@ module fir_sum #(
   assign y_valid = valid_q[LATENCY-1];
   assign y_turn_start = turn_q[LATENCY-1];
 
+  // saturation event, counted only in the cycle that holds a finished slice, since the
+  // partial sums of the three cycles between may saturate while the finished sum does not
+  logic [1:0] saturated_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_q <= '0;
+    end else begin
+      saturated_q <= valid_q[LATENCY-2] ? overflow : 2'b00;
+    end
+  end
+
+  assign saturated = saturated_q;
+
 endmodule
diff --git a/rtl/reg_core.sv b/rtl/reg_core.sv
index 7292bbc..af653a9 100644
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -24,6 +24,8 @@ module reg_core #(
   input  logic [3:0]  lane_aligned,
   input  logic [3:0]  lane_misalign,
   input  logic [3:0]  lane_overflow,
+  input  logic [1:0]  output_clipped,
+  input  logic [1:0]  fir_saturated,
 
   input  logic        rev_accept,
   input  logic [1:0]  turn_offset,
@@ -206,16 +208,16 @@ module reg_core #(
   assign release_slot = release_q;
 
   // sticky flags, a new event wins over a clear in the same cycle
-  logic [7:0] flags_q;
-  logic [7:0] flags_clear;
+  logic [11:0] flags_q;
+  logic [11:0] flags_clear;
 
-  assign flags_clear = (register_write && (index == 4'd6)) ? command_wdata_q[7:0] : 8'd0;
+  assign flags_clear = (register_write && (index == 4'd6)) ? command_wdata_q[11:0] : 12'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags_q <= '0;
     end else begin
-      flags_q <= (flags_q & ~flags_clear) | {lane_misalign, lane_overflow};
+      flags_q <= (flags_q & ~flags_clear) | {fir_saturated, output_clipped, lane_misalign, lane_overflow};
     end
   end
 
@@ -263,7 +265,7 @@ module reg_core #(
         4'd3:    register_rdata = {9'd0, advance_q};
         4'd4:    register_rdata = {10'd0, release_q};
         4'd5:    register_rdata = {11'd0, turn_valid, lane_aligned};
-        4'd6:    register_rdata = {8'd0, flags_q};
+        4'd6:    register_rdata = {4'd0, flags_q};
         4'd7:    register_rdata = {10'd0, lane_latency_q};
         4'd8:    register_rdata = {9'd0, swap_latency_q};
         4'd9:    register_rdata = {7'd0, turn_length};
diff --git a/rtl/turn_corr.sv b/rtl/turn_corr.sv
index cf69ce3..e0d7414 100644
--- a/rtl/turn_corr.sv
+++ b/rtl/turn_corr.sv
@@ -6,6 +6,7 @@ module turn_corr (
   input  logic [15:0] drive1_in,
   output logic [15:0] dac0_out,
   output logic [15:0] dac1_out,
+  output logic [1:0]  clipped,
 
   input  logic [15:0] y0,
   input  logic [15:0] y1,
@@ -344,6 +345,8 @@ module turn_corr (
     logic signed [18:0] step;
     logic signed [15:0] corr;
     logic signed [16:0] difference;
+    logic               clip;
+    logic               clip_q;
 
     assign current = current_q[16*c +: 16];
     assign next    = next_q[16*c +: 16];
@@ -352,6 +355,7 @@ module turn_corr (
     assign step       = (phase_a_q[0] ? 19'(slope_q) : 19'sd0) + (phase_a_q[1] ? 19'(slope_q) <<< 1 : 19'sd0);
     assign corr       = base_b_q + 16'(step_q >>> 2);
     assign difference = 17'(drive_q) - 17'(corr_q);
+    assign clip       = difference[16] != difference[15];
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -373,10 +377,12 @@ module turn_corr (
       if (!rst_n) begin
         drive_q  <= '0;
         result_q <= '0;
+        clip_q   <= 1'b0;
         dac_q    <= '0;
       end else begin
         drive_q <= drive_in[16*c +: 16];
-        if (difference[16] != difference[15]) begin
+        clip_q  <= clip;
+        if (clip) begin
           result_q <= difference[16] ? 16'sh8000 : 16'sh7fff;
         end else begin
           result_q <= difference[15:0];
@@ -386,6 +392,7 @@ module turn_corr (
     end
 
     assign dac_out[16*c +: 16] = dac_q;
+    assign clipped[c]          = clip_q;
   end
 
   assign dac0_out = dac_out[15:0];
