diff -ru a/rtl/job_arbiter.v b/rtl/job_arbiter.v
--- a/rtl/job_arbiter.v
+++ b/rtl/job_arbiter.v
@@ -66,6 +66,10 @@
 
     input  wire                coef_valid,
     input  wire                coef_ready,
+    input  wire                coef_job,
+    input  wire                coef_last,
+    output wire                output_abandon,
+    output wire [1:0]          abandon_event,
 
     output wire                accumulating,
     output reg                 capture_stalled,
@@ -467,6 +471,14 @@
         end
     end
 
+    // a stalled set of a disabled job type is abandoned; a last coefficient taken in
+    // that cycle completes the set instead, so it is not recorded
+    wire set_completes = coef_ready & coef_last;
+
+    assign output_abandon = output_stalled & output_waiting & coef_valid & ~enable[coef_job];
+    assign abandon_event[0] = output_abandon & ~set_completes & ~coef_job;
+    assign abandon_event[1] = output_abandon & ~set_completes & coef_job;
+
     always @(posedge clk) begin
         if (!reset && op_pending && op_wait == 3'd1 && sweeping) begin
             assert (grant_ready);
diff -ru a/rtl/quarto_ace.v b/rtl/quarto_ace.v
--- a/rtl/quarto_ace.v
+++ b/rtl/quarto_ace.v
@@ -73,6 +73,8 @@
     wire        error_job;
     wire [4:0]  error_column;
     wire [1:0]  saturation_event;
+    wire        output_abandon;
+    wire [1:0]  abandon_event;
     wire        reg_bank_req;
     wire [6:0]  reg_bank_read_addr;
     wire [2:0]  reg_bank_lane;
@@ -326,6 +328,7 @@
         .error_job(error_job),
         .error_column(error_column),
         .saturation_event(saturation_event),
+        .abandon_event(abandon_event),
         .restart_pulse(restart_pulse),
         .dropped_pulse(dropped_pulse),
         .set_sequence(set_sequence),
@@ -397,6 +400,10 @@
         .solve_stored(solve_stored),
         .coef_valid(coef_valid),
         .coef_ready(coef_ready),
+        .coef_job(coef_job),
+        .coef_last(coef_last),
+        .output_abandon(output_abandon),
+        .abandon_event(abandon_event),
         .accumulating(accumulating),
         .capture_stalled(capture_stalled),
         .output_stalled(output_stalled),
@@ -441,7 +448,8 @@
         .coef_index(coef_index),
         .coef_i(coef_i),
         .coef_q(coef_q),
-        .coef_ready(coef_ready)
+        .coef_ready(coef_ready),
+        .output_abandon(output_abandon)
     );
 
 endmodule
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -31,6 +31,7 @@
     input  wire        error_job,
     input  wire [4:0]  error_column,
     input  wire [1:0]  saturation_event,
+    input  wire [1:0]  abandon_event,
     input  wire        restart_pulse,
     input  wire        dropped_pulse,
     input  wire [31:0] set_sequence,
@@ -58,9 +59,11 @@
     localparam RESTARTS    = 10'h00A;
     localparam DROPPED     = 10'h00B;
     localparam SEQUENCE    = 10'h00C;
+    localparam ABANDONED   = 10'h00D;
 
     reg  [6:0]  error_flags;
     reg  [1:0]  saturation;
+    reg  [1:0]  abandoned;
     reg  [15:0] restarts;
     reg  [31:0] dropped;
     reg         bank_wait;
@@ -166,6 +169,10 @@
                 read_value = dropped;
             end
             SEQUENCE: read_value = set_sequence;
+            ABANDONED: begin
+                writable = 1'b1;
+                read_value = {30'd0, abandoned};
+            end
             default: readable = window & (window_word | window_reserved);
         endcase
     end
@@ -228,6 +235,7 @@
         if (reset) begin
             error_flags <= 7'd0;
             saturation <= 2'b00;
+            abandoned <= 2'b00;
             restarts <= 16'd0;
             dropped <= 32'd0;
         end else begin
@@ -238,6 +246,7 @@
             end
 
             saturation <= saturation_event | (saturation & ~({2{writing & (access_address == SATURATION)}} & access_write_data[1:0]));
+            abandoned <= abandon_event | (abandoned & ~({2{writing & (access_address == ABANDONED)}} & access_write_data[1:0]));
 
             if (restart_pulse & (restarts_base != 16'hFFFF)) begin
                 restarts <= restarts_base + 16'd1;
diff -ru a/rtl/solver.v b/rtl/solver.v
--- a/rtl/solver.v
+++ b/rtl/solver.v
@@ -36,7 +36,8 @@
     output wire [4:0]            coef_index,
     output wire [15:0]           coef_i,
     output wire [15:0]           coef_q,
-    input  wire                  coef_ready
+    input  wire                  coef_ready,
+    input  wire                  output_abandon
 );
 
     // op kinds, operand selects and write modes, as in solver_sequencer
@@ -139,6 +140,7 @@
         .buffer_segment_last(head_segment_last),
         .store_settled(store_settled),
         .output_finished(output_finished),
+        .abandon(output_abandon),
         .drained(drained),
         .slot(head_slot),
         .op_valid(op_valid),
@@ -546,6 +548,7 @@
         .value_i(rounded_b),
         .value_q(rounded_c),
         .coef_ready(coef_ready),
+        .abandon(output_abandon),
         .read_index(coefficient_index),
         .finished(output_finished),
         .coef_valid(coef_valid),
@@ -592,6 +595,10 @@
             if (solve_busy & write_granted & request_final) begin
                 set_sequence <= next_sequence;
             end
+            if (output_abandon) begin
+                solve_busy <= 1'b0;
+                solve_output_started <= 1'b0;
+            end
         end
     end
 
diff -ru a/rtl/solver_coef_port.v b/rtl/solver_coef_port.v
--- a/rtl/solver_coef_port.v
+++ b/rtl/solver_coef_port.v
@@ -6,6 +6,7 @@
     input  wire [15:0] value_i,
     input  wire [15:0] value_q,
     input  wire        coef_ready,
+    input  wire        abandon,
     output reg  [4:0]  read_index,
     output wire        finished,
     output reg         coef_valid,
@@ -50,6 +51,11 @@
                 end
             end
         end
+
+        if (abandon) begin
+            sending <= 1'b0;
+            coef_valid <= 1'b0;
+        end
     end
 
     // offered value
diff -ru a/rtl/solver_sequencer.v b/rtl/solver_sequencer.v
--- a/rtl/solver_sequencer.v
+++ b/rtl/solver_sequencer.v
@@ -14,6 +14,7 @@
     input  wire       buffer_segment_last,
     input  wire       store_settled,
     input  wire       output_finished,
+    input  wire       abandon,
     input  wire       drained,
     output reg        slot,
     output reg        op_valid,
@@ -480,6 +481,10 @@
                 endcase
             end
         end
+
+        if (abandon) begin
+            state <= IDLE;
+        end
     end
 
 endmodule
