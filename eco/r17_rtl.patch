diff --git a/rtl/vsa_ahb.sv b/rtl/vsa_ahb.sv
index cb1e2ad..eb046df 100644
--- a/rtl/vsa_ahb.sv
+++ b/rtl/vsa_ahb.sv
@@ -260,7 +260,9 @@ module vsa_ahb #(
   end
 
   // Status comes from across the die, so it is read from a local copy
-  // one cycle behind its sources.
+  // one cycle behind its sources. PAUSED is masked with ENABLE, which a
+  // read sees as soon as the write has completed, since the copy shows
+  // the end of a pause two cycles late.
   logic [5:0] status_copy;
 
   always_ff @(posedge clk) begin
@@ -283,7 +285,7 @@ module vsa_ahb #(
   always_comb begin
     case (top_index)
       REG_CTRL:        read_value = {27'd0, clear_on_read, reverse, 2'd0, forward ? write_data[0] : enable};
-      REG_STATUS:      read_value = {26'd0, status_copy};
+      REG_STATUS:      read_value = {26'd0, status_copy[5:1], status_copy[0] && !enable};
       REG_BIN_WIDTH:   read_value = {16'd0, forward ? write_data : bin_width};
       REG_HYST:        read_value = {16'd0, forward ? write_data : hysteresis};
       REG_POSITION:    read_value = position;
diff --git a/rtl/vsa_encoder.sv b/rtl/vsa_encoder.sv
index e3f4853..032b88c 100644
--- a/rtl/vsa_encoder.sv
+++ b/rtl/vsa_encoder.sv
@@ -135,6 +135,88 @@ module vsa_encoder (
     end
   end
 
+  // A new bin width moves lo to b times the new width, so that lo stays a
+  // multiple of the width that the bounds use. A carry-save tree over one
+  // row of b for each bit of the width is registered on the edge at which
+  // the width copy changes, which makes no step. Its two rows are added
+  // into lo on the next edge, where the bounds are formed from the sum at
+  // once, so BIN still moves by the sixth edge after the write. Rows are
+  // 32-bit two's complement, which holds any product of a 16-bit bin and
+  // width.
+  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
+    logic [31:0] carry;
+    carry = (a & b) | (a & c) | (b & c);
+    return {carry[30:0], 1'b0, a ^ b ^ c};
+  endfunction
+
+  logic [15:0]        tracked_bin;
+  logic               width_change;
+  logic               reload;
+  logic [31:0]        bin_row;
+  logic [31:0]        rows [16];
+  logic [31:0]        level1 [11];
+  logic [31:0]        level2 [8];
+  logic [31:0]        level3 [6];
+  logic [31:0]        level4 [4];
+  logic [31:0]        level5 [3];
+  logic [31:0]        level6 [2];
+  logic [31:0]        product_sum;
+  logic [31:0]        product_carry;
+  logic [31:0]        width_product;
+  logic signed [33:0] product;
+  logic signed [33:0] base;
+
+  assign width_change = (width_copy != width[15:0]);
+  assign bin_row      = {{16{tracked_bin[15]}}, tracked_bin};
+
+  for (genvar i = 0; i < 16; i++) begin : g_row
+    assign rows[i] = width_copy[i] ? (bin_row << i) : 32'd0;
+  end
+
+  // Sixteen rows to two in six levels of 3:2 compressors
+  for (genvar i = 0; i < 5; i++) begin : g_level1
+    assign {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
+  end
+  assign level1[10] = rows[15];
+
+  for (genvar i = 0; i < 3; i++) begin : g_level2
+    assign {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
+  end
+  assign level2[6] = level1[9];
+  assign level2[7] = level1[10];
+
+  for (genvar i = 0; i < 2; i++) begin : g_level3
+    assign {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
+  end
+  assign level3[4] = level2[6];
+  assign level3[5] = level2[7];
+
+  for (genvar i = 0; i < 2; i++) begin : g_level4
+    assign {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
+  end
+
+  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
+  assign level5[2]              = level4[3];
+
+  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
+
+  // A ZERO at the width's edge leaves nothing to reload.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      product_sum   <= 32'd0;
+      product_carry <= 32'd0;
+      reload        <= 1'b0;
+    end else begin
+      product_sum   <= level6[0];
+      product_carry <= level6[1];
+      reload        <= width_change && !zero;
+    end
+  end
+
+  assign width_product = product_sum + product_carry;
+  assign product       = {{2{width_product[31]}}, width_product};
+  assign base          = reload ? product : lower;
+
   // Every sum and compare is registered, so a path holds one adder. The
   // boundaries and the compare results then trail a change of lo by two
   // cycles, and those two cycles make no step.
@@ -149,7 +231,6 @@ module vsa_encoder (
   logic [1:0]         settle;
   logic               step_up;
   logic               step_down;
-  logic [15:0]        tracked_bin;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -162,10 +243,10 @@ module vsa_encoder (
       above       <= 1'b0;
       below       <= 1'b0;
     end else begin
-      upper_bound <= lower + upper_span;
-      lower_bound <= lower + lower_span;
-      lower_up    <= lower + width;
-      lower_down  <= lower - width;
+      upper_bound <= base + upper_span;
+      lower_bound <= base + lower_span;
+      lower_up    <= base + width;
+      lower_down  <= base - width;
       bin_up      <= tracked_bin + 16'd1;
       bin_down    <= tracked_bin - 16'd1;
       above       <= $signed({{2{count[31]}}, count}) >= upper_bound;
@@ -173,8 +254,8 @@ module vsa_encoder (
     end
   end
 
-  assign step_up   = (settle == 2'd0) && above;
-  assign step_down = (settle == 2'd0) && below;
+  assign step_up   = (settle == 2'd0) && above && !width_change;
+  assign step_down = (settle == 2'd0) && below && !width_change;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -182,7 +263,7 @@ module vsa_encoder (
       lower       <= 34'sd0;
       tracked_bin <= 16'd0;
     end else begin
-      if (zero || step_up || step_down) begin
+      if (zero || width_change || step_up || step_down) begin
         settle <= 2'd2;
       end else if (settle != 2'd0) begin
         settle <= settle - 2'd1;
@@ -190,6 +271,8 @@ module vsa_encoder (
       if (zero) begin
         lower       <= 34'sd0;
         tracked_bin <= 16'd0;
+      end else if (reload) begin
+        lower       <= product;
       end else if (step_up) begin
         lower       <= lower_up;
         tracked_bin <= bin_up;
diff --git a/rtl/vsa_intake.sv b/rtl/vsa_intake.sv
index b5b6635..0faa642 100644
--- a/rtl/vsa_intake.sv
+++ b/rtl/vsa_intake.sv
@@ -58,13 +58,33 @@ module vsa_intake #(
   logic [AW:0] read_gray_link;
   logic        start_toggle;
   logic        start_toggle_core;
-  logic        ack_toggle;
-  logic        ack_toggle_link;
+  logic [1:0]  ack_gray;
+  logic [1:0]  ack_gray_link;
 
   // ======================================================================
   // Link side (fl_clk)
   // ======================================================================
 
+  // ----------------------------------------------------------------------
+  // Link reset at fl_clk edges
+  // ----------------------------------------------------------------------
+
+  // The link side's state takes the reset at the first fl_clk edge after
+  // it, so that store changes only at edges and the unreset write pointer
+  // never loads a value that moves inside its setup window. fl_ready itself
+  // falls at once. A word offered at that first edge can still be stored,
+  // but the core side never sees it, since the Gray pointer that shows
+  // words to the core side follows the write pointer one edge later and
+  // holds while link_reset_n is low.
+  logic link_reset_n;
+  logic ready_q;
+
+  always_ff @(posedge fl_clk) begin
+    link_reset_n <= link_rst_n;
+  end
+
+  assign fl_ready = ready_q && link_rst_n;
+
   // ----------------------------------------------------------------------
   // Reader state seen from the link side
   // ----------------------------------------------------------------------
@@ -78,11 +98,13 @@ module vsa_intake #(
     .q     (reader_live)
   );
 
-  vsa_sync u_ack_link (
+  vsa_sync #(
+    .WIDTH (2)
+  ) u_ack_link (
     .clk   (fl_clk),
     .rst_n (1'b1),
-    .d     (ack_toggle),
-    .q     (ack_toggle_link)
+    .d     (ack_gray),
+    .q     (ack_gray_link)
   );
 
   // The write pointer is cleared only after the reader has stopped, so the
@@ -120,8 +142,8 @@ module vsa_intake #(
 
   assign writer_running_next = reader_live && (writer_settle == 2'd3);
 
-  always_ff @(posedge fl_clk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
+  always_ff @(posedge fl_clk) begin
+    if (!link_reset_n) begin
       writer_settle  <= 2'd0;
       writer_running <= 1'b0;
     end else begin
@@ -146,7 +168,7 @@ module vsa_intake #(
   logic [8:0] link_count;
   logic [8:0] link_count_next;
 
-  assign accept      = fl_valid && fl_ready;
+  assign accept      = fl_valid && ready_q && link_reset_n;
   assign store       = accept && !discard;
   assign frame_start = store && (link_count == 9'd0);
 
@@ -170,8 +192,8 @@ module vsa_intake #(
     end
   end
 
-  always_ff @(posedge fl_clk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
+  always_ff @(posedge fl_clk) begin
+    if (!link_reset_n) begin
       discard    <= 1'b1;
       link_count <= 9'd0;
     end else begin
@@ -191,8 +213,12 @@ module vsa_intake #(
   assign write_ptr_next = write_clear ? '0 : (store ? write_ptr + 1'b1 : write_ptr);
 
   always_ff @(posedge fl_clk) begin
-    write_ptr  <= write_ptr_next;
-    write_gray <= to_gray(write_ptr_next);
+    write_ptr <= write_ptr_next;
+    if (write_clear) begin
+      write_gray <= '0;
+    end else if (link_reset_n) begin
+      write_gray <= to_gray(write_ptr);
+    end
     if (write_clear) begin
       start_toggle <= 1'b0;
     end else if (frame_start) begin
@@ -205,31 +231,33 @@ module vsa_intake #(
   // ----------------------------------------------------------------------
 
   // At most two frame starts may wait for their tag at the core side,
-  // which bounds the tag queue when the link sends short frames.
-  logic       ack_previous;
-  logic       ack_event;
+  // which bounds the tag queue when the link sends short frames. The core
+  // side counts the tags that it takes in a two-bit Gray code, so that two
+  // takes within one fl_clk period are both seen here.
+  logic [1:0] ack_count;
+  logic [1:0] ack_previous;
+  logic [1:0] acks;
   logic [1:0] tags_open;
   logic [1:0] tags_open_next;
 
-  assign ack_event = (ack_toggle_link != ack_previous);
+  assign ack_count = {ack_gray_link[1], ack_gray_link[1] ^ ack_gray_link[0]};
+  assign acks      = ack_count - ack_previous;
 
   always_comb begin
     tags_open_next = tags_open;
     if (!writer_running_next) begin
       tags_open_next = 2'd0;
-    end else if (frame_start && !ack_event) begin
-      tags_open_next = tags_open + 2'd1;
-    end else if (!frame_start && ack_event) begin
-      tags_open_next = tags_open - 2'd1;
+    end else begin
+      tags_open_next = tags_open + {1'b0, frame_start} - acks;
     end
   end
 
-  always_ff @(posedge fl_clk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
-      ack_previous <= 1'b0;
+  always_ff @(posedge fl_clk) begin
+    if (!link_reset_n) begin
+      ack_previous <= 2'd0;
       tags_open    <= 2'd0;
     end else begin
-      ack_previous <= ack_toggle_link;
+      ack_previous <= ack_count;
       tags_open    <= tags_open_next;
     end
   end
@@ -246,11 +274,11 @@ module vsa_intake #(
   assign space_next    = (used_next < (AW + 1)'(DEPTH));
   assign tag_room_next = (link_count_next != 9'd0) || (tags_open_next < 2'd2);
 
-  always_ff @(posedge fl_clk or negedge link_rst_n) begin
-    if (!link_rst_n) begin
-      fl_ready <= 1'b0;
+  always_ff @(posedge fl_clk) begin
+    if (!link_reset_n) begin
+      ready_q <= 1'b0;
     end else begin
-      fl_ready <= writer_running_next && (discard_next || (space_next && tag_room_next));
+      ready_q <= writer_running_next && (discard_next || (space_next && tag_room_next));
     end
   end
 
@@ -286,9 +314,20 @@ module vsa_intake #(
   // Link state seen from the core side
   // ----------------------------------------------------------------------
 
+  // The core side's pointer clear follows rst_n at clk edges only, for the
+  // same reason as the link reset above.
+  logic core_reset_n;
+
+  vsa_sync u_core_reset (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (core_rst_n),
+    .q     (core_reset_n)
+  );
+
   vsa_sync u_link_up (
     .clk   (clk),
-    .rst_n (core_rst_n),
+    .rst_n (1'b1),
     .d     (link_alive),
     .q     (link_up)
   );
@@ -328,13 +367,15 @@ module vsa_intake #(
 
   logic [1:0] reader_settle;
 
+  always_ff @(posedge clk) begin
+    reader_halted <= !core_reset_n || !link_up;
+  end
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      reader_halted  <= 1'b1;
       reader_settle  <= 2'd0;
       reader_running <= 1'b0;
     end else begin
-      reader_halted  <= !link_up;
       reader_running <= !reader_halted && (reader_settle == 2'd3);
       if (reader_halted) begin
         reader_settle <= 2'd0;
@@ -392,24 +433,29 @@ module vsa_intake #(
   // FIFO read
   // ----------------------------------------------------------------------
 
+  // The read pointer is held in Gray code alone. pop can change at any
+  // point of the clk cycle in which rst_n is asserted, and then only one
+  // bit of the pointer, or of the tag count, is loaded either way.
   logic [AW:0] read_ptr;
-  logic [AW:0] read_ptr_next;
   logic        empty;
   logic        pop;
   logic [64:0] head;
 
-  assign empty = (read_gray == write_gray_core);
-  assign head  = entries[read_ptr[AW-1:0]];
-
-  assign read_ptr_next = read_clear ? '0 : (pop ? read_ptr + 1'b1 : read_ptr);
+  assign read_ptr = from_gray(read_gray);
+  assign empty    = (read_gray == write_gray_core);
+  assign head     = entries[read_ptr[AW-1:0]];
 
   always_ff @(posedge clk) begin
-    read_ptr  <= read_ptr_next;
-    read_gray <= to_gray(read_ptr_next);
     if (read_clear) begin
-      ack_toggle <= 1'b0;
-    end else if (tag_take) begin
-      ack_toggle <= !ack_toggle;
+      read_gray <= '0;
+      ack_gray  <= 2'd0;
+    end else begin
+      if (pop) begin
+        read_gray <= to_gray(read_ptr + 1'b1);
+      end
+      if (tag_take) begin
+        ack_gray <= {ack_gray[0], !ack_gray[1]};
+      end
     end
   end
 
