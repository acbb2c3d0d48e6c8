--- a/rtl/corner_turn.sv
+++ b/rtl/corner_turn.sv
@@ -329,6 +329,7 @@ module corner_turn #(
     logic                 color_finished;
     logic                 frame_complete;
     logic                 closing_intact;
+    logic                 closing_dropped;
 
     // With both halves full the older one is the half being written next
     assign start_half = (half_full == 2'b11) ? write_half : half_full[1];
@@ -352,7 +353,12 @@ module corner_turn #(
             default: color_planes = read_planes[2];
         endcase
     end
-    assign frame_complete = color_finished & (read_color == 2'd2) & read_final & closing_intact;
+
+    // A frame whose last plane words are still on their way at the next
+    // frame start is given up as an overflow. Its buffer is not kept from the
+    // new frame, which may have chosen it, so it must never become the newest.
+    assign closing_dropped = frame_open & closing_intact;
+    assign frame_complete = color_finished & (read_color == 2'd2) & read_final & closing_intact & ~frame_open;
 
     always_ff @(posedge clock) begin
         if (reset) begin
@@ -501,12 +507,12 @@ module corner_turn #(
         end else begin
             if (frame_last_group) begin
                 closing_intact <= capture_intact & ~marker_error;
-            end else if (frame_complete | pix_reset) begin
+            end else if (frame_complete | closing_dropped | pix_reset) begin
                 closing_intact <= 1'b0;
             end
 
             frame_done <= frame_complete;
-            overflow <= overflow_event;
+            overflow <= overflow_event | closing_dropped;
             if (frame_complete) begin
                 newest_valid <= 1'b1;
                 newest_buffer <= read_buffer;
@@ -537,4 +543,7 @@ module corner_turn #(
     read_return_expected: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
         ct_read_valid |-> read_busy & ~read_writing);
 
+    complete_before_next_frame: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
+        frame_complete |-> ~capturing);
+
 endmodule
