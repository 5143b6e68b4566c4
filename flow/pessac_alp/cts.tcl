# ============================================================================
# cts.tcl
# Top clock trunk, column trees and timing repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source [file join [file dirname [info script]] geometry.tcl]
plan::derive

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate is 51 ohm/um, where the trunk and the
# tree wires on M5 and above have about 19.
set_wire_rc -clock -layer M5

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs from the west pin to the spine's centre and splits there
# into a west and an east half, each with two taps, so that every column's
# tap is four buffers from the pin with wires of equal length.
set trunk_cell BUFx12_ASAP7_75t_L
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]

set trunk_y [expr {($plan::spine_bottom + $plan::spine_top) / 2.0}]
set centres {}
for {set column 0} {$column < 4} {incr column} {
  lassign [plan::column_span $column] x1 x2
  lappend centres [expr {($x1 + $x2) / 2.0}]
}
lassign $centres c0 c1 c2 c3
set middle [expr {($c1 + $c2) / 2.0}]

set root_net   [add_buffer core_clk_root   $trunk_cell 2.0 $trunk_y $port_net]
set trunk_net  [add_buffer core_clk_trunk  $trunk_cell [expr {$middle / 2.0}] $trunk_y $root_net]
set centre_net [add_buffer core_clk_centre $trunk_cell [expr {$middle - 8.0}] $trunk_y $trunk_net]
set west_net   [add_buffer core_clk_west   $trunk_cell [expr {($c0 + $c1) / 2.0}] $trunk_y $centre_net]
set east_net   [add_buffer core_clk_east   $trunk_cell [expr {($c2 + $c3) / 2.0}] $trunk_y $centre_net]

set tap_nets {}
foreach column {0 1 2 3} feed [list $west_net $west_net $east_net $east_net] {
  lappend tap_nets [add_buffer core_clk_tap$column $trunk_cell [lindex $centres $column] $trunk_y $feed]
}

# Non-default rule for the trunk
create_ndr -name clock_trunk -spacing 2* -width 2*
foreach net [list $root_net $trunk_net $centre_net $west_net $east_net {*}$tap_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Column branches
# ============================================================================

# Each tap drives its two partitions' clock pins through one buffer, the
# top's free registers of its column through a second and its clock gates
# through a third. The registers behind a gate come 40 ps after the free ones
# on a shared tree, which put the port registers of columns 1 and 2 that far
# ahead of the mean that the budgets count from. Each branch gets its own
# delay for the partitions' insertion once the trees are built.
# Gates with more than 128 registers get a fourth branch, because their
# trees are a level deeper. On the shared gate branch the two setup entry
# gates (270 registers each) clocked their registers 79 ps after the mean,
# and hold repair then delayed the setup_data inputs.
set deep_gate 128
set partition_nets {}
set register_nets {}
set gate_nets {}
set deep_nets {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $centres $column]
  set tap [lindex $tap_nets $column]
  lappend partition_nets [add_buffer core_clk_part$column $trunk_cell [expr {$x + 3.0}] $trunk_y $tap]
  lappend register_nets  [add_buffer core_clk_regs$column $trunk_cell [expr {$x - 3.0}] $trunk_y $tap]
  lappend gate_nets      [add_buffer core_clk_gates$column $trunk_cell [expr {$x - 6.0}] $trunk_y $tap]
  lappend deep_nets      [add_buffer core_clk_deep$column  $trunk_cell [expr {$x - 9.0}] $trunk_y $tap]
}

# Sinks go to the column whose centre is nearest
set bounds [list [expr {($c0 + $c1) / 2.0}] $middle [expr {($c2 + $c3) / 2.0}]]
foreach sink $sinks {
  set inst [$sink getInst]
  if {[[$inst getMaster] getName] eq "alp_part"} {
    regexp {u_part(\d+)} [$inst getName] -> index
    set column [expr {$index % 4}]
    set target [lindex $partition_nets $column]
  } else {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set column 0
    foreach bound $bounds {
      if {$x >= $bound} { incr column }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [llength [$gated getITerms]] - 1 > $deep_gate} {
        set target [lindex $deep_nets $column]
      } else {
        set target [lindex $gate_nets $column]
      }
    } else {
      set target [lindex $register_nets $column]
    }
  }
  $sink disconnect
  $sink connect $target
}

# A branch without sinks is taken out again
set branch_nets {}
foreach net [concat $register_nets $gate_nets $deep_nets] {
  if {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    utl::info FLW 934 "[$driver getName] has no sinks and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } else {
    lappend branch_nets [$net getName]
  }
}

# ============================================================================
# Column trees
# ============================================================================

# Every gated net is listed, or the builder leaves it without a tree
set tree_nets $branch_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}

# fabric_clk gets a tree of its own at the register block
set fabric_net [[$block findBTerm fabric_clk] getNet]
set fabric_registers [dict create]
foreach sink [$fabric_net getITerms] {
  dict set fabric_registers [[$sink getInst] getName] 1
}
lappend tree_nets [$fabric_net getName]
utl::info FLW 930 "Column trees on [llength $tree_nets] nets."

# The names go as plain text, since list quoting would hide their brackets.
# The column trees take no non-default rule: global routing of the spine
# then spent an hour dropping those rules one net at a time.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $trunk_cell -root_buf $trunk_cell \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ============================================================================
# Leaf nets
# ============================================================================

# The builder leaves each leaf buffer at its point of the H-tree, and on a
# small gated net that point can lie far from the sinks. In
# final-00f39008557f the leaf of core_clk_gates1 that drove seven clock gates
# stood 29 um from their centre and 45 um from the farthest, and its gates'
# clock pins read up to 147 ps of slew at the typical corner, against 60; the
# position clocks of the packer's third position, whose registers lie up to
# 50 um apart, read up to 113 ps at their registers. Each leaf buffer now
# moves to the centre of its sinks, with the builder's dummy loads, and a
# leaf whose sinks lie more than leaf_reach from that centre is split in
# two along its longer side: the second half gets a copy of the buffer on
# the same input net, so that every sink keeps its depth in the tree.
set leaf_reach 22.0

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# {x y reach} of a list of clock pins, in database units
proc sink_spread {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $iterms]}]
  set cy [expr {$sy / [llength $iterms]}]
  set reach 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
  }
  return [list $cx $cy $reach]
}

# Halves along the longer side until each half's sinks lie within the reach
proc sink_groups {iterms reach} {
  lassign [sink_spread $iterms] cx cy spread
  if {[llength $iterms] < 2 || $spread <= [um $reach]} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [inst_centre [$iterm getInst]] $axis] [[$iterm getInst] getName] $iterm]
  }
  set keyed [lsort -real -index 0 [lsort -index 1 $keyed]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 2 }]
  set second [lmap entry [lrange $keyed $half end] { lindex $entry 2 }]
  return [concat [sink_groups $first $reach] [sink_groups $second $reach]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2.0)}] [expr {int($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set dummies {}
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set leaf 0
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || !$leaf || ![llength $sinks] || ![string match clkbuf_* [$driver getName]]} continue
  lappend leaf_nets [list $net $driver $dummies $sinks]
}

set moved 0
set copies 0
foreach entry $leaf_nets {
  lassign $entry net driver dummies sinks
  set groups [sink_groups $sinks $leaf_reach]
  lassign [sink_spread [lindex $groups 0]] cx cy
  lassign [inst_centre $driver] dx dy
  if {abs($cx - $dx) + abs($cy - $dy) > [um 2.0]} {
    place_at $driver $cx $cy
    foreach dummy $dummies {
      place_at $dummy $cx $cy
    }
    incr moved
  }
  set input_net [[$driver findITerm A] getNet]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$driver getName]_split$index
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [sink_spread $group] gx gy
    place_at $copy $gx $gy
    incr copies
  }
}
utl::info FLW 935 "Leaf nets: $moved leaf buffers moved to their sinks' centre, $copies copies for sinks beyond $leaf_reach um"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ============================================================================
# Balance against the partitions
# ============================================================================

# Arrivals count as sign-off counts them for the port budgets: midway
# between early and late, at register clock pins, clock gates left out
source /opt/signoff/sdc.tcl

# The partitions' views come with their registers' mean clock arrival, from
# the clock pin
proc view_arrival {corner} {
  set file [open $::env(TOP_PART_VIEWS)/alp_part_$corner.arrival]
  set value [string trim [read $file]]
  close $file
  if {![string is double -strict $value]} {
    error "no mean clock arrival in alp_part_$corner.arrival"
  }
  return $value
}

proc pin_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} {
    error "no $corner core_clk arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# The branch buffer that a register's clock comes through
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[regexp {^core_clk_(regs|gates|deep)(\d)$} [$driver getName] -> branch column]} {
      return [list $branch $column]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Register clock pins on core_clk by branch and column, partitions left out
set branch_of [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set key [branch_of [$inst findITerm [get_name [$pin port]]]]
  if {$key eq ""} {
    error "no column branch drives [get_full_name $pin]"
  }
  dict set branch_of $pin $key
}

proc register_arrival {branch column corner} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set total 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {![dict exists $::branch_of $pin] || [dict get $::branch_of $pin] ne [list $branch $column]} continue
    set total [expr {$total + [sta::time_sta_ui [dict get $corners $corner]]}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$total / $count}]
}

# One delay buffer more ahead of a column's branch
proc add_delay {branch column index} {
  set block [ord::get_db_block]
  set branch_inst [$block findInst core_clk_$branch$column]
  set input_net [[$branch_inst findITerm A] getNet]
  set name core_clk_${branch}_delay${column}_$index
  lassign [$branch_inst getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $inst setLocation [expr {$x - ($index + 1) * [um 0.5]}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$branch_inst findITerm A] disconnect
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  [$branch_inst findITerm A] connect $output
}

# Empty when the branch clocks no register
proc column_gap {branch column corner} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [register_arrival $branch $column $corner]
  if {$arrival eq ""} {
    return ""
  }
  set target [expr {[pin_arrival [get_pins u_part$column/core_clk] $corner] + [view_arrival $corner]}]
  return [expr {$target - $arrival}]
}

# Each column's mean register arrival is delayed to its partitions' mean at
# the slow corner, where the port budgets bind. One buffer is measured
# first, and the rest follow in one step, then one at a time.
foreach branch {regs gates deep} {
  for {set column 0} {$column < 4} {incr column} {
    set added 0
    set gap [column_gap $branch $column slow]
    if {$gap eq ""} {
      utl::info FLW 933 "Column $column: no register on the $branch branch"
      continue
    }
    if {$gap > 10.0} {
      add_delay $branch $column $added
      incr added
      set next [column_gap $branch $column slow]
      set step [expr {max(5.0, $gap - $next)}]
      set more [expr {int(floor($next / $step))}]
      for {set index 0} {$index < $more} {incr index} {
        add_delay $branch $column $added
        incr added
      }
      set gap [column_gap $branch $column slow]
      while {$gap > $step / 2.0 && $added < 40} {
        add_delay $branch $column $added
        incr added
        set gap [column_gap $branch $column slow]
      }
    }
    utl::info FLW 931 [format "Column %d, %s: %d delay buffers, registers %.1f ps from the partitions' registers (slow)" \
      $column $branch $added [expr {-$gap}]]
  }
}

foreach branch {regs gates deep} {
  for {set column 0} {$column < 4} {incr column} {
    set gap [column_gap $branch $column fast]
    if {$gap ne ""} {
      utl::info FLW 932 [format "Column %d, %s: registers %.1f ps from the partitions' registers (fast)" \
        $column $branch [expr {-$gap}]]
    }
  }
}

# ============================================================================
# Port registers ahead of the mean
# ============================================================================

# The port budgets count from the mean arrival of the top's registers, and a
# port register may stand 5% of the period from it. In final-00f39008557f
# u_regs/u_core/idle_timeout[3] was clocked 62.4 ps ahead of the mean at the
# slow corner, against 58.8. A port register more than port_reach ahead of
# the mean here gets one delay buffer ahead of its clock pin, two beyond
# port_reach2. Ports under case analysis in the function mode (the test
# inputs) and the clocks make no port registers.
set port_reach 38.0
set port_reach2 62.0
set port_cells [dict create]
set free_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend free_inputs $port
  }
}
foreach cell [get_fanout -from $free_inputs -flat -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set early {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set cell [get_full_name [$pin instance]]
  if {![dict exists $port_cells $cell]} continue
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
    set buffer_name core_clk_skew$skew_index
    incr skew_index
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $buffer_name]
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
  utl::info FLW 936 [format "%s: %.1f ps ahead of the mean (slow), %d delay buffers" $name $gap $count]
}
estimate_parasitics -placement
utl::info FLW 937 [format "%d port registers more than %.0f ps ahead of the mean %.1f ps (slow)" \
  [llength $early] $port_reach $mean]

report_clock_skew

# ============================================================================
# Scan order
# ============================================================================

# Stitched by location at placement, the chains took 5,500 to 6,200 hold
# buffers below, mostly on shift paths between flops of different leaves.
# They are stitched again here leaf by leaf, as in the partition.
source [file join [file dirname [info script]] restitch.tcl]
set core_chains {}
for {set part 0} {$part < 8} {incr part} {
  lappend core_chains [list "u_part$part/scan_out\[1\]" "scan_out\[$part\]"]
}
scan_restitch_top $core_chains core_clk
scan_restitch_top {{scan_in[8] scan_out[8]}} fabric_clk

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
