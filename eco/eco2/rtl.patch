diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -30,7 +30,7 @@
   output logic [22:0] d_b,
   output logic [23:0] scale,
 
-  input  logic [7:0]  core_status,
+  input  logic [8:0]  core_status,
   input  logic [15:0] core_beams_done_gray
 );
 
@@ -45,6 +45,7 @@
   localparam int BEAMS_DONE = 8;
   localparam int INFO = 9;
   localparam int REGISTERS = 10;
+  localparam int REVISION = 1;
 
   logic                 rst;
   logic                 rst_pin;
@@ -58,7 +59,7 @@
   logic                 response_error;
   logic                 stage_write;
   logic                 write_ignored;
-  logic [7:0]           status_sync;
+  logic [8:0]           status_sync;
   logic [15:0]          beams_gray_sync;
   logic [15:0]          beams_binary;
   logic [15:0]          beams_done;
@@ -167,7 +168,7 @@
   end
 
   // core status and beam count crossings
-  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_status_sync
+  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_status_sync
     sync_bit u_sync (
       .clk (fab_clk),
       .d   (core_status[bit_index]),
@@ -195,7 +196,7 @@
 
   // read mux
   assign register_word[CTRL] = {30'd0, flush, enable};
-  assign register_word[STATUS] = {23'd0, write_ignored, status_sync};
+  assign register_word[STATUS] = {22'd0, status_sync[8], write_ignored, status_sync[7:0]};
   assign register_word[STAGE_R0] = {10'd0, r0};
   assign register_word[STAGE_N] = {18'd0, n};
   assign register_word[STAGE_P] = {18'd0, p};
@@ -203,7 +204,7 @@
   assign register_word[STAGE_D_B] = {9'd0, d_b};
   assign register_word[STAGE_SCALE] = {8'd0, scale};
   assign register_word[BEAMS_DONE] = {16'd0, beams_done};
-  assign register_word[INFO] = {28'd0, 4'(LANES)};
+  assign register_word[INFO] = {24'd0, 4'(REVISION), 4'(LANES)};
 
   always_comb begin
     ahb_hrdata = '0;
diff -ru a/rtl/descriptor_sequencer.sv b/rtl/descriptor_sequencer.sv
--- a/rtl/descriptor_sequencer.sv
+++ b/rtl/descriptor_sequencer.sv
@@ -48,11 +48,12 @@
   input  logic                    stall,
   input  logic                    stream_done,
   input  logic                    beam_sent,
+  input  logic                    held,
 
   output logic                    running,
   output logic                    clear,
   output logic                    draining,
-  output logic [7:0]              status,
+  output logic [8:0]              status,
   output logic [15:0]             beams_done_gray
 );
 
@@ -528,6 +529,17 @@
     end
   end
 
-  assign status = {saturated_seen, flushing, flags, running};
+  // a lane held for the child port during the stage
+  logic child_held;
+
+  always_ff @(posedge clk) begin
+    if (rst || start) begin
+      child_held <= 1'b0;
+    end else if (held) begin
+      child_held <= 1'b1;
+    end
+  end
+
+  assign status = {child_held, saturated_seen, flushing, flags, running};
 
 endmodule
diff -ru a/rtl/ffbp_engine.sv b/rtl/ffbp_engine.sv
--- a/rtl/ffbp_engine.sv
+++ b/rtl/ffbp_engine.sv
@@ -70,7 +70,7 @@
   logic [22:0] stage_d_a;
   logic [22:0] stage_d_b;
   logic [23:0] stage_scale;
-  logic [7:0]  core_status;
+  logic [8:0]  core_status;
   logic [15:0] beams_done_gray;
 
   ahb_regs #(
@@ -130,6 +130,7 @@
   logic [LANES-1:0] lane_busy;
   logic             stall;
   logic             beam_sent;
+  logic             child_held;
   logic             running;
   logic             clear;
   logic             draining;
@@ -176,6 +177,7 @@
     .stall           (stall),
     .stream_done     (stream_done),
     .beam_sent       (beam_sent),
+    .held            (child_held),
     .running         (running),
     .clear           (clear),
     .draining        (draining),
@@ -291,7 +293,8 @@
     .chd_beam   (chd_beam),
     .chd_last   (chd_last),
     .chd_ready  (chd_ready),
-    .beam_sent  (beam_sent)
+    .beam_sent  (beam_sent),
+    .held       (child_held)
   );
 
 endmodule
diff -ru a/rtl/output_packer.sv b/rtl/output_packer.sv
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -19,7 +19,8 @@
   output logic                   chd_last,
   input  logic                   chd_ready,
 
-  output logic                   beam_sent
+  output logic                   beam_sent,
+  output logic                   held
 );
 
   localparam int LANE_BITS = $clog2(LANES);
@@ -181,4 +182,9 @@
     end
   end
 
+  // some lane's child buffer is full, so the lane holds for the child port
+  always_ff @(posedge clk) begin
+    held <= room != '1;
+  end
+
 endmodule
