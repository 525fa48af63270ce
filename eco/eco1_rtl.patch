diff --git a/rtl/vsa_ahb.sv b/rtl/vsa_ahb.sv
--- a/rtl/vsa_ahb.sv
+++ b/rtl/vsa_ahb.sv
@@ -28,6 +28,7 @@ module vsa_ahb #(
   output logic             enable,
   output logic             close_request,
   output logic             zero,
+  output logic             reverse,
   output logic [15:0]      bin_width,
   output logic [15:0]      hysteresis,
   input  logic             paused,
@@ -222,6 +223,7 @@ module vsa_ahb #(
       enable          <= 1'b0;
       close_request   <= 1'b0;
       zero            <= 1'b0;
+      reverse         <= 1'b0;
       bin_width       <= 16'd1024;
       hysteresis      <= 16'd0;
       encoder_errors  <= 16'd0;
@@ -232,6 +234,7 @@ module vsa_ahb #(
       enable          <= enable_next;
       close_request   <= ctrl_write && write_data[1];
       zero            <= ctrl_write && write_data[2];
+      reverse         <= ctrl_write ? write_data[3] : reverse;
       bin_width       <= bin_width_next;
       hysteresis      <= hysteresis_next;
       encoder_errors  <= encoder_errors_next;
@@ -254,7 +257,9 @@ module vsa_ahb #(
   // register's next-state logic, which the placer puts beside the
   // register's users across the die: the read went out to it and back
   // in one cycle (-1.9 ns at slow in the top's placement, run
-  // top-route-2). The values read are the same.
+  // top-route-2). The values read are the same. REVERSE, added later,
+  // is read without forwarding, because a read never starts in the cycle
+  // in which a write completes.
   logic        forward;
   logic [31:0] read_value;
 
@@ -262,7 +267,7 @@ module vsa_ahb #(
 
   always_comb begin
     case (top_index)
-      REG_CTRL:        read_value = {31'd0, forward ? write_data[0] : enable};
+      REG_CTRL:        read_value = {28'd0, reverse, 2'd0, forward ? write_data[0] : enable};
       REG_STATUS:      read_value = {26'd0, status_copy};
       REG_BIN_WIDTH:   read_value = {16'd0, forward ? write_data : bin_width};
       REG_HYST:        read_value = {16'd0, forward ? write_data : hysteresis};
diff --git a/rtl/vsa_encoder.sv b/rtl/vsa_encoder.sv
--- a/rtl/vsa_encoder.sv
+++ b/rtl/vsa_encoder.sv
@@ -8,6 +8,7 @@ module vsa_encoder (
   input  logic        enc_a,
   input  logic        enc_b,
   input  logic        zero,
+  input  logic        reverse,
   input  logic [15:0] bin_width,
   input  logic [15:0] hysteresis,
   output logic [31:0] position,
@@ -61,6 +62,9 @@ module vsa_encoder (
 
   logic        count_up;
   logic        count_down;
+  logic        step_forward;
+  logic        step_backward;
+  logic        reverse_copy;
   logic [31:0] count;
 
   // A bit toggles when every bit below it is 1 (up) or 0 (down). Each
@@ -75,8 +79,13 @@ module vsa_encoder (
     end
   end
 
-  assign count_up   = armed && (phase_step == 2'd1);
-  assign count_down = armed && (phase_step == 2'd3);
+  assign step_forward  = armed && (phase_step == 2'd1);
+  assign step_backward = armed && (phase_step == 2'd3);
+
+  // REVERSE swaps the count direction. Position, bin and lo keep their
+  // values, and the bin tracker follows the position as before.
+  assign count_up   = reverse_copy ? step_backward : step_forward;
+  assign count_down = reverse_copy ? step_forward : step_backward;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -105,17 +114,19 @@ module vsa_encoder (
   logic [15:0]        width_copy;
   logic [15:0]        hysteresis_copy;
 
-  // Local copies of the two settings: the register file sits at the far
-  // end of the spine, so the copies are taken first and the sums formed
-  // from them a cycle later.
+  // Local copies of the settings: the register file sits at the far end
+  // of the spine, so the copies are taken first and the sums formed from
+  // them a cycle later.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      reverse_copy    <= 1'b0;
       width_copy      <= 16'd1024;
       hysteresis_copy <= 16'd0;
       width           <= 34'sd1024;
       upper_span      <= 34'sd1024;
       lower_span      <= 34'sd0;
     end else begin
+      reverse_copy    <= reverse;
       width_copy      <= bin_width;
       hysteresis_copy <= hysteresis;
       width           <= {18'd0, width_copy};
diff --git a/rtl/vsa_top.sv b/rtl/vsa_top.sv
--- a/rtl/vsa_top.sv
+++ b/rtl/vsa_top.sv
@@ -81,6 +81,7 @@ module vsa_top (
   logic             enable;
   logic             close_request;
   logic             zero;
+  logic             reverse;
   logic [15:0]      bin_width;
   logic [15:0]      hysteresis;
   logic [31:0]      position;
@@ -148,6 +149,7 @@ module vsa_top (
     .enc_a        (enc_a),
     .enc_b        (enc_b),
     .zero         (zero),
+    .reverse      (reverse),
     .bin_width    (bin_width),
     .hysteresis   (hysteresis),
     .position     (position),
@@ -272,6 +274,7 @@ module vsa_top (
     .enable          (enable),
     .close_request   (close_request),
     .zero            (zero),
+    .reverse         (reverse),
     .bin_width       (bin_width),
     .hysteresis      (hysteresis),
     .paused          (paused),
