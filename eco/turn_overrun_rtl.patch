--- a/rtl/blff.sv
+++ b/rtl/blff.sv
@@ -374,6 +374,7 @@
   logic [15:0] delay_rdata;
   logic [8:0]  turn_length;
   logic        turn_valid;
+  logic        turn_overrun;
   logic [1:0]  output_clipped;
 
   turn_corr u_turn_corr (
@@ -401,7 +402,8 @@
     .delay_ack    (delay_ack),
     .delay_rdata  (delay_rdata),
     .turn_length  (turn_length),
-    .turn_valid   (turn_valid)
+    .turn_valid   (turn_valid),
+    .turn_overrun (turn_overrun)
   );
 
   // register port and register file
@@ -460,6 +462,7 @@
     .swap_done     (swap_done),
     .turn_length   (turn_length),
     .turn_valid    (turn_valid),
+    .turn_overrun  (turn_overrun),
     .tap_req       (tap_req),
     .tap_we        (tap_we),
     .tap_addr      (tap_addr),
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -32,6 +32,7 @@
   input  logic        swap_done,
   input  logic [8:0]  turn_length,
   input  logic        turn_valid,
+  input  logic        turn_overrun,
 
   output logic        tap_req,
   output logic        tap_we,
@@ -208,16 +209,16 @@
   assign release_slot = release_q;
 
   // sticky flags, a new event wins over a clear in the same cycle
-  logic [11:0] flags_q;
-  logic [11:0] flags_clear;
+  logic [12:0] flags_q;
+  logic [12:0] flags_clear;
 
-  assign flags_clear = (register_write && (index == 4'd6)) ? command_wdata_q[11:0] : 12'd0;
+  assign flags_clear = (register_write && (index == 4'd6)) ? command_wdata_q[12:0] : 13'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       flags_q <= '0;
     end else begin
-      flags_q <= (flags_q & ~flags_clear) | {fir_saturated, output_clipped, lane_misalign, lane_overflow};
+      flags_q <= (flags_q & ~flags_clear) | {turn_overrun, fir_saturated, output_clipped, lane_misalign, lane_overflow};
     end
   end
 
@@ -265,7 +266,7 @@
         4'd3:    register_rdata = {9'd0, advance_q};
         4'd4:    register_rdata = {10'd0, release_q};
         4'd5:    register_rdata = {11'd0, turn_valid, lane_aligned};
-        4'd6:    register_rdata = {4'd0, flags_q};
+        4'd6:    register_rdata = {3'd0, flags_q};
         4'd7:    register_rdata = {10'd0, lane_latency_q};
         4'd8:    register_rdata = {9'd0, swap_latency_q};
         4'd9:    register_rdata = {7'd0, turn_length};
--- a/rtl/turn_corr.sv
+++ b/rtl/turn_corr.sv
@@ -29,7 +29,8 @@
   output logic [15:0] delay_rdata,
 
   output logic [8:0]  turn_length,
-  output logic        turn_valid
+  output logic        turn_valid,
+  output logic        turn_overrun
 );
 
   // marker timing
@@ -278,6 +279,9 @@
     end
   end
 
+  // slices past the 256th of an open turn
+  assign turn_overrun = y_valid && write_word_q[8] && !y_turn_start;
+
   // holding register
   logic hold_clk;
 
