Revision B: the ABORT command (opcode 6) in the decoder and the refresh control

--- a/rtl/bsc_pkt_decoder.sv
+++ b/rtl/bsc_pkt_decoder.sv
@@ -5,6 +5,8 @@
 // set, and while busy is set for a TAPER_WRITE or for a CAL_WRITE to the half
 // that the refresh reads. Shadow writes land in clock-gated registers, and
 // both table writes leave through one request register.
+// An ABORT at the head leaves it while armed is set, where every other word
+// waits, and clears armed in the refresh control.
 
 module bsc_pkt_decoder (
     input  logic        clk,
@@ -25,6 +27,7 @@
     input  logic        busy,
     input  logic        active_half,
     output logic        arm_execute,
+    output logic        abort_pop,
 
     // Shadow set
     output logic [95:0] shadow_row_inc,
@@ -50,6 +53,7 @@
     localparam logic [3:0] OpArm = 4'd3;
     localparam logic [3:0] OpCalWrite = 4'd4;
     localparam logic [3:0] OpTaperWrite = 4'd5;
+    localparam logic [3:0] OpAbort = 4'd6;
 
     logic        head_valid;
     logic [3:0]  head_opcode;
@@ -62,6 +66,7 @@
     logic        is_arm;
     logic        is_cal_write;
     logic        is_taper_write;
+    logic        is_abort;
     logic        waiting;
     logic        execute;
 
@@ -98,12 +103,18 @@
     assign is_arm = head_opcode == OpArm;
     assign is_cal_write = head_opcode == OpCalWrite;
     assign is_taper_write = head_opcode == OpTaperWrite;
+    assign is_abort = head_opcode == OpAbort;
 
     assign waiting = armed | (busy & is_taper_write) | (busy & is_cal_write & (head_bin[1] == active_half));
     assign execute = head_valid & !waiting & fabric_rst_synced_n;
-    assign fifo_pop = !head_valid | execute;
     assign arm_execute = execute & is_arm;
 
+    // ABORT takes the head while armed, where every other word waits. It
+    // stays out of execute and waiting, so that the shadow set's clock-gate
+    // enables keep their revision A logic.
+    assign abort_pop = head_valid & is_abort & armed & fabric_rst_synced_n;
+    assign fifo_pop = !head_valid | execute | abort_pop;
+
     // Shadow set
     for (genvar beam = 0; beam < 4; beam++) begin : g_beam
 
--- a/rtl/bsc_refresh_ctrl.sv
+++ b/rtl/bsc_refresh_ctrl.sv
@@ -18,6 +18,7 @@
 
     // Decoder
     input  logic                 arm_execute,
+    input  logic                 abort_pop,
     input  logic                 fabric_rst_synced_n,
     input  logic [95:0]          shadow_row_inc,
     input  logic [95:0]          shadow_col_inc,
@@ -78,7 +79,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             armed <= 1'b0;
-        end else if (accept || !fabric_rst_synced_n) begin
+        end else if (accept || abort_pop || !fabric_rst_synced_n) begin
             armed <= 1'b0;
         end else if (arm_execute) begin
             armed <= 1'b1;
--- a/rtl/bsc_top.sv
+++ b/rtl/bsc_top.sv
@@ -85,6 +85,7 @@
     logic        busy;
     logic        active_half;
     logic        arm_execute;
+    logic        abort_pop;
     logic [95:0] shadow_row_inc;
     logic [95:0] shadow_col_inc;
     logic [9:0]  shadow_temperature;
@@ -112,6 +113,7 @@
         .busy                (busy),
         .active_half         (active_half),
         .arm_execute         (arm_execute),
+        .abort_pop           (abort_pop),
         .shadow_row_inc      (shadow_row_inc),
         .shadow_col_inc      (shadow_col_inc),
         .shadow_temperature  (shadow_temperature),
@@ -150,6 +152,7 @@
         .rst_n               (core_reset_n),
         .refresh_strobe      (refresh_strobe),
         .arm_execute         (arm_execute),
+        .abort_pop           (abort_pop),
         .fabric_rst_synced_n (fabric_rst_synced_n),
         .shadow_row_inc      (shadow_row_inc),
         .shadow_col_inc      (shadow_col_inc),
