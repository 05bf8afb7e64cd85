--- a/design.json
+++ b/design.json
@@ -61,13 +61,13 @@
       "+test=stalls +seed=2",
       "+test=backpressure,ready_after_valid",
       "+test=starved,hold_order",
-      "+test=drift,ring_edge",
-      "+test=errors",
-      "+test=partial,geometry",
-      "+test=core_reset,flush_reset",
-      "+test=fab_reset,fab_reset_edge",
+      "+test=drift,ring_edge,saturation_edges",
+      "+test=errors,saturation",
+      "+test=partial,geometry,saturation_lanes",
+      "+test=core_reset,flush_reset,saturation_core_reset",
+      "+test=fab_reset,fab_reset_edge,saturation_fab_reset",
       "+test=registers,sync_skew",
-      "+test=flush_enable,flush_stall"
+      "+test=flush_enable,flush_stall,saturation_flush"
     ],
     "timescale": "1ns/1ps"
   },
