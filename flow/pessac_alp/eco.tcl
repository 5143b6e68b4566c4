# ============================================================================
# eco.tcl
# Post-route repair of the top on extracted parasitics
# ============================================================================

# Each line reaches the log at once, so a crash shows where it happened
fconfigure stdout -buffering line

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source [file join [file dirname [info script]] geometry.tcl]
plan::derive

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# ============================================================================
# Extracted parasitics
# ============================================================================

# The same rules as the final report, so that the repair sees the slack that
# the routed layout has.
define_process_corner -ext_model_index 0 X

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# Register clock pins whose slew at the slow corner is over the limit
proc slow_clock_pins {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend found [list [$inst getName] $slew]
    }
  }
  return $found
}

proc summary {tag} {
  puts "ECO $tag: setup [format %.1f [sta::worst_slack -max]] ps,\
    [sta::endpoint_violation_count max] endpoints, TNS [format %.1f [sta::total_negative_slack -max]] ps"
  # The line above takes the worst of both corners: eco-eb721dabdee5 read
  # -1632.1 ps there with no endpoint over its limit, so each corner is
  # shown too
  foreach corner {slow fast} {
    set worst inf
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    puts "ECO $tag: $corner corner setup [format %.1f $worst] ps"
  }
  puts "ECO $tag: hold [format %.1f [sta::worst_slack -min]] ps,\
    [sta::endpoint_violation_count min] endpoints"
  puts "ECO $tag: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    violations"
  puts "ECO $tag: [llength [slow_clock_pins $::clock_slew_limit]] register clock pins over\
    [format %.0f $::clock_slew_limit] ps of slew"
}

# The clock slew limit is 60 ps at the typical corner. The slow corner reads
# 94 ps where the typical one read 78, so the limit here was 68 ps; then
# u_alloc/g_entry[63].slot[3] read 60.96 ps at the typical corner in
# final-29a6c88c4f1e while under 68 ps at the slow one, so it is 64 ps.
set clock_slew_limit 64

extract 5_4_eco_start

summary start
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1

# ============================================================================
# Row crossings off M7
# ============================================================================

# Counted from the guides of the routed database: a wire whose guides cross
# a partition row below M7 fails make top-crossings
set bands [list [list $plan::south_row_y $plan::spine_bottom] [list $plan::north_row_y $plan::north_strip_y]]
set access [dbu 2.5]
set detoured {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net_guides [$net getGuides]
  incr guides [llength $net_guides]
  foreach guide $net_guides {
    if {[[$guide getLayer] getName] ni {M2 M3 M4 M5}} continue
    set box [$guide getBox]
    set hit 0
    foreach band $bands {
      lassign $band low high
      if {[$box yMin] < [dbu $high] - $access && [$box yMax] > [dbu $low] + $access} {
        set hit 1
      }
    }
    if {$hit} {
      lappend detoured $net
      break
    }
  }
}
if {$guides == 0} {
  error "The routed database holds no guides, so the row crossings can't be read"
}
utl::info FLW 960 "[llength $detoured] nets cross a partition row below M7"


# ============================================================================
# Repair
# ============================================================================

# This session searches on extracted parasitics, and extraction drops the
# router's patches from its database. It writes its result as the edited
# netlist and placement (5_4_eco_search.odb), which eco_apply.tcl carries
# over to the routed database and routes. The first version of the stage
# routed in this session, and the detailed router then counted 3.4 million
# violations in its first pass (run record, third round).
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Registers on the tree's upper levels
# ============================================================================

# The tree builder hung a few registers on nets that also drive leaf
# buffers, so they are clocked one buffer level early. wave_up, a port
# register, was clocked 75 ps before the port registers' mean at the slow
# corner, against 58.8 ps allowed. Each such register moves to the nearest
# leaf net below its present net.
proc clock_buffer_output {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock] || ![$iterm isInputSignal]} {
    return NULL
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    return NULL
  }
  return [$output getNet]
}

set moved_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set child [clock_buffer_output $iterm]
    if {$child ne "NULL"} {
      lappend leaves [list $child [$iterm getInst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves] || ![llength $registers]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest NULL
    set nearest_distance inf
    foreach entry $leaves {
      lassign $entry child buffer
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $child
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved_clocks
    utl::info FLW 963 "[[$iterm getInst] getName] moved from [$net getName] to leaf [$nearest getName]"
  }
}
utl::info FLW 964 "$moved_clocks registers moved from upper tree nets to leaves"

# ============================================================================
# Column branches against the partitions on routed parasitics
# ============================================================================

# The clock tree stage delays each column's register branches to the mean
# clock arrival of that column's partitions' registers (the pin's arrival
# plus the view's mean from the pin), on placement estimates. Routed, the
# branches came out later: on the sign-off parasitics of final-00f39008557f
# at the slow corner, gates1 (2,937 registers) stood 36 ps after its
# partitions, deep2 28, gates2 25, regs1 21 and regs2 15 ps, and the top's
# mean, from which every port budget counts, 43 ps after the partitions'
# mean. wave_ready's budget to u_part7/slice_ready lost that much. Here each
# branch is measured again on the extracted parasitics and its delay chain
# is shortened, or lengthened, by one buffer at a time while it stands more
# than half a buffer (branch_tolerance) from its partitions.
source /opt/signoff/sdc.tcl
set branch_tolerance 11.0

proc view_arrival_slow {} {
  set file [open $::env(TOP_PART_VIEWS)/alp_part_slow.arrival]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "no mean clock arrival in alp_part_slow.arrival"
  }
  return $value
}

proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk slow]} {
    error "no slow core_clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times core_clk slow]]
}

# The column branch buffer that a register's clock comes through
proc eco_branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^core_clk_(regs|gates|deep)(\d)$} [$driver getName] -> branch column]} {
      return "$branch$column"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# {branch mean} of the registers on each branch, slow corner
proc branch_means {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set key [eco_branch_of [$inst findITerm [get_name [$pin port]]]]
    if {$key eq ""} continue
    dict lappend sums $key [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {key values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc column_target {column} {
  set total 0.0
  foreach part [list $column [expr {$column + 4}]] {
    set total [expr {$total + [slow_arrival [get_pins u_part$part/core_clk]]}]
  }
  return [expr {$total / 2.0 + [view_arrival_slow]}]
}

# The delay buffers ahead of a branch buffer, nearest the branch first
proc delay_chain {branch column} {
  set chain {}
  set inst [[ord::get_db_block] findInst core_clk_$branch$column]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match core_clk_*_delay* [$driver getName]]} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

proc remove_delay {delay} {
  set block [ord::get_db_block]
  set input_net [[$delay findITerm A] getNet]
  set output_net [[$delay findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $delay
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

proc add_eco_delay {branch column index} {
  set block [ord::get_db_block]
  set branch_inst [$block findInst core_clk_$branch$column]
  set input_net [[$branch_inst findITerm A] getNet]
  set name core_clk_${branch}_ecodelay${column}_$index
  lassign [$branch_inst getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $inst setLocation [expr {$x - [dbu 0.5] * ($index + 1)}] [expr {$y + [dbu 0.27]}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$branch_inst findITerm A] disconnect
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  [$branch_inst findITerm A] connect $output
}

set means [branch_means]
dict for {key mean} $means {
  regexp {^(regs|gates|deep)(\d)$} $key -> branch column
  set target [column_target $column]
  set gap [expr {$mean - $target}]
  set before $gap
  set removed 0
  set added 0
  while {$gap > $branch_tolerance} {
    set chain [delay_chain $branch $column]
    if {![llength $chain]} break
    remove_delay [lindex $chain 0]
    incr removed
    set gap [expr {[dict get [branch_means] $key] - [column_target $column]}]
  }
  while {$gap < -$branch_tolerance && $added < 4} {
    add_eco_delay $branch $column $added
    incr added
    set gap [expr {[dict get [branch_means] $key] - [column_target $column]}]
  }
  utl::info FLW 984 [format "Branch %s: %.1f ps from its partitions' registers, %d delay buffers removed, %d added, now %.1f ps (slow)" \
    $key $before $removed $added $gap]
}

# ============================================================================
# Port registers ahead of the mean
# ============================================================================

# A port register may stand 5% of the period (58.8 ps) from the mean clock
# arrival of the top's registers. In final-00f39008557f
# u_regs/u_core/idle_timeout[3] stood 62.4 ps ahead of it at the slow corner,
# where the clock tree stage's placement estimate had put it 25.7 ps ahead.
# On the routed parasitics here, a port register more than port_reach ahead
# of the mean gets a delay buffer ahead of its clock pin, two beyond
# port_reach2. The port registers are those in the fan-out of an input or the
# fan-in of an output, the test inputs and clocks left out (737 registers on
# the clock tree stage's database, where sign-off counts 735).
set port_reach 45.0
set port_reach2 70.0
set free_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend free_inputs $port
  }
}
set port_cells [dict create]
foreach cell [get_fanout -from $free_inputs -flat -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
set mean [mean_clock_arrival core_clk slow]
set early {}
set port_registers 0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set cell [get_full_name [$pin instance]]
  if {![dict exists $port_cells $cell]} continue
  incr port_registers
  set gap [expr {$mean - [sta::time_sta_ui [dict get $corners slow]]}]
  if {$gap > $port_reach} {
    lappend early [list $gap $cell [sta::sta_to_db_inst [$pin instance]] [get_name [$pin port]]]
  }
}
set skew_index 0
foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $early]] {
  lassign $entry gap name inst port
  set count [expr {$gap > $port_reach2 ? 2 : 1}]
  for {set step 0} {$step < $count} {incr step} {
    set iterm [$inst findITerm $port]
    set input_net [$iterm getNet]
    set buffer_name eco_clk_skew$skew_index
    incr skew_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${buffer_name}_clk]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
  }
  utl::info FLW 985 [format "%s: %.1f ps ahead of the mean (slow), %d delay buffers" $name $gap $count]
}
utl::info FLW 986 [format "%d of %d port registers more than %.0f ps ahead of the mean %.1f ps (slow)" \
  [llength $early] $port_registers $port_reach $mean]

# ============================================================================
# Slew, setup and hold by new and resized cells
# ============================================================================

# A net that a repair below changes loses its extracted parasitics, and with
# no estimate to fall back on the resizer timed it without wire (EST-0027):
# eco-be833a16367f read +36.0 ps here on wave_ready to u_part0/slice_ready,
# and sign-off -12.9 ps after the apply session's route. Every net is
# estimated from placement and the extraction is read over the estimates,
# so that unchanged nets keep their extracted wires and a changed net gets a
# placement estimate. On the database of route-f51a15be86aa the figures of
# the summary were the same before and after this, and the repairs then
# gave no EST-0027. It comes after the edits above, because the estimator
# stops with EST-0104 (inconsistent parasitics state) when the database is
# edited between the estimate and the repair (eco-81ba4557bc4a).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef -corner slow $results/5_4_eco_start.spef
read_spef -corner fast $results/5_4_eco_start.spef
# Nets that the repair changes have no extracted parasitics and are
# estimated from placement, the others keep theirs.
repair_design -slew_margin 15 -cap_margin 10 -verbose

# A port wire across a partition row is kept whole and don't-touch
# (ports.tcl), since no cell can stand on the row, so the resizer leaves it:
# the fourth round's sign-off read 0.32 to 0.38 ns at the port repeaters and
# output buffers at its far end. A crossing whose worst load reads over
# 200 ps gets the largest buffer of its driver's flavour. The limit was
# 290 ps, then 260 ps, and after the apply session's full route seven
# crossings with BUFx8 drivers read 321 to 323 ps at sign-off
# (final-00f39008557f): the full route put neighbouring crossings on
# adjacent M7 tracks, which took net2251 from 23.5 to 53.2 fF, so a
# crossing's slew here can rise by half after the apply session. On that
# layout's sign-off extraction, BUFx16f in place of BUFx8 took output875/A
# from 323.4 to 303.3 ps. In final-29a6c88c4f1e, 23 loads at the far ends of
# crossings with BUFx8 drivers read 320 to 335 ps, which this session had
# read at 200 ps or less, so the limit is 150 ps and the driver is BUFx24.
# There nine tenths of a crossing's capacitance was coupling (net1641: 47.8
# of 53.2 fF at 2.7 kOhm, 23.6 fF to each of the crossings on the adjacent
# tracks). Crossings at double spacing from the global route on made the
# route stage's first detailed pass three times as long
# (route-bba77b76c45e, stopped), so they keep the default rule.
set crossing_driver BUFx24_ASAP7_75t
set crossings_upsized 0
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
  if {$driver eq "" || $worst <= 150.0} continue
  if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(SL|R|L)$} [[$driver getMaster] getName] -> flavour]} {
    utl::warn FLW 978 "[$net getName]: driver [$driver getName] is no buffer, left at [format %.1f $worst] ps"
    continue
  }
  set target ${crossing_driver}_$flavour
  if {[[$driver getMaster] getName] eq $target} continue
  replace_cell [$driver getName] $target
  incr crossings_upsized
  utl::info FLW 979 "[$net getName]: [$driver getName] to $target, worst load [format %.1f $worst] ps"
}
utl::info FLW 980 "$crossings_upsized row crossing drivers upsized"
# Setup is repaired to a margin of 25 ps. The port budgets count from the
# register nearest the mean clock arrival at every corner that the session
# holds (at_mean_arrival). This session holds the slow and the fast corner,
# sign-off one corner a session, and the two choose different registers: on
# final-00f39008557f the flow timed wave_ready from u_setup_in/credits[4]
# (693.4 ps at the slow corner) and sign-off from u_tracker/free_slots[28]
# (712.2 ps), so the path to u_part7/slice_ready read +9.9 ps here and
# -8.8 ps at sign-off.
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_iterations 300 -verbose
# Hold to 15 ps, 5 ps over the flow's margin: after the apply session's
# route, eco-be833a16367f's 10 ps of hold here read -23.9 ps on 13
# endpoints, of which the trim's slower flavours left one at -2.4 ps at
# sign-off (quad_data[12] to u_packer/g_entry[0].data[12]).
repair_timing -hold -hold_margin 15 -verbose
summary sized

# ============================================================================
# Threshold-voltage swaps that keep every footprint
# ============================================================================

# A cell's flavours (_R, _L, _SL) share their footprint and pin shapes, so a
# swap needs no new placement and no new wire. Setup and slew take the next
# faster flavour, hold the next slower one where the cell's setup slack
# allows it.
namespace eval vt {
  variable faster {R L L SL}
  variable slower {SL L L R}
  variable swaps 0
  variable log {}
}

proc vt::next {master order} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|R|L)$} $master -> stem flavour]} {
    return ""
  }
  if {![dict exists $order $flavour]} {
    return ""
  }
  set name $stem[dict get $order $flavour]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set target [[ord::get_db] findMaster $name]
  if {$target eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $target
}

# Swap one instance; returns 1 when done
proc vt::swap {inst order why} {
  variable swaps
  variable log
  if {[$inst isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set target [vt::next $master $order]
  if {$target eq ""} {
    return 0
  }
  $inst swapMaster $target
  incr swaps
  lappend log [list [$inst getName] $master [$target getName] $why]
  return 1
}

# Instances that drive the data pins of the given paths, clock network left out
proc vt::path_insts {path_ends} {
  set found [dict create]
  set block [ord::get_db_block]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      # Direction and clock are read from the database: the timer's pin
      # properties crashed this session on the rebuilt top (signal 11 in
      # sta::Properties::getProperty, eco-98ca462f038b). The database
      # escapes the brackets of bus indices in its names, so the pin is taken
      # from the timer's object, not looked up by name: by name, every cell
      # whose name carries a bus index was left out.
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

proc vt::worst_setup_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup: every cell on the failing paths one flavour faster, pass by pass
proc vt::repair_setup {margin passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin]
    if {[llength $ends] == 0} break
    set done 0
    foreach inst [vt::path_insts $ends] {
      incr done [vt::swap $inst $::vt::faster setup]
    }
    utl::info FLW 970 "Setup pass $pass: [llength $ends] paths under $margin ps, $done cells faster,\
      worst [format %.1f [sta::worst_slack -max]] ps"
    if {$done == 0} break
  }
}

# Hold: cells on the failing paths one flavour slower where their worst
# setup slack stays above the guard
proc vt::repair_hold {margin guard passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Each corner's paths are read before the next search, which frees them
    set paths 0
    set insts [dict create]
    foreach corner {fast slow} {
      set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $margin]
      incr paths [llength $ends]
      foreach inst [vt::path_insts $ends] {
        dict set insts [$inst getName] $inst
      }
    }
    if {$paths == 0} break
    set done 0
    foreach inst [dict values $insts] {
      if {[vt::worst_setup_through $inst] < $guard} continue
      incr done [vt::swap $inst $::vt::slower hold]
      if {[vt::worst_setup_through $inst] < $guard / 2.0} {
        # The slower flavour cost too much setup: back one step
        vt::swap $inst $::vt::faster undo
      }
    }
    utl::info FLW 971 "Hold pass $pass: $paths paths under $margin ps at both corners, $done cells slower,\
      worst [format %.1f [sta::worst_slack -min]] ps"
    if {$done == 0} break
  }
}

# Slew: the driver of every load pin over the limit one flavour faster
proc vt::repair_slew {limit passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set drivers [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver ""
      set over 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[get_property $pin slew_max] > $limit} {
          set over 1
        }
      }
      if {$over && $driver ne ""} {
        dict set drivers [$driver getName] $driver
      }
    }
    if {[dict size $drivers] == 0} break
    set done 0
    foreach inst [dict values $drivers] {
      incr done [vt::swap $inst $::vt::faster slew]
    }
    utl::info FLW 972 "Slew pass $pass: [dict size $drivers] drivers of loads over $limit ps, $done cells faster"
    if {$done == 0} break
  }
}

# Clock drivers of slow leaves one flavour faster
set resized_clock 0
set drivers [dict create]
foreach entry [slow_clock_pins $clock_slew_limit] {
  set inst [$block findInst [lindex $entry 0]]
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
foreach inst [dict values $drivers] {
  incr resized_clock [vt::swap $inst $vt::faster clock]
}
utl::info FLW 961 "$resized_clock clock drivers of slow leaves one flavour faster"

vt::repair_setup 30 8
vt::repair_slew 300 3
vt::repair_hold $::env(HOLD_SLACK_MARGIN) 40 4
vt::repair_setup 25 4

set file [open $reports/5_4_eco_swaps.txt w]
foreach entry $vt::log {
  puts $file [join $entry " "]
}
close $file
utl::info FLW 962 "$vt::swaps flavour swaps, listed in 5_4_eco_swaps.txt"

summary repaired
report_checks -corner slow -path_delay max -group_path_count 20 -format end -digits 1
report_checks -corner fast -path_delay max -group_path_count 5 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1
report_checks -corner slow -path_delay min -group_path_count 10 -format end -digits 1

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

orfs_write_db $results/5_4_eco_search.odb
