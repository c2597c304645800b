--- a/rtl/tsm.sv
+++ b/rtl/tsm.sv
@@ -41,6 +41,7 @@
   logic [3:0]   send_tag;
   logic         ghost_enable;
   logic         oot_enable;
+  logic         late_enable;
   logic [7:0]   offset;
   logic         offset_change;
   logic [11:0]  position_window;
@@ -106,6 +107,7 @@
     .packet          (captured_word[0]),
     .ghost_enable    (ghost_enable),
     .oot_enable      (oot_enable),
+    .late_enable     (late_enable),
     .offset          (offset),
     .offset_change   (offset_change),
     .position_window (position_window),
@@ -162,6 +164,7 @@
       .resync        (link_resync),
       .word_strobe   (word_strobe),
       .close_strobe  (close_strobe),
+      .late_enable   (late_enable),
       .capture_phase (word_phase || EVERY_PHASE),
       .captured_word (captured_word[i]),
       .captured_valid(captured_valid[i]),
--- a/rtl/tsm_config.sv
+++ b/rtl/tsm_config.sv
@@ -7,6 +7,7 @@
   input  logic [31:0] packet,
   output logic        ghost_enable,
   output logic        oot_enable,
+  output logic        late_enable,
   output logic [7:0]  offset,
   output logic        offset_change,
   output logic [11:0] position_window,
@@ -47,7 +48,6 @@
   assign unused_packet = packet[27:21];
 
   // control word
-  // this leaf keeps room for the late_enable flop of bit 2.
   tsm_clock_gate u_control_gate (
     .clk        (clk),
     .enable     (control_load || in_reset),
@@ -59,9 +59,11 @@
     if (!rst_n) begin
       ghost_enable <= 1'b1;
       oot_enable <= 1'b1;
+      late_enable <= 1'b0;
     end else begin
       ghost_enable <= packet[0];
       oot_enable <= packet[1];
+      late_enable <= packet[2];
     end
   end
 
--- a/rtl/tsm_link_write.sv
+++ b/rtl/tsm_link_write.sv
@@ -9,6 +9,7 @@
   input  logic        resync,
   input  logic        word_strobe,
   input  logic        close_strobe,
+  input  logic        late_enable,
   input  logic        capture_phase,
   output logic [31:0] captured_word,
   output logic        captured_valid,
@@ -22,7 +23,9 @@
   logic        across_orbit;
   logic        in_reach;
   logic [3:0]  lateness;
+  logic        late;
   logic [3:0]  quality;
+  logic        quality_borrow;
   logic        accept;
   logic [3:0]  fill_index;
   logic [1:0]  fill_table [16];
@@ -74,11 +77,16 @@
   assign lateness = across_orbit ? tag_distance - 4'd4 : tag_distance;
 
   // accept
-  assign quality = captured_word[24:21];
-  assign accept = word_strobe && captured_valid && in_reach && !captured_word[31];
+  // a late word loses one quality step, and one of quality 0 is dropped
+  assign late = late_enable && captured_word[31];
+  assign {quality_borrow, quality} = {1'b0, captured_word[24:21]} - {4'd0, late};
+  assign accept = word_strobe && captured_valid && in_reach && (late || !captured_word[31]) && !quality_borrow;
 
   // fill lookup
-  assign fill_index = buffer_count[3:0] - lateness;
+  // a late word is filed one crossing after its own. At lateness 0 that is the
+  // next crossing, whose fill entry was closed two crossings back and is
+  // reached only by such words until that crossing begins.
+  assign fill_index = buffer_count[3:0] - lateness + {3'd0, late};
   assign free_slot = resync ? 2'd0 : fill_table[fill_index];
   assign slot_free = !free_slot[1];
 
@@ -116,7 +124,7 @@
       if (close_strobe) begin
         write_address <= {buffer_count - 8'd13, close_slot[0]};
       end else begin
-        write_address <= {buffer_count - {4'd0, lateness}, free_slot[0]};
+        write_address <= {buffer_count - {4'd0, lateness} + {7'd0, late}, free_slot[0]};
       end
     end
   end
