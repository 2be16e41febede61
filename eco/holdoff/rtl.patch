--- a/rtl/edge_detector.sv
+++ b/rtl/edge_detector.sv
@@ -32,6 +32,7 @@
 
   // Thresholds T - 1 of the tests y >= T, and their saturation flags
   typedef struct packed {
+    logic [15:0] holdoff;
     logic falling;
     logic signed [7:0] level;
     logic signed [9:0] level_base;
@@ -74,6 +75,12 @@
   logic [7:0] fire;
   logic armed_q;
 
+  // Hold-off
+  logic fired;
+  logic held;
+  logic holding_q;
+  logic [15:0] holdoff_count_q;
+
   logic [7:0] fire_q;
   logic [7:0][7:0] output_5_q;
   logic signed [7:0] previous_5_q;
@@ -155,6 +162,7 @@
 
   // Prepare thresholds from the received settings
   always_comb begin
+    received.holdoff = settings.holdoff;
     received.falling = settings.falling;
     received.level = settings.level;
     if (settings.falling) begin
@@ -193,6 +201,7 @@
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
+      force_q.holdoff <= SETTINGS_RESET.holdoff;
       force_q.falling <= SETTINGS_RESET.falling;
       force_q.level <= SETTINGS_RESET.level;
       force_q.level_base <= 10'(SETTINGS_RESET.level) - 10'sd1;
@@ -268,14 +277,36 @@
     end
   end
 
+  // Hold a row while a hold-off runs, or after a firing row whose length is not 0. The fire
+  // register shows the firing a cycle later, so the held condition stays out of the loop.
+  assign fired = |fire_q;
+  assign held = holding_q || (fired && holdoff_count_q != '0);
+
   // Arm-and-fire loop
   always_ff @(posedge clk) begin
     if (core_reset) begin
       armed_q <= 1'b0;
       fire_q <= '0;
     end else begin
-      armed_q <= set_prefix[8] | (armed_q & keep_prefix[8]);
-      fire_q <= fire;
+      armed_q <= !held && (set_prefix[8] | (armed_q & keep_prefix[8]));
+      fire_q <= held ? '0 : fire;
+    end
+  end
+
+  // Count the held rows from the length in force for the firing row
+  always_ff @(posedge clk) begin
+    if (!held) begin
+      holdoff_count_q <= force_q.holdoff;
+    end else if (filtered_valid) begin
+      holdoff_count_q <= holdoff_count_q - 16'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      holding_q <= 1'b0;
+    end else begin
+      holding_q <= held && !(filtered_valid && holdoff_count_q == 16'd1);
     end
   end
 
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -35,7 +35,7 @@
   input  logic [14:0] status_rejected_tags
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5445_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5445_0002;
 
   // Register word addresses
   localparam logic [3:0] ADDRESS_ID = 4'h0;
@@ -49,6 +49,7 @@
   localparam logic [3:0] ADDRESS_ACTIVE_SET = 4'h8;
   localparam logic [3:0] ADDRESS_EVENT_COUNT = 4'h9;
   localparam logic [3:0] ADDRESS_OTHER_COUNT = 4'hA;
+  localparam logic [3:0] ADDRESS_HOLDOFF = 4'hB;
 
   logic reg_reset;
 
@@ -60,6 +61,7 @@
   logic [1:0] control_q;
   logic [15:0] level_q;
   logic [13:0] delay_q;
+  logic [15:0] holdoff_q;
   logic [5:0] select_set_q;
   logic select_pass_q;
   logic [5:0] commit_number_q;
@@ -119,6 +121,7 @@
   logic control_write;
   logic level_write;
   logic delay_write;
+  logic holdoff_write;
   logic select_write;
   logic commit_write;
   logic status_write;
@@ -140,6 +143,7 @@
   logic control_clock;
   logic level_clock;
   logic delay_clock;
+  logic holdoff_clock;
   logic select_clock;
   logic commit_number_clock;
   logic settings_transfer_clock;
@@ -198,6 +202,7 @@
   assign control_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_CONTROL;
   assign level_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_LEVEL;
   assign delay_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_DELAY;
+  assign holdoff_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_HOLDOFF;
   assign select_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_TAP_SELECT;
   assign commit_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_TAP_COMMIT;
   assign status_write = write_access && address_valid && !reg_addr[6] && register_address == ADDRESS_STATUS;
@@ -283,6 +288,21 @@
     end
   end
 
+  clock_gate u_holdoff_gate (
+    .clk(clk_reg),
+    .enable(holdoff_write | reg_reset),
+    .test_enable(scan_en),
+    .gated_clk(holdoff_clock)
+  );
+
+  always_ff @(posedge holdoff_clock) begin
+    if (reg_reset) begin
+      holdoff_q <= SETTINGS_RESET.holdoff;
+    end else begin
+      holdoff_q <= reg_wdata[15:0];
+    end
+  end
+
   clock_gate u_select_gate (
     .clk(clk_reg),
     .enable(select_write | reg_reset),
@@ -376,7 +396,7 @@
       settings_pending_q <= 1'b1;
       settings_request_q <= 1'b0;
     end else begin
-      if (control_write || level_write || delay_write || core_in_reset) begin
+      if (control_write || level_write || delay_write || holdoff_write || core_in_reset) begin
         settings_pending_q <= 1'b1;
       end else if (settings_send) begin
         settings_pending_q <= 1'b0;
@@ -402,6 +422,7 @@
     settings_transfer_q.level <= level_q[7:0];
     settings_transfer_q.hysteresis <= level_q[15:8];
     settings_transfer_q.manual_delay <= delay_q;
+    settings_transfer_q.holdoff <= holdoff_q;
   end
 
   // Send the selected set
@@ -542,6 +563,7 @@
         ADDRESS_ACTIVE_SET: read_data = core_hidden ? 32'h8000_0000 : {23'd0, status_copy_q.active_pass, 2'd0, status_copy_q.active_set};
         ADDRESS_EVENT_COUNT: read_data = core_hidden ? 32'h8000_0000 : {1'b0, status_copy_q.overflow_events, status_copy_q.late_events};
         ADDRESS_OTHER_COUNT: read_data = core_hidden ? 32'h8000_0000 : {1'b0, status_copy_q.rejected_tags, status_copy_q.unreported_crossings};
+        ADDRESS_HOLDOFF: read_data = {16'd0, holdoff_q};
         default: read_data = '0;
       endcase
     end
--- a/rtl/trigger_aligner_pkg.sv
+++ b/rtl/trigger_aligner_pkg.sv
@@ -18,6 +18,7 @@
   localparam int SCAN_CHAINS = 10;
 
   typedef struct packed {
+    logic [15:0] holdoff;
     logic track_enable;
     logic falling;
     logic signed [7:0] level;
@@ -26,6 +27,7 @@
   } settings_t;
 
   localparam settings_t SETTINGS_RESET = '{
+    holdoff: 16'd0,
     track_enable: 1'b0,
     falling: 1'b0,
     level: 8'sd0,
