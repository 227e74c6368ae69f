--- a/rtl/nlm_sequencer.sv
+++ b/rtl/nlm_sequencer.sv
@@ -665,13 +665,14 @@
     issue.late_column = late_index;
     if (issue_late) begin
       issue.scale = late_entry.settings.scale;
+      // rows with late cycles end no frame, so the end flag comes from the early stream alone
       issue.tag = '{slot: late_slot, first: 1'b0, last: late_final, temporal: late_entry.settings.temporal,
-                    frame_start: late_top && late_start, row_end: late_row_end};
+                    frame_start: late_top && late_start, row_end: 1'b0};
     end else begin
       issue.scale = early_entry.settings.scale;
       issue.tag = '{slot: early_slot, first: early_first, last: early_drain && early_final,
                     temporal: early_entry.settings.temporal, frame_start: early_top && early_start,
-                    row_end: early_row_end};
+                    row_end: early_frame_end};
     end
   end
 
