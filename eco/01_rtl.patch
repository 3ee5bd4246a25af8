SAT_COUNT, release 1.3: the sequencer passes the masked lane reports to the
register file, which counts them and reads them at 0x0C.

diff --git a/rtl/alder_cce.sv b/rtl/alder_cce.sv
index b692c20..9f4250d 100644
--- a/rtl/alder_cce.sv
+++ b/rtl/alder_cce.sv
@@ -54,6 +54,7 @@ module alder_cce (
   logic             sweep_finished;
   logic             calibration_full;
   logic             saturation_set;
+  logic [3:0]       saturation_lanes;
   logic             zero_diagonal_set;
   logic             malformed_set;
   logic             noise_in_cal_set;
@@ -191,6 +192,7 @@ module alder_cce (
     .sweep_finished       (sweep_finished),
     .calibration_full     (calibration_full),
     .saturation_set       (saturation_set),
+    .saturation_lanes     (saturation_lanes),
     .zero_diagonal_set    (zero_diagonal_set),
     .malformed_set        (malformed_set),
     .noise_in_cal_set     (noise_in_cal_set),
@@ -222,6 +224,7 @@ module alder_cce (
     .sts_saturated     (sts_saturated),
     .sts_zero_diagonal (sts_zero_diagonal),
     .saturation_set    (saturation_set),
+    .saturation_lanes  (saturation_lanes),
     .zero_diagonal_set (zero_diagonal_set),
     .bank_lane         (bank_lane),
     .bank_mode         (bank_mode),
diff --git a/rtl/alder_cce_regfile.sv b/rtl/alder_cce_regfile.sv
index 53e4c8c..036ae90 100644
--- a/rtl/alder_cce_regfile.sv
+++ b/rtl/alder_cce_regfile.sv
@@ -31,6 +31,7 @@ module alder_cce_regfile (
   output logic        calibration_full,
 
   input  logic        saturation_set,
+  input  logic [3:0]  saturation_lanes,
   input  logic        zero_diagonal_set,
   input  logic        malformed_set,
   input  logic        noise_in_cal_set,
@@ -49,6 +50,7 @@ module alder_cce_regfile (
   localparam logic [7:0] ADDR_SKIP_COUNT  = 8'h09;
   localparam logic [7:0] ADDR_SWEEP_COUNT = 8'h0A;
   localparam logic [7:0] ADDR_ID          = 8'h0B;
+  localparam logic [7:0] ADDR_SAT_COUNT   = 8'h0C;
 
   localparam logic [31:0] ID_VALUE        = 32'h414C4343;
   localparam logic [2:0]  PHASE_IDLE      = 3'd0;
@@ -80,6 +82,10 @@ module alder_cce_regfile (
   logic [31:0] read_value;
   logic [4:0]  error_next;
   logic [16:0] skip_sum;
+  logic [15:0] sat_count;
+  logic [15:0] sat_base;
+  logic [2:0]  sat_reports;
+  logic [16:0] sat_sum;
 
   // --------------------------------------------------------------------------
   // Request handshake
@@ -222,6 +228,24 @@ module alder_cce_regfile (
 
   assign calibration_full = (cal_count == CAL_VECTORS);
 
+  // --------------------------------------------------------------------------
+  // Saturation count
+  // --------------------------------------------------------------------------
+  // A report in the cycle of START counts in the new run, as it sets ERROR
+  // bit 0 there.
+  assign sat_reports = 3'(saturation_lanes[0]) + 3'(saturation_lanes[1])
+                     + 3'(saturation_lanes[2]) + 3'(saturation_lanes[3]);
+  assign sat_base = start_accepted ? 16'd0 : sat_count;
+  assign sat_sum = {1'b0, sat_base} + {14'd0, sat_reports};
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      sat_count <= '0;
+    end else begin
+      sat_count <= sat_sum[16] ? 16'hFFFF : sat_sum[15:0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Error flags
   // --------------------------------------------------------------------------
@@ -266,6 +290,7 @@ module alder_cce_regfile (
       ADDR_SKIP_COUNT:  read_value = {16'd0, skip_count};
       ADDR_SWEEP_COUNT: read_value = {28'd0, sweep_count};
       ADDR_ID:          read_value = ID_VALUE;
+      ADDR_SAT_COUNT:   read_value = {16'd0, sat_count};
       default:          read_value = '0;
     endcase
   end
diff --git a/rtl/alder_cce_sequencer.sv b/rtl/alder_cce_sequencer.sv
index fa2b69a..cbfdae9 100644
--- a/rtl/alder_cce_sequencer.sv
+++ b/rtl/alder_cce_sequencer.sv
@@ -26,6 +26,7 @@ module alder_cce_sequencer (
   input  logic [3:0]      sts_saturated,
   input  logic [3:0]      sts_zero_diagonal,
   output logic            saturation_set,
+  output logic [3:0]      saturation_lanes,
   output logic            zero_diagonal_set,
 
   output logic [7:0][1:0] bank_lane,
@@ -248,7 +249,8 @@ module alder_cce_sequencer (
   end
 
   // Error pulses are ignored while the lanes are being cleared.
-  assign saturation_set = |sts_saturated_q & ~unit_clear;
+  assign saturation_lanes = sts_saturated_q & {4{~unit_clear}};
+  assign saturation_set = |saturation_lanes;
   assign zero_diagonal_set = |sts_zero_diagonal_q & ~unit_clear;
 
   always_ff @(posedge clk) begin
