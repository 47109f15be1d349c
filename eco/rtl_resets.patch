diff -ruN a/rtl/response_buffer.sv b/rtl/response_buffer.sv
--- a/rtl/response_buffer.sv
+++ b/rtl/response_buffer.sv
@@ -2,6 +2,7 @@
 module response_buffer (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        clear,
     input  logic        scan_en,
 
     input  logic        push,
@@ -22,6 +23,10 @@
             write_pointer <= 5'd0;
             read_pointer <= 5'd0;
             count <= 5'd0;
+        end else if (clear) begin
+            write_pointer <= 5'd0;
+            read_pointer <= 5'd0;
+            count <= 5'd0;
         end else begin
             if (push) begin
                 write_pointer <= (write_pointer == 5'(DEPTH - 1)) ? 5'd0 : write_pointer + 5'd1;
@@ -59,7 +64,9 @@
         assign entry[i] = word;
     end
 
-    assign head_valid = (count != 5'd0);
+    // The head is withheld while the buffer is cleared, since a core reset can leave it
+    // with a torn count until then
+    assign head_valid = (count != 5'd0) && !clear;
     assign head_data = entry[read_pointer];
 
 endmodule
diff -ruN a/rtl/ring_slave.sv b/rtl/ring_slave.sv
--- a/rtl/ring_slave.sv
+++ b/rtl/ring_slave.sv
@@ -1,8 +1,12 @@
 // Register ring node 1 on ring_clk. Frames pass with one cycle of delay, a read replaces
 // bytes 2 to 5 with the value taken as byte 1 arrives, and a write lands as byte 5
-// arrives. COMMIT copies the register set into the held copy, which the core reads and
-// which stays unchanged while the commit is pending. Core status comes in through
-// synchronizers, and the BIST result and frame count are captured under them.
+// arrives. A frame begins only where ring_in_frame rises, so the tail of a frame that
+// began in any reset is neither parsed nor passed on. COMMIT copies the register set
+// into the held copy, which the core reads and which stays unchanged while the commit is
+// pending. The register set, the held copy's load and the pending commit see the ring
+// reset only through a synchronizer, so none of them changes between clock edges. Core
+// status comes in through synchronizers, and the BIST result and frame count through
+// samples that must agree twice in a row.
 module ring_slave (
     input  logic        ring_clk,
     input  logic        rst_n,
@@ -49,6 +53,24 @@
     localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h24;
     localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h28;
 
+    // Reset values of the register set and its held copy
+    localparam logic [15:0] FRAME_SIZE_RESET = 16'h87F0;
+    localparam logic [15:0] REF_STRIDE_RESET = 16'd240;
+    localparam logic [15:0] FIELD_STRIDE_RESET = 16'd120;
+    localparam logic [7:0]  COST_WEIGHTS_RESET = 8'h81;
+
+    // Ring reset as a level on ring_clk edges
+    // It falls at the second or third edge after the ring reset and rises two
+    // edges after it.
+    logic ring_enable;
+
+    bit_sync u_ring_enable_sync (
+        .clk   (ring_clk),
+        .rst_n (power_on_rst_n),
+        .d     (rst_n),
+        .q     (ring_enable)
+    );
+
     // Synchronizers from the core
     logic commit_acknowledge_sync;
     logic bist_acknowledge_sync;
@@ -159,6 +181,19 @@
         endcase
     end
 
+    // ring_in_frame one cycle back
+    // It has no reset, so that after any reset it holds ring_in_frame of the
+    // last cycle in reset, and the tail of a frame that began then is no frame
+    // start.
+    logic frame_previous;
+    logic frame_open;
+
+    always_ff @(posedge ring_clk) begin
+        frame_previous <= ring_in_frame;
+    end
+
+    assign frame_open = ring_in_frame && (!frame_previous || ring_out_frame);
+
     always_ff @(posedge ring_clk or negedge rst_n) begin
         if (!rst_n) begin
             byte_index <= 3'd0;
@@ -171,9 +206,9 @@
             ring_out_data <= 8'd0;
             ring_out_frame <= 1'b0;
         end else begin
-            ring_out_frame <= ring_in_frame;
+            ring_out_frame <= frame_open;
             ring_out_data <= ring_in_data;
-            if (!ring_in_frame) begin
+            if (!frame_open) begin
                 byte_index <= 3'd0;
             end else begin
                 if (byte_index != 3'd6) begin
@@ -213,23 +248,31 @@
     assign set_write = write_now && (address >= ADDRESS_FRAME_SIZE)
                        && (address <= ADDRESS_COST_WEIGHTS);
 
-    // The gate also opens in reset, so that the reset value is applied on a
-    // clock edge too and not only on the reset's own falling edge
+    // The ring reset returns the set to its reset values at a clock edge,
+    // through ring_enable, so that a held-copy load never meets a set that is
+    // changing between edges.
     clock_gate u_set_gate (
         .clk         (ring_clk),
-        .enable      (set_write || !rst_n),
+        .enable      (set_write || !ring_enable),
         .test_enable (scan_en),
         .gated_clk   (set_clk)
     );
 
-    always_ff @(posedge set_clk or negedge rst_n) begin
-        if (!rst_n) begin
-            frame_size <= 16'h87F0;
+    always_ff @(posedge set_clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
+            frame_size <= FRAME_SIZE_RESET;
+            ref_base <= 24'd0;
+            ref_stride <= REF_STRIDE_RESET;
+            field_base <= 24'd0;
+            field_stride <= FIELD_STRIDE_RESET;
+            cost_weights <= COST_WEIGHTS_RESET;
+        end else if (!ring_enable) begin
+            frame_size <= FRAME_SIZE_RESET;
             ref_base <= 24'd0;
-            ref_stride <= 16'd240;
+            ref_stride <= REF_STRIDE_RESET;
             field_base <= 24'd0;
-            field_stride <= 16'd120;
-            cost_weights <= 8'h81;
+            field_stride <= FIELD_STRIDE_RESET;
+            cost_weights <= COST_WEIGHTS_RESET;
         end else if (set_write) begin
             case (address)
                 ADDRESS_FRAME_SIZE: frame_size <= write_value[15:0];
@@ -247,12 +290,25 @@
     // Commit: the held copy is loaded once and kept while the commit is pending. Only the
     // power-on reset clears it, because a frame start just after a ring reset may still
     // take it.
-    logic commit_write;
+    // The load enable comes only from registers that change on ring_clk edges alone, so
+    // that a ring reset cannot pulse it. commit_armed is taken with byte 4, from byte 2's
+    // bit 0 (write_bytes[8] then), and stands for a COMMIT write in byte 5. commit_pending
+    // sees the ring reset through ring_enable, so a commit that is pending blocks the load
+    // until the edge that clears it.
+    logic commit_armed;
     logic held_load;
     logic held_clk;
 
-    assign commit_write = write_now && (address == ADDRESS_CONTROL) && write_value[0];
-    assign held_load = commit_write && !commit_pending;
+    always_ff @(posedge ring_clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
+            commit_armed <= 1'b0;
+        end else begin
+            commit_armed <= frame_open && for_node && write_frame && (byte_index == 3'd4)
+                            && (address == ADDRESS_CONTROL) && write_bytes[8];
+        end
+    end
+
+    assign held_load = ring_in_frame && commit_armed && !commit_pending && ring_enable;
 
     clock_gate u_held_gate (
         .clk         (ring_clk),
@@ -263,12 +319,12 @@
 
     always_ff @(posedge held_clk or negedge power_on_rst_n) begin
         if (!power_on_rst_n) begin
-            held_frame_size <= 16'h87F0;
+            held_frame_size <= FRAME_SIZE_RESET;
             held_ref_base <= 24'd0;
-            held_ref_stride <= 16'd240;
+            held_ref_stride <= REF_STRIDE_RESET;
             held_field_base <= 24'd0;
-            held_field_stride <= 16'd120;
-            held_cost_weights <= 8'h81;
+            held_field_stride <= FIELD_STRIDE_RESET;
+            held_cost_weights <= COST_WEIGHTS_RESET;
         end else if (held_load) begin
             held_frame_size <= frame_size;
             held_ref_base <= ref_base;
@@ -279,16 +335,41 @@
         end
     end
 
-    always_ff @(posedge ring_clk or negedge rst_n) begin
-        if (!rst_n) begin
+    // The ring reset clears the request at once and the pending bit through
+    // ring_enable
+    always_ff @(posedge ring_clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
+            commit_pending <= 1'b0;
+        end else if (!ring_enable) begin
             commit_pending <= 1'b0;
-            commit_request <= 1'b0;
         end else if (held_load) begin
             commit_pending <= 1'b1;
         end else if (commit_request && commit_acknowledge_sync) begin
             commit_pending <= 1'b0;
+        end
+    end
+
+    // A ring reset shorter than a ring cycle releases the request an edge or
+    // two before ring_enable clears commit_pending, and a COMMIT cut in byte 5
+    // can still set it. The ring reset therefore also clears request_allowed,
+    // which returns only once commit_pending has been seen clear, so neither
+    // commit is requested, whichever edge each synchronizer takes the reset at.
+    logic request_allowed;
+
+    always_ff @(posedge ring_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            request_allowed <= 1'b0;
+        end else if (!commit_pending) begin
+            request_allowed <= 1'b1;
+        end
+    end
+
+    always_ff @(posedge ring_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            commit_request <= 1'b0;
+        end else if (commit_request && commit_acknowledge_sync) begin
             commit_request <= 1'b0;
-        end else if (commit_pending && !commit_acknowledge_sync) begin
+        end else if (commit_pending && request_allowed && !commit_acknowledge_sync) begin
             commit_request <= 1'b1;
         end
     end
@@ -321,27 +402,63 @@
         end
     end
 
-    // Status one stage behind the synchronizers, so that BIST_RESULT and FRAME_COUNT are
-    // captured no later than the status bits that vouch for them. The core changes its
-    // frame count only in the cycle in which its busy bit falls, and flips its toggle in
-    // the same cycle, and its BIST result only while done is low. Frames can follow each
-    // other too closely for the synchronized busy bit to fall, so the count is also
-    // loaded once the toggle's change has come through, a whole frame before it can
-    // change again.
+    // Core count and result, sampled in every ring cycle
+    // A core reset clears both at once, at any point of a ring cycle, so one sample can
+    // mix old and cleared bits. The ring's copies load only from two samples in a row
+    // that agree. Only the power-on reset clears the samples, so they agree again at
+    // once after a ring reset.
+    logic [15:0] count_sample;
+    logic [15:0] count_previous;
+    logic [7:0]  result_sample;
+    logic [7:0]  result_previous;
+    logic        count_steady;
+    logic        result_steady;
+
+    always_ff @(posedge ring_clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
+            count_sample <= 16'd0;
+            count_previous <= 16'd0;
+            result_sample <= 8'd0;
+            result_previous <= 8'd0;
+        end else begin
+            count_sample <= core_frame_count;
+            count_previous <= count_sample;
+            result_sample <= core_bist_result;
+            result_previous <= result_sample;
+        end
+    end
+
+    assign count_steady = count_sample == count_previous;
+    assign result_steady = result_sample == result_previous;
+
+    // Status one stage behind the synchronizers
+    // The count is loaded while the core is idle and once the toggle's change has come
+    // through, because frames can follow each other too closely for the synchronized busy
+    // bit to fall. The toggle counts as seen only when the count is loaded. The result is
+    // loaded once after each change of the synchronized done bit, and STATUS shows done
+    // only from that load on, so BIST_RESULT never changes while it shows done.
+    logic count_wanted;
+    logic result_done;
+
+    assign count_wanted = !frame_busy_sync || (frame_toggle_sync != frame_toggle_seen);
+
     always_ff @(posedge ring_clk or negedge rst_n) begin
         if (!rst_n) begin
             status_bits <= 4'd0;
             bist_result <= 8'd0;
+            result_done <= 1'b0;
             frame_count <= 16'd0;
             frame_toggle_seen <= 1'b0;
         end else begin
-            status_bits <= {bist_failed_sync, bist_done_sync, bist_running_sync, frame_busy_sync};
-            frame_toggle_seen <= frame_toggle_sync;
-            if (bist_done_sync) begin
-                bist_result <= core_bist_result;
+            status_bits <= {bist_failed_sync, bist_done_sync && (result_done || result_steady),
+                            bist_running_sync, frame_busy_sync};
+            if ((result_done != bist_done_sync) && result_steady) begin
+                bist_result <= result_previous;
+                result_done <= bist_done_sync;
             end
-            if (!frame_busy_sync || frame_toggle_sync != frame_toggle_seen) begin
-                frame_count <= core_frame_count;
+            if (count_wanted && count_steady) begin
+                frame_count <= count_previous;
+                frame_toggle_seen <= frame_toggle_sync;
             end
         end
     end
diff -ruN a/rtl/window_loader.sv b/rtl/window_loader.sv
--- a/rtl/window_loader.sv
+++ b/rtl/window_loader.sv
@@ -95,16 +95,36 @@
         response_data <= ref_rsp_data;
     end
 
-    logic draining;
+    // Request side
+    // Everything that the request queue loads from (draining, the request walk and the
+    // response buffer's count) changes only on a clock edge: the power-on reset clears it,
+    // and the core reset only through fetch_enable. The walk also takes frame_start and
+    // finished_rows through registers of its own, because the core reset clears their
+    // sources at any point of a cycle.
+    logic       draining;
+    logic       start_seen;
+    logic [7:0] rows_seen;
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always_ff @(posedge clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
+            draining <= 1'b1;
+        end else if (!fetch_enable) begin
             draining <= 1'b1;
         end else if ((outstanding == 5'd0) && !taken) begin
             draining <= 1'b0;
         end
     end
 
+    always_ff @(posedge clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
+            start_seen <= 1'b0;
+            rows_seen <= 8'd0;
+        end else begin
+            start_seen <= frame_start;
+            rows_seen <= finished_rows;
+        end
+    end
+
     // Response buffer
     logic        buffer_pop;
     logic        head_valid;
@@ -113,7 +133,8 @@
 
     response_buffer u_response_buffer (
         .clk        (clk),
-        .rst_n      (rst_n),
+        .rst_n      (power_on_rst_n),
+        .clear      (!fetch_enable),
         .scan_en    (scan_en),
         .push       (response_valid && !draining),
         .push_data  (response_data),
@@ -192,8 +213,8 @@
     assign request_addr = (request_state == FIELD) ? field_row_base + {17'd0, request_word}
                                                    : line_address;
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
+    always_ff @(posedge clk or negedge power_on_rst_n) begin
+        if (!power_on_rst_n) begin
             request_state <= IDLE;
             request_row <= 8'd0;
             request_word <= 7'd0;
@@ -203,8 +224,10 @@
             field_row_base <= 24'd0;
             column_address <= 24'd0;
             line_address <= 24'd0;
-        end else if (frame_start) begin
+        end else if (start_seen) begin
             request_state <= SETUP;
+        end else if (!fetch_enable) begin
+            request_state <= IDLE;
         end else begin
             case (request_state)
                 SETUP: begin
@@ -248,7 +271,7 @@
                     end
                 end
                 ROW_WAIT: begin
-                    if (finished_rows != request_row) begin
+                    if (rows_seen != request_row) begin
                         if (request_row == frame_height - 8'd1) begin
                             request_state <= IDLE;
                         end else begin
