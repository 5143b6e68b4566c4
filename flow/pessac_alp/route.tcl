# ============================================================================
# route.tcl
# Top global route, repair, congestion and timing
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

source [file join [file dirname [info script]] geometry.tcl]
plan::derive

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ============================================================================
# Route
# ============================================================================

# The global router blocks its highest layer wherever the layer below is
# obstructed, so with M7 on top it left M7 over the partitions, which are
# obstructed up to M6, without tracks. 876 wires that must cross a partition
# row then ran round it on M2 to M5 through the channels. M8 is named as the
# highest layer with no capacity, so that M7 keeps its tracks over the
# partitions and no signal is routed above M7.
# The adjustments come after the layer range, or M8's is dropped.
#
# The router also halves a layer's capacity over every macro obstruction on
# the layer below when the layer's default via is wider than 0.8 of its pitch.
# It takes the first via of each bottom layer as the default, and VIA78 is
# 54 nm long on M7 against a 64 nm pitch, so M7 lost half its tracks over
# the partitions, where the top never places an M7 to M8 via. The router
# reads the OR_DEFAULT property in place of that choice. It is set on the
# kit's default vias with M7 left out for the global route, and removed again
# before the database is written.
set tech [ord::get_db_tech]
set default_vias {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67 VIA89} {
  lappend default_vias [odb::dbStringProperty_create [$tech findVia $name] OR_DEFAULT 1]
}

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

# The channels between the columns hold no rows, and the partitions' abstract
# leaves a 0.864 um margin inside their edges unobstructed, so along the
# partition rows these carry only wires that pass through. The router put
# those on M3 and M5, where wave_ready's 195 um from its south pin to the
# spine took 167 ps; on M7 it takes under half. M2 to M5 are closed along
# both rows from die edge to die edge, the edge strips holding no cell there
# either. The closure stops 1.5 um short of the spine, so that the
# partitions' pins at their spine edges keep their access.
# A region adjustment leaves the first and last gcell of its region at full
# capacity, and 26 crossing wires ran down the die's west and east edge
# gcells on M3 and M5 in route-6d44d591274d. Routing obstructions close the
# edge gcells too; they are removed again before the database is written.
set pin_access 1.5
set block [ord::get_db_block]
set row_closures {}
foreach {bottom top} [list $plan::south_row_y [expr {$plan::spine_bottom - $pin_access}] \
                        [expr {$plan::north_row_y + $pin_access}] $plan::north_strip_y] {
  foreach layer {M2 M3 M4 M5} {
    lappend row_closures [odb::dbObstruction_create $block [$tech findLayer $layer] \
      0 [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $plan::die_width] [ord::microns_to_dbu $top]]
  }
}
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/congestion_initial.rpt

# ============================================================================
# Repair with the global route's parasitics
# ============================================================================

# Each wire is estimated on the layers it was routed on, so the row
# crossings count as M7 and not as the platform's mean wire
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -corner slow -path_delay max -group_path_count 30 -format end -digits 1
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1

# Repair stops after 300 iterations. The endpoints that are left need a
# change in the floorplan or the netlist, and the last run spent an hour on
# them for 3 ps.
global_route -start_incremental

# The SDC holds the test inputs by case analysis, under which their nets
# carry no transition, so the resizer left them to the placement's estimate:
# 55 clock gate test enables behind one BUFx16f read 0.43 ns routed against
# 0.32. Their case analysis is lifted for the design repair and set again,
# to the flow's function mode, for the timing repair. The routed slew of the
# long wires came out above the global route's estimate, so the repair keeps
# a margin of 20%.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -verbose
set_case_analysis 0 $test_ports
repair_timing_helper -max_iterations 300
detailed_placement
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/congestion.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

foreach property $default_vias {
  odb::dbProperty_destroy $property
}
foreach obstruction $row_closures {
  odb::dbObstruction_destroy $obstruction
}
orfs_write_db $results/5_1_grt.odb
orfs_write_sdc $results/5_1_grt.sdc

# ============================================================================
# Timing with the global route's parasitics
# ============================================================================

# An incremental route that ends with overflow leaves no routes to estimate
# from (EST-0005), so the figures then come from detailed routing.
set routed [grt::have_routes]
if {$routed} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "setup violation count [sta::endpoint_violation_count max]"
  report_checks -corner slow -path_delay max -group_path_count 5 -format end
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -corner fast -path_delay min -group_path_count 5 -format end
} else {
  utl::warn FLW 941 "No global routes after the incremental route: timing and the heat map are not reported"
}

# ============================================================================
# Overflow around the monitor keep-out
# ============================================================================

# The report holds one entry for each congested gcell and direction. The window
# is the keep-out with 10 um on every side.
lassign $plan::keepout_box kx1 ky1 kx2 ky2
set margin 10.0
set window [list [expr {$kx1 - $margin}] [expr {$ky1 - $margin}] \
  [expr {$kx2 + $margin}] [expr {$ky2 + $margin}]]
lassign $window wx1 wy1 wx2 wy2

set total 0
set inside 0
set entries 0
set overflow ""

# The router writes the report only when it has met a congested gcell
if {![file exists $reports/congestion.rpt]} {
  utl::info FLW 940 "No congestion report: the router met no congested gcell after repair"
  set report [open /dev/null]
} else {
  set report [open $reports/congestion.rpt]
}
while {[gets $report line] >= 0} {
  if {[regexp {overflow:\s*(-?\d+)} $line -> value]} {
    set overflow $value
  }
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
         $line -> x1 y1 x2 y2]} {
    if {$overflow eq ""} {
      error "congestion report entry without an overflow before: $line"
    }
    incr entries
    incr total $overflow
    if {$x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
      incr inside $overflow
    }
    set overflow ""
  }
}
close $report

puts [format "Congestion report: %d entries, overflow %d, of which %d in the window %s around the keep-out" \
  $entries $total $inside $window]

# ============================================================================
# Congestion map
# ============================================================================

# The heat map needs this session's global route, so the stage runs with the
# GUI offscreen
if {$routed} {
  gui::dump_heatmap Routing $reports/congestion.csv
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -width 1400 $reports/congestion.png
  save_image -area [list [expr {$wx1 - 20.0}] [expr {$wy1 - 20.0}] [expr {$wx2 + 20.0}] [expr {$wy2 + 20.0}]] \
    -width 1000 $reports/congestion_keepout.png
}
