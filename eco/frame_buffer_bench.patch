diff -ruN a/scripts/run_bench.sh b/scripts/run_bench.sh
--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -11,9 +11,9 @@
 root=${BENCH_DIR:-build}
 build=$root/tb/verilator
 
-# The list adds the order check bound into reset_scheduler and the clearing
-# check bound into register_file, which sign-off's bench must leave out
-# because they reach inside the design.
+# The list adds the order check bound into reset_scheduler, and the clearing
+# check and the frame buffer check bound into register_file, which sign-off's
+# bench must leave out because they reach inside the design.
 files=tb/files.f
 
 # Another tile width builds from a copy of the top with its default changed
@@ -44,7 +44,7 @@
 # to its gate-level runs, so that its own starts stay as it draws them.
 if [ $# -eq 0 ]; then
     set -- workload capture registers core_reset pixel_reset register_reset reset_length \
-           "reset_length +seed=2" write_stall markers sequencer scheduler \
+           "reset_length +seed=2" write_stall frame_stall "frame_stall +seed=2" markers sequencer scheduler \
            "reset_length +seed=2 +verilator+rand+reset+2 +verilator+seed+4"
 fi
 
diff -ruN a/tb/bitplane_formatter_tb.sv b/tb/bitplane_formatter_tb.sv
--- a/tb/bitplane_formatter_tb.sv
+++ b/tb/bitplane_formatter_tb.sv
@@ -355,6 +355,7 @@
     int     frames_completed    = 0;
     int     newest_buffer       = -1;
     longint newest_cycle        = -1;
+    longint frame_start_cycle   = -1;
     longint writes_checked      = 0;
     int     plane_checks [COLORS][8];
 
@@ -404,6 +405,7 @@
         int          base  = int'(frame_base_shadow[3:0]);
         record = new(frame_serial, seed, frame_number, red, green, blue, base);
         frame_serial++;
+        frame_start_cycle = fclk_cycle;
         if (frame_number_doubt)
             record.number_alternative = frame_number - 1;
         frame_number_doubt = 1'b0;
@@ -1647,6 +1649,24 @@
             current_frame.receiving = 1'b0;
     endfunction
 
+    // A frame is being written from its frame start until it is complete or
+    // abandoned. The core shows the buffer of the frame before until the
+    // frame start pixel has crossed the pixel path, so the first 64 fclk
+    // cycles are left out, as is a frame start that a reset may have hidden.
+    // The memory port holds two beats, and a frame may show complete while
+    // its last two wait on the write channel, so the window closes there.
+    localparam int FRAME_START_CYCLES = 64;
+    localparam int PORT_BEATS         = 2;
+
+    function automatic bit frame_unfinished(frame_record record);
+        return record != null && !record.complete && !record.abandoned
+            && record.beats_written < record.beats_expected - PORT_BEATS;
+    endfunction
+
+    function automatic bit frame_being_written();
+        return frame_unfinished(current_frame) && !marker_doubt && fclk_cycle >= frame_start_cycle + FRAME_START_CYCLES;
+    endfunction
+
     task automatic send_line(int seed, int row, int pixels, bit frame_start, bit line_start);
         note_line(seed, pixels, frame_start, line_start);
         video.send_line(seed, row, pixels, frame_start, line_start);
@@ -2534,6 +2554,157 @@
     endtask
 
     // ========================================================================
+    // Test: write stall across the end of a frame
+    // ========================================================================
+
+    // Frame 1 that was held back is either abandoned with an overflow or
+    // complete in a buffer that frame 2 does not write, as FRAME_STATUS
+    // shows once its held words are through.
+    task automatic settle_held_frame(frame_record first, frame_record second, logic [31:0] frame_status);
+        int          written = (second.buffer >= 0) ? second.buffer : int'(frame_status[5:4]);
+        logic [31:0] status;
+
+        if (frame_status[31:16] == 16'd0) begin
+            read_register(REG_STATUS, status);
+            if (!status[0])
+                report_error($sformatf("held_frame_overflow: frame 1 was never made complete, but STATUS reads %h without OVERFLOW",
+                                       status));
+            expect_status(STATUS_OVERFLOW[3:0], 1'b1);
+            $display("frame stall: frame 1 abandoned, STATUS %h", status);
+            return;
+        end
+
+        first.abandoned = 1'b0;
+        first.complete  = 1'b1;
+        frames_completed++;
+        newest_buffer = first.buffer;
+        newest_cycle  = fclk_cycle;
+        if (int'(frame_status[1:0]) != first.buffer)
+            report_error($sformatf("FRAME_STATUS %h: newest buffer %0d, but frame 1 was written to buffer %0d",
+                                   frame_status, frame_status[1:0], first.buffer));
+        if (first.buffer == written)
+            report_error($sformatf("held_frame_buffer: frame 1 made complete in buffer %0d, which frame 2 is writing (FRAME_STATUS %h)",
+                                   first.buffer, frame_status));
+        $display("frame stall: frame 1 made complete in buffer %0d, frame 2 writes buffer %0d", first.buffer, written);
+    endtask
+
+    task automatic test_frame_stall();
+        frame_record first;
+        frame_record second;
+        int          lead;
+        int          blank;
+        int          rise;
+        longint      stall_start;
+        longint      rise_cycle;
+        int          serial_before;
+        int          reads;
+        int          shown_written;
+        logic [31:0] value;
+
+        // Ready rises before frame 2 has filled its first buffer half at any
+        // tile width, so that frame 2 loses no tile.
+        lead    = $urandom_range(40, 0);
+        blank   = $urandom_range(355, 256);
+        rise    = $urandom_range(160, 50);
+        $display("frame stall: ready falls %0d pixels before the last pixel of frame 1, %0d pclk cycles of blanking, ready rises %0d fclk cycles after frame 2 starts",
+                 lead, blank, rise);
+
+        power_on_reset();
+        load_tables(173);
+        write_register(REG_PLANES, 32'h0312);
+        write_register(REG_FRAME_BASE, 32'hb);
+        write_entry(90, 1'b1, 2, 3, 1);
+        write_register(REG_SEQUENCE_START, 32'd90);
+        write_register(REG_CONTROL, VIDEO_ENABLE);
+        memory.write_stall_percent = 0;
+        video.line_blank  = 16;
+        video.frame_blank = 200;
+
+        // frame 1, ready low from near its last pixel
+        serial_before = frame_serial;
+        fork
+            send_frame(174, FRAME_LINES);
+            begin
+                int pixels = 0;
+                wait (frame_serial > serial_before);
+                first = current_frame;
+                wait (lines_in_frame == FRAME_LINES);
+                while (pixels < LINE_PIXELS - lead) begin
+                    @(posedge pclk);
+                    if (pix_valid)
+                        pixels++;
+                end
+                stall_start = memory.cycle;
+                memory.hold_writes(stall_start, 64'd1 << 40, 0, 0);
+            end
+        join
+
+        // frame 2 after the blanking, ready high again a set time after its frame start
+        video.frame_blank = blank - video.line_blank - 1;
+        serial_before = frame_serial;
+        reads         = 0;
+        shown_written = 0;
+        fork
+            send_frame(175, FRAME_LINES);
+            begin
+                wait (frame_serial > serial_before);
+                second = current_frame;
+                second.permitted = 3'b111 & ~(3'b001 << load_buffer);
+                do
+                    @(posedge pclk);
+                while (!(pix_valid && pix_frame_start));
+                if (first.complete)
+                    report_error("frame 1 was complete before frame 2 started, so the stall held none of its words");
+                abandon_frame_at(first, fclk_cycle);
+                expect_status(STATUS_OVERFLOW[3:0], 1'b0);
+                memory.hold_writes(stall_start, memory.cycle + rise - stall_start, 0, 0);
+                wait (mem_wr_ready);
+                rise_cycle = fclk_cycle;
+
+                // FRAME_STATUS back to back, then every 2,000 fclk cycles
+                while (!second.complete && !second.abandoned && reads < 2000) begin
+                    read_register(REG_FRAME_STATUS, value);
+                    reads++;
+                    if (frame_unfinished(second) && value[2] && value[1:0] == value[5:4]) begin
+                        shown_written++;
+                        if (shown_written == 1)
+                            report_error($sformatf("frame_status_newest_written: FRAME_STATUS %h shows newest complete buffer %0d as the buffer being written, %0d fclk cycles after ready rose",
+                                                   value, value[1:0], fclk_cycle - rise_cycle));
+                    end
+                    if (reads == 100)
+                        settle_held_frame(first, second, value);
+                    if (reads >= 100)
+                        wait_fclk(2000);
+                end
+            end
+        join
+
+        if (reads < 100)
+            report_error($sformatf("frame 2 ended after %0d FRAME_STATUS reads, before frame 1 was judged", reads));
+        if (!second.complete)
+            report_error($sformatf("frame 2 not complete: %0d of %0d beats written%s", second.beats_written, second.beats_expected,
+                                   second.abandoned ? ", abandoned" : ""));
+        $display("frame stall: %0d FRAME_STATUS reads while frame 2 was written, %0d with the newest complete buffer being written",
+                 reads, shown_written);
+        check_frame_status();
+        check_status();
+
+        // a single pass loads frame 2
+        write_register(REG_CONTROL, VIDEO_ENABLE | SEQUENCE_ENABLE | SINGLE_PASS);
+        wait_planes(1, 60000);
+        if (pass_buffer != second.buffer || pass_base != 11)
+            report_error($sformatf("the pass after frame 2 loaded buffer %0d at base %0d, not frame 2's buffer %0d at base 11",
+                                   pass_buffer, pass_base, second.buffer));
+        wait_idle(100000);
+        wait_fclk(50);
+        check_sequence_status(1'b0);
+        check_status();
+        check_frame_status();
+        $display("frame stall: frame 2 in buffer %0d, %0d writes checked, %0d planes loaded from buffer %0d",
+                 second.buffer, writes_checked, planes_loaded, pass_buffer);
+    endtask
+
+    // ========================================================================
     // Test: marker errors
     // ========================================================================
 
@@ -2961,12 +3132,13 @@
             join_none
 
         case (test_name)
-            "capture":    limit_ms = 10.0;
-            "sequencer":  limit_ms = 8.0;
-            "core_reset": limit_ms = 5.0;
-            "scheduler":  limit_ms = 5.0;
-            "registers":  limit_ms = 4.0;
-            default:      limit_ms = 3.0;
+            "capture":     limit_ms = 10.0;
+            "sequencer":   limit_ms = 8.0;
+            "core_reset":  limit_ms = 5.0;
+            "scheduler":   limit_ms = 5.0;
+            "registers":   limit_ms = 4.0;
+            "frame_stall": limit_ms = 30.0;
+            default:       limit_ms = 3.0;
         endcase
         fork
             begin
@@ -2986,6 +3158,7 @@
             "register_reset": test_register_reset();
             "reset_length":   test_reset_length();
             "write_stall":    test_write_stall();
+            "frame_stall":    test_frame_stall();
             "markers":        test_markers();
             "sequencer":      test_sequencer();
             "scheduler":      test_scheduler();
diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -23,4 +23,5 @@
 tb/register_host.sv
 tb/scheduler_order_check.sv
 tb/status_clear_check.sv
+tb/frame_buffer_check.sv
 tb/bitplane_formatter_tb.sv
diff -ruN a/tb/frame_buffer_check.sv b/tb/frame_buffer_check.sv
--- a/tb/frame_buffer_check.sv
+++ b/tb/frame_buffer_check.sv
@@ -0,0 +1,45 @@
+// ----------------------------------------------------------------------------
+// frame_buffer_check.sv
+// Newest complete frame against the buffer being written
+// ----------------------------------------------------------------------------
+
+module frame_buffer_check (
+    input logic       fclk,
+    input logic       core_reset,
+    input logic       newest_valid,
+    input logic [1:0] newest_buffer,
+    input logic [1:0] write_buffer
+);
+
+    int  judged_cycles = 0;
+    int  failed_cycles = 0;
+    bit  failing       = 1'b0;
+
+    // Judged on the falling edge, after both the core and the bench's frame
+    // model have taken the rising one. The bench says from its video source
+    // whether a frame is being written, and counts the error, so that the run
+    // still ends with its verdict.
+    always @(negedge fclk) begin
+        bit same;
+        same = 1'b0;
+        if (core_reset === 1'b0 && bitplane_formatter_tb.frame_being_written()) begin
+            judged_cycles++;
+            same = newest_valid === 1'b1 && newest_buffer === write_buffer;
+            if (same) begin
+                failed_cycles++;
+                if (!failing)
+                    bitplane_formatter_tb.report_error($sformatf(
+                        "newest_not_written: newest complete buffer %0d is the buffer being written while a frame is written",
+                        newest_buffer));
+            end
+        end
+        failing = same;
+    end
+
+    final
+        $display("frame buffers: %0d cycles judged while a frame was written, %0d with the newest complete buffer being written",
+                 judged_cycles, failed_cycles);
+
+endmodule
+
+bind register_file frame_buffer_check u_frame_buffer_check (.*);
