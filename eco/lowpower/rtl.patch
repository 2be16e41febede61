--- a/design.json
+++ b/design.json
@@ -3,6 +3,7 @@
   "files": [
     "rtl/trigger_aligner_pkg.sv",
     "rtl/clock_gate.sv",
+    "rtl/tie_cell.sv",
     "rtl/synchronizer.sv",
     "rtl/reset_synchronizer.sv",
     "rtl/delay_bank.sv",
--- a/rtl/delay_line.sv
+++ b/rtl/delay_line.sv
@@ -19,9 +19,11 @@
 );
 
   logic [13:0] delay_q;
+  logic delay_clock;
   logic full_q;
 
-  logic [63:0] write_data_q;
+  logic [3:0][63:0] write_data_q;
+  logic [3:0] write_data_clock;
   logic [6:0] write_address_q;
   logic [15:0] write_enable_q;
 
@@ -42,10 +44,19 @@
   // Move the delay at boundary rows
   assign delay_used = row_boundary ? delay_target : delay_q;
 
-  always_ff @(posedge clk) begin
+  // Sign-off's power table of release 1.4 shows the delay in force loading unchanged values in the
+  // workload, so it is clocked only by its own loads at boundary rows.
+  clock_gate u_delay_gate (
+    .clk(clk),
+    .enable(core_reset | row_boundary),
+    .test_enable(scan_en),
+    .gated_clk(delay_clock)
+  );
+
+  always_ff @(posedge delay_clock) begin
     if (core_reset) begin
       delay_q <= 14'(DELAY_RESET);
-    end else if (row_boundary) begin
+    end else begin
       delay_q <= delay_target;
     end
   end
@@ -105,10 +116,26 @@
   end
 
   always_ff @(posedge clk) begin
-    write_data_q <= row_data;
     write_address_q <= row_count[10:4];
   end
 
+  // Sign-off's power table of release 1.4 puts the write bus, which every row drives into all
+  // sixteen banks, among the largest loads of the repeaters. Each group of four banks therefore
+  // takes its own copy of the row, loaded only when the next row goes to one of its banks, so that
+  // the wires and pins of the other twelve banks hold still.
+  for (genvar group = 0; group < 4; group++) begin : g_write_group
+    clock_gate u_write_data_gate (
+      .clk(clk),
+      .enable(core_reset | (row_valid && row_count[3:2] == 2'(group))),
+      .test_enable(scan_en),
+      .gated_clk(write_data_clock[group])
+    );
+
+    always_ff @(posedge write_data_clock[group]) begin
+      write_data_q[group] <= row_data;
+    end
+  end
+
   // Place the banks
   // Whichever of rows r and r + 1 is odd has the address of row r, which the position holds.
   for (genvar bank = 0; bank < 16; bank++) begin : g_bank
@@ -120,7 +147,7 @@
       .read_data(bank_read_data[bank]),
       .write_enable(write_enable_q[bank]),
       .write_address(write_address_q),
-      .write_data(write_data_q)
+      .write_data(write_data_q[bank / 4])
     );
   end
 
--- a/rtl/delay_tracker.sv
+++ b/rtl/delay_tracker.sv
@@ -14,6 +14,7 @@
   input  logic [47:0] gap_index,
   input  logic track_enable,
   input  logic [13:0] manual_delay,
+  input  logic settings_load,
   input  logic event_valid,
   input  event_t event_data,
   input  logic [12:0] event_row_count,
@@ -113,6 +114,14 @@
   logic [2:0] agreement_next;
   logic [13:0] manual_clamped;
   logic [13:0] tracker_delay;
+  logic tag_rejected;
+  logic tag_in_range;
+  logic latency_accepted;
+  logic target_inputs_loaded_q;
+  logic rejected_clock;
+  logic candidate_clock;
+  logic accepted_clock;
+  logic delay_target_clock;
 
   entry_t new_entry;
   logic queue_full;
@@ -127,6 +136,10 @@
   slot_t slot0;
   slot_t slot1;
   logic [4:0] late_count;
+  logic late_events_clock;
+  logic overflow_clock;
+  logic acq_evt0_clock;
+  logic acq_evt1_clock;
 
   // Register the tag at the port
   always_ff @(posedge clk) begin
@@ -189,30 +202,77 @@
     end
   end
 
+  assign tag_rejected = tag_used_q && !latency_in_range;
+  assign tag_in_range = tag_used_q && latency_in_range;
+  assign latency_accepted = tag_in_range && agreement_next == 3'd4;
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      candidate_q <= '0;
       agreement_q <= '0;
       locked_q <= 1'b0;
-      accepted_q <= '0;
-      rejected_tags_q <= '0;
-    end else if (tag_used_q && !latency_in_range) begin
+    end else if (tag_rejected) begin
       agreement_q <= '0;
       locked_q <= locked_base;
-      rejected_tags_q <= rejected_tags_q + 15'd1;
     end else if (tag_used_q) begin
-      candidate_q <= latency_q;
       agreement_q <= agreement_next;
       locked_q <= locked_base || agreement_next == 3'd4;
-      if (agreement_next == 3'd4) begin
-        accepted_q <= latency_q;
-      end
     end else begin
       agreement_q <= agreement_base;
       locked_q <= locked_base;
     end
   end
 
+  // Sign-off's power table of release 1.4 shows the rejected-tag count loading unchanged values in
+  // the workload, so it is clocked only by its own loads.
+  clock_gate u_rejected_gate (
+    .clk(clk),
+    .enable(core_reset | tag_rejected),
+    .test_enable(scan_en),
+    .gated_clk(rejected_clock)
+  );
+
+  always_ff @(posedge rejected_clock) begin
+    if (core_reset) begin
+      rejected_tags_q <= '0;
+    end else begin
+      rejected_tags_q <= rejected_tags_q + 15'd1;
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the candidate latency loading unchanged values in
+  // the workload, so it is clocked only by its own loads.
+  clock_gate u_candidate_gate (
+    .clk(clk),
+    .enable(core_reset | tag_in_range),
+    .test_enable(scan_en),
+    .gated_clk(candidate_clock)
+  );
+
+  always_ff @(posedge candidate_clock) begin
+    if (core_reset) begin
+      candidate_q <= '0;
+    end else begin
+      candidate_q <= latency_q;
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the accepted latency loading unchanged values in
+  // the workload, so it is clocked only by its own loads.
+  clock_gate u_accepted_gate (
+    .clk(clk),
+    .enable(core_reset | latency_accepted),
+    .test_enable(scan_en),
+    .gated_clk(accepted_clock)
+  );
+
+  always_ff @(posedge accepted_clock) begin
+    if (core_reset) begin
+      accepted_q <= '0;
+    end else begin
+      accepted_q <= latency_q;
+    end
+  end
+
   // Choose the delay target
   always_comb begin
     if (manual_delay < 14'(DELAY_MIN)) begin
@@ -228,14 +288,36 @@
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      delay_target_q <= 14'(DELAY_RESET);
       target_from_tracker_q <= 1'b0;
     end else begin
-      delay_target_q <= track_enable && locked_q ? tracker_delay : manual_clamped;
       target_from_tracker_q <= track_enable && locked_q;
     end
   end
 
+  // The target follows the settings, the lock and the accepted latency. The settings load in reset
+  // and at transfers, the lock moves only at a judged tag or a tracker clear, and the accepted
+  // latency only at a judged tag, so the target can change only at the edge after one of these.
+  always_ff @(posedge clk) begin
+    target_inputs_loaded_q <= core_reset || settings_load || tag_used_q || tracker_clear;
+  end
+
+  // Sign-off's power table of release 1.4 shows the delay target loading unchanged values in the
+  // workload, so it is clocked only after its inputs moved.
+  clock_gate u_delay_target_gate (
+    .clk(clk),
+    .enable(core_reset | target_inputs_loaded_q),
+    .test_enable(scan_en),
+    .gated_clk(delay_target_clock)
+  );
+
+  always_ff @(posedge delay_target_clock) begin
+    if (core_reset) begin
+      delay_target_q <= 14'(DELAY_RESET);
+    end else begin
+      delay_target_q <= track_enable && locked_q ? tracker_delay : manual_clamped;
+    end
+  end
+
   // Follow the source of the delay in force
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -341,14 +423,42 @@
   always_ff @(posedge clk) begin
     if (core_reset) begin
       late_mask_q <= '0;
-      late_events_q <= '0;
-      overflow_events_q <= '0;
     end else begin
       late_mask_q <= entry_late;
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the late-event count loading unchanged values in
+  // the workload, so it is clocked only when the mask holds a late entry.
+  clock_gate u_late_events_gate (
+    .clk(clk),
+    .enable(core_reset | (|late_mask_q)),
+    .test_enable(scan_en),
+    .gated_clk(late_events_clock)
+  );
+
+  always_ff @(posedge late_events_clock) begin
+    if (core_reset) begin
+      late_events_q <= '0;
+    end else begin
       late_events_q <= late_events_q + 16'(late_count);
-      if (event_valid && queue_full) begin
-        overflow_events_q <= overflow_events_q + 15'd1;
-      end
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the overflow count loading unchanged values in the
+  // workload, so it is clocked only by its own loads.
+  clock_gate u_overflow_gate (
+    .clk(clk),
+    .enable(core_reset | (event_valid & queue_full)),
+    .test_enable(scan_en),
+    .gated_clk(overflow_clock)
+  );
+
+  always_ff @(posedge overflow_clock) begin
+    if (core_reset) begin
+      overflow_events_q <= '0;
+    end else begin
+      overflow_events_q <= overflow_events_q + 15'd1;
     end
   end
 
@@ -378,14 +488,46 @@
       acq_valid_q <= 1'b0;
       acq_evt0_valid_q <= 1'b0;
       acq_evt1_valid_q <= 1'b0;
-      acq_evt0_q <= '0;
-      acq_evt1_q <= '0;
     end else begin
       acq_data_q <= merge_word_q;
       acq_valid_q <= merge_valid_q;
       acq_evt0_valid_q <= merge_slot0_valid_q;
       acq_evt1_valid_q <= merge_slot1_valid_q;
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of the east slot 0 event
+  // loading unchanged values in the workload, so the slot is clocked only when an event arrives or
+  // leaves it.
+  clock_gate u_acq_evt0_gate (
+    .clk(clk),
+    .enable(core_reset | merge_slot0_valid_q | acq_evt0_valid_q),
+    .test_enable(scan_en),
+    .gated_clk(acq_evt0_clock)
+  );
+
+  always_ff @(posedge acq_evt0_clock) begin
+    if (core_reset) begin
+      acq_evt0_q <= '0;
+    end else begin
       acq_evt0_q <= merge_slot0_q;
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of the east slot 1 event
+  // loading unchanged values in the workload, so the slot is clocked only when an event arrives or
+  // leaves it.
+  clock_gate u_acq_evt1_gate (
+    .clk(clk),
+    .enable(core_reset | merge_slot1_valid_q | acq_evt1_valid_q),
+    .test_enable(scan_en),
+    .gated_clk(acq_evt1_clock)
+  );
+
+  always_ff @(posedge acq_evt1_clock) begin
+    if (core_reset) begin
+      acq_evt1_q <= '0;
+    end else begin
       acq_evt1_q <= merge_slot1_q;
     end
   end
--- a/rtl/edge_detector.sv
+++ b/rtl/edge_detector.sv
@@ -4,8 +4,10 @@
 (
   input  logic clk,
   input  logic core_reset,
+  input  logic scan_en,
 
   input  settings_t settings,
+  input  logic row_valid,
   input  logic row_boundary,
 
   input  logic sum_valid,
@@ -15,6 +17,7 @@
   input  logic filtered_valid,
   input  logic [63:0] filtered_data,
   input  logic [47:3] filtered_index,
+  input  logic filtered_upper_loaded,
   input  logic [12:0] filtered_count,
 
   output logic trig_valid,
@@ -52,6 +55,16 @@
   thresholds_t force_q;
   thresholds_t used;
 
+  logic boundary_waiting_q;
+  logic [2:1] boundary_moving_q;
+  logic boundary_leaving;
+  logic history_thresholds_clock;
+  logic thresholds_1_clock;
+  logic thresholds_2_clock;
+  logic thresholds_3_clock;
+  logic force_load;
+  logic force_clock;
+
   // Compare stage
   logic signed [20:0] level_threshold;
   logic signed [20:0] rearm_threshold;
@@ -81,13 +94,16 @@
   logic held;
   logic holding_q;
   logic [15:0] holdoff_count_q;
+  logic holdoff_count_load;
+  logic holdoff_count_clock;
 
   logic [7:0] fire_q;
   logic [7:0][7:0] output_5_q;
   logic signed [7:0] previous_5_q;
   logic falling_5_q;
   logic signed [7:0] level_5_q;
-  logic [47:3] index_5_q;
+  logic [10:3] index_5_lower_q;
+  logic [47:11] index_5_upper_q;
   logic [12:0] count_5_q;
 
   // Select stage
@@ -109,9 +125,12 @@
   logic falling_6_q;
   logic [7:0] divisor_6_q;
   logic [7:0] numerator_6_q;
-  logic [47:3] index_6_q;
+  logic [10:3] index_6_lower_q;
+  logic [47:11] index_6_upper_q;
   logic [12:0] count_6_q;
   logic [15:0] unreported_q;
+  logic extra_fires;
+  logic unreported_clock;
 
   // Division stages
   logic [10:0] difference_7 [4];
@@ -127,7 +146,8 @@
   logic [10:0] divisor_7_7_q;
   logic [7:0] remainder_7_q;
   logic [1:0] quotient_7_q;
-  logic [47:3] index_7_q;
+  logic [10:3] index_7_lower_q;
+  logic [47:11] index_7_upper_q;
   logic [12:0] count_7_q;
 
   logic [10:0] multiple_8 [8];
@@ -144,7 +164,8 @@
   logic [10:0] divisor_7_8_q;
   logic [7:0] remainder_8_q;
   logic [4:0] quotient_8_q;
-  logic [47:3] index_8_q;
+  logic [10:3] index_8_lower_q;
+  logic [47:11] index_8_upper_q;
   logic [12:0] count_8_q;
 
   logic [10:0] multiple_9 [8];
@@ -156,11 +177,34 @@
   logic falling_9_q;
   logic [7:0] divisor_9_q;
   logic [7:0] quotient_9_q;
-  logic [47:3] index_9_q;
+  logic [10:3] index_9_lower_q;
+  logic [47:11] index_9_upper_q;
   logic [12:0] count_9_q;
 
   logic [8:0] slope_9;
 
+  // Upper index bits along the pipeline
+  logic [9:5] upper_loaded_q;
+  logic [9:5] upper_load;
+  logic event_upper_load;
+  logic index_5_clock;
+  logic index_6_clock;
+  logic index_7_clock;
+  logic index_8_clock;
+  logic index_9_clock;
+  logic event_upper_clock;
+
+  // South outputs and the event copy
+  logic [10:0] trig_index_lower_q;
+  logic [47:11] trig_index_upper_q;
+  logic south_index_load;
+  logic south_index_clock;
+  logic [2:0] event_lane_q;
+  logic [10:0] event_index_lower_q;
+  logic [47:11] event_index_upper_q;
+  logic [7:0] event_fraction_q;
+  logic [8:0] event_slope_q;
+
   // Prepare thresholds from the received settings
   always_comb begin
     received.inhibit = settings.inhibit;
@@ -186,22 +230,81 @@
   // The row waits in the filter's history until the next row arrives, so the thresholds wait
   // beside it and then follow its sums through the three fixed stages to the compare. A transfer
   // taken while the row waits therefore starts at the next boundary row, as the delay does.
+  clock_gate u_history_thresholds_gate (
+    .clk(clk),
+    .enable(row_boundary),
+    .test_enable(scan_en),
+    .gated_clk(history_thresholds_clock)
+  );
+
+  always_ff @(posedge history_thresholds_clock) begin
+    history_thresholds_q <= received;
+  end
+
+  // Follow the boundary row from the history to the compare
   always_ff @(posedge clk) begin
-    if (row_boundary) begin
-      history_thresholds_q <= received;
+    if (core_reset) begin
+      boundary_waiting_q <= 1'b0;
+      boundary_moving_q <= '0;
+    end else begin
+      if (row_valid) begin
+        boundary_waiting_q <= row_boundary;
+      end
+      boundary_moving_q <= {boundary_moving_q[1], boundary_leaving};
     end
   end
 
-  always_ff @(posedge clk) begin
+  assign boundary_leaving = row_valid && boundary_waiting_q;
+
+  // Clock each stage only when a boundary row's thresholds move into it
+  clock_gate u_thresholds_1_gate (
+    .clk(clk),
+    .enable(boundary_leaving),
+    .test_enable(scan_en),
+    .gated_clk(thresholds_1_clock)
+  );
+
+  always_ff @(posedge thresholds_1_clock) begin
     thresholds_1_q <= history_thresholds_q;
+  end
+
+  clock_gate u_thresholds_2_gate (
+    .clk(clk),
+    .enable(boundary_moving_q[1]),
+    .test_enable(scan_en),
+    .gated_clk(thresholds_2_clock)
+  );
+
+  always_ff @(posedge thresholds_2_clock) begin
     thresholds_2_q <= thresholds_1_q;
+  end
+
+  clock_gate u_thresholds_3_gate (
+    .clk(clk),
+    .enable(boundary_moving_q[2]),
+    .test_enable(scan_en),
+    .gated_clk(thresholds_3_clock)
+  );
+
+  always_ff @(posedge thresholds_3_clock) begin
     thresholds_3_q <= thresholds_2_q;
   end
 
   // Put the thresholds in force with the first sums of a block
   assign used = (sum_valid && sum_boundary) ? thresholds_3_q : force_q;
 
-  always_ff @(posedge clk) begin
+  assign force_load = core_reset || (sum_valid && sum_boundary);
+
+  // Sign-off's power table of release 1.4 shows the thresholds in force loading unchanged values in
+  // the workload, so they are clocked only by their own loads at block boundaries.
+  clock_gate u_force_gate (
+    .clk(clk),
+    .enable(force_load),
+    .test_enable(scan_en),
+    .gated_clk(force_clock)
+  );
+
+  always_ff @(posedge force_clock) begin
     if (core_reset) begin
       force_q.inhibit <= SETTINGS_RESET.inhibit;
       force_q.holdoff <= SETTINGS_RESET.holdoff;
@@ -213,7 +316,7 @@
       force_q.level_never <= 1'b0;
       force_q.rearm_always <= 1'b0;
       force_q.rearm_never <= 1'b0;
-    end else if (sum_valid && sum_boundary) begin
+    end else begin
       force_q <= thresholds_3_q;
     end
   end
@@ -299,7 +402,19 @@
   end
 
   // Count the held rows from the length in force for the firing row
-  always_ff @(posedge clk) begin
+  // The count changes only by a decrement in a held row or by a reload with another length.
+  assign holdoff_count_load = core_reset || (held && filtered_valid) || holdoff_count_q != force_q.holdoff;
+
+  // Sign-off's power table of release 1.4 shows the hold-off count loading unchanged values in the
+  // workload, so it is clocked only when it would change.
+  clock_gate u_holdoff_count_gate (
+    .clk(clk),
+    .enable(holdoff_count_load),
+    .test_enable(scan_en),
+    .gated_clk(holdoff_count_clock)
+  );
+
+  always_ff @(posedge holdoff_count_clock) begin
     if (!held) begin
       holdoff_count_q <= force_q.holdoff;
     end else if (filtered_valid) begin
@@ -320,7 +435,7 @@
     previous_5_q <= last_output_q;
     falling_5_q <= falling_4_q;
     level_5_q <= level_4_q;
-    index_5_q <= filtered_index;
+    index_5_lower_q <= filtered_index[10:3];
     count_5_q <= filtered_count;
   end
 
@@ -371,7 +486,7 @@
     falling_6_q <= falling_5_q;
     divisor_6_q <= minuend - subtrahend;
     numerator_6_q <= level_minuend - level_subtrahend;
-    index_6_q <= index_5_q;
+    index_6_lower_q <= index_5_lower_q;
     count_6_q <= count_5_q;
   end
 
@@ -383,10 +498,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  assign extra_fires = fire_count > 4'd1;
+
+  // Sign-off's power table of release 1.4 shows the count of unreported crossings loading unchanged
+  // values in the workload, so it is clocked only by its own loads.
+  clock_gate u_unreported_gate (
+    .clk(clk),
+    .enable(core_reset | extra_fires),
+    .test_enable(scan_en),
+    .gated_clk(unreported_clock)
+  );
+
+  always_ff @(posedge unreported_clock) begin
     if (core_reset) begin
       unreported_q <= '0;
-    end else if (fire_count > 4'd1) begin
+    end else begin
       unreported_q <= unreported_q + 16'(fire_count - 4'd1);
     end
   end
@@ -421,7 +547,7 @@
     divisor_7_7_q <= {divisor_6_q, 3'b000} - 11'(divisor_6_q);
     remainder_7_q <= difference_7[digit_7][7:0];
     quotient_7_q <= digit_7;
-    index_7_q <= index_6_q;
+    index_7_lower_q <= index_6_lower_q;
     count_7_q <= count_6_q;
   end
 
@@ -463,7 +589,7 @@
     divisor_7_8_q <= divisor_7_7_q;
     remainder_8_q <= difference_8[digit_8][7:0];
     quotient_8_q <= {quotient_7_q, digit_8};
-    index_8_q <= index_7_q;
+    index_8_lower_q <= index_7_lower_q;
     count_8_q <= count_7_q;
   end
 
@@ -498,30 +624,127 @@
     falling_9_q <= falling_8_q;
     divisor_9_q <= divisor_8_q;
     quotient_9_q <= {quotient_8_q, digit_9};
-    index_9_q <= index_8_q;
+    index_9_lower_q <= index_8_lower_q;
     count_9_q <= count_8_q;
   end
 
   // Restore the sign of the slope
   assign slope_9 = falling_9_q ? -{1'b0, divisor_9_q} : {1'b0, divisor_9_q};
 
+  // Pipe the loads of the upper index bits
+  // A stage's upper bits can change only at the edge after the stage before it loaded its own.
+  always_ff @(posedge clk) begin
+    upper_loaded_q <= upper_load;
+  end
+
+  assign upper_load = {5{core_reset}} | {upper_loaded_q[8:5], filtered_upper_loaded};
+  assign event_upper_load = core_reset || upper_loaded_q[9];
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 5 loading unchanged
+  // values in the workload, so they are clocked only after those of the filter's last stage loaded.
+  clock_gate u_index_5_gate (
+    .clk(clk),
+    .enable(upper_load[5]),
+    .test_enable(scan_en),
+    .gated_clk(index_5_clock)
+  );
+
+  always_ff @(posedge index_5_clock) begin
+    index_5_upper_q <= filtered_index[47:11];
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 6 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 5 loaded.
+  clock_gate u_index_6_gate (
+    .clk(clk),
+    .enable(upper_load[6]),
+    .test_enable(scan_en),
+    .gated_clk(index_6_clock)
+  );
+
+  always_ff @(posedge index_6_clock) begin
+    index_6_upper_q <= index_5_upper_q;
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 7 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 6 loaded.
+  clock_gate u_index_7_gate (
+    .clk(clk),
+    .enable(upper_load[7]),
+    .test_enable(scan_en),
+    .gated_clk(index_7_clock)
+  );
+
+  always_ff @(posedge index_7_clock) begin
+    index_7_upper_q <= index_6_upper_q;
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 8 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 7 loaded.
+  clock_gate u_index_8_gate (
+    .clk(clk),
+    .enable(upper_load[8]),
+    .test_enable(scan_en),
+    .gated_clk(index_8_clock)
+  );
+
+  always_ff @(posedge index_8_clock) begin
+    index_8_upper_q <= index_7_upper_q;
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 9 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 8 loaded.
+  clock_gate u_index_9_gate (
+    .clk(clk),
+    .enable(upper_load[9]),
+    .test_enable(scan_en),
+    .gated_clk(index_9_clock)
+  );
+
+  always_ff @(posedge index_9_clock) begin
+    index_9_upper_q <= index_8_upper_q;
+  end
+
   // South outputs, zero without an event
   always_ff @(posedge clk) begin
     if (core_reset || !event_9_q) begin
       trig_valid <= 1'b0;
       trig_lane <= '0;
-      trig_index <= '0;
+      trig_index_lower_q <= '0;
       trig_frac <= '0;
       trig_slope <= '0;
     end else begin
       trig_valid <= 1'b1;
       trig_lane <= lane_9_q;
-      trig_index <= {index_9_q, lane_9_q};
+      trig_index_lower_q <= {index_9_lower_q, lane_9_q};
       trig_frac <= quotient_9_q;
       trig_slope <= slope_9;
     end
   end
 
+  // The upper index bits of the south port change only when an event starts or ends, or after the
+  // pipeline's upper bits loaded.
+  assign south_index_load = core_reset || event_9_q != trig_valid || upper_loaded_q[9];
+
+  // Sign-off's power table of release 1.4 shows the south port's upper index bits loading unchanged
+  // values in the workload, so they are clocked only when they would change.
+  clock_gate u_south_index_gate (
+    .clk(clk),
+    .enable(south_index_load),
+    .test_enable(scan_en),
+    .gated_clk(south_index_clock)
+  );
+
+  always_ff @(posedge south_index_clock) begin
+    if (core_reset || !event_9_q) begin
+      trig_index_upper_q <= '0;
+    end else begin
+      trig_index_upper_q <= index_9_upper_q;
+    end
+  end
+
+  assign trig_index = {trig_index_upper_q, trig_index_lower_q};
+
   // Copy towards the event queue
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -532,13 +755,31 @@
   end
 
   always_ff @(posedge clk) begin
-    event_data.lane <= lane_9_q;
-    event_data.index <= {index_9_q, lane_9_q};
-    event_data.fraction <= quotient_9_q;
-    event_data.slope <= slope_9;
+    event_lane_q <= lane_9_q;
+    event_index_lower_q <= {index_9_lower_q, lane_9_q};
+    event_fraction_q <= quotient_9_q;
+    event_slope_q <= slope_9;
     event_row_count <= count_9_q;
   end
 
+  // Sign-off's power table of release 1.4 shows the event's upper index bits loading unchanged
+  // values in the workload, so they are clocked only after the pipeline's upper bits loaded.
+  clock_gate u_event_index_gate (
+    .clk(clk),
+    .enable(event_upper_load),
+    .test_enable(scan_en),
+    .gated_clk(event_upper_clock)
+  );
+
+  always_ff @(posedge event_upper_clock) begin
+    event_index_upper_q <= index_9_upper_q;
+  end
+
+  assign event_data.lane = event_lane_q;
+  assign event_data.index = {event_index_upper_q, event_index_lower_q};
+  assign event_data.fraction = event_fraction_q;
+  assign event_data.slope = event_slope_q;
+
   assign unreported_crossings = unreported_q;
 
 endmodule
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -14,6 +14,7 @@
   input  logic clk_core,
   input  logic core_reset,
   output settings_t received_settings,
+  output logic settings_load,
   output logic switch_request,
   output logic [5:0] switch_set,
   output logic switch_pass,
@@ -35,7 +36,7 @@
   input  logic [14:0] status_rejected_tags
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5445_0006;
+  localparam logic [31:0] BLOCK_ID = 32'h5445_0007;
 
   // Register word addresses
   localparam logic [3:0] ADDRESS_ID = 4'h0;
@@ -138,6 +139,7 @@
   logic status_capture;
   logic core_hidden;
   logic [31:0] status_word;
+  logic [7:0] id_low;
   logic [31:0] read_data;
 
   logic control_clock;
@@ -530,6 +532,15 @@
     status_copy_q <= status_transfer_q;
   end
 
+  // Take the ID's low byte from kept tie cells, so that a metal change can set a new ID
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_id_tie
+    tie_cell #(
+      .VALUE(BLOCK_ID[bit_index])
+    ) u_tie (
+      .tie(id_low[bit_index])
+    );
+  end
+
   // Assemble the read data
   assign core_hidden = core_in_reset || status_stale_q;
 
@@ -553,7 +564,7 @@
       read_data = staging_row[32 * register_address +: 32];
     end else if (address_valid) begin
       case (register_address)
-        ADDRESS_ID: read_data = BLOCK_ID;
+        ADDRESS_ID: read_data = {BLOCK_ID[31:8], id_low};
         ADDRESS_CONTROL: read_data = {29'd0, control_q};
         ADDRESS_LEVEL: read_data = {16'd0, level_q};
         ADDRESS_DELAY: read_data = {18'd0, delay_q};
@@ -699,6 +710,7 @@
   end
 
   assign received_settings = received_q;
+  assign settings_load = settings_take;
   assign switch_set = switch_set_transfer_q;
   assign switch_pass = switch_pass_transfer_q;
   assign commit_set = commit_set_transfer_q;
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -2,6 +2,7 @@
 module sample_input (
   input  logic clk,
   input  logic rst_core_sync_n,
+  input  logic scan_en,
   input  logic [63:0] samp_in_data,
   input  logic samp_in_valid,
   input  logic samp_in_sync,
@@ -29,19 +30,33 @@
   logic row_valid_q;
   logic row_sync_q;
   logic [63:0] row_data_q;
-  logic [47:3] row_index_q;
+  logic [10:3] row_index_lower_q;
+  logic [47:11] row_index_upper_q;
   logic [12:0] row_count_q;
   logic row_boundary_q;
   logic commit_slot_q;
   logic read_slot_q;
-  logic [47:3] next_index_q;
-  logic [47:3] index_before_q;
+  logic [10:3] next_index_lower_q;
+  logic [47:11] next_index_upper_q;
+  logic [10:3] index_before_lower_q;
+  logic [47:11] index_before_upper_q;
   logic [47:3] gap_index_q;
   logic synced_q;
   logic [6:0] slot_position_q;
 
   logic sync_row;
+  logic [47:3] next_row_index;
   logic [47:3] index;
+  logic [47:3] index_after;
+  logic row_wrap;
+  logic row_index_load;
+  logic next_index_load;
+  logic index_before_load;
+  logic gap_index_load;
+  logic row_index_clock;
+  logic next_index_clock;
+  logic index_before_clock;
+  logic gap_index_clock;
 
   // Stretch the core reset to 16 cycles after release
   always_ff @(posedge clk) begin
@@ -58,7 +73,9 @@
 
   // Form the own count of the incoming row
   assign sync_row = samp_in_valid && samp_in_sync;
-  assign index = sync_row ? '0 : next_index_q;
+  assign next_row_index = {next_index_upper_q, next_index_lower_q};
+  assign index = sync_row ? '0 : next_row_index;
+  assign index_after = index + 45'd1;
 
   // Count the slot positions
   // The first cycle out of reset has position 0, and every later cycle adds one whatever arrives,
@@ -78,7 +95,7 @@
       row_valid_q <= 1'b0;
       row_sync_q <= 1'b0;
       row_data_q <= '0;
-      row_index_q <= '0;
+      row_index_lower_q <= '0;
       row_count_q <= '1;
       row_boundary_q <= 1'b0;
       commit_slot_q <= 1'b0;
@@ -87,7 +104,7 @@
       row_valid_q <= samp_in_valid;
       row_sync_q <= sync_row;
       row_data_q <= samp_in_valid ? samp_in_data : '0;
-      row_index_q <= index;
+      row_index_lower_q <= index[10:3];
       if (samp_in_valid) begin
         row_count_q <= row_count_q + 13'd1;
       end
@@ -97,23 +114,95 @@
     end
   end
 
+  // Find the edges that change the upper index bits
+  // A valid row whose low index bits are all ones has carried into the upper bits of the next
+  // count at the edge that captured it. Reset opens every gate, so the registers take their reset.
+  assign row_wrap = row_valid_q && &row_index_lower_q;
+  assign row_index_load = core_reset_q || sync_row || row_wrap;
+  assign next_index_load = core_reset_q || (samp_in_valid && (samp_in_sync || &next_index_lower_q));
+  assign index_before_load = core_reset_q || (row_valid_q && (row_sync_q || &row_index_lower_q));
+
+  // Sign-off's power table of release 1.4 shows the row's upper index bits loading unchanged values
+  // in the workload, so they are clocked only when the count carries or a marker arrives.
+  clock_gate u_row_index_gate (
+    .clk(clk),
+    .enable(row_index_load),
+    .test_enable(scan_en),
+    .gated_clk(row_index_clock)
+  );
+
+  always_ff @(posedge row_index_clock) begin
+    if (core_reset_q) begin
+      row_index_upper_q <= '0;
+    end else begin
+      row_index_upper_q <= index[47:11];
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the next count's upper bits loading unchanged values
+  // in the workload, so they are clocked only when the low bits wrap or a marker arrives.
+  clock_gate u_next_index_gate (
+    .clk(clk),
+    .enable(next_index_load),
+    .test_enable(scan_en),
+    .gated_clk(next_index_clock)
+  );
+
+  always_ff @(posedge next_index_clock) begin
+    if (core_reset_q) begin
+      next_index_upper_q <= '0;
+    end else begin
+      next_index_upper_q <= index_after[47:11];
+    end
+  end
+
+  // Sign-off's power table of release 1.4 shows the before register's upper bits loading unchanged
+  // values in the workload, so they are clocked only an edge after the next count's upper bits moved.
+  clock_gate u_index_before_gate (
+    .clk(clk),
+    .enable(index_before_load),
+    .test_enable(scan_en),
+    .gated_clk(index_before_clock)
+  );
+
+  always_ff @(posedge index_before_clock) begin
+    if (core_reset_q) begin
+      index_before_upper_q <= '0;
+    end else begin
+      index_before_upper_q <= next_index_upper_q;
+    end
+  end
+
+  assign gap_index_load = core_reset_q || !samp_in_valid || samp_in_sync;
+
+  // Sign-off's power table of release 1.4 shows the gap index loading unchanged values in the
+  // workload, so it is clocked only by its own loads at gaps and markers.
+  clock_gate u_gap_index_gate (
+    .clk(clk),
+    .enable(gap_index_load),
+    .test_enable(scan_en),
+    .gated_clk(gap_index_clock)
+  );
+
+  always_ff @(posedge gap_index_clock) begin
+    if (core_reset_q || samp_in_valid) begin
+      gap_index_q <= '0;
+    end else begin
+      gap_index_q <= next_row_index;
+    end
+  end
+
   // Keep the own count state
   always_ff @(posedge clk) begin
     if (core_reset_q) begin
-      next_index_q <= '0;
-      index_before_q <= '0;
-      gap_index_q <= '0;
+      next_index_lower_q <= '0;
+      index_before_lower_q <= '0;
       synced_q <= 1'b0;
     end else begin
       if (samp_in_valid) begin
-        next_index_q <= index + 45'd1;
-      end
-      index_before_q <= next_index_q;
-      if (!samp_in_valid) begin
-        gap_index_q <= next_index_q;
-      end else if (samp_in_sync) begin
-        gap_index_q <= '0;
+        next_index_lower_q <= index_after[10:3];
       end
+      index_before_lower_q <= next_index_lower_q;
       if (sync_row) begin
         synced_q <= 1'b1;
       end
@@ -124,13 +213,13 @@
   assign row_valid = row_valid_q;
   assign row_sync = row_sync_q;
   assign row_data = row_data_q;
-  assign row_index = {row_index_q, 3'b000};
+  assign row_index = {row_index_upper_q, row_index_lower_q, 3'b000};
   assign row_count = row_count_q;
   assign row_boundary = row_boundary_q;
   assign commit_slot = commit_slot_q;
   assign read_slot = read_slot_q;
-  assign next_index = {next_index_q, 3'b000};
-  assign index_before = {index_before_q, 3'b000};
+  assign next_index = {next_row_index, 3'b000};
+  assign index_before = {index_before_upper_q, index_before_lower_q, 3'b000};
   assign gap_index = {gap_index_q, 3'b000};
   assign synced = synced_q;
 
--- a/rtl/tie_cell.sv
+++ b/rtl/tie_cell.sv
@@ -0,0 +1,18 @@
+// Tie cell wrapper
+module tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic tie
+);
+
+  if (VALUE) begin : g_high
+    TIEHIx1_ASAP7_75t_R u_cell (
+      .H(tie)
+    );
+  end else begin : g_low
+    TIELOx1_ASAP7_75t_R u_cell (
+      .L(tie)
+    );
+  end
+
+endmodule
--- a/rtl/trigger_aligner.sv
+++ b/rtl/trigger_aligner.sv
@@ -65,6 +65,7 @@
   logic filtered_valid;
   logic [63:0] filtered_data;
   logic [47:3] filtered_index;
+  logic filtered_upper_loaded;
   logic [12:0] filtered_count;
   logic event_valid;
   event_t event_data;
@@ -100,6 +101,7 @@
 
   // Register port
   settings_t received_settings;
+  logic settings_load;
   logic switch_request;
   logic [5:0] switch_set;
   logic switch_pass;
@@ -127,6 +129,7 @@
   sample_input u_sample_input (
     .clk(clk_core),
     .rst_core_sync_n(rst_core_sync_n),
+    .scan_en(scan_en),
     .samp_in_data(samp_in_data),
     .samp_in_valid(samp_in_valid),
     .samp_in_sync(samp_in_sync),
@@ -148,7 +151,9 @@
   trigger_fir u_trigger_fir (
     .clk(clk_core),
     .core_reset(core_reset),
+    .scan_en(scan_en),
     .row_valid(row_valid),
+    .row_sync(row_sync),
     .row_data(row_data),
     .row_index(row_index),
     .row_count(row_count),
@@ -160,6 +165,7 @@
     .filtered_valid(filtered_valid),
     .filtered_data(filtered_data),
     .filtered_index(filtered_index),
+    .filtered_upper_loaded(filtered_upper_loaded),
     .filtered_count(filtered_count)
   );
 
@@ -186,7 +192,9 @@
   edge_detector u_edge_detector (
     .clk(clk_core),
     .core_reset(core_reset),
+    .scan_en(scan_en),
     .settings(received_settings),
+    .row_valid(row_valid),
     .row_boundary(row_boundary),
     .sum_valid(sum_valid),
     .sum_boundary(sum_boundary),
@@ -194,6 +202,7 @@
     .filtered_valid(filtered_valid),
     .filtered_data(filtered_data),
     .filtered_index(filtered_index),
+    .filtered_upper_loaded(filtered_upper_loaded),
     .filtered_count(filtered_count),
     .trig_valid(trig_valid),
     .trig_lane(trig_lane),
@@ -265,6 +274,7 @@
     .gap_index(gap_index),
     .track_enable(received_settings.track_enable),
     .manual_delay(received_settings.manual_delay),
+    .settings_load(settings_load),
     .event_valid(event_valid),
     .event_data(event_data),
     .event_row_count(event_row_count),
@@ -305,6 +315,7 @@
     .clk_core(clk_core),
     .core_reset(core_reset),
     .received_settings(received_settings),
+    .settings_load(settings_load),
     .switch_request(switch_request),
     .switch_set(switch_set),
     .switch_pass(switch_pass),
--- a/rtl/trigger_fir.sv
+++ b/rtl/trigger_fir.sv
@@ -4,8 +4,10 @@
 (
   input  logic clk,
   input  logic core_reset,
+  input  logic scan_en,
 
   input  logic row_valid,
+  input  logic row_sync,
   input  logic [63:0] row_data,
   input  logic [47:0] row_index,
   input  logic [12:0] row_count,
@@ -20,6 +22,7 @@
   output logic filtered_valid,
   output logic [63:0] filtered_data,
   output logic [47:3] filtered_index,
+  output logic filtered_upper_loaded,
   output logic [12:0] filtered_count
 );
 
@@ -34,7 +37,8 @@
   logic [BEHIND-1:0][7:0] older_q;
   logic history_valid_q;
   logic history_boundary_q;
-  logic [47:3] history_index_q;
+  logic [10:3] history_index_lower_q;
+  logic [47:11] history_index_upper_q;
   logic [12:0] history_count_q;
 
   logic signed [7:0] window [WINDOW];
@@ -50,12 +54,25 @@
   logic signed [SUM_BITS-9:0] rounded [8];
   logic [7:0][7:0] filtered_q;
 
+  logic history_upper_load;
+  logic [4:1] upper_load;
+  logic history_index_clock;
+  logic index_1_clock;
+  logic index_2_clock;
+  logic index_3_clock;
+  logic index_4_clock;
+
   logic [4:1] valid_q;
   logic [3:1] boundary_q;
-  logic [47:3] index_1_q;
-  logic [47:3] index_2_q;
-  logic [47:3] index_3_q;
-  logic [47:3] index_4_q;
+  logic [10:3] index_1_lower_q;
+  logic [10:3] index_2_lower_q;
+  logic [10:3] index_3_lower_q;
+  logic [10:3] index_4_lower_q;
+  logic [47:11] index_1_upper_q;
+  logic [47:11] index_2_upper_q;
+  logic [47:11] index_3_upper_q;
+  logic [47:11] index_4_upper_q;
+  logic [4:0] upper_loaded_q;
   logic [12:0] count_1_q;
   logic [12:0] count_2_q;
   logic [12:0] count_3_q;
@@ -78,11 +95,32 @@
 
   always_ff @(posedge clk) begin
     if (row_valid) begin
-      history_index_q <= row_index[47:3];
+      history_index_lower_q <= row_index[10:3];
       history_count_q <= row_count;
     end
   end
 
+  // Find the rows that change the upper index bits
+  // Rows since reset follow each other in the own count, so a row moves the upper bits only after
+  // a held row with all ones in its low bits, at a marker, or as the first row after reset.
+  assign history_upper_load = core_reset
+                              || (row_valid && (!history_valid_q || row_sync || &history_index_lower_q));
+
+  // Sign-off's power table of release 1.4 shows the held row's upper index bits loading unchanged
+  // values in the workload, so they are clocked only for rows that move them.
+  clock_gate u_history_index_gate (
+    .clk(clk),
+    .enable(history_upper_load),
+    .test_enable(scan_en),
+    .gated_clk(history_index_clock)
+  );
+
+  always_ff @(posedge history_index_clock) begin
+    if (row_valid) begin
+      history_index_upper_q <= row_index[47:11];
+    end
+  end
+
   // Own count moves in whole rows
   always_ff @(posedge clk) begin
     if (!core_reset && row_valid) begin
@@ -180,16 +218,76 @@
   end
 
   always_ff @(posedge clk) begin
-    index_1_q <= history_index_q;
-    index_2_q <= index_1_q;
-    index_3_q <= index_2_q;
-    index_4_q <= index_3_q;
+    index_1_lower_q <= history_index_lower_q;
+    index_2_lower_q <= index_1_lower_q;
+    index_3_lower_q <= index_2_lower_q;
+    index_4_lower_q <= index_3_lower_q;
     count_1_q <= history_count_q;
     count_2_q <= count_1_q;
     count_3_q <= count_2_q;
     count_4_q <= count_3_q;
   end
 
+  // Pipe the loads of the upper index bits
+  // A stage's upper bits can change only at the edge after the stage before it loaded its own.
+  always_ff @(posedge clk) begin
+    upper_loaded_q <= {upper_load, history_upper_load};
+  end
+
+  assign upper_load = {4{core_reset}} | upper_loaded_q[3:0];
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 1 loading unchanged
+  // values in the workload, so they are clocked only after those of the held row loaded.
+  clock_gate u_index_1_gate (
+    .clk(clk),
+    .enable(upper_load[1]),
+    .test_enable(scan_en),
+    .gated_clk(index_1_clock)
+  );
+
+  always_ff @(posedge index_1_clock) begin
+    index_1_upper_q <= history_index_upper_q;
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 2 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 1 loaded.
+  clock_gate u_index_2_gate (
+    .clk(clk),
+    .enable(upper_load[2]),
+    .test_enable(scan_en),
+    .gated_clk(index_2_clock)
+  );
+
+  always_ff @(posedge index_2_clock) begin
+    index_2_upper_q <= index_1_upper_q;
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 3 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 2 loaded.
+  clock_gate u_index_3_gate (
+    .clk(clk),
+    .enable(upper_load[3]),
+    .test_enable(scan_en),
+    .gated_clk(index_3_clock)
+  );
+
+  always_ff @(posedge index_3_clock) begin
+    index_3_upper_q <= index_2_upper_q;
+  end
+
+  // Sign-off's power table of release 1.4 shows the upper index bits of stage 4 loading unchanged
+  // values in the workload, so they are clocked only after those of stage 3 loaded.
+  clock_gate u_index_4_gate (
+    .clk(clk),
+    .enable(upper_load[4]),
+    .test_enable(scan_en),
+    .gated_clk(index_4_clock)
+  );
+
+  always_ff @(posedge index_4_clock) begin
+    index_4_upper_q <= index_3_upper_q;
+  end
+
   always_comb begin
     for (int lane = 0; lane < 8; lane++) begin
       sums[lane] = 21'(sum_q[lane]);
@@ -200,7 +298,8 @@
   assign sum_boundary = boundary_q[3];
   assign filtered_valid = valid_q[4];
   assign filtered_data = filtered_q;
-  assign filtered_index = index_4_q;
+  assign filtered_index = {index_4_upper_q, index_4_lower_q};
+  assign filtered_upper_loaded = upper_loaded_q[4];
   assign filtered_count = count_4_q;
 
 endmodule
