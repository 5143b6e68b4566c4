# ============================================================================
# eco_fix.tcl
# Last repairs on the trimmed top, searched on extracted parasitics
# ============================================================================

# The trim stage changes flavours only, so what needs a new cell, a wider
# cell or a new connection stays for this stage: hold misses that no
# flavour mends, row crossings whose far-end slew the ECO's full route
# raised, and register clock pins over the slew limit. Like eco.tcl, this
# session writes its result as an edited netlist and placement
# (5_8_fix_search.odb), and eco_fix_apply.tcl carries it over to the routed
# database and routes only the nets that changed.
fconfigure stdout -buffering line

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trim.odb 5_trim.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_vt.tcl]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# The search's limit (eco.tcl)
set clock_slew_limit 64
extract 5_8_fix_start
summary start
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1
report_checks -corner slow -path_delay min -group_path_count 10 -format end -digits 1

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Register clock pins over the limit
# ============================================================================

# In final-cd2c84d00b8c, u_alloc/g_entry[63].slot[3] read 62.9 ps of clock
# slew at the typical corner (60 ps allowed). Its leaf driver, a BUFx12_SL
# and the fastest flavour already, stood 16 um from it and as far on the
# other side from its second register, while a sibling leaf buffer on the
# same parent net stood 2 um from it. A register over the limit moves to the
# sibling leaf (the same parent net, so the same tree level) whose driver is
# nearest, where that driver is nearer than its own.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set moved_clocks 0
foreach entry [slow_clock_pins $clock_slew_limit] {
  lassign $entry name slew
  set register [$block findInst $name]
  set clock [$register findITerm CLK]
  set leaf [$clock getNet]
  set driver [net_driver $leaf]
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    utl::warn FLW 990 "$name: its clock leaf has no buffer driver, left at [format %.1f $slew] ps"
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set nearest NULL
  set nearest_distance [distance $register $driver]
  foreach iterm [$parent getITerms] {
    set sibling [$iterm getInst]
    if {$sibling eq $driver || ![$iterm isInputSignal]} continue
    if {![string match BUF* [[$sibling getMaster] getName]]} continue
    set output [$sibling findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set d [distance $register $sibling]
    if {$d < $nearest_distance} {
      set nearest $output
      set nearest_distance $d
    }
  }
  if {$nearest eq "NULL"} {
    utl::warn FLW 991 "$name: no sibling leaf nearer than its own, left at [format %.1f $slew] ps"
    continue
  }
  $clock disconnect
  $clock connect [$nearest getNet]
  incr moved_clocks
  utl::info FLW 992 [format "%s: %.1f ps, moved from %s to %s (%.1f um)" $name $slew [$leaf getName] \
    [[$nearest getNet] getName] [ord::dbu_to_microns $nearest_distance]]
}
utl::info FLW 993 "$moved_clocks register clock pins moved to a nearer sibling leaf"

# ============================================================================
# Row crossings
# ============================================================================

# On the sign-off parasitics of final-cd2c84d00b8c at the slow corner, 99
# crossings read over 250 ps at their far end: 41 with BUFx8_SL drivers
# (up to 346 ps, against 0.32 ns allowed), which the ECO search had read at
# 150 ps or less on the route stage's wires, and 58 with BUFx24 drivers (up
# to 310 ps). This stage's first layout (final-5ba90756da6e) upsized the
# crossings over 250 ps and routed the top again in full; at its sign-off
# three crossings with BUFx8_L drivers read 0.333 ns, of which output569/A
# and output1135/A had read 243 ps before, while of the 549 crossings with
# BUFx24 drivers in the two layouts none read over 310 ps. So a crossing
# over upsize_limit gets a BUFx24 driver, and one over wide_limit the
# fastest flavour and, in eco_fix_ndr.tcl, double width and spacing.
set upsize_limit 150.0
set wide_limit 250.0
set wide_crossings {}
set crossings_upsized 0
set crossings_faster 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
    }
  }
  if {$driver eq "" || $worst <= $upsize_limit} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx([0-9a-z]+)_ASAP7_75t_(SL|R|L)$} $master -> size flavour]} {
    utl::warn FLW 994 "[$net getName]: driver [$driver getName] is no buffer, left at [format %.1f $worst] ps"
    continue
  }
  set wide [expr {$worst > $wide_limit}]
  if {$wide} {
    set flavour SL
  }
  if {$size ne "24"} {
    replace_cell [$driver getName] BUFx24_ASAP7_75t_$flavour
    incr crossings_upsized
    if {$wide} {
      lappend wide_crossings [$net getName]
    }
    utl::info FLW 995 "[$net getName]: [$driver getName] $master to BUFx24_ASAP7_75t_$flavour,\
      worst load [format %.1f $worst] ps"
  } elseif {$wide && $flavour ne [lindex [split $master _] end]} {
    replace_cell [$driver getName] BUFx24_ASAP7_75t_SL
    incr crossings_faster
    utl::info FLW 995 "[$net getName]: [$driver getName] $master to BUFx24_ASAP7_75t_SL,\
      worst load [format %.1f $worst] ps"
  }
}
utl::info FLW 996 "$crossings_upsized crossing drivers upsized, $crossings_faster made the fastest flavour"

# A wider driver does not take every crossing under the limit: here
# output1445/A read 320.6 ps with BUFx24_SL on the extracted wire, where
# BUFx8_SL had given 346.4 ps. Nine tenths of a crossing's capacitance is
# coupling to the crossings on the adjacent tracks (seventh round record),
# and its 194 um of M7 have 2.7 kOhm. The crossings over wide_limit that
# get a new driver here are routed again at double width and spacing:
# eco_fix_ndr.tcl gives them the rule on the routed database, from this
# list. Every crossing at double spacing made the route stage's first pass
# three times as long (route-bba77b76c45e); these are a few dozen nets.
set file [open $reports/5_8_fix_wide.txt w]
foreach name $wide_crossings {
  puts $file $name
}
close $file

# Every net is estimated from placement and the extraction is read over the
# estimates, as in eco.tcl, so that a net that the repairs below change gets
# a placement estimate. It comes after the edits above, since the estimator
# stopped with EST-0104 (inconsistent parasitics state) when a crossing's
# driver was replaced between it and the hold repair (fix-5d07f2e5a623's
# first run). A crossing whose driver was replaced keeps its extracted wire.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $results/5_8_fix_start.spef
read_spef -corner fast $results/5_8_fix_start.spef

# Slew. In final-cd2c84d00b8c the scan enable net10368 (68 pins, driven by
# load_slew10369, a BUFx24_SL) read up to 322.7 ps at the fast corner, at
# sign-off and here on its extracted wire; the ECO search's repair had left
# it, since the apply session's full route gave it a new wire.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# The repair above left net10368 as it was (fix-724fb27fea85: no net
# repaired, 10 slew violations before and after, the scan enable's pins among
# them). A net that still reads over split_limit at any corner, and has at
# least eight loads, is split: the half of its loads farthest from its
# driver move to a new buffer at their centre.
set split_limit 300.0
set split_cell BUFx12_ASAP7_75t_SL
set splits 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    lappend loads [list $iterm $pin]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$driver eq "" || $worst <= $split_limit || [llength $loads] < 8} continue
  lassign [$driver getLocation] dx dy
  set ranked {}
  foreach entry $loads {
    lassign [[lindex $entry 0] getInst] inst
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [lindex $entry 1]]
  }
  set far [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach entry $far {
    lassign $entry distance x y pin
    lappend pins $pin
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [ord::dbu_to_microns [expr {round($sx / [llength $far])}]]
  set cy [ord::dbu_to_microns [expr {round($sy / [llength $far])}]]
  insert_buffer -buffer_cell $split_cell -net [$net getName] -load_pins $pins -location [list $cx $cy] \
    -buffer_name eco_fix_split$splits
  utl::info FLW 954 [format "%s: %d loads, worst %.1f ps; the farthest %d moved to %s eco_fix_split%d at %.1f, %.1f um" \
    [$net getName] [llength $loads] $worst [llength $pins] $split_cell $splits $cx $cy]
  incr splits
}
utl::info FLW 953 "$splits nets split"

# ============================================================================
# Hold
# ============================================================================

# After the ECO's full route, the trim left quad_data[12] to
# u_packer/g_entry[0].data[12] at -9.0 ps (fast corner) with both of its
# data cells at the slowest flavour and 373 ps of setup slack. Hold is
# repaired here to the flow's margin with new cells, whose nets this
# stage's apply routes alone, so the rest of the wires and their delays stay.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 20 -verbose

# Endpoints that the repair left (RSZ-0064) get a buffer of the slowest
# flavour ahead of their data pin, one at a time, while their setup slack
# allows it.
set delay_cell BUFx2_ASAP7_75t_R
set delays 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
    -slack_max 0]
  set added 0
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin slack_max] < 100.0} {
      utl::warn FLW 997 "$name: hold [format %.1f [get_property $path_end slack]] ps and too little setup\
        slack for a delay cell"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [$net getName] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_fix_delay$delays
    incr delays
    incr added
    utl::info FLW 998 "$name: hold [format %.1f [get_property $path_end slack]] ps, $delay_cell\
      eco_fix_delay[expr {$delays - 1}] ahead of it"
  }
  if {$added == 0} break
}
utl::info FLW 999 "$delays delay cells ahead of data pins"

vt::repair_setup 25 4
summary repaired
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1
report_checks -corner slow -path_delay min -group_path_count 10 -format end -digits 1

set file [open $reports/5_8_fix_swaps.txt w]
foreach entry $vt::log {
  puts $file [join $entry " "]
}
close $file

# ============================================================================
# Legalize the new and resized cells
# ============================================================================

# Cells that kept their width and place are locked, so that only new and
# resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] width x y orient
  if {$width != [[$inst getMaster] getWidth]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] width x y orient
    lassign [$inst getLocation] now_x now_y
    if {$width == [[$inst getMaster] getWidth] && $x == $now_x && $y == $now_y} continue
  }
  incr changed
}
utl::info FLW 973 "$changed cells new, resized or moved"

orfs_write_db $results/5_8_fix_search.odb
