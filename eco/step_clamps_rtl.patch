diff --git a/rtl/jsc.sv b/rtl/jsc.sv
index cbc4c0e..ff27d81 100644
--- a/rtl/jsc.sv
+++ b/rtl/jsc.sv
@@ -103,11 +103,13 @@ module jsc (
   logic              clear_ghost_discards;
   logic              clear_fit_count;
   logic              clear_fit_skips;
+  logic              clear_step_clamps;
   logic [31:0]       clamp_count;
   logic [31:0]       frame_errors;
   logic [31:0]       ghost_discards;
   logic [31:0]       fit_count;
   logic [31:0]       fit_skips;
+  logic [31:0]       step_clamps;
   logic              fit_busy;
   logic              window_valid;
   logic              scan_active;
@@ -201,6 +203,7 @@ module jsc (
     .cfg_shear         (cfg_shear),
     .shear_write       (shear_write),
     .clear_clamp_count (clear_clamp_count),
+    .clear_step_clamps (clear_step_clamps),
     .coef_write        (coef_write),
     .coef_index        (coef_index),
     .coef_wdata        (coef_wdata),
@@ -223,6 +226,7 @@ module jsc (
     .active_coef       (active_coef),
     .zpd_frame         (zpd_frame),
     .clamp_count       (clamp_count),
+    .step_clamps       (step_clamps),
     .scan_active       (scan_active)
   );
 
@@ -383,11 +387,13 @@ module jsc (
     .clear_ghost_discards (clear_ghost_discards),
     .clear_fit_count      (clear_fit_count),
     .clear_fit_skips      (clear_fit_skips),
+    .clear_step_clamps    (clear_step_clamps),
     .clamp_count          (clamp_count),
     .frame_errors         (frame_errors),
     .ghost_discards       (ghost_discards),
     .fit_count            (fit_count),
     .fit_skips            (fit_skips),
+    .step_clamps          (step_clamps),
     .fit_busy             (fit_busy),
     .window_valid         (window_valid),
     .scan_active          (scan_active),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 9873aa6..f0225c6 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -50,11 +50,13 @@ module register_file (
   output logic                  clear_ghost_discards,
   output logic                  clear_fit_count,
   output logic                  clear_fit_skips,
+  output logic                  clear_step_clamps,
   input  logic [31:0]           clamp_count,
   input  logic [31:0]           frame_errors,
   input  logic [31:0]           ghost_discards,
   input  logic [31:0]           fit_count,
   input  logic [31:0]           fit_skips,
+  input  logic [31:0]           step_clamps,
   input  logic                  fit_busy,
   input  logic                  window_valid,
   input  logic                  scan_active,
@@ -64,7 +66,7 @@ module register_file (
   input  logic [31:0]           phase_u
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4A53_0103;
+  localparam logic [31:0] ID_VALUE = 32'h4A53_0104;
 
   // address decode
   logic        low_region;
@@ -155,6 +157,7 @@ module register_file (
       clear_ghost_discards <= 1'b0;
       clear_fit_count <= 1'b0;
       clear_fit_skips <= 1'b0;
+      clear_step_clamps <= 1'b0;
     end else begin
       coef_write <= write_strobe && coef_region;
       shear_write <= write_strobe && shear_region;
@@ -164,6 +167,7 @@ module register_file (
       clear_ghost_discards <= write_strobe && low_region && offset == 6'h12;
       clear_fit_count <= write_strobe && low_region && offset == 6'h13;
       clear_fit_skips <= write_strobe && low_region && offset == 6'h14;
+      clear_step_clamps <= write_strobe && low_region && offset == 6'h16;
     end
   end
 
@@ -227,6 +231,7 @@ module register_file (
         6'h13: read_value = fit_count;
         6'h14: read_value = fit_skips;
         6'h15: read_value = phase_u;
+        6'h16: read_value = step_clamps;
         default: begin
           if (offset[5:4] == 2'b10) begin
             read_value = {{16{staged_coef[offset[3:0]][15]}}, staged_coef[offset[3:0]]};
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 6ee7f05..01c792b 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -52,11 +52,13 @@ module register_port (
   output logic                  clear_ghost_discards,
   output logic                  clear_fit_count,
   output logic                  clear_fit_skips,
+  output logic                  clear_step_clamps,
   input  logic [31:0]           clamp_count,
   input  logic [31:0]           frame_errors,
   input  logic [31:0]           ghost_discards,
   input  logic [31:0]           fit_count,
   input  logic [31:0]           fit_skips,
+  input  logic [31:0]           step_clamps,
   input  logic                  fit_busy,
   input  logic                  window_valid,
   input  logic                  scan_active,
@@ -300,11 +302,13 @@ module register_port (
     .clear_ghost_discards (clear_ghost_discards),
     .clear_fit_count      (clear_fit_count),
     .clear_fit_skips      (clear_fit_skips),
+    .clear_step_clamps    (clear_step_clamps),
     .clamp_count          (clamp_count),
     .frame_errors         (frame_errors),
     .ghost_discards       (ghost_discards),
     .fit_count            (fit_count),
     .fit_skips            (fit_skips),
+    .step_clamps          (step_clamps),
     .fit_busy             (fit_busy),
     .window_valid         (window_valid),
     .scan_active          (scan_active),
diff --git a/rtl/timing_model.sv b/rtl/timing_model.sv
index 9a69418..5ce0706 100644
--- a/rtl/timing_model.sv
+++ b/rtl/timing_model.sv
@@ -11,6 +11,7 @@ module timing_model (
   input  logic [47:0][15:0]    cfg_shear,
   input  logic                 shear_write,
   input  logic                 clear_clamp_count,
+  input  logic                 clear_step_clamps,
 
   // staged coefficient writes
   input  logic                 coef_write,
@@ -42,6 +43,7 @@ module timing_model (
   output logic [15:0][15:0]    active_coef,
   output logic [15:0]          zpd_frame,
   output logic [31:0]          clamp_count,
+  output logic [31:0]          step_clamps,
   output logic                 scan_active
 );
 
@@ -221,6 +223,7 @@ module timing_model (
   logic [3:0]         add_index;
   logic signed [16:0] add_change;
   logic [15:0]        add_active;
+  logic               add_limited;
 
   assign step_limit = $signed({1'b0, sweep_step});
 
@@ -248,8 +251,18 @@ module timing_model (
     add_index <= step_index;
     add_change <= step_change;
     add_active <= step_active;
+    add_limited <= step_switch && (step_difference > step_limit || step_difference < -step_limit);
   end
 
+  // moves limited by the step
+  ghost_counter u_step_clamps (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .clear     (clear_step_clamps),
+    .increment (add_valid && add_limited),
+    .count     (step_clamps)
+  );
+
   // step added
   logic               limit_valid;
   logic               limit_switch;
