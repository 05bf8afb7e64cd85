diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -30,7 +30,7 @@
   output logic [22:0] d_b,
   output logic [23:0] scale,
 
-  input  logic [6:0]  core_status,
+  input  logic [7:0]  core_status,
   input  logic [15:0] core_beams_done_gray
 );
 
@@ -58,7 +58,7 @@
   logic                 response_error;
   logic                 stage_write;
   logic                 write_ignored;
-  logic [6:0]           status_sync;
+  logic [7:0]           status_sync;
   logic [15:0]          beams_gray_sync;
   logic [15:0]          beams_binary;
   logic [15:0]          beams_done;
@@ -167,7 +167,7 @@
   end
 
   // core status and beam count crossings
-  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_status_sync
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_status_sync
     sync_bit u_sync (
       .clk (fab_clk),
       .d   (core_status[bit_index]),
@@ -195,7 +195,7 @@
 
   // read mux
   assign register_word[CTRL] = {30'd0, flush, enable};
-  assign register_word[STATUS] = {23'd0, write_ignored, 1'd0, status_sync};
+  assign register_word[STATUS] = {23'd0, write_ignored, status_sync};
   assign register_word[STAGE_R0] = {10'd0, r0};
   assign register_word[STAGE_N] = {18'd0, n};
   assign register_word[STAGE_P] = {18'd0, p};
diff -ru a/rtl/descriptor_sequencer.sv b/rtl/descriptor_sequencer.sv
--- a/rtl/descriptor_sequencer.sv
+++ b/rtl/descriptor_sequencer.sv
@@ -44,6 +44,7 @@
 
   input  logic [LANES-1:0]        window_error,
   input  logic [LANES-1:0]        negative,
+  input  logic [LANES-1:0]        saturated,
   input  logic                    stall,
   input  logic                    stream_done,
   input  logic                    beam_sent,
@@ -51,7 +52,7 @@
   output logic                    running,
   output logic                    clear,
   output logic                    draining,
-  output logic [6:0]              status,
+  output logic [7:0]              status,
   output logic [15:0]             beams_done_gray
 );
 
@@ -517,6 +518,16 @@
     end
   end
 
-  assign status = {flushing, flags, running};
+  logic saturated_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      saturated_seen <= 1'b0;
+    end else if (state == RUN && saturated != '0) begin
+      saturated_seen <= 1'b1;
+    end
+  end
+
+  assign status = {saturated_seen, flushing, flags, running};
 
 endmodule
diff -ru a/rtl/ffbp_engine.sv b/rtl/ffbp_engine.sv
--- a/rtl/ffbp_engine.sv
+++ b/rtl/ffbp_engine.sv
@@ -70,7 +70,7 @@
   logic [22:0] stage_d_a;
   logic [22:0] stage_d_b;
   logic [23:0] stage_scale;
-  logic [6:0]  core_status;
+  logic [7:0]  core_status;
   logic [15:0] beams_done_gray;
 
   ahb_regs #(
@@ -124,6 +124,7 @@
   logic             group_full;
   logic [LANES-1:0] lane_window_error;
   logic [LANES-1:0] lane_negative;
+  logic [LANES-1:0] lane_saturated;
   logic [LANES-1:0] lane_starving;
   logic             stream_done;
   logic [LANES-1:0] lane_busy;
@@ -171,6 +172,7 @@
     .group_full      (group_full),
     .window_error    (lane_window_error),
     .negative        (lane_negative),
+    .saturated       (lane_saturated),
     .stall           (stall),
     .stream_done     (stream_done),
     .beam_sent       (beam_sent),
@@ -264,6 +266,7 @@
       .room            (room[l]),
       .window_error    (lane_window_error[l]),
       .negative        (lane_negative[l]),
+      .saturated       (lane_saturated[l]),
       .starving        (lane_starving[l]),
       .busy            (lane_busy[l])
     );
diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -37,6 +37,7 @@
 
   output logic        window_error,
   output logic        negative,
+  output logic        saturated,
   output logic        starving,
   output logic        busy
 );
@@ -46,6 +47,7 @@
   localparam int CHECK = 16;
   localparam int READ = 17;
   localparam int ROTATE_OUT = 32;
+  localparam int GAIN = ROTATE_OUT - 1;
   localparam int DEPTH = 34;
 
   logic flush;
@@ -579,6 +581,7 @@
   // interpolator, rotator, pair sum
   logic [31:0] sample;
   logic [31:0] rotated;
+  logic        rotator_saturating;
 
   interp u_interp (
     .clk     (interp_clk),
@@ -593,7 +596,8 @@
     .clk    (rotator_clk),
     .sample (sample),
     .phase  (phase_late[2]),
-    .rotated(rotated)
+    .rotated(rotated),
+    .saturating(rotator_saturating)
   );
 
   pair_acc u_pair (
@@ -614,10 +618,12 @@
     if (flush) begin
       negative <= 1'b0;
       window_error <= 1'b0;
+      saturated <= 1'b0;
       busy <= 1'b0;
     end else begin
       negative <= advance && stage_valid[RANGE_OUT] && radicand_negative;
       window_error <= advance && stage_valid[CHECK] && check_first_pair && index > 16'd15;
+      saturated <= advance && stage_valid[GAIN] && rotator_saturating;
       busy <= next_valid || issue_valid || stage_valid != '0;
     end
   end
diff -ru a/rtl/rotator.sv b/rtl/rotator.sv
--- a/rtl/rotator.sv
+++ b/rtl/rotator.sv
@@ -2,7 +2,8 @@
   input  logic        clk,
   input  logic [31:0] sample,
   input  logic [15:0] phase,
-  output logic [31:0] rotated
+  output logic [31:0] rotated,
+  output logic        saturating
 );
 
   localparam int WIDTH = 22;
@@ -194,4 +195,21 @@
     rotated <= {limited[1], limited[0]};
   end
 
+  // saturation seen at the gain stage's input
+  // The rounded product rises with its input, so the two input constants
+  // stand for the output limits and keep the multiplier out of the test.
+  localparam logic signed [WIDTH-1:0] SATURATE_ABOVE = 863361;
+  localparam logic signed [WIDTH-1:0] SATURATE_BELOW = -863388;
+
+  logic [1:0] part_saturates;
+
+  always_comb begin
+    for (int part = 0; part < 2; part++) begin
+      part_saturates[part] = (part == 0 ? x_stage[PAIRS] : y_stage[PAIRS]) > SATURATE_ABOVE
+                             || (part == 0 ? x_stage[PAIRS] : y_stage[PAIRS]) < SATURATE_BELOW;
+    end
+  end
+
+  assign saturating = part_saturates != '0;
+
 endmodule
