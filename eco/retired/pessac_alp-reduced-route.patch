# ==============================================================================
# pessac_alp-reduced-route.patch
# Second setup repair at the reduced top's global route
# ==============================================================================
#
# Retired: no stage has applied it since commit bf413ec, which took it out of
# eco/ (the reduced top's route stage then stopped in the global router with
# GRT-0228 on the signed-off reduced partition's views). It runs as it was
# last used at commit 7985d52, where flow/reduced.mk applied it. It is kept
# here, outside the build and CI, as the record of that ECO.
#
# Applied with patch -p1 to a copy of flow/pessac_alp by flow/reduced.mk,
# after pessac_alp-reduced.patch. Only the route stage's key takes it.

--- a/flow/pessac_alp/route.tcl
+++ b/flow/pessac_alp/route.tcl
@@ -91,6 +91,24 @@
 global_route -end_incremental -allow_congestion -verbose \
   -congestion_report_file $reports/congestion.rpt
 
+# The incremental route gives the nets of new, resized and moved cells only
+# the capacity that the first route left. In the north of the spine it
+# moved some of them off M6 onto M2 and M3 at up to four times their length
+# (u_setup_in/_0791_ from 78.7 to 185.8 um), which repair had not seen, and
+# setup fell from -8.0 to -70.7 ps (route-c57b87ff6d8f). Setup is repaired
+# once more on the new routes, without hold repair, so that few nets are
+# routed again.
+if {[grt::have_routes]} {
+  estimate_parasitics -global_routing
+  global_route -start_incremental
+  repair_timing_helper -setup -max_iterations 300
+  detailed_placement
+  global_route -end_incremental -allow_congestion -verbose \
+    -congestion_report_file $reports/congestion.rpt
+} else {
+  utl::warn FLW 943 "No global routes after the incremental route: setup is not repaired again"
+}
+
 repair_antennas -iterations 5 -ratio_margin 30
 check_placement -verbose
 
