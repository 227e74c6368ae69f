--- a/tb/chebec_nlm_tb.sv
+++ b/tb/chebec_nlm_tb.sv
@@ -52,6 +52,7 @@
 
   localparam int PACED_GAP = 48;
   localparam int BEHIND_DELAY = 24;
+  localparam int FRAME_END_STALL = 30;
 
   // ports
   logic clk;
@@ -230,6 +231,8 @@
   int ready_percent;
   int pulse_countdown;
   bit ready_driver_stop;
+  bit stall_frame_end;
+  int frame_end_wait;
 
   // stimulus settings
   int current_gap_mode;
@@ -537,7 +540,7 @@
     width = frame_width[frame];
     height = frame_height[frame];
     expected_user = (output_row == 0 && output_column == 0);
-    expected_last = (output_column + 4 == width);
+    expected_last = (output_row == height - 1 && output_column + 4 == width);
     if (m_out_tuser !== expected_user) begin
       fail($sformatf("frame %0d row %0d column %0d: m_out_tuser is %b, expected %b", frame, output_row, output_column,
                      m_out_tuser, expected_user));
@@ -771,6 +774,17 @@
         m_out_tready = 1'b1;
       end
     endcase
+
+    // hold back the last beat of each frame
+    if (stall_frame_end && m_out_tvalid === 1'b1 && output_frame < frame_state.size() &&
+        output_row == frame_height[output_frame] - 1 && output_column + 4 == frame_width[output_frame]) begin
+      frame_end_wait++;
+      if (frame_end_wait <= FRAME_END_STALL) begin
+        m_out_tready = 1'b0;
+      end
+    end else begin
+      frame_end_wait = 0;
+    end
   end
 
   // test helpers
@@ -1195,6 +1209,8 @@
   endtask
 
   task automatic run_sizes();
+    // each frame's last beat held under a stall
+    stall_frame_end = 1'b1;
     stimulus::push_configuration(8, 4, 60, 1);
     stimulus::push_frame(8, 4, 1'b1, PATTERN_TEXTURE);
     stimulus::push_configuration(512, 4, 16, 0);
@@ -1525,6 +1541,8 @@
     ready_percent = 50;
     pulse_countdown = 0;
     ready_driver_stop = 1'b0;
+    stall_frame_end = 1'b0;
+    frame_end_wait = 0;
     cycle = 0;
     cycle_limit = 400000;
     error_count = 0;
