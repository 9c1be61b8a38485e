diff -ru a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -18,6 +18,7 @@
   input  logic [1:0]   lane_in_reset,
   input  logic [1:0]   lane_frame_locked,
   input  logic [1:0]   lane_underflow,
+  input  logic [1:0]   lane_sync_lost,
   input  logic [15:0]  drop_count,
   input  logic [15:0]  late_count,
   input  logic         sdram_ready,
@@ -44,6 +45,7 @@
   logic        lane1_select;
   logic [1:0]  control_q;
   logic [1:0]  underflow_q;
+  logic [1:0]  sync_lost_q;
   logic [15:0] status;
   logic [15:0] global_read_data;
   logic [15:0] lane0_read_data;
@@ -93,6 +95,21 @@
     end
   end
 
+  // Sticky sync-lost bits, where a new loss wins over a clear
+  always_ff @(posedge clk_global or negedge rst_n) begin
+    if (!rst_n) begin
+      sync_lost_q <= 2'b00;
+    end else begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if (lane_sync_lost[lane]) begin
+          sync_lost_q[lane] <= 1'b1;
+        end else if (reg_write && global_select && (reg_address[3:0] == 4'h2) && reg_write_data[14 + lane]) begin
+          sync_lost_q[lane] <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Soft reset requests
   always_ff @(posedge clk_global or negedge rst_n) begin
     if (!rst_n) begin
@@ -103,7 +120,7 @@
   end
 
   // Status and read data
-  assign status = {2'b00, underflow_q, |bist_result, bist_refused, bist_done, bist_busy,
+  assign status = {sync_lost_q, underflow_q, |bist_result, bist_refused, bist_done, bist_busy,
                    buffer_valid, 1'b0, lane_frame_locked, sdram_ready};
 
   always_comb begin
diff -ru a/rtl/sync_detector.sv b/rtl/sync_detector.sv
--- a/rtl/sync_detector.sv
+++ b/rtl/sync_detector.sv
@@ -18,6 +18,7 @@
   output logic        line_start,
   output logic        previous_line_active,
   output logic        frame_locked,
+  output logic        sync_lost_toggle,
   output afe_params_t applied_params,
   output logic        params_changed
 );
@@ -142,6 +143,7 @@
       line_number  <= '0;
       line_locked  <= 1'b0;
       frame_locked <= 1'b0;
+      sync_lost_toggle <= 1'b0;
     end else if (soft_reset || !valid2) begin
       valid3       <= 1'b0;
       line_start3  <= 1'b0;
@@ -168,6 +170,9 @@
         if (position == last_locked_position) begin
           line_locked  <= 1'b0;
           frame_locked <= 1'b0;
+          if (frame_locked) begin
+            sync_lost_toggle <= !sync_lost_toggle;
+          end
         end
       end
     end
diff -ru a/rtl/tnr_core.sv b/rtl/tnr_core.sv
--- a/rtl/tnr_core.sv
+++ b/rtl/tnr_core.sv
@@ -73,6 +73,7 @@
   logic [1:0]   lane_frame_start;
   logic [1:0]   lane_frame_locked;
   logic [1:0]   lane_underflow;
+  logic [1:0]   lane_sync_lost;
   logic [15:0]  drop_count;
   logic [15:0]  late_count;
   logic [7:0]   init_wait;
@@ -206,6 +207,7 @@
     .lane_in_reset      (lane_in_reset),
     .lane_frame_locked  (lane_frame_locked),
     .lane_underflow     (lane_underflow),
+    .lane_sync_lost     (lane_sync_lost),
     .drop_count         (drop_count),
     .late_count         (late_count),
     .sdram_ready        (sdram_ready),
@@ -258,6 +260,7 @@
     .frame_start        (lane_frame_start[0]),
     .frame_locked       (lane_frame_locked[0]),
     .underflow          (lane_underflow[0]),
+    .sync_lost          (lane_sync_lost[0]),
     .drop_count         (drop_count[7:0]),
     .late_count         (late_count[7:0]),
     .rd_request         (rd_request[0]),
@@ -308,6 +311,7 @@
     .frame_start        (lane_frame_start[1]),
     .frame_locked       (lane_frame_locked[1]),
     .underflow          (lane_underflow[1]),
+    .sync_lost          (lane_sync_lost[1]),
     .drop_count         (drop_count[15:8]),
     .late_count         (late_count[15:8]),
     .rd_request         (rd_request[1]),
diff -ru a/rtl/video_lane.sv b/rtl/video_lane.sv
--- a/rtl/video_lane.sv
+++ b/rtl/video_lane.sv
@@ -25,6 +25,7 @@
   output logic         frame_start,
   output logic         frame_locked,
   output logic         underflow,
+  output logic         sync_lost,
   output logic [7:0]   drop_count,
   output logic [7:0]   late_count,
 
@@ -92,6 +93,7 @@
   logic [16:0] output_data;
   logic        output_pop;
   logic        underflow_toggle;
+  logic        sync_lost_toggle;
 
   sync_detector u_sync (
     .clk                  (clk_afe),
@@ -105,6 +107,7 @@
     .line_start           (afe_line_start),
     .previous_line_active (afe_previous_line_active),
     .frame_locked         (afe_frame_locked),
+    .sync_lost_toggle     (sync_lost_toggle),
     .applied_params       (detector_params),
     .params_changed       (detector_params_changed)
   );
@@ -534,4 +537,25 @@
     end
   end
 
+  // Sync-lost status
+  logic sync_lost_synced;
+  logic sync_lost_before;
+
+  sync_cell u_sync_lost_sync (
+    .clk   (clk_back),
+    .rst_n (rst_core_n),
+    .d     (sync_lost_toggle),
+    .q     (sync_lost_synced)
+  );
+
+  always_ff @(posedge clk_back or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      sync_lost_before <= 1'b0;
+      sync_lost        <= 1'b0;
+    end else begin
+      sync_lost_before <= sync_lost_synced;
+      sync_lost        <= sync_lost_synced != sync_lost_before;
+    end
+  end
+
 endmodule
