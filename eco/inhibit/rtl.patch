--- a/rtl/edge_detector.sv
+++ b/rtl/edge_detector.sv
@@ -32,6 +32,7 @@
 
   // Thresholds T - 1 of the tests y >= T, and their saturation flags
   typedef struct packed {
+    logic inhibit;
     logic [15:0] holdoff;
     logic falling;
     logic signed [7:0] level;
@@ -162,6 +163,7 @@
 
   // Prepare thresholds from the received settings
   always_comb begin
+    received.inhibit = settings.inhibit;
     received.holdoff = settings.holdoff;
     received.falling = settings.falling;
     received.level = settings.level;
@@ -201,6 +203,7 @@
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
+      force_q.inhibit <= SETTINGS_RESET.inhibit;
       force_q.holdoff <= SETTINGS_RESET.holdoff;
       force_q.falling <= SETTINGS_RESET.falling;
       force_q.level <= SETTINGS_RESET.level;
@@ -283,13 +286,15 @@
   assign held = holding_q || (fired && holdoff_count_q != '0);
 
   // Arm-and-fire loop
+  // An inhibited row clears the fire and arm results as a held row does, but leaves the hold-off
+  // count alone, so a hold-off in progress ends on its own row whatever the inhibit does.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       armed_q <= 1'b0;
       fire_q <= '0;
     end else begin
-      armed_q <= !held && (set_prefix[8] | (armed_q & keep_prefix[8]));
-      fire_q <= held ? '0 : fire;
+      armed_q <= !held && !force_q.inhibit && (set_prefix[8] | (armed_q & keep_prefix[8]));
+      fire_q <= (held || force_q.inhibit) ? '0 : fire;
     end
   end
 
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -35,7 +35,7 @@
   input  logic [14:0] status_rejected_tags
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5445_0002;
+  localparam logic [31:0] BLOCK_ID = 32'h5445_0006;
 
   // Register word addresses
   localparam logic [3:0] ADDRESS_ID = 4'h0;
@@ -58,7 +58,7 @@
   logic [31:0] reg_rdata_q;
 
   // Master settings
-  logic [1:0] control_q;
+  logic [2:0] control_q;
   logic [15:0] level_q;
   logic [13:0] delay_q;
   logic [15:0] holdoff_q;
@@ -254,7 +254,7 @@
     if (reg_reset) begin
       control_q <= '0;
     end else begin
-      control_q <= reg_wdata[1:0];
+      control_q <= reg_wdata[2:0];
     end
   end
 
@@ -423,6 +423,7 @@
     settings_transfer_q.hysteresis <= level_q[15:8];
     settings_transfer_q.manual_delay <= delay_q;
     settings_transfer_q.holdoff <= holdoff_q;
+    settings_transfer_q.inhibit <= control_q[2];
   end
 
   // Send the selected set
@@ -553,7 +554,7 @@
     end else if (address_valid) begin
       case (register_address)
         ADDRESS_ID: read_data = BLOCK_ID;
-        ADDRESS_CONTROL: read_data = {30'd0, control_q};
+        ADDRESS_CONTROL: read_data = {29'd0, control_q};
         ADDRESS_LEVEL: read_data = {16'd0, level_q};
         ADDRESS_DELAY: read_data = {18'd0, delay_q};
         ADDRESS_TAP_SELECT: read_data = {23'd0, select_pass_q, 2'd0, select_set_q};
--- a/rtl/trigger_aligner_pkg.sv
+++ b/rtl/trigger_aligner_pkg.sv
@@ -18,6 +18,7 @@
   localparam int SCAN_CHAINS = 10;
 
   typedef struct packed {
+    logic inhibit;
     logic [15:0] holdoff;
     logic track_enable;
     logic falling;
@@ -27,6 +28,7 @@
   } settings_t;
 
   localparam settings_t SETTINGS_RESET = '{
+    inhibit: 1'b0,
     holdoff: 16'd0,
     track_enable: 1'b0,
     falling: 1'b0,
