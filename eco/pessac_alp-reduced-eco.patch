# ==============================================================================
# pessac_alp-reduced-eco.patch
# ECO and fix searches for the reduced outline
# ==============================================================================
#
# Applied with patch -p1 after pessac_alp-reduced.patch to a copy of
# flow/pessac_alp by flow/reduced.mk.

--- a/flow/pessac_alp/eco.tcl
+++ b/flow/pessac_alp/eco.tcl
@@ -419,6 +419,83 @@
   [llength $early] $port_registers $port_reach $mean]
 
 # ============================================================================
+# Hold buffers of the north inputs
+# ============================================================================
+
+# The north strip has five rows, and the route stage filled them under the
+# north pins to about 77% with port buffers and 297 hold buffers. The
+# crossing drivers' upsizing then moved 206 of the strip's cells by 10 um or
+# more, and the incremental global route of the edits ended with 1,862
+# overflows, nearly all on M6 over the partitions (eco-3a1b0b543d9d). Each
+# hold buffer between a north pin and its port buffer therefore goes to the
+# far end of the crossing, ahead of the repeater, where the spine has room.
+# The path keeps its cells.
+proc net_loads {net} {
+  set loads {}
+  foreach iterm [$net getITerms] {
+    if {[$iterm isInputSignal]} {
+      lappend loads $iterm
+    }
+  }
+  return $loads
+}
+
+set die_top [[$block getDieArea] yMax]
+set relocated 0
+set hold_index 0
+foreach bterm [$block getBTerms] {
+  if {[$bterm getIoType] ne "INPUT" || [[$bterm getBBox] yMax] < $die_top} continue
+  set port_net [$bterm getNet]
+  set net $port_net
+  set holds {}
+  while {[llength [set loads [net_loads $net]]] == 1} {
+    set inst [[lindex $loads 0] getInst]
+    if {![string match HB* [[$inst getMaster] getName]]} break
+    lappend holds $inst
+    set net [[$inst findITerm Y] getNet]
+  }
+  if {![llength $holds] || [llength $loads] != 1} continue
+  set buffer_pin [lindex $loads 0]
+  set buffer [$buffer_pin getInst]
+  set crossing [[$buffer findITerm Y] getNet]
+  if {$crossing eq "NULL" || ![$crossing isDoNotTouch]} continue
+  set ends [net_loads $crossing]
+  if {[llength $ends] != 1} continue
+  set end [lindex $ends 0]
+  lassign [[$end getInst] getLocation] end_x end_y
+
+  # The port buffer straight on its pin
+  set masters {}
+  foreach hold $holds {
+    lappend masters [$hold getMaster]
+    set output [[$hold findITerm Y] getNet]
+    odb::dbInst_destroy $hold
+    odb::dbNet_destroy $output
+  }
+  $buffer_pin connect $port_net
+
+  # The same cells ahead of the repeater
+  $crossing setDoNotTouch false
+  set input_net $crossing
+  $end disconnect
+  foreach master $masters {
+    set name eco_hold_north$hold_index
+    incr hold_index
+    set hold [odb::dbInst_create $block $master $name]
+    $hold setLocation $end_x $end_y
+    $hold setPlacementStatus PLACED
+    set output [odb::dbNet_create $block ${name}_net]
+    [$hold findITerm A] connect $input_net
+    [$hold findITerm Y] connect $output
+    set input_net $output
+  }
+  $end connect $input_net
+  $crossing setDoNotTouch true
+  incr relocated [llength $masters]
+}
+utl::info FLW 987 "$relocated hold buffers moved from the north pins to the far ends of their crossings"
+
+# ============================================================================
 # Slew, setup and hold by new and resized cells
 # ============================================================================
 
@@ -500,7 +577,24 @@
 # route, eco-be833a16367f's 10 ps of hold here read -23.9 ps on 13
 # endpoints, of which the trim's slower flavours left one at -2.4 ps at
 # sign-off (quad_data[12] to u_packer/g_entry[0].data[12]).
+# Scan inputs are repaired to 5 ps. In the reduced outline the chains keep
+# the base top's order, so many shift paths join two leaves of the reduced
+# tree: on route-d6891259b4e6, 1,534 endpoints were under 15 ps and took
+# 1,464 hold buffers, 898 of them on shift paths, and the apply session's
+# detailed route still had 1,059 violations after 15 passes
+# (eco-b8e7fe2ad70c, stopped). With the scan inputs left out, 655 endpoints
+# took 572 buffers at 15 ps, and only 9 scan inputs were then under 5 ps
+# (12 buffers). The fix stage repairs hold again after the full route.
+set scan_inputs {}
+foreach inst [$block getInsts] {
+  if {[string match SDF* [[$inst getMaster] getName]]} {
+    lappend scan_inputs [get_pins [$inst getName]/SI]
+  }
+}
+set_false_path -hold -to $scan_inputs
 repair_timing -hold -hold_margin 15 -verbose
+unset_path_exceptions -hold -to $scan_inputs
+repair_timing -hold -hold_margin 5 -verbose
 summary sized
 
 # ============================================================================
@@ -721,6 +815,9 @@
   if {![dict exists $before $name]} continue
   lassign [dict get $before $name] width x y orient
   if {$width != [[$inst getMaster] getWidth]} continue
+  # A wider cell in the north strip pushes its neighbours aside rather than
+  # moving away from its pin
+  if {$y >= [dbu $plan::north_strip_y]} continue
   $inst setPlacementStatus LOCKED
   lappend locked $inst
 }
--- a/flow/pessac_alp/eco_fix.tcl
+++ b/flow/pessac_alp/eco_fix.tcl
@@ -310,6 +310,8 @@
 
 # Cells that kept their width and place are locked, so that only new and
 # resized cells move
+source [file join [file dirname [info script]] geometry.tcl]
+plan::derive
 set locked {}
 foreach inst [$block getInsts] {
   if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
@@ -317,6 +319,9 @@
   if {![dict exists $before $name]} continue
   lassign [dict get $before $name] width x y orient
   if {$width != [[$inst getMaster] getWidth]} continue
+  # A wider cell in the north strip pushes its neighbours aside rather than
+  # moving away from its pin
+  if {$y >= [dbu $plan::north_strip_y]} continue
   $inst setPlacementStatus LOCKED
   lappend locked $inst
 }
--- a/flow/pessac_alp/eco_fix_apply.tcl
+++ b/flow/pessac_alp/eco_fix_apply.tcl
@@ -124,7 +124,15 @@
   }
 }
 
-# Connections, cell pins then ports
+# Connections, cell pins then ports. The ECO search moves the north inputs'
+# hold buffers to the far ends of their crossings, which are don't-touch.
+set guarded {}
+foreach net [$block getNets] {
+  if {[$net isDoNotTouch]} {
+    $net setDoNotTouch false
+    lappend guarded $net
+  }
+}
 set reconnected 0
 foreach inst [$search getInsts] {
   set target [$block findInst [$inst getName]]
@@ -162,6 +170,9 @@
   mark $new_net
   incr reconnected
 }
+foreach net $guarded {
+  $net setDoNotTouch true
+}
 
 # Cells and nets that the search removed
 set cells_removed 0
