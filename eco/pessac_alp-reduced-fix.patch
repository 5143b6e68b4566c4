# ==============================================================================
# pessac_alp-reduced-fix.patch
# Fix search for the reduced outline: far load pins and partition budgets
# ==============================================================================
#
# Applied with patch -p1 after pessac_alp-reduced-eco.patch to a copy of
# flow/pessac_alp by flow/reduced.mk.

--- a/flow/pessac_alp/eco_fix.tcl
+++ b/flow/pessac_alp/eco_fix.tcl
@@ -249,6 +249,61 @@
 }
 utl::info FLW 953 "$splits nets split"
 
+# A net with fewer loads than a split takes can still carry one far pin over
+# the limit. In final-18e9a5f6c40a the scan enable of u_part5 to u_part7
+# (net11323, three partition pins, driven by wire11324, a BUFx24_R in the
+# middle band) read 341.5 ps at u_part7/scan_en, 183 um from its driver, at
+# sign-off in every corner, and 336.1 ps with the driver at the fastest
+# flavour in a scratch session on the final parasitics: the wire sets the
+# slew, not the driver. On this stage's start parasitics (the ECO's full
+# route) the same pin had read 269.3 ps; this stage's own full route took it
+# to 341.5. Each load pin of such a net that reads over far_limit at any
+# corner, or over part_far_limit at a partition pin, moves to a new buffer
+# midway between the driver and the pin, which drives the rest of the way on
+# a wire of its own. At the start of fix-ff1d48317696, 17 partition pins read
+# over 250 ps, up to 296.7 (u_part3/scan_mode).
+set far_limit 290.0
+set part_far_limit 250.0
+set far_cell BUFx12_ASAP7_75t_SL
+set far_moves 0
+foreach net [$block getNets] {
+  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
+  set driver ""
+  set loads {}
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      set driver $iterm
+    } else {
+      lappend loads $iterm
+    }
+  }
+  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] >= 8} continue
+  set far {}
+  foreach iterm $loads {
+    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
+    if {$pin eq ""} continue
+    set slew [get_property $pin slew_max]
+    set limit [expr {[[$iterm getInst] isBlock] ? $part_far_limit : $far_limit}]
+    if {$slew > $limit} {
+      lappend far [list $iterm $pin $slew]
+    }
+  }
+  set driver_box [$driver getBBox]
+  foreach entry $far {
+    lassign $entry iterm pin slew
+    set box [$iterm getBBox]
+    set x [ord::dbu_to_microns [expr {([$driver_box xMin] + [$driver_box xMax] + [$box xMin] + [$box xMax]) / 4}]]
+    set y [ord::dbu_to_microns [expr {([$driver_box yMin] + [$driver_box yMax] + [$box yMin] + [$box yMax]) / 4}]]
+    set name [get_full_name $pin]
+    insert_buffer -buffer_cell $far_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
+      -location [list $x $y] -buffer_name eco_fix_far$far_moves
+    utl::info FLW 944 [format "%s: %.1f ps on %s (%d loads), moved to %s eco_fix_far%d at %.1f, %.1f um" \
+      $name $slew [$net getName] [llength $loads] $far_cell $far_moves $x $y]
+    incr far_moves
+  }
+}
+utl::info FLW 945 "$far_moves far load pins moved to a buffer of their own"
+
 # ============================================================================
 # Hold
 # ============================================================================
@@ -258,7 +313,19 @@
 # data cells at the slowest flavour and 373 ps of setup slack. Hold is
 # repaired here to the flow's margin with new cells, whose nets this
 # stage's apply routes alone, so the rest of the wires and their delays stay.
+# Scan inputs to 5 ps, as in the ECO search (eco.tcl): the chains keep the
+# base top's order, and most shift paths that join two leaves of the
+# reduced tree lie between 5 ps and the flow's margin.
+set scan_inputs {}
+foreach inst [$block getInsts] {
+  if {[string match SDF* [[$inst getMaster] getName]]} {
+    lappend scan_inputs [get_pins [$inst getName]/SI]
+  }
+}
+set_false_path -hold -to $scan_inputs
 repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 -verbose
+unset_path_exceptions -hold -to $scan_inputs
+repair_timing -hold -hold_margin 5 -setup_margin 20 -verbose
 
 # Endpoints that the repair left (RSZ-0064) get a buffer of the slowest
 # flavour ahead of their data pin, one at a time, while their setup slack
@@ -292,6 +359,80 @@
 }
 utl::info FLW 999 "$delays delay cells ahead of data pins"
 
+# ============================================================================
+# Partition input budgets
+# ============================================================================
+
+# The partition is closed against minimum input delays on some inputs
+# (constraints/alp_part.sdc), counted from its registers' mean clock
+# arrival, and flat timing holds each copy's earliest arrival to them. This
+# session times a partition by its view, whose hold arcs are the
+# partition's own need and lie below those budgets: final-18e9a5f6c40a met
+# hold here and flat, but u_part1/wr_data[16] arrived 41.6 ps after the
+# copy's reference register at the fast corner, against 49 ps. Each
+# budgeted pin's earliest arrival at the fast corner, counted from its
+# copy's clock pin plus the view's mean register arrival, is held to the
+# budget and budget_margin by delay cells ahead of the pin, pass by pass,
+# where its setup slack allows one.
+set budget_margin 3.0
+set part_sdc [file join [file dirname $::env(TOP_SDC_FILE)] alp_part.sdc]
+set part_views [file dirname [lindex $::env(ADDITIONAL_LEFS) 0]]
+set stream [open $part_sdc]
+set budgets {}
+foreach line [split [read $stream] \n] {
+  if {[regexp {^set_input_delay\s+\{\*\}\$\w+\s+-min\s+(\S+)\s+\[get_ports\s+(\S+)\]\s*$} $line -> value pattern]
+      && $value > 0} {
+    lappend budgets [list $pattern $value]
+  }
+}
+close $stream
+if {![llength $budgets]} {
+  utl::error FLW 946 "No minimum input budget read from $part_sdc."
+}
+set stream [open $part_views/alp_part_fast.arrival]
+set inner [string trim [read $stream]]
+close $stream
+if {![string is double -strict $inner] || $inner <= 0} {
+  utl::error FLW 947 "The fast view's mean register arrival '$inner' is not a built tree's."
+}
+set budget_delays 0
+for {set pass 1} {$pass <= 3} {incr pass} {
+  set added 0
+  set short 0
+  foreach part [$block getInsts] {
+    if {![$part isBlock] || [[$part getMaster] getName] ne "alp_part"} continue
+    set part_name [$part getName]
+    set clock [get_property [get_pins $part_name/core_clk] arrival_min_rise]
+    foreach budget $budgets {
+      lassign $budget pattern value
+      foreach pin [get_pins -quiet $part_name/$pattern] {
+        set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
+        set margin [expr {$arrival - $clock - $inner - $value}]
+        if {$margin >= $budget_margin} continue
+        incr short
+        set name [get_full_name $pin]
+        if {[get_property $pin slack_max] < 100.0} {
+          utl::warn FLW 948 "$name: [format %.1f $margin] ps over its $value ps budget and too little\
+            setup slack for a delay cell"
+          continue
+        }
+        set iterm [sta::sta_to_db_pin $pin]
+        set box [$iterm getBBox]
+        insert_buffer -buffer_cell $delay_cell -net [[$iterm getNet] getName] -load_pins [list $pin] \
+          -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
+            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
+          -buffer_name eco_fix_budget$budget_delays
+        utl::info FLW 949 [format "%s: %.1f ps over its %.0f ps budget, %s eco_fix_budget%d ahead of it" \
+          $name $margin $value $delay_cell $budget_delays]
+        incr budget_delays
+        incr added
+      }
+    }
+  }
+  utl::info FLW 951 "Budget pass $pass: $short partition pins under their budget and $budget_margin ps, $added delay cells"
+  if {$added == 0} break
+}
+
 vt::repair_setup 25 4
 summary repaired
 report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
