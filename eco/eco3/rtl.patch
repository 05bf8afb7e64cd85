diff -ru a/rtl/core_reset.sv b/rtl/core_reset.sv
--- a/rtl/core_reset.sv
+++ b/rtl/core_reset.sv
@@ -4,7 +4,8 @@
   input  logic              clk,
   input  logic              rst_n_pin,
   output logic [LEAVES-1:0] rst,
-  output logic              port_open
+  output logic              port_open,
+  output logic              pin_reset
 );
 
   logic pin_q;
@@ -21,5 +22,6 @@
   // The raw pin closes the ports at the first edge that samples it low,
   // before the tree has reached the units behind them.
   assign port_open = rst_n_pin && pin_q && !trunk && released;
+  assign pin_reset = !pin_q;
 
 endmodule
diff -ru a/rtl/descriptor_sequencer.sv b/rtl/descriptor_sequencer.sv
--- a/rtl/descriptor_sequencer.sv
+++ b/rtl/descriptor_sequencer.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    pin_reset,
   input  logic                    port_open,
 
   input  logic                    enable_async,
@@ -79,11 +80,15 @@
     .q  (enable_sync)
   );
 
-  // Reset to one, so that an ENABLE held high through a core reset is not
-  // taken as a new rising edge.
+  // Set while the pin register shows reset, so that an ENABLE held high
+  // through a core reset is not taken as a new rising edge. A low ENABLE
+  // clears it in the tree's last two cycles, so that a rise written just
+  // after the release is kept until the tree lets go.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (pin_reset) begin
       enable_previous <= 1'b1;
+    end else if (rst) begin
+      enable_previous <= enable_previous && enable_sync;
     end else begin
       enable_previous <= enable_sync;
     end
@@ -455,9 +460,10 @@
     if (rst) begin
       dsc_ready <= 1'b0;
     end else begin
-      dsc_ready <= (port_open && running && !restart && !finish && !end_taken && !dsc_ready && !dsc_taken
-                    && lane_free && fifo_count != 2'd2 && !group_full)
-                   || drain_next;
+      dsc_ready <= ((port_open && running && !restart && !finish && !end_taken && !dsc_ready && !dsc_taken
+                     && lane_free && fifo_count != 2'd2 && !group_full)
+                    || drain_next)
+                   && !group_push;
     end
   end
 
diff -ru a/rtl/ffbp_engine.sv b/rtl/ffbp_engine.sv
--- a/rtl/ffbp_engine.sv
+++ b/rtl/ffbp_engine.sv
@@ -51,6 +51,7 @@
 
   logic [LANES+2:0] core_rst;
   logic             port_open;
+  logic             pin_reset;
 
   core_reset #(
     .LEAVES(LANES + 3)
@@ -58,7 +59,8 @@
     .clk      (core_clk),
     .rst_n_pin(core_rst_n),
     .rst      (core_rst),
-    .port_open(port_open)
+    .port_open(port_open),
+    .pin_reset(pin_reset)
   );
 
   // register slave
@@ -140,6 +142,7 @@
   ) u_sequencer (
     .clk             (core_clk),
     .rst             (core_rst[LEAF_SEQUENCER]),
+    .pin_reset       (pin_reset),
     .port_open       (port_open),
     .enable_async    (stage_enable),
     .flush_async     (stage_flush),
diff -ru a/rtl/window_loader.sv b/rtl/window_loader.sv
--- a/rtl/window_loader.sv
+++ b/rtl/window_loader.sv
@@ -338,12 +338,15 @@
   assign all_starving = (lane_starving | ~lane_busy) == '1 && lane_busy != '0;
   assign stall_cycle = running && refused && !in_flight && all_starving;
 
+  // A refused beat that the beat order does not know yet waits for its
+  // group's descriptors, so it does not count. No beat is accepted while the
+  // count runs, so a known beat stays known until the stall.
   always_ff @(posedge clk) begin
     if (flush) begin
       stall_count <= '0;
       stall <= 1'b0;
     end else begin
-      stall_count <= stall_cycle ? stall_count + 4'd1 : '0;
+      stall_count <= stall_cycle && queue_valid[0] ? stall_count + 4'd1 : '0;
       stall <= stall_cycle && stall_count == 4'd15;
     end
   end
