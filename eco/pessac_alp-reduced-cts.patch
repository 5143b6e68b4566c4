# ==============================================================================
# pessac_alp-reduced-cts.patch
# Clock tree stage for the reduced outline: scan chains in the base's order
# ==============================================================================
#
# Applied with patch -p1 after pessac_alp-reduced-eco.patch to a copy of
# flow/pessac_alp by flow/reduced.mk. The stage reads the order file from
# TOP_SCAN_ORDER, which flow/reduced.mk writes from the base final layout
# with scripts/top_scan_order.tcl.

--- a/flow/pessac_alp/cts.tcl
+++ b/flow/pessac_alp/cts.tcl
@@ -530,8 +530,9 @@
 for {set part 0} {$part < 8} {incr part} {
   lappend core_chains [list "u_part$part/scan_out\[1\]" "scan_out\[$part\]"]
 }
-scan_restitch_top $core_chains core_clk
-scan_restitch_top {{scan_in[8] scan_out[8]}} fabric_clk
+# The reduced outline stitches in the base layout's order (restitch_order.tcl)
+source [file join [file dirname [info script]] restitch_order.tcl]
+scan_restitch_order $::env(TOP_SCAN_ORDER)
 
 # ============================================================================
 # Timing repair
--- /dev/null
+++ b/flow/pessac_alp/restitch_order.tcl
@@ -0,0 +1,96 @@
+# ==============================================================================
+# restitch_order.tcl
+# Top scan chains stitched in a given order
+# ==============================================================================
+
+# The reduced outline keeps the base layout's netlist, scan connections
+# included, so its clock tree stage stitches each chain in the order that
+# scripts/top_scan_order.tcl read from the base final layout, in place of
+# the order by clock leaf. Heads and scan output port buffers stay where
+# they are, as in scan_restitch_top.
+proc scan_read_order {path} {
+  set stream [open $path]
+  set lines [split [string trimright [read $stream] \n] \n]
+  close $stream
+  set block [ord::get_db_block]
+  set chains {}
+  set orders {}
+  set index 0
+  while {$index < [llength $lines]} {
+    set line [lindex $lines $index]
+    if {![regexp {^chain (\S+) (\S+) (\d+)$} $line -> head scan_out count]} {
+      utl::error FLW 913 "$path, line [expr {$index + 1}]: not a chain line: $line"
+    }
+    set members {}
+    for {set member 1} {$member <= $count} {incr member} {
+      set name [lindex $lines [expr {$index + $member}]]
+      set inst [$block findInst $name]
+      if {$inst eq "NULL"} {
+        utl::error FLW 914 "$path, line [expr {$index + $member + 1}]: no instance $name"
+      }
+      lappend members $inst
+    }
+    lappend chains [list $head $scan_out]
+    lappend orders $members
+    incr index [expr {$count + 1}]
+  }
+  return [list $chains $orders]
+}
+
+proc scan_restitch_order {path} {
+  set block [ord::get_db_block]
+  lassign [scan_read_order $path] chains orders
+  set core_chains [lrange $chains 0 end-1]
+  set fabric_chains [lrange $chains end end]
+  set core_flops [restitch_flops core_clk]
+  set fabric_flops [restitch_flops fabric_clk]
+  set listed [tcl::mathop::+ {*}[lmap order $orders {llength $order}]]
+  if {$listed != [llength $core_flops] + [llength $fabric_flops]} {
+    utl::error FLW 915 "$path lists $listed flops, the layout has\
+      [expr {[llength $core_flops] + [llength $fabric_flops]}] scan flops."
+  }
+  set before [concat [restitch_trace $core_chains $core_flops] [restitch_trace $fabric_chains $fabric_flops]]
+
+  # Heads and tails are found before any chain moves
+  set plans {}
+  foreach chain $chains order $orders {
+    lassign $chain head scan_out
+    lappend plans [list $order [restitch_head_net $head] [restitch_tail_pin $scan_out]]
+  }
+  set loose {}
+  foreach plan $plans {
+    lassign $plan order previous tail
+    lappend loose [[$tail getNet] getName]
+    $tail disconnect
+    foreach inst $order {
+      set shift_in [$inst findITerm SI]
+      if {[$shift_in getNet] ne "NULL"} {
+        lappend loose [[$shift_in getNet] getName]
+        $shift_in disconnect
+      }
+      $shift_in connect $previous
+      set output [$inst findITerm QN]
+      if {[$output getNet] eq "NULL"} {
+        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
+      }
+      set previous [$output getNet]
+    }
+    $tail connect $previous
+  }
+  set removed [restitch_sweep [lsort -unique $loose]]
+
+  # The new chains are traced again from their heads
+  set after [concat [restitch_trace $core_chains $core_flops] [restitch_trace $fabric_chains $fabric_flops]]
+  set total_before 0.0
+  set total_after 0.0
+  foreach chain $chains old $before new $after order $orders {
+    lassign $chain head scan_out
+    if {$new ne $order} {
+      utl::error FLW 916 "Chain from $head does not follow the order of $path."
+    }
+    set total_before [expr {$total_before + [restitch_length $head $old $scan_out]}]
+    set total_after [expr {$total_after + [restitch_length $head $new $scan_out]}]
+  }
+  utl::info FLW 917 [format "Scan chains in the order of %s: %d flops on %d chains, wire %.0f um (%.0f before),\
+    %d repeaters removed" $path $listed [llength $chains] $total_after $total_before $removed]
+}
