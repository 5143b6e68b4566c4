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
 
@@ -721,6 +798,9 @@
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
