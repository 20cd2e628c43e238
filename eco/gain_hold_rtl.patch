diff --git a/rtl/nuc_apb_regs.sv b/rtl/nuc_apb_regs.sv
index 455e0ab..9a1c550 100644
--- a/rtl/nuc_apb_regs.sv
+++ b/rtl/nuc_apb_regs.sv
@@ -49,7 +49,7 @@ module nuc_apb_regs #(
     localparam logic [9:0] GATES_INDEX       = 10'd11;
     localparam logic [9:0] BINNING_INDEX     = 10'd12;
 
-    localparam logic [31:0] ID_VALUE       = {16'h4E55, 8'h01, 8'(SAD_COLUMNS)};
+    localparam logic [31:0] ID_VALUE       = {16'h4E55, 8'h02, 8'(SAD_COLUMNS)};
     localparam logic [31:0] GEOMETRY_RESET = 32'h8400_0500;
     localparam logic [31:0] TAU_RESET      = 32'h0000_0000;
     localparam logic [31:0] LMS_RESET      = 32'h0000_1441;
diff --git a/rtl/nuc_frame_ctrl.sv b/rtl/nuc_frame_ctrl.sv
index cb42a5d..43cce58 100644
--- a/rtl/nuc_frame_ctrl.sv
+++ b/rtl/nuc_frame_ctrl.sv
@@ -76,6 +76,7 @@ module nuc_frame_ctrl (
   output logic        pipeline_enable,
   output logic [3:0]  offset_shift,
   output logic [4:0]  gain_shift,
+  output logic        gain_hold,
   output logic [13:0] gradient_threshold,
 
   // MOTION ESTIMATOR
@@ -353,6 +354,7 @@ module nuc_frame_ctrl (
       lms_enable         <= 1'b1;
       offset_shift       <= 4'd4;
       gain_shift         <= 5'd20;
+      gain_hold          <= 1'b0;
       gradient_threshold <= 14'd256;
       motion_threshold   <= 10'd64;
       bin_shift          <= 4'd12;
@@ -363,6 +365,7 @@ module nuc_frame_ctrl (
         height             <= staged_height;
         offset_shift       <= staged_lms[7:4];
         gain_shift         <= staged_lms[12:8];
+        gain_hold          <= staged_lms[1];
         gradient_threshold <= staged_gates[13:0];
         motion_threshold   <= staged_gates[25:16];
         bin_shift          <= staged_binning[3:0];
@@ -371,6 +374,7 @@ module nuc_frame_ctrl (
         height             <= 11'd1024;
         offset_shift       <= 4'd4;
         gain_shift         <= 5'd20;
+        gain_hold          <= 1'b0;
         gradient_threshold <= 14'd256;
         motion_threshold   <= 10'd64;
         bin_shift          <= 4'd12;
@@ -766,6 +770,12 @@ module nuc_frame_ctrl (
     @(posedge clock) disable iff (!reset_n || !checks_armed)
     pixels_in_flight <= 4'd11);
 
+  // nuc_lms copies the set in force one pipeline clock late, so the commit
+  // must find the pipeline empty.
+  commit_with_pipeline_empty: assert property (
+    @(posedge clock) disable iff (!reset_n || !checks_armed)
+    !load_tau || pixels_in_flight == 4'd0);
+
   admission_inside_frame: assert property (
     @(posedge clock) disable iff (!reset_n || !checks_armed)
     !admit || (admit_x < width && admit_y < height));
diff --git a/rtl/nuc_lms.sv b/rtl/nuc_lms.sv
index 7535ad4..b68b3e7 100644
--- a/rtl/nuc_lms.sv
+++ b/rtl/nuc_lms.sv
@@ -19,6 +19,7 @@ module nuc_lms #(
 
   input  wire [3:0]            offset_shift,
   input  wire [4:0]            gain_shift,
+  input  wire                  gain_hold,
   input  wire [13:0]           gradient_threshold,
 
   output logic                 out_valid,
@@ -101,10 +102,12 @@ module nuc_lms #(
   logic [3:0]  offset_shift_local;
   logic [4:0]  gain_shift_local;
   logic [13:0] threshold_local;
+  logic        gain_hold_local;
 
   always_ff @(posedge clock) begin
     offset_shift_local <= offset_shift;
     gain_shift_local   <= gain_shift;
+    gain_hold_local    <= gain_hold;
     threshold_local    <= gradient_threshold;
   end
 
@@ -233,6 +236,7 @@ module nuc_lms #(
   logic        [18:0] gain_total;
   logic        [15:0] gain_updated;
   logic               update;
+  logic               gain_update;
 
   always_comb begin
     if (gain_fits)
@@ -257,6 +261,10 @@ module nuc_lms #(
 
   assign update = valid_9 && allow_9 && pass_9;
 
+  // The gain hold acts on the select of the gain word, so that the adder and
+  // saturation of g' keep their depth. The held gain goes out as it came in.
+  assign gain_update = update && !gain_hold_local;
+
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
       out_valid  <= 1'b0;
@@ -271,7 +279,7 @@ module nuc_lms #(
 
   always_ff @(posedge clock) begin
     out_offset <= update ? offset_updated : offset_9;
-    out_gain   <= update ? gain_updated : gain_9;
+    out_gain   <= gain_update ? gain_updated : gain_9;
   end
 
 endmodule
diff --git a/rtl/transom_nuc.sv b/rtl/transom_nuc.sv
index fcbb7a7..2994dbe 100644
--- a/rtl/transom_nuc.sv
+++ b/rtl/transom_nuc.sv
@@ -407,6 +407,7 @@ module transom_nuc #(
   wire        pipeline_clock;
   wire [3:0]  offset_shift;
   wire [4:0]  gain_shift;
+  wire        gain_hold;
   wire [13:0] gradient_threshold;
   wire        frame_start;
   wire [10:0] width;
@@ -489,6 +490,7 @@ module transom_nuc #(
     .pipeline_enable     (pipeline_enable),
     .offset_shift        (offset_shift),
     .gain_shift          (gain_shift),
+    .gain_hold           (gain_hold),
     .gradient_threshold  (gradient_threshold),
     .frame_start         (frame_start),
     .width               (width),
@@ -641,6 +643,7 @@ module transom_nuc #(
     .in_allow           (lms_allow),
     .offset_shift       (offset_shift),
     .gain_shift         (gain_shift),
+    .gain_hold          (gain_hold),
     .gradient_threshold (gradient_threshold),
     .out_valid          (update_valid),
     .out_tag            (update_tag),
