--- a/design.json
+++ b/design.json
@@ -60,11 +60,11 @@
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
       "+test=backpressure,ready_after_valid",
-      "+test=starved,hold_order",
+      "+test=starved,hold_order,descriptor_pause",
       "+test=drift,ring_edge,saturation_edges",
       "+test=errors,saturation",
-      "+test=partial,geometry,saturation_lanes",
-      "+test=core_reset,core_reset_pulse,flush_reset,saturation_core_reset,child_held_core_reset",
+      "+test=partial,geometry,saturation_lanes,last_group_one,last_group_one_random",
+      "+test=core_reset,core_reset_pulse,flush_reset,saturation_core_reset,child_held_core_reset,enable_after_release",
       "+test=fab_reset,fab_reset_edge,saturation_fab_reset,child_held_fab_reset",
       "+test=registers,sync_skew,child_held,beams_done_rate",
       "+test=flush_enable,flush_stall,saturation_flush,child_held_flush"
