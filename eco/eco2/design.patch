--- a/design.json
+++ b/design.json
@@ -64,10 +64,10 @@
       "+test=drift,ring_edge,saturation_edges",
       "+test=errors,saturation",
       "+test=partial,geometry,saturation_lanes",
-      "+test=core_reset,flush_reset,saturation_core_reset",
-      "+test=fab_reset,fab_reset_edge,saturation_fab_reset",
-      "+test=registers,sync_skew",
-      "+test=flush_enable,flush_stall,saturation_flush"
+      "+test=core_reset,core_reset_pulse,flush_reset,saturation_core_reset,child_held_core_reset",
+      "+test=fab_reset,fab_reset_edge,saturation_fab_reset,child_held_fab_reset",
+      "+test=registers,sync_skew,child_held,beams_done_rate",
+      "+test=flush_enable,flush_stall,saturation_flush,child_held_flush"
     ],
     "timescale": "1ns/1ps"
   },
