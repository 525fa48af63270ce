diff --git a/rtl/vsa_ahb.sv b/rtl/vsa_ahb.sv
--- a/rtl/vsa_ahb.sv
+++ b/rtl/vsa_ahb.sv
@@ -174,6 +174,8 @@ module vsa_ahb #(
 
   logic [15:0] encoder_errors;
   logic [15:0] link_errors;
+  logic        clear_on_read;
+  logic        read_clear;
   logic [15:0] bin_width_next;
   logic [15:0] hysteresis_next;
   logic [15:0] encoder_errors_next;
@@ -192,10 +194,14 @@ module vsa_ahb #(
   end
 
   assign write_now    = write_pending && hreadyout;
+  assign read_clear   = clear_on_read && access_start && (access == ACCESS_READ);
   assign encoder_step = encoder_error && (encoder_errors != 16'hffff);
   assign link_step    = link_error && (link_errors != 16'hffff);
 
-  // A write clears a counter even when an event arrives in the same cycle
+  // A write clears a counter even when an event arrives in the same cycle.
+  // Under CLEAR_ON_READ a read clears it at the edge that loads the read
+  // data, which already holds that cycle's event. A read never starts in
+  // the cycle in which a write completes, so the two clears never meet.
   always_comb begin
     enable_next         = enable;
     bin_width_next      = bin_width;
@@ -212,6 +218,13 @@ module vsa_ahb #(
         default:         ;
       endcase
     end
+    if (read_clear) begin
+      case (top_index)
+        REG_ENC_ERRORS:  encoder_errors_next = 16'd0;
+        REG_LINK_ERRORS: link_errors_next    = 16'd0;
+        default:         ;
+      endcase
+    end
   end
 
   logic ctrl_write;
@@ -224,6 +237,7 @@ module vsa_ahb #(
       close_request   <= 1'b0;
       zero            <= 1'b0;
       reverse         <= 1'b0;
+      clear_on_read   <= 1'b0;
       bin_width       <= 16'd1024;
       hysteresis      <= 16'd0;
       encoder_errors  <= 16'd0;
@@ -235,6 +249,7 @@ module vsa_ahb #(
       close_request   <= ctrl_write && write_data[1];
       zero            <= ctrl_write && write_data[2];
       reverse         <= ctrl_write ? write_data[3] : reverse;
+      clear_on_read   <= ctrl_write ? write_data[4] : clear_on_read;
       bin_width       <= bin_width_next;
       hysteresis      <= hysteresis_next;
       encoder_errors  <= encoder_errors_next;
@@ -257,9 +272,9 @@ module vsa_ahb #(
   // register's next-state logic, which the placer puts beside the
   // register's users across the die: the read went out to it and back
   // in one cycle (-1.9 ns at slow in the top's placement, run
-  // top-route-2). The values read are the same. REVERSE, added later,
-  // is read without forwarding, because a read never starts in the cycle
-  // in which a write completes.
+  // top-route-2). The values read are the same. REVERSE and
+  // CLEAR_ON_READ, added later, are read without forwarding, because a
+  // read never starts in the cycle in which a write completes.
   logic        forward;
   logic [31:0] read_value;
 
@@ -267,7 +282,7 @@ module vsa_ahb #(
 
   always_comb begin
     case (top_index)
-      REG_CTRL:        read_value = {28'd0, reverse, 2'd0, forward ? write_data[0] : enable};
+      REG_CTRL:        read_value = {27'd0, clear_on_read, reverse, 2'd0, forward ? write_data[0] : enable};
       REG_STATUS:      read_value = {26'd0, status_copy};
       REG_BIN_WIDTH:   read_value = {16'd0, forward ? write_data : bin_width};
       REG_HYST:        read_value = {16'd0, forward ? write_data : hysteresis};
