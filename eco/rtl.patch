diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
index d958591..473f386 100644
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -20,6 +20,7 @@ module ring_registers #(
   output logic        cfg_valid,
   output logic        cfg_load,
   input  logic [1:0]  stat_link_up,
+  input  logic        stat_ready,
   input  logic        stat_running,
   input  logic [15:0] stat_event_count,
   input  logic [7:0]  stat_drop_count
@@ -27,7 +28,7 @@ module ring_registers #(
 
   localparam logic [7:0] IDENT = 8'h5A;
   localparam int SETTINGS_WIDTH = 20;
-  localparam int SNAPSHOT_WIDTH = 27;
+  localparam int SNAPSHOT_WIDTH = 28;
 
   // Ring domain
   logic [3:0]  tick_shift;
@@ -86,7 +87,7 @@ module ring_registers #(
       8'h01: register_read_data = {4'd0, tick_shift};
       8'h02: register_read_data = lane_ctrl_left;
       8'h03: register_read_data = lane_ctrl_right;
-      8'h04: register_read_data = {5'd0, ring_snapshot[26:24]};
+      8'h04: register_read_data = {4'd0, ring_snapshot[27:24]};
       8'h05: register_read_data = ring_snapshot[15:8];
       8'h06: register_read_data = ring_snapshot[23:16];
       8'h07: register_read_data = ring_snapshot[7:0];
@@ -204,9 +205,10 @@ module ring_registers #(
     snapshot_ack <= snapshot_request_synced & (snapshot_ack | ~rst);
   end
 
+  // The merge holds pops where the engine is ready but not running.
   always_ff @(posedge clk) begin
     if (snapshot_take) begin
-      core_snapshot <= {stat_running, stat_link_up, stat_event_count, stat_drop_count};
+      core_snapshot <= {stat_ready & ~stat_running, stat_ready, stat_link_up, stat_event_count, stat_drop_count};
     end
   end
 
diff --git a/rtl/slot_scheduler.sv b/rtl/slot_scheduler.sv
index ca8e2e6..73a9b39 100644
--- a/rtl/slot_scheduler.sv
+++ b/rtl/slot_scheduler.sv
@@ -25,6 +25,7 @@ module slot_scheduler #(
   output logic        right_head_take,
   output logic [7:0]  arrival_count,
   output logic        engine_run,
+  output logic        engine_ready,
   input  logic [3:0]  cfg_tick_shift,
   input  logic        cfg_valid,
   input  logic        cfg_load,
@@ -219,6 +220,15 @@ module slot_scheduler #(
     end
   end
 
+  // Ready for status: the same terms without the hold
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      engine_ready <= 1'b0;
+    end else begin
+      engine_ready <= (cleared || clear_last) && cfg_valid;
+    end
+  end
+
   assign run = cleared && cfg_valid && !clear_pending && !clear_running && !cfg_load && tick_shift == tick_pending;
 
   // Merged order
diff --git a/rtl/surface_store.sv b/rtl/surface_store.sv
index 5625896..5a49a94 100644
--- a/rtl/surface_store.sv
+++ b/rtl/surface_store.sv
@@ -25,6 +25,7 @@ module surface_store #(
   output logic         right_head_take,
   output logic [7:0]   arrival_count,
   output logic         engine_run,
+  output logic         engine_ready,
   input  logic [3:0]   cfg_tick_shift,
   input  logic         cfg_valid,
   input  logic         cfg_load,
@@ -131,6 +132,7 @@ module surface_store #(
     .right_head_take        (right_head_take),
     .arrival_count          (arrival_count),
     .engine_run             (engine_run),
+    .engine_ready           (engine_ready),
     .cfg_tick_shift         (cfg_tick_shift),
     .cfg_valid              (cfg_valid),
     .cfg_load               (cfg_load),
diff --git a/rtl/utena_spm.sv b/rtl/utena_spm.sv
index 600b2d6..f1506f1 100644
--- a/rtl/utena_spm.sv
+++ b/rtl/utena_spm.sv
@@ -66,6 +66,7 @@ module utena_spm #(
   logic        right_link_status;
   logic [7:0]  arrival_count;
   logic        engine_run;
+  logic        engine_ready;
 
   // Window, lanes, costs
   logic         win_valid;
@@ -219,6 +220,7 @@ module utena_spm #(
     .right_head_take    (right_head_take),
     .arrival_count      (arrival_count),
     .engine_run         (engine_run),
+    .engine_ready       (engine_ready),
     .cfg_tick_shift     (cfg_tick_shift),
     .cfg_valid          (cfg_valid),
     .cfg_load           (cfg_load),
@@ -349,6 +351,7 @@ module utena_spm #(
     .cfg_valid           (cfg_valid),
     .cfg_load            (cfg_load),
     .stat_link_up        ({right_link_status, left_link_status}),
+    .stat_ready          (engine_ready),
     .stat_running        (engine_run),
     .stat_event_count    (event_count),
     .stat_drop_count     (drop_count)
