# ============================================================================
# eco_fix_apply.tcl
# A search database's edits carried over to a routed top, changed nets routed
# ============================================================================

# Reads the routed database ECO_BASE (with the router's patches, which
# extraction drops from a search session's database), carries over every
# difference of the search database ECO_SEARCH (cells, masters, places,
# connections), routes only the nets that changed and writes ECO_OUT. The
# other nets keep their wires, so their extracted delays stay as the search
# read them. eco_apply.tcl, which the ECO stage of the base top runs, routes
# every net again instead.
fconfigure stdout -buffering line

foreach name {ECO_BASE ECO_SEARCH ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_fix_apply.tcl needs $name"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE).odb $::env(ECO_BASE).sdc

source [file join [file dirname [info script]] geometry.tcl]
plan::derive

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

set search_db [odb::dbDatabase_create]
odb::read_db $search_db $results/$::env(ECO_SEARCH).odb
set search [[$search_db getChip] getBlock]

# ============================================================================
# Incremental global route
# ============================================================================

# Same layers, vias, adjustments and row closures as the global route stage
set default_vias {}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67 VIA89} {
  lappend default_vias [odb::dbStringProperty_create [$tech findVia $name] OR_DEFAULT 1]
}
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0

set pin_access 1.5
set row_closures {}
foreach {bottom top} [list $plan::south_row_y [expr {$plan::spine_bottom - $pin_access}] \
                        [expr {$plan::north_row_y + $pin_access}] $plan::north_strip_y] {
  foreach layer {M2 M3 M4 M5} {
    lappend row_closures [odb::dbObstruction_create $block [$tech findLayer $layer] \
      0 [dbu $bottom] [dbu $plan::die_width] [dbu $top]]
  }
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Edits from the search database
# ============================================================================

set ::changed [dict create]
set ::placed_cells {}
proc mark {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
  dict set ::changed [$net getName] 1
}

# Nets and cells that the search added
set nets_added 0
foreach net [$search getNets] {
  if {[$block findNet [$net getName]] ne "NULL"} continue
  set added [odb::dbNet_create $block [$net getName]]
  $added setSigType [$net getSigType]
  incr nets_added
}
set cells_added 0
foreach inst [$search getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  set master [[ord::get_db] findMaster [[$inst getMaster] getName]]
  if {$master eq "NULL"} {
    utl::error FLW 966 "No master [[$inst getMaster] getName] for [$inst getName]"
  }
  odb::dbInst_create $block $master [$inst getName]
  incr cells_added
}

# Masters and places
set swapped 0
set moved 0
foreach inst [$search getInsts] {
  set target [$block findInst [$inst getName]]
  if {[$target isBlock]} continue
  set master [[$inst getMaster] getName]
  set footprint_changed 0
  if {[[$target getMaster] getName] ne $master} {
    set footprint_changed [expr {[[$target getMaster] getWidth] != [[$inst getMaster] getWidth]}]
    $target swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
  lassign [$inst getLocation] x y
  lassign [$target getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y || [$inst getOrient] ne [$target getOrient] || \
      [$target getPlacementStatus] eq "NONE"} {
    $target setOrient [$inst getOrient]
    $target setLocation $x $y
    $target setPlacementStatus [$inst getPlacementStatus]
    set footprint_changed 1
    incr moved
  }
  if {$footprint_changed} {
    foreach iterm [$target getITerms] {
      mark [$iterm getNet]
    }
    lappend ::placed_cells $target
  }
}

# Connections, cell pins then ports
set reconnected 0
foreach inst [$search getInsts] {
  set target [$block findInst [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set pin [$target findITerm [[$iterm getMTerm] getName]]
    set now [$pin getNet]
    if {$now ne "NULL" && [$now getSigType] in {POWER GROUND}} continue
    set want [expr {$net eq "NULL" ? "" : [$net getName]}]
    set have [expr {$now eq "NULL" ? "" : [$now getName]}]
    if {$want eq $have} continue
    mark $now
    if {$now ne "NULL"} {
      $pin disconnect
    }
    if {$want ne ""} {
      set new_net [$block findNet $want]
      $pin connect $new_net
      mark $new_net
    }
    incr reconnected
  }
}
foreach bterm [$search getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set target [$block findBTerm [$bterm getName]]
  set now [$target getNet]
  if {$now ne "NULL" && [$now getName] eq [$net getName]} continue
  mark $now
  $target disconnect
  set new_net [$block findNet [$net getName]]
  $target connect $new_net
  mark $new_net
  incr reconnected
}

# Cells and nets that the search removed
set cells_removed 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$search findInst [$inst getName]] ne "NULL"} continue
  foreach iterm [$inst getITerms] {
    mark [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr cells_removed
}
set nets_removed 0
foreach net [$block getNets] {
  if {[$search findNet [$net getName]] ne "NULL"} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error FLW 967 "[$net getName] has no counterpart in the search database but still has pins"
  }
  dict unset ::changed [$net getName]
  odb::dbNet_destroy $net
  incr nets_removed
}
odb::dbDatabase_destroy $search_db
global_connect

utl::info FLW 968 "ECO edits: $cells_added cells and $nets_added nets added, $cells_removed cells and\
  $nets_removed nets removed, $swapped masters changed, $moved cells placed or moved, $reconnected pins reconnected"

# ============================================================================
# Guides of changed nets
# ============================================================================

global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/$::env(ECO_OUT)_congestion.rpt
utl::info FLW 983 "[dict size $::changed] nets changed, new guides from the incremental global route"

foreach obstruction $row_closures {
  odb::dbObstruction_destroy $obstruction
}
foreach property $default_vias {
  odb::dbProperty_destroy $property
}

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

# Only the changed nets lose their wires. The detailed router can stop on a
# pin without an access point (DRT-1231) on a net that the edits did not
# touch (eco-0ed8edcb86fd, sixth round): the nets of that pin's cell then
# lose their wires too and the route runs again, at most six times, and
# then the whole top is routed again.
proc destroy_wire {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# ECO_ROUTE = full routes every net again from its guides, as eco_apply.tcl
# does: fix-1ceb3e15b76b, routing the 96 changed nets of the base top's fix
# stage alone, stopped with DRT-1231 at 60% and 80% of its first pass, each
# time on a scan pin of a register that no edit had touched.
set removed_wires 0
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "full"} {
  foreach net [$block getNets] {
    incr removed_wires [destroy_wire $net]
  }
  utl::info FLW 974 "Wires of all $removed_wires routed nets removed, guides kept"
} else {
  foreach name [dict keys $::changed] {
    incr removed_wires [destroy_wire [$block findNet $name]]
  }
  utl::info FLW 974 "Wires of $removed_wires changed nets removed"
}

source [file join [file dirname [info script]] detail_route.tcl]
set routed 0
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/$::env(ECO_OUT)_drc.rpt -output_maze $results/$::env(ECO_OUT)_maze.log \
      -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} message]} {
    set routed 1
    break
  }
  # The error that reaches Tcl carries only its number (fix-2d04e8f46719:
  # "DRT-1231"), so the pin is read from the last such line of this
  # session's log
  if {$message ne "DRT-1231"} {
    error $message
  }
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set file [open $log]
  set text [read $file]
  close $file
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $found]} {
    error "DRT-1231 with no pin named in $log"
  }
  set pin_name [lindex $found end]
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin_name, whose cell is not in the database"
  }
  set count 0
  foreach iterm [$inst getITerms] {
    incr count [destroy_wire [$iterm getNet]]
  }
  utl::warn FLW 982 "Attempt $attempt: $pin_name had no access point, wires of $count nets of its cell removed"
}
# After six stops, every signal and clock net loses its wires, as in
# eco_apply.tcl, and the whole top is routed from the guides
if {!$routed} {
  set removed_wires 0
  foreach net [$block getNets] {
    incr removed_wires [destroy_wire $net]
  }
  utl::warn FLW 981 "Six stops on pins without access points: wires of all $removed_wires remaining nets removed"
  detailed_route -output_drc $reports/$::env(ECO_OUT)_drc.rpt -output_maze $results/$::env(ECO_OUT)_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
}

if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $reports/$::env(ECO_OUT)_drc.rpt -output_maze $results/$::env(ECO_OUT)_maze.log -verbose 1
}
check_antennas -report_file $reports/$::env(ECO_OUT)_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $results/$::env(ECO_OUT).odb
orfs_write_sdc $results/$::env(ECO_OUT).sdc
