--- a/rtl/tsm.sv
+++ b/rtl/tsm.sv
@@ -41,6 +41,10 @@
   logic [3:0]   send_tag;
   logic         ghost_enable;
   logic         oot_enable;
+  logic         late_enable;
+  logic         late_open;
+  logic [7:0]   link_count [8];
+  logic [7:0]   channel_count_next [2];
   logic [7:0]   offset;
   logic         offset_change;
   logic [11:0]  position_window;
@@ -106,6 +110,7 @@
     .packet          (captured_word[0]),
     .ghost_enable    (ghost_enable),
     .oot_enable      (oot_enable),
+    .late_enable     (late_enable),
     .offset          (offset),
     .offset_change   (offset_change),
     .position_window (position_window),
@@ -116,10 +121,21 @@
     .rank_table      (rank_table)
   );
 
+  // late words are taken outside the close cycle, which the configuration strobe
+  // marks, so that a close always works on the crossing's own count
+  assign late_open = late_enable && !packet_strobe;
+
+  // the buffer count plus one for the late words of each channel of links
+  // (0, 1, 4, 5 and 2, 3, 6, 7), from the copy in link 5 and in link 7: every
+  // copy holds the central count, so one increment serves four links
+  assign channel_count_next[0] = link_count[5] + 8'd1;
+  assign channel_count_next[1] = link_count[7] + 8'd1;
+
   // link buffers
   for (genvar i = 0; i < 8; i++) begin : u_link
     // link 0 captures in every phase, since it also carries the configuration packet
     localparam bit EVERY_PHASE = (i == 0);
+    localparam int CHANNEL = (i / 2) % 2;
     logic [7:0]  buffer_count;
     logic [11:0] bunch;
     logic        link_resync;
@@ -151,6 +167,8 @@
       .word_phase   (word_phase)
     );
 
+    assign link_count[i] = buffer_count;
+
     tsm_link_write u_write (
       .clk           (core_clk),
       .rst_n         (core_reset_n),
@@ -162,6 +180,8 @@
       .resync        (link_resync),
       .word_strobe   (word_strobe),
       .close_strobe  (close_strobe),
+      .late_open     (late_open),
+      .count_plus_one(channel_count_next[CHANNEL]),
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
@@ -9,6 +9,8 @@
   input  logic        resync,
   input  logic        word_strobe,
   input  logic        close_strobe,
+  input  logic        late_open,
+  input  logic [7:0]  count_plus_one,
   input  logic        capture_phase,
   output logic [31:0] captured_word,
   output logic        captured_valid,
@@ -22,7 +24,10 @@
   logic        across_orbit;
   logic        in_reach;
   logic [3:0]  lateness;
+  logic        late;
   logic [3:0]  quality;
+  logic        quality_borrow;
+  logic [7:0]  filed_count;
   logic        accept;
   logic [3:0]  fill_index;
   logic [1:0]  fill_table [16];
@@ -74,16 +79,24 @@
   assign lateness = across_orbit ? tag_distance - 4'd4 : tag_distance;
 
   // accept
-  assign quality = captured_word[24:21];
-  assign accept = word_strobe && captured_valid && in_reach && !captured_word[31];
+  // a late word loses one quality step, and one of quality 0 is dropped
+  assign late = late_open && captured_word[31];
+  assign {quality_borrow, quality} = {1'b0, captured_word[24:21]} - {4'd0, late};
+  assign accept = word_strobe && captured_valid && in_reach && (late || !captured_word[31]) && !quality_borrow;
 
   // fill lookup
-  assign fill_index = buffer_count[3:0] - lateness;
+  // a late word is filed one crossing after its own, under the buffer count
+  // plus one. At lateness 0 that is the next crossing, whose fill entry was
+  // closed two crossings back and is reached only by such words until that
+  // crossing begins. No word is late in a close cycle, so a close takes the
+  // crossing's own count.
+  assign filed_count = late ? count_plus_one : buffer_count;
+  assign fill_index = filed_count[3:0] - lateness;
   assign free_slot = resync ? 2'd0 : fill_table[fill_index];
   assign slot_free = !free_slot[1];
 
   // close runs in phase 0 of the next crossing, 13 back from its count
-  assign close_index = buffer_count[3:0] - 4'd13;
+  assign close_index = filed_count[3:0] - 4'd13;
   assign close_slot = fill_table[close_index];
 
   // fill table
@@ -114,9 +127,9 @@
     end else begin
       write_enable <= (accept && slot_free) || (close_strobe && !close_slot[1]);
       if (close_strobe) begin
-        write_address <= {buffer_count - 8'd13, close_slot[0]};
+        write_address <= {filed_count - 8'd13, close_slot[0]};
       end else begin
-        write_address <= {buffer_count - {4'd0, lateness}, free_slot[0]};
+        write_address <= {filed_count - {4'd0, lateness}, free_slot[0]};
       end
     end
   end
