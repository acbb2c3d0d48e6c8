--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -71,8 +71,32 @@
         end
     end
 
-    // Address and data load every cycle, since an idle bank ignores its pins
-    always_ff @(posedge clock) begin
+    // The address loads in cycles with a request and the write data in
+    // cycles with a write request for its bank. An idle bank ignores its
+    // pins, so both may hold stale values while their bank is off. The
+    // enables take the requests before arbitration to keep them shallow.
+    logic             address_enable;
+    logic [3:0]       write_data_enable;
+    logic             address_clock;
+
+`ifdef POWER_PROOF
+    assign address_enable    = 1'b1;
+    assign write_data_enable = '1;
+`else
+    assign address_enable    = load_read_request | ct_write_request | ct_read_request | staging_write_request;
+    assign write_data_enable = {4{staging_write_request}} | ({4{ct_write_request}} & ct_write_bank_enable);
+`endif
+
+    // The four addresses share one gate, so that bits equal in every bank
+    // stay one register as in the ungated form, which the proof pairs by name.
+    clock_gate u_address_gate (
+        .clock       (clock),
+        .enable      (address_enable),
+        .test_enable (scan_en),
+        .gated_clock (address_clock)
+    );
+
+    always_ff @(posedge address_clock) begin
         for (int bank = 0; bank < 4; bank++) begin
             if (load_read_request) begin
                 bank_address[bank] <= load_read_address;
@@ -83,7 +107,21 @@
             end else begin
                 bank_address[bank] <= staging_write_address;
             end
+        end
+    end
+
+    // One write data gate per bank keeps each gated tree beside its own macro
+    for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
+        logic write_data_clock;
+
+        clock_gate u_write_data_gate (
+            .clock       (clock),
+            .enable      (write_data_enable[bank]),
+            .test_enable (scan_en),
+            .gated_clock (write_data_clock)
+        );
 
+        always_ff @(posedge write_data_clock) begin
             if (ct_write_request) begin
                 bank_write_data[bank] <= ct_write_data[bank];
             end else begin
@@ -209,4 +247,40 @@
     corner_turn_write_banks: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
         ct_write_request |-> $countones(ct_write_bank_enable) == 3);
 
+`ifndef SYNTHESIS
+    // Release 1.4's input registers, loaded every cycle, stand beside the
+    // gated ones in simulation. The address must agree whenever its bank is
+    // enabled, and the write data whenever its bank is written.
+    logic [3:0][8:0]  reference_address;
+    logic [3:0][63:0] reference_write_data;
+
+    always_ff @(posedge clock) begin
+        for (int bank = 0; bank < 4; bank++) begin
+            if (load_read_request) begin
+                reference_address[bank] <= load_read_address;
+            end else if (ct_write_request) begin
+                reference_address[bank] <= ct_write_address[bank];
+            end else if (ct_read_request) begin
+                reference_address[bank] <= ct_read_address;
+            end else begin
+                reference_address[bank] <= staging_write_address;
+            end
+
+            if (ct_write_request) begin
+                reference_write_data[bank] <= ct_write_data[bank];
+            end else begin
+                reference_write_data[bank] <= staging_write_data[64*bank +: 64];
+            end
+        end
+    end
+
+    for (genvar bank = 0; bank < 4; bank++) begin : g_held
+        bank_address_held: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
+            bank_enable[bank] |-> bank_address[bank] === reference_address[bank]);
+
+        bank_write_data_held: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
+            bank_enable[bank] && bank_write[bank] |-> bank_write_data[bank] === reference_write_data[bank]);
+    end
+`endif
+
 endmodule
--- a/rtl/bitplane_formatter.sv
+++ b/rtl/bitplane_formatter.sv
@@ -137,6 +137,7 @@
         .core_reset_pclk   (core_reset_pclk),
         .core_reset        (core_reset),
         .pix_reset_fclk    (pix_reset_fclk),
+        .scan_en           (scan_en),
         .pix_valid         (pix_valid),
         .pix_data          (pix_data),
         .pix_frame_start   (pix_frame_start),
@@ -485,6 +486,7 @@
         .reg_reset           (reg_reset),
         .core_reset_rclk     (core_reset_rclk),
         .core_reset          (core_reset),
+        .scan_en             (scan_en),
         .reg_req             (reg_req),
         .reg_ack             (reg_ack),
         .reg_write           (reg_write),
--- a/rtl/degamma.sv
+++ b/rtl/degamma.sv
@@ -33,6 +33,7 @@
     logic lookup_access;
     logic read_access;
     logic start_access;
+    logic read_valid;
 
     // A table access waits for a cycle without a pixel, and only one is in flight
     assign start_access = table_request && !pixel_valid && !lookup_access && !read_access && !table_done;
@@ -113,10 +114,27 @@
     // Capture at the macro outputs
     // ------------------------------------------------------------------------
 
-    // Loaded every cycle with no enable, so nothing stands between DOUT and the flop
+    // Loaded in the cycle after a lookup or table access, behind a gate, so
+    // that nothing stands between DOUT and the flop. In other cycles it may
+    // differ from the macro's output, where linear_valid and table_done are low.
     logic [2:0][15:0] captured_word;
+    logic             capture_enable;
+    logic             capture_clock;
 
-    always_ff @(posedge clock) begin
+`ifdef POWER_PROOF
+    assign capture_enable = 1'b1;
+`else
+    assign capture_enable = read_valid || read_access;
+`endif
+
+    clock_gate u_capture_gate (
+        .clock       (clock),
+        .enable      (capture_enable),
+        .test_enable (scan_en),
+        .gated_clock (capture_clock)
+    );
+
+    always_ff @(posedge capture_clock) begin
         captured_word <= table_word;
     end
 
@@ -139,7 +157,6 @@
     logic lookup_valid;
     logic lookup_frame_start;
     logic lookup_line_start;
-    logic read_valid;
     logic read_frame_start;
     logic read_line_start;
 
@@ -170,4 +187,31 @@
         linear_line_start  <= read_line_start;
     end
 
+    // ------------------------------------------------------------------------
+    // Checks
+    // ------------------------------------------------------------------------
+
+`ifndef SYNTHESIS
+    // The checks start once the reset has acted. From a random start state
+    // the flops hold random values until then.
+    logic reset_seen = 1'b0;
+
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            reset_seen <= 1'b1;
+        end
+    end
+
+    // Release 1.4's capture, loaded every cycle, stands beside the gated one
+    // in simulation, and the two agree wherever the words are taken.
+    logic [2:0][15:0] reference_word;
+
+    always_ff @(posedge clock) begin
+        reference_word <= table_word;
+    end
+
+    captured_word_held: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
+        linear_valid || table_done |-> captured_word === reference_word);
+`endif
+
 endmodule
--- a/rtl/pixel_fifo.sv
+++ b/rtl/pixel_fifo.sv
@@ -10,6 +10,7 @@
     input  logic        core_reset_pclk,
     input  logic        core_reset,
     input  logic        pix_reset_fclk,
+    input  logic        scan_en,
     input  logic        pix_valid,
     input  logic [23:0] pix_data,
     input  logic        pix_frame_start,
@@ -102,17 +103,24 @@
     end
 
     // Position counts
-    always_ff @(posedge pclk) begin
-        if (accept) begin
-            if (frame_start) begin
-                x_count <= 11'd1;
-                y_count <= 10'd0;
-            end else if (line_start) begin
-                x_count <= 11'd1;
-                y_count <= y_count + 10'd1;
-            end else begin
-                x_count <= x_count + 11'd1;
-            end
+    logic position_clock;
+
+    clock_gate u_position_gate (
+        .clock       (pclk),
+        .enable      (accept),
+        .test_enable (scan_en),
+        .gated_clock (position_clock)
+    );
+
+    always_ff @(posedge position_clock) begin
+        if (frame_start) begin
+            x_count <= 11'd1;
+            y_count <= 10'd0;
+        end else if (line_start) begin
+            x_count <= 11'd1;
+            y_count <= y_count + 10'd1;
+        end else begin
+            x_count <= x_count + 11'd1;
         end
     end
 
@@ -127,9 +135,25 @@
     logic [5:0]             read_gray_synced;
     logic [5:0]             read_gray;
 
-    always_ff @(posedge pclk) begin
-        if (write_enable) begin
-            entries[write_pointer[4:0]] <= {input_frame_start, input_line_start, input_data};
+    // One gate for every four entries, so that a write clocks only the
+    // quarter of the storage that holds its entry. A gate for each entry
+    // saves little more and slowed the testbench by half.
+    for (genvar group = 0; group < DEPTH / 4; group++) begin : g_entry
+        logic entry_clock;
+
+        clock_gate u_entry_gate (
+            .clock       (pclk),
+            .enable      (write_enable && write_pointer[4:2] == 3'(group)),
+            .test_enable (scan_en),
+            .gated_clock (entry_clock)
+        );
+
+        always_ff @(posedge entry_clock) begin
+            for (int index = 4 * group; index < 4 * group + 4; index++) begin
+                if (write_pointer[1:0] == 2'(index)) begin
+                    entries[index] <= {input_frame_start, input_line_start, input_data};
+                end
+            end
         end
     end
 
@@ -198,24 +222,44 @@
 
     always_ff @(posedge fclk) begin
         if (read_reset) begin
-            read_pointer <= '0;
-            read_gray    <= '0;
-            pixel_valid  <= 1'b0;
+            pixel_valid <= 1'b0;
         end else begin
             pixel_valid <= !empty;
-            if (!empty) begin
-                read_pointer <= read_pointer_next;
-                read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
-            end
         end
     end
 
-    always_ff @(posedge fclk) begin
-        if (!empty) begin
-            read_data <= entries[read_pointer[4:0]];
+    logic read_pointer_clock;
+    logic read_clock;
+
+    // The reset is part of the enable, so that the pointers still clear
+    clock_gate u_read_pointer_gate (
+        .clock       (fclk),
+        .enable      (read_reset || !empty),
+        .test_enable (scan_en),
+        .gated_clock (read_pointer_clock)
+    );
+
+    always_ff @(posedge read_pointer_clock) begin
+        if (read_reset) begin
+            read_pointer <= '0;
+            read_gray    <= '0;
+        end else begin
+            read_pointer <= read_pointer_next;
+            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
         end
     end
 
+    clock_gate u_read_gate (
+        .clock       (fclk),
+        .enable      (!empty),
+        .test_enable (scan_en),
+        .gated_clock (read_clock)
+    );
+
+    always_ff @(posedge read_clock) begin
+        read_data <= entries[read_pointer[4:0]];
+    end
+
     assign pixel_frame_start = read_data[25];
     assign pixel_line_start  = read_data[24];
     assign pixel_data        = read_data[23:0];
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -9,6 +9,7 @@
     input  logic        reg_reset,
     input  logic        core_reset_rclk,
     input  logic        core_reset,
+    input  logic        scan_en,
     input  logic        reg_req,
     output logic        reg_ack,
     input  logic        reg_write,
@@ -104,20 +105,27 @@
     assign start = port_request && !reg_ack && !request && !acknowledge_synced && !reg_reset && !core_reset_rclk;
     assign reply = request && acknowledge_synced;
 
+    logic hold_clock;
+    logic reply_clock;
+
     // Held for the core while the request is up
-    always_ff @(posedge rclk) begin
-        if (start) begin
-            hold_address <= port_address;
-            hold_write   <= port_write;
-            hold_wdata   <= port_wdata;
-        end
+    clock_gate u_hold_gate (
+        .clock       (rclk),
+        .enable      (start),
+        .test_enable (scan_en),
+        .gated_clock (hold_clock)
+    );
+
+    always_ff @(posedge hold_clock) begin
+        hold_address <= port_address;
+        hold_write   <= port_write;
+        hold_wdata   <= port_wdata;
     end
 
     always_ff @(posedge rclk) begin
         if (reg_reset) begin
-            request    <= 1'b0;
-            reg_ack    <= 1'b0;
-            reply_data <= '0;
+            request <= 1'b0;
+            reg_ack <= 1'b0;
         end else begin
             if (start) begin
                 request <= 1'b1;
@@ -125,14 +133,28 @@
                 request <= 1'b0;
             end
             if (reply) begin
-                reg_ack    <= 1'b1;
-                reply_data <= read_data;
+                reg_ack <= 1'b1;
             end else if (!port_request) begin
                 reg_ack <= 1'b0;
             end
         end
     end
 
+    clock_gate u_reply_gate (
+        .clock       (rclk),
+        .enable      (reg_reset || reply),
+        .test_enable (scan_en),
+        .gated_clock (reply_clock)
+    );
+
+    always_ff @(posedge reply_clock) begin
+        if (reg_reset) begin
+            reply_data <= '0;
+        end else begin
+            reply_data <= read_data;
+        end
+    end
+
     assign reg_rdata = reply_data;
 
     // ------------------------------------------------------------------------
@@ -158,13 +180,20 @@
 
     assign start_access = request_synced && !acknowledge && !active;
 
+    logic access_clock;
+
     // A copy in the core lets an access finish as issued when the rclk side is reset
-    always_ff @(posedge fclk) begin
-        if (start_access) begin
-            access_address <= hold_address;
-            access_write   <= hold_write;
-            access_wdata   <= hold_wdata;
-        end
+    clock_gate u_access_gate (
+        .clock       (fclk),
+        .enable      (start_access),
+        .test_enable (scan_en),
+        .gated_clock (access_clock)
+    );
+
+    always_ff @(posedge access_clock) begin
+        access_address <= hold_address;
+        access_write   <= hold_write;
+        access_wdata   <= hold_wdata;
     end
 
     // 0x100 to 0x3FF degamma tables, 0x400 to 0x5FF sequence table
@@ -213,6 +242,10 @@
     // ------------------------------------------------------------------------
 
     logic single_pass;
+    logic planes_write;
+    logic sequence_start_write;
+    logic planes_clock;
+    logic sequence_start_clock;
 
     // In single-pass mode SEQUENCE_ENABLE is cleared through its hold input
     // while the rows of an END entry are fetched. The sequencer takes the same
@@ -226,11 +259,7 @@
             video_enable    <= 1'b0;
             sequence_enable <= 1'b0;
             single_pass     <= 1'b0;
-            planes_red      <= 3'd7;
-            planes_green    <= 3'd7;
-            planes_blue     <= 3'd7;
             frame_base      <= 4'd0;
-            sequence_start  <= 9'd0;
         end else if (register_write) begin
             case (access_address)
                 ADDRESS_CONTROL: begin
@@ -238,23 +267,52 @@
                     sequence_enable <= access_wdata[1];
                     single_pass     <= access_wdata[2];
                 end
-                ADDRESS_PLANES: begin
-                    planes_red   <= access_wdata[2:0];
-                    planes_green <= access_wdata[6:4];
-                    planes_blue  <= access_wdata[10:8];
-                end
                 ADDRESS_FRAME_BASE: begin
                     frame_base <= access_wdata[3:0];
                 end
-                ADDRESS_SEQUENCE_START: begin
-                    sequence_start <= access_wdata[8:0];
-                end
                 default: begin
                 end
             endcase
         end
     end
 
+    assign planes_write         = register_write && access_address == ADDRESS_PLANES;
+    assign sequence_start_write = register_write && access_address == ADDRESS_SEQUENCE_START;
+
+    clock_gate u_planes_gate (
+        .clock       (fclk),
+        .enable      (core_reset || planes_write),
+        .test_enable (scan_en),
+        .gated_clock (planes_clock)
+    );
+
+    always_ff @(posedge planes_clock) begin
+        if (core_reset) begin
+            planes_red   <= 3'd7;
+            planes_green <= 3'd7;
+            planes_blue  <= 3'd7;
+        end else begin
+            planes_red   <= access_wdata[2:0];
+            planes_green <= access_wdata[6:4];
+            planes_blue  <= access_wdata[10:8];
+        end
+    end
+
+    clock_gate u_sequence_start_gate (
+        .clock       (fclk),
+        .enable      (core_reset || sequence_start_write),
+        .test_enable (scan_en),
+        .gated_clock (sequence_start_clock)
+    );
+
+    always_ff @(posedge sequence_start_clock) begin
+        if (core_reset) begin
+            sequence_start <= 9'd0;
+        end else begin
+            sequence_start <= access_wdata[8:0];
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Status
     // ------------------------------------------------------------------------
@@ -263,6 +321,7 @@
     logic [3:0]  status_set;
     logic [3:0]  status_clear;
     logic [15:0] frame_count;
+    logic        frame_count_clock;
 
     assign status_set   = {load_late, late_reset, marker_error, fifo_overflow | tile_overflow};
     assign status_clear = (register_write && access_address == ADDRESS_STATUS) ? access_wdata[3:0] : 4'd0;
@@ -276,10 +335,17 @@
         end
     end
 
-    always_ff @(posedge fclk) begin
+    clock_gate u_frame_count_gate (
+        .clock       (fclk),
+        .enable      (core_reset || frame_done),
+        .test_enable (scan_en),
+        .gated_clock (frame_count_clock)
+    );
+
+    always_ff @(posedge frame_count_clock) begin
         if (core_reset) begin
             frame_count <= 16'd0;
-        end else if (frame_done) begin
+        end else begin
             frame_count <= frame_count + 16'd1;
         end
     end
@@ -289,6 +355,7 @@
     // ------------------------------------------------------------------------
 
     logic [31:0] register_read;
+    logic        read_clock;
 
     always_comb begin
         case (access_address)
@@ -305,15 +372,20 @@
     end
 
     // Loaded only as an access ends, so it holds while the acknowledge is up
-    always_ff @(posedge fclk) begin
-        if (finish && !access_write) begin
-            if (degamma_region) begin
-                read_data <= {16'd0, degamma_read_data};
-            end else if (sequence_region) begin
-                read_data <= sequence_read_data;
-            end else begin
-                read_data <= register_read;
-            end
+    clock_gate u_read_gate (
+        .clock       (fclk),
+        .enable      (finish && !access_write),
+        .test_enable (scan_en),
+        .gated_clock (read_clock)
+    );
+
+    always_ff @(posedge read_clock) begin
+        if (degamma_region) begin
+            read_data <= {16'd0, degamma_read_data};
+        end else if (sequence_region) begin
+            read_data <= sequence_read_data;
+        end else begin
+            read_data <= register_read;
         end
     end
 
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -124,7 +124,19 @@
     end
 
     // Macro input registers
-    always_ff @(posedge clock) begin
+    logic memory_input_enable;
+    logic memory_input_clock;
+
+    assign memory_input_enable = entry_read || register_access;
+
+    clock_gate u_memory_input_gate (
+        .clock       (clock),
+        .enable      (memory_input_enable),
+        .test_enable (scan_en),
+        .gated_clock (memory_input_clock)
+    );
+
+    always_ff @(posedge memory_input_clock) begin
         if (entry_read) begin
             memory_address <= entry_index;
         end else if (register_access) begin
@@ -144,8 +156,26 @@
     );
 
     // Read data is registered straight off the macro pins, since clock to
-    // output alone takes most of the cycle. The macro holds its last read.
-    always_ff @(posedge clock) begin
+    // output alone takes most of the cycle. It loads only in the cycle after
+    // a read or write of the table, so it can differ from the macro's output
+    // in other cycles, where nothing reads it.
+    logic entry_word_enable;
+    logic entry_word_clock;
+
+`ifdef POWER_PROOF
+    assign entry_word_enable = 1'b1;
+`else
+    assign entry_word_enable = entry_read_pipe[1] || register_pipe[1];
+`endif
+
+    clock_gate u_entry_word_gate (
+        .clock       (clock),
+        .enable      (entry_word_enable),
+        .test_enable (scan_en),
+        .gated_clock (entry_word_clock)
+    );
+
+    always_ff @(posedge entry_word_clock) begin
         entry_word <= memory_read_data;
     end
 
@@ -206,7 +236,19 @@
     end
 
     // Entry address and pass settings
-    always_ff @(posedge clock) begin
+    logic pass_enable;
+    logic pass_clock;
+
+    assign pass_enable = reset || sequence_begin || entry_finished;
+
+    clock_gate u_pass_gate (
+        .clock       (clock),
+        .enable      (pass_enable),
+        .test_enable (scan_en),
+        .gated_clock (pass_clock)
+    );
+
+    always_ff @(posedge pass_clock) begin
         if (reset) begin
             entry_index <= '0;
             load_buffer <= '0;
@@ -222,14 +264,26 @@
         end
     end
 
-    always_ff @(posedge clock) begin
+    always_ff @(posedge pass_clock) begin
         if (pass_start) begin
             pass_frame_base <= frame_base;
         end
     end
 
     // Entry decode and row count
-    always_ff @(posedge clock) begin
+    logic decode_enable;
+    logic decode_clock;
+
+    assign decode_enable = entry_read_pipe[2] || (row_valid && row_ready);
+
+    clock_gate u_decode_gate (
+        .clock       (clock),
+        .enable      (decode_enable),
+        .test_enable (scan_en),
+        .gated_clock (decode_clock)
+    );
+
+    always_ff @(posedge decode_clock) begin
         if (entry_read_pipe[2]) begin
             entry_end   <= entry_word[31];
             entry_color <= (entry_word[28:27] == 2'd3) ? 2'd2 : entry_word[28:27];
@@ -246,7 +300,7 @@
 
     // Duration hand-over to the send side. The next entry is not read until
     // the send side has started the previous one, so one register suffices.
-    always_ff @(posedge clock) begin
+    always_ff @(posedge decode_clock) begin
         if (entry_read_pipe[2]) begin
             next_duration <= (entry_word[15:0] == 16'd0) ? 16'd1 : entry_word[15:0];
         end
@@ -282,13 +336,34 @@
     always_ff @(posedge clock) begin
         if (reset) begin
             send_request <= 1'b0;
-            send_row     <= '0;
-            send_block   <= '0;
-            send_offset  <= '0;
-            send_parity  <= 1'b0;
         end else if (send_accepted) begin
             send_request <= 1'b0;
-            send_row     <= (send_row == LAST_ROW) ? 10'd0 : send_row + 10'd1;
+        end else if (row_staged && send_allowed && (!priming || staging_primed)) begin
+            send_request <= 1'b1;
+        end
+    end
+
+    // Row, block and duration state of accepted requests
+    logic send_enable;
+    logic send_clock;
+
+    assign send_enable = reset || send_accepted;
+
+    clock_gate u_send_gate (
+        .clock       (clock),
+        .enable      (send_enable),
+        .test_enable (scan_en),
+        .gated_clock (send_clock)
+    );
+
+    always_ff @(posedge send_clock) begin
+        if (reset) begin
+            send_row    <= '0;
+            send_block  <= '0;
+            send_offset <= '0;
+            send_parity <= 1'b0;
+        end else if (send_accepted) begin
+            send_row <= (send_row == LAST_ROW) ? 10'd0 : send_row + 10'd1;
             if (send_row == LAST_ROW) begin
                 send_parity <= !send_parity;
             end
@@ -298,8 +373,6 @@
             end else begin
                 send_offset <= send_offset + 6'd1;
             end
-        end else if (row_staged && send_allowed && (!priming || staging_primed)) begin
-            send_request <= 1'b1;
         end
     end
 
@@ -326,13 +399,13 @@
 
     // Blocks awaiting a reset belong to at most two successive entries, so
     // two durations are kept and each block records which one is its own.
-    always_ff @(posedge clock) begin
+    always_ff @(posedge send_clock) begin
         if (send_accepted && send_row == '0) begin
             entry_duration[send_parity] <= next_duration;
         end
     end
 
-    always_ff @(posedge clock) begin
+    always_ff @(posedge send_clock) begin
         for (int b = 0; b < BLOCKS; b++) begin
             if (send_accepted && send_offset == LAST_BLOCK_ROW && send_block == 4'(b)) begin
                 block_parity[b] <= send_parity;
@@ -367,7 +440,19 @@
     assign reset_issue = choice_valid && block_eligible[choice_block] && !reset_command;
 
     // Completed rows
-    always_ff @(posedge clock) begin
+    logic sent_enable;
+    logic sent_clock;
+
+    assign sent_enable = reset || row_sent;
+
+    clock_gate u_sent_gate (
+        .clock       (clock),
+        .enable      (sent_enable),
+        .test_enable (scan_en),
+        .gated_clock (sent_clock)
+    );
+
+    always_ff @(posedge sent_clock) begin
         if (reset) begin
             sent_block  <= '0;
             sent_offset <= '0;
@@ -425,17 +510,54 @@
         end
     end
 
-    always_ff @(posedge clock) begin
+    // Busy and awaiting bits change only on a load, a completion or a reset
+    // of a block, and the timers only on a row tick or a block reset.
+    // Eligibility follows from several registers at once and loads every cycle.
+    logic block_enable;
+    logic block_clock;
+    logic timer_enable;
+    logic timer_clock;
+
+    assign block_enable = reset || (send_accepted && send_offset == '0) || block_completed || reset_issue;
+    assign timer_enable = reset || row_tick || reset_issue;
+
+    clock_gate u_block_gate (
+        .clock       (clock),
+        .enable      (block_enable),
+        .test_enable (scan_en),
+        .gated_clock (block_clock)
+    );
+
+    clock_gate u_timer_gate (
+        .clock       (clock),
+        .enable      (timer_enable),
+        .test_enable (scan_en),
+        .gated_clock (timer_clock)
+    );
+
+    always_ff @(posedge block_clock) begin
         if (reset) begin
             block_busy     <= '0;
             block_awaiting <= '0;
-            block_timer    <= '0;
-            block_eligible <= '0;
-            startup        <= 1'b0;
         end else begin
             block_busy     <= busy_next;
             block_awaiting <= awaiting_next;
-            block_timer    <= timer_next;
+        end
+    end
+
+    always_ff @(posedge timer_clock) begin
+        if (reset) begin
+            block_timer <= '0;
+        end else begin
+            block_timer <= timer_next;
+        end
+    end
+
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            block_eligible <= '0;
+            startup        <= 1'b0;
+        end else begin
             block_eligible <= eligible_next;
             startup        <= startup_next;
         end
@@ -512,4 +634,17 @@
     assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
         row_sent && sent_offset == '0 |-> block_busy[sent_block]);
 
+`ifndef SYNTHESIS
+    // Release 1.4's capture, loaded every cycle, stands beside the gated one
+    // in simulation, and the two agree wherever the read data is taken.
+    logic [31:0] reference_entry_word;
+
+    always_ff @(posedge clock) begin
+        reference_entry_word <= memory_read_data;
+    end
+
+    entry_word_held: assert property (@(posedge clock) disable iff (reset !== 1'b0 || !reset_seen)
+        entry_read_pipe[2] || register_pipe[2] |-> entry_word === reference_entry_word);
+`endif
+
 endmodule
