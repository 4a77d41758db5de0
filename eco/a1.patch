Revision A1 RTL: reliability gate on the fed-back mean and the sticky saturation flag in STATUS

diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -45,6 +45,7 @@
     input  logic        aligned,
     input  logic        overflow,
     input  logic        underflow,
+    input  logic        saturation,
     input  logic [10:0] measured_skew,
     input  logic        measured_skew_valid,
     input  logic [23:0] error_power,
@@ -256,7 +257,7 @@
             ADDRESS_STEP: read_value = {20'd0, step_feedback_next, step_b_next, step_a_next};
             ADDRESS_SKEW: read_value = {15'd0, skew_hold_next, 5'd0, skew_value_next};
             ADDRESS_MAPPER: read_value = {18'd0, threshold_next, 4'd0, slope_next};
-            ADDRESS_STATUS: read_value = {29'd0, underflow, overflow, aligned};
+            ADDRESS_STATUS: read_value = {28'd0, saturation, underflow, overflow, aligned};
             ADDRESS_ERROR_POWER: read_value = {8'd0, error_power};
             ADDRESS_MEASURED_SKEW: read_value = {15'd0, measured_skew_valid, 5'd0, measured_skew};
             ADDRESS_COEF_INDEX: read_value = {24'd0, coef_index_next};
diff -ru a/rtl/equalizer.sv b/rtl/equalizer.sv
--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -22,7 +22,8 @@
     output symbol_tag_t         eq_tag,
     output logic [23:0]         error_power,
     output logic [19:0]         coef_snapshot,
-    output logic                coef_ready
+    output logic                coef_ready,
+    output logic                saturation_event
 );
 
     localparam int LANES = (FEEDBACK_TAPS + 58) / 12;
@@ -67,6 +68,8 @@
     logic [7:0] fed_back;
     logic [LANES-1:0][31:0] lane_sums;
     logic [LANES-1:0][19:0] coef_values;
+    logic [LANES-1:0] lane_saturation;
+    logic first_saturation;
 
     // Feed-forward lanes, two per branch
     for (genvar l = 0; l < 4; l++) begin : g_feedforward
@@ -116,7 +119,8 @@
             .step       (step),
             .segment    (segment),
             .lane_sum   (lane_sum),
-            .coef_value (coef_values[l])
+            .coef_value (coef_values[l]),
+            .saturation (lane_saturation[l])
         );
 
         assign lane_sums[l] = 32'($signed(lane_sum));
@@ -166,7 +170,8 @@
             .step       (step_feedback),
             .segment    (segment),
             .lane_sum   (lane_sum),
-            .coef_value (coef_values[l])
+            .coef_value (coef_values[l]),
+            .saturation (lane_saturation[l])
         );
 
         assign lane_sums[l] = 32'($signed(lane_sum));
@@ -208,9 +213,13 @@
         .step_b          (step_b),
         .step_feedback   (step_feedback),
         .error_power     (error_power),
-        .first_coef      (first_coef)
+        .first_coef      (first_coef),
+        .first_saturation (first_saturation)
     );
 
+    // Combine the saturation pulses of every tap
+    assign saturation_event = first_saturation | (|lane_saturation);
+
     // Find the lane whose mux passes the indexed tap in this cycle. Lane l passes
     // index 12 l + 11 - phase, one more in the feedback lanes since index 48 is tap 1.
     logic [8:0] index_phase;
diff -ru a/rtl/feedback_loop.sv b/rtl/feedback_loop.sv
--- a/rtl/feedback_loop.sv
+++ b/rtl/feedback_loop.sv
@@ -23,7 +23,8 @@
     output logic [3:0]          step_b,
     output logic [3:0]          step_feedback,
     output logic [23:0]         error_power,
-    output logic [19:0]         first_coef
+    output logic [19:0]         first_coef,
+    output logic                first_saturation
 );
 
     localparam logic signed [21:0] COEF_MAX = 524287;
@@ -77,8 +78,7 @@
     logic copy_adapt;
     logic [3:0] copy_slope;
 
-    // Threshold copy is kept for the reliability gate of the next revision
-    (* keep *) logic [5:0] copy_threshold;
+    logic [5:0] copy_threshold;
 
     clock_gate u_copy_gate (
         .clk       (clk),
@@ -120,7 +120,7 @@
         .reliability   (reliability)
     );
 
-    // Hold stage, kept free of logic for the reliability gate of the next revision
+    // Hold stage with the reliability gate
     logic hold_clk;
 
     clock_gate u_hold_gate (
@@ -134,7 +134,7 @@
         if (!rst_n) begin
             fed_back <= '0;
         end else begin
-            fed_back <= mean;
+            fed_back <= (reliability < copy_threshold) ? 8'd0 : mean;
         end
     end
 
@@ -268,9 +268,7 @@
         end
     end
 
-    // Flag saturation for the status flag of the next revision
-    (* keep *) logic first_saturation;
-
+    // Flag saturation for the status flag
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             first_saturation <= 1'b0;
diff -ru a/rtl/mac_lane.sv b/rtl/mac_lane.sv
--- a/rtl/mac_lane.sv
+++ b/rtl/mac_lane.sv
@@ -23,7 +23,8 @@
     input  logic [3:0]                   step,
     output logic [LENGTH-1:0][WIDTH-1:0] segment,
     output logic [SUM_WIDTH-1:0]         lane_sum,
-    output logic [19:0]                  coef_value
+    output logic [19:0]                  coef_value,
+    output logic                         saturation
 );
 
     localparam int PRODUCT_WIDTH = 16 + WIDTH;
@@ -230,9 +231,7 @@
         end
     end
 
-    // Flag saturation for the status flag of the next revision
-    (* keep *) logic saturation;
-
+    // Flag saturation for the status flag
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             saturation <= 1'b0;
diff -ru a/rtl/status_flags.sv b/rtl/status_flags.sv
--- a/rtl/status_flags.sv
+++ b/rtl/status_flags.sv
@@ -5,9 +5,11 @@
     input  logic rst_n,
     input  logic overflow_event,
     input  logic underflow_event,
+    input  logic saturation_event,
     input  logic capture,
     output logic overflow,
-    output logic underflow
+    output logic underflow,
+    output logic saturation
 );
 
     // Clear on the read edge; an event on that edge sets the flag again
@@ -15,9 +17,11 @@
         if (!rst_n) begin
             overflow <= 1'b0;
             underflow <= 1'b0;
+            saturation <= 1'b0;
         end else begin
             overflow <= overflow_event | (overflow & ~capture);
             underflow <= underflow_event | (underflow & ~capture);
+            saturation <= saturation_event | (saturation & ~capture);
         end
     end
 
diff -ru a/rtl/vauxite.sv b/rtl/vauxite.sv
--- a/rtl/vauxite.sv
+++ b/rtl/vauxite.sv
@@ -86,6 +86,8 @@
     logic                underflow_event;
     logic                overflow;
     logic                underflow;
+    logic                saturation_event;
+    logic                saturation;
     logic [10:0]         measured_skew;
     logic                measured_skew_valid;
 
@@ -162,6 +164,7 @@
         .aligned               (aligned),
         .overflow              (overflow),
         .underflow             (underflow),
+        .saturation            (saturation),
         .measured_skew         (measured_skew),
         .measured_skew_valid   (measured_skew_valid),
         .error_power           (error_power),
@@ -224,9 +227,11 @@
         .rst_n           (core_rst_n),
         .overflow_event  (overflow_event),
         .underflow_event (underflow_event),
+        .saturation_event (saturation_event),
         .capture         (status_clear),
         .overflow        (overflow),
-        .underflow       (underflow)
+        .underflow       (underflow),
+        .saturation      (saturation)
     );
 
     // Equalizer
@@ -250,7 +255,8 @@
         .eq_tag           (eq_tag),
         .error_power      (error_power),
         .coef_snapshot    (coef_snapshot),
-        .coef_ready       (coef_ready)
+        .coef_ready       (coef_ready),
+        .saturation_event (saturation_event)
     );
 
     // Trellis decoder
