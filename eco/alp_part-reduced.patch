# ==============================================================================
# alp_part-reduced.patch
# Partition hooks for the reduced outline
# ==============================================================================
#
# Applied with patch -p1 to a copy of flow/alp_part and flow/common by
# flow/reduced.mk.

--- a/flow/alp_part/post_cts.tcl
+++ b/flow/alp_part/post_cts.tcl
@@ -212,11 +212,14 @@
 # Scan order
 # ==============================================================================
 
-# The chains were stitched by location before the tree was built, and 3,700
-# of the 4,400 hold buffers then sat on shift paths between flops of
-# different leaves. Stitched again leaf by leaf, most shift paths join two
-# flops of one leaf buffer.
-scan_restitch {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}} core_clk
+# The reduced outline must keep the base layout's chains, because the
+# frozen comparison holds which register feeds each scan input. The flops
+# are stitched in the order read from the base's final layout, given in
+# PART_SCAN_ORDER, rather than leaf by leaf in this placement.
+if {![info exists ::env(PART_SCAN_ORDER)] || ![file readable $::env(PART_SCAN_ORDER)]} {
+  utl::error FLW 987 "PART_SCAN_ORDER names no readable scan order file."
+}
+scan_order_stitch $::env(PART_SCAN_ORDER) core_clk
 
 # Port budgets against the built tree
 set ::clock_tree_built 1
@@ -326,6 +329,16 @@
   utl::info FLW 924 [format "%s: %.1f ps of setup after its delay buffers" $name $slack]
 }
 
+# Nets of over 64 loads are split here and by the later repairs. In the
+# reduced outline a net of the slice queue with 126 loads on one CKINVDCx20
+# read 0.43 ns of slew routed, which the estimates of placement and global
+# route did not show. The limit stays in the flow's SDC only. With the split,
+# a 35-load net 40 um from its INVx6 driver still read 0.327 ns routed
+# against 0.32 (final-bcb739fa471d), so this repair works to a fifth under
+# the slew limit.
+set_max_fanout 64 [current_design]
+repair_design -verbose -slew_margin 20
+
 # Hold repair gets the HB delay cells, which the platform's *xp* pattern
 # bars. With buffers alone it stalled on endpoints that need more than one,
 # and had placed over 5,000 without closing hold.
--- a/flow/common/scan.tcl
+++ b/flow/common/scan.tcl
@@ -281,3 +281,104 @@
     utl::info FLW 904 "Scan chain $scan_in to $scan_out: $length flops."
   }
 }
+
+# ==============================================================================
+# Stitch in a given order
+# ==============================================================================
+
+# Chains of an order file written by scripts/scan_order.py, each as
+# {scan_in scan_out flops}
+proc scan_read_order {path} {
+  set heads {}
+  set members [dict create]
+  set stream [open $path]
+  foreach line [split [read $stream] \n] {
+    if {$line eq "" || [string index $line 0] eq "#"} continue
+    if {[regexp {^chain (\S+) (\S+) (\d+)$} $line -> scan_in scan_out length]} {
+      lappend heads [list $scan_in $scan_out $length]
+      dict set members [llength $heads] {}
+    } elseif {[llength $heads] && ![regexp {\s} $line]} {
+      dict lappend members [llength $heads] $line
+    } else {
+      utl::error FLW 980 "Unparsed line in $path: $line"
+    }
+  }
+  close $stream
+
+  set chains {}
+  set index 0
+  foreach head $heads {
+    lassign $head scan_in scan_out length
+    set flops [dict get $members [incr index]]
+    if {[llength $flops] != $length} {
+      utl::error FLW 981 "$path lists [llength $flops] flops for $scan_in, not $length."
+    }
+    lappend chains [list $scan_in $scan_out $flops]
+  }
+  if {![llength $chains]} {
+    utl::error FLW 981 "$path holds no chain."
+  }
+  return $chains
+}
+
+# Stitches the chains of one clock in the order of an order file, with the
+# conventions of scan_restitch: each flop's SI on the previous flop's QN net,
+# the first on the scan input's port buffer, and the scan output's port
+# buffer moved to the last flop
+proc scan_order_stitch {path clock_port} {
+  set block [ord::get_db_block]
+  set flops [dict create]
+  foreach inst [$block getInsts] {
+    if {![string match SDF* [[$inst getMaster] getName]]} continue
+    if {[scan_clock_root [$inst findITerm CLK]] ne $clock_port} continue
+    dict set flops [$inst getName] $inst
+  }
+
+  # Every flop of the clock listed exactly once
+  set chains [scan_read_order $path]
+  set listed [dict create]
+  foreach chain $chains {
+    foreach name [lindex $chain 2] {
+      if {![dict exists $flops $name]} {
+        utl::error FLW 982 "$name of the scan order is no scan flop on $clock_port."
+      }
+      if {[dict exists $listed $name]} {
+        utl::error FLW 982 "$name stands twice in the scan order."
+      }
+      dict set listed $name 1
+    }
+  }
+  if {[dict size $listed] != [dict size $flops]} {
+    utl::error FLW 983 "The scan order holds [dict size $listed] of the [dict size $flops] scan flops on $clock_port."
+  }
+
+  foreach chain $chains {
+    lassign $chain scan_in scan_out members
+    if {[$block findBTerm $scan_in] eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
+      utl::error FLW 984 "No port $scan_in or $scan_out for a chain of the scan order."
+    }
+    set previous [scan_head_net $block $scan_in BUFx2_ASAP7_75t_L]
+    foreach name $members {
+      set inst [dict get $flops $name]
+      set shift_in [$inst findITerm SI]
+      if {[$shift_in getNet] ne "NULL"} {
+        $shift_in disconnect
+      }
+      $shift_in connect $previous
+      set output [$inst findITerm QN]
+      if {[$output getNet] eq "NULL"} {
+        $output connect [odb::dbNet_create $block "${name}_scan"]
+      }
+      set previous [$output getNet]
+    }
+
+    set tail [[[$block findBTerm $scan_out] getNet] getITerms]
+    set buffer [[lindex $tail 0] getInst]
+    if {[llength $tail] != 1 || ![scan_is_buffer $buffer]} {
+      utl::error FLW 985 "Scan output $scan_out has no port buffer of its own."
+    }
+    [$buffer findITerm A] disconnect
+    [$buffer findITerm A] connect $previous
+    utl::info FLW 986 "Scan chain $scan_in to $scan_out stitched in the given order: [llength $members] flops."
+  }
+}
