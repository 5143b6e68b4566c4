# ==============================================================================
# flat_timing.tcl
# Timing across the hierarchy, one corner and mode
# ==============================================================================

set kind   $::env(FLAT_KIND)
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_REPORT)
set top    pessac_alp
set part   alp_part
set start  [clock seconds]

proc stamp {step} {
  puts "flat_timing: $step at [expr {[clock seconds] - $::start}] s"
}

if {$kind ni {flat top part}} {
  error "FLAT_KIND is $kind, not flat, top or part"
}
if {$mode ni {func shift}} {
  error "FLAT_MODE is $mode, not func or shift"
}

# ==============================================================================
# Libraries
# ==============================================================================

set tag [dict get {slow SS fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {L R SL} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $libraries/fakeram_256x64.lib

if {$kind eq "top"} {
  read_liberty $::env(FLAT_PART_LIB)
}

# ==============================================================================
# Netlists
# ==============================================================================

if {$kind ne "top"} {
  read_verilog $::env(FLAT_PART_V)
}
if {$kind ne "part"} {
  read_verilog $::env(FLAT_TOP_V)
  link_design $top
} else {
  link_design $part
}

# Partition copies, by their cell at the top level
set copies {}
if {$kind ne "part"} {
  foreach cell [get_cells -quiet -filter "ref_name == $part" *] {
    lappend copies [get_full_name $cell]
  }
  if {[llength $copies] != $::env(FLAT_COPIES)} {
    error "$top holds [llength $copies] copies of $part, not $::env(FLAT_COPIES)"
  }
}

# ==============================================================================
# Parasitics
# ==============================================================================

# The top's SPEF goes first. A copy's SPEF read under -path then joins each
# net that crosses the partition's edge to the top's part of it at the
# partition pin. Read the other way round, the top's file would replace the
# joined nets.
proc read_parasitics {kind copies} {
  if {$kind eq "part"} {
    read_spef $::env(FLAT_PART_SPEF)
    return
  }
  read_spef $::env(FLAT_TOP_SPEF)
  if {$kind eq "flat"} {
    foreach copy $copies {
      read_spef -path $copy $::env(FLAT_PART_SPEF)
    }
  }
}

read_parasitics $kind $copies
set read_seconds [expr {[clock seconds] - $start}]
stamp "parasitics read"

# ==============================================================================
# Constraints
# ==============================================================================

set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE        $mode
set ::clock_tree_built    1

# Sign-off measures the mean clock arrival at a level's own registers and
# leaves macros out. With the copies flattened in, their registers would move
# the mean and so every port budget, so the SDC sees only standard cells at
# the top of the linked design while it is read.
proc own_register {instance} {
  expr {[$instance parent] eq [sta::top_instance]
        && [string match *_ASAP7_75t_* [[$instance cell] name]]}
}

set ::flat_measured 0
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set ::flat_measured 1
  set pins [expr {[llength [lsearch -all -regexp $args {^-(data|clock|async|output)_pins$}]] > 0}]
  set found {}
  foreach object [flat_all_registers {*}$args] {
    set instance [expr {$pins ? [$object instance] : $object}]
    if {[::own_register $instance]} {
      lappend found $object
    }
  }
  return $found
}

# A load or driving cell set after the first timing update (the mean clock
# arrival) is timed wrongly until the parasitics are read again. Both
# commands are watched, and the SPEF is read again only if one came late.
set ::flat_late 0
foreach command {set_load set_driving_cell} {
  rename ::$command ::flat_$command
  proc ::$command {args} [format {
    if {$::flat_measured} {
      set ::flat_late 1
    }
    uplevel 1 [list ::flat_%s {*}$args]
  } $command]
}

# In shift mode scan_mode holds every clock gate's test enable at 1, and
# OpenSTA then passes no rising edge through the gates (see Register
# coverage), which leaves nine registers in ten untimed. The gates' test
# enables are held at 0 instead, so that each gate passes the clock as an
# enabled gate does, and the rest of the design keeps scan_mode at 1. They
# are held ahead of the SDC, whose port budgets take the mean clock arrival
# over the registers that the clock reaches.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"]
  set enables [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name == SE"]
  if {[llength $enables]} {
    set_case_analysis 0 $enables
  }
  puts "flat_timing: [llength $enables] clock gate test enables held at 0 in shift mode"
}

set sdc [expr {$kind eq "part" ? $::env(FLAT_PART_SDC) : $::env(FLAT_TOP_SDC)}]
set failed [catch {read_sdc $sdc} message]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
foreach command {set_load set_driving_cell} {
  rename ::$command {}
  rename ::flat_$command ::$command
}
if {$failed} {
  error "reading $sdc: $message"
}
stamp "constraints read"


# The partition's own derates on its cells with a typical view only (the
# SRAM macro) hold in the flat design too, so they are taken from its SDC.
if {$kind ne "part"} {
  set derates 0
  set stream [open $::env(FLAT_PART_SDC)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
      incr derates
    }
  }
  close $stream
  if {$derates == 0} {
    error "$::env(FLAT_PART_SDC) has no derate on a library cell"
  }
}

set_propagated_clock [all_clocks]

if {$::flat_late} {
  read_parasitics $kind $copies
  stamp "parasitics read again after a late load"
}

# ==============================================================================
# Annotation
# ==============================================================================

# A driver without parasitics counts if its net has a load. Unconnected
# outputs (spare ports of adders and macros) are listed apart.
proc loaded {pin} {
  set others [$pin connected_pin_iterator]
  set found 0
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $others finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set missing {}
set partial {}
set unloaded 0
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section missing
    dict set counts missing $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "missing"} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "annotation report names $name, which is no pin"
      }
      if {[loaded $pin]} {
        lappend missing $name
      } else {
        incr unloaded
      }
    } elseif {$section eq "partial"} {
      lappend partial $name
    } else {
      error "annotation report: pin ahead of a count: $line"
    }
  } elseif {[string trim $line] ne "" && !($section eq "partial" && [regexp {^  \S+$} $line])} {
    error "annotation report: unread line: $line"
  }
}
if {[dict size $counts] != 2} {
  error "annotation report without its two counts"
}
if {[dict get $counts missing] != [llength $missing] + $unloaded
    || [dict get $counts partial] != [llength $partial]} {
  error "annotation report lists fewer drivers than it counts"
}

# ==============================================================================
# Report
# ==============================================================================

set report [open $out.tmp w]
puts $report "session $kind $corner $mode"
puts $report [join [concat design [get_name [sta::top_instance]] cells [llength [get_cells -hierarchical *]] \
  copies [llength $copies] $copies]]
puts $report "annotation missing [llength $missing] partial [llength $partial] unloaded $unloaded limit $::env(FLAT_UNANNOTATED)"
foreach name $missing {
  puts $report "unannotated $name"
}
foreach name $partial {
  puts $report "partial $name"
}

# OpenSTA frees the paths of one search at the next, so each search is read
# into plain values at once.
proc path_line {path_end} {
  set slack [get_property $path_end slack]
  set to    [get_full_name [get_property $path_end endpoint]]
  set from  [get_full_name [get_property $path_end startpoint]]
  return [list [format %.2f $slack] $to $from]
}

proc worst_line {args} {
  set best ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set line [path_line $path_end]
    if {$best eq "" || [lindex $line 0] < [lindex $best 0]} {
      set best $line
    }
  }
  return $best
}

# Worst, total negative and failing endpoints of each path group
set timed [clock seconds]
stamp "annotation checked"
set endpoints [sta::endpoint_count]
foreach {check side} {setup max hold min} {
  puts $report $check
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set label [string map {{ } _} $group]
    set worst [worst_line -path_delay $side -path_group [list $group]]
    if {$worst eq ""} {
      puts $report "group $label none"
      continue
    }
    set total 0.0
    set failing 0
    set paths {}
    if {[lindex $worst 0] < 0} {
      set paths [find_timing_paths -path_delay $side -path_group [list $group] \
        -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0]
    }
    foreach path_end $paths {
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $report [join [list group $label [lindex $worst 0] [format %.2f $total] $failing {*}[lrange $worst 1 end]]]
  }
}

# Setup and hold slack at every endpoint inside the copies, or inside the
# partition alone, for the comparison endpoint by endpoint. The partition's
# output ports are left out, as they are no endpoints in the flat design.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

proc copy_of {pin} {
  set instance [$pin instance]
  set top [sta::top_instance]
  if {$instance eq $top} {
    return ""
  }
  while {[$instance parent] ne $top} {
    set instance [$instance parent]
  }
  return [get_full_name $instance]
}

set grouped [clock seconds]
stamp "path groups reported"

# ==============================================================================
# Register coverage
# ==============================================================================

# A register data pin that can switch but has no setup slack is timed by no
# check, and the session's slack says nothing about it. Case analysis can do
# this to a clock: OpenSTA drops an unconditional arc while a conditional
# arc between the same pins is enabled, and the conditional CLK to GCLK arc
# of the ASAP7 clock gates carries only the falling edge. With the test
# enable held at 1, as in shift mode, no rising edge passes a gate.
set registers 0
set untimed {}
foreach pin [all_registers -data_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  incr registers
  if {[slack_text [get_property $pin slack_max]] eq "none"} {
    lappend untimed [get_full_name $pin]
  }
}
if {$registers == 0} {
  error "no register data pin that can switch"
}
puts $report "untimed [llength $untimed] of $registers register data pins"
foreach name [lrange [lsort $untimed] 0 9] {
  puts $report "untimed pin $name"
}
set covered [clock seconds]
stamp "register coverage checked"

# ==============================================================================
# Minimum input budgets
# ==============================================================================

# The partition's minimum input delays, as {line clock value patterns}. A
# budget of 0 is left out, because every other input has one and the hold
# section above already times the paths behind it. A line inside a block is
# refused, because its mode can't be told from the text.
proc min_budgets {sdc} {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  set clocks {}
  set budgets {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set number [expr {$index + 1}]
    set command [lindex $lines $index]
    while {[string index $command end] eq "\\" && $index + 1 < [llength $lines]} {
      incr index
      set command "[string range $command 0 end-1] [string trim [lindex $lines $index]]"
    }
    if {[regexp {^\s*#} $command]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $command -> name clock]} {
      dict set clocks $name $clock
      continue
    }
    if {![regexp {\mset_input_delay\M} $command]
        || ([regexp {\s-max\s} $command] && ![regexp {\s-min\s} $command])} {
      continue
    }
    set value ""
    regexp {\s-min\s+(\S+)} $command -> value
    if {[string is double -strict $value] && $value == 0} {
      continue
    }
    set form {^(\s*)set_input_delay\s+\{\*\}\$(\w+)\s+(?:-min\s+)?(\S+)\s+\[get_ports\s+(\{[^{}]*\}|[^\s\[\]{}]+)\]\s*$}
    if {![regexp $form $command -> indent name value patterns] || ![string is double -strict $value]} {
      error "$sdc:$number: minimum input delay not read: [string trim $command]"
    }
    if {$indent ne ""} {
      error "$sdc:$number: minimum input delay inside a block, so its mode is not known: [string trim $command]"
    }
    if {![dict exists $clocks $name]} {
      error "$sdc:$number: \$$name is not set from at_mean_arrival above it"
    }
    if {$value != 0} {
      lappend budgets [list $number [dict get $clocks $name] $value [string trim $patterns "{}"]]
    }
  }
  return $budgets
}

# Each copy counts from its own register whose rising clock arrival lies
# nearest the mean of its registers, as at_mean_arrival chooses in the
# partition alone, and from that register's early arrival, to which OpenSTA
# adds a minimum input delay. The bare mean is not used, because the
# partition's budgets are counted from such a register. SRAMs are left out
# as in sign-off.
proc copy_references {copies clock} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    error "$clock reaches no register"
  }
  set members {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[copy_of $pin] in $copies && [string match *_ASAP7_75t_* [[[$pin instance] cell] name]]} {
      dict lappend members [copy_of $pin] [list $pin [lindex [dict values $corners] 0]]
    }
  }
  set found {}
  foreach copy $copies {
    if {![dict exists $members $copy]} {
      error "$clock reaches no register of $copy"
    }
    set registers [dict get $members $copy]
    set mean [expr {[tcl::mathop::+ {*}[lmap member $registers {lindex $member 1}]] / [llength $registers]}]
    set ranked {}
    foreach member $registers {
      set pin [lindex $member 0]
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $clock]} {
        set off [expr {abs([lindex [dict values [dict get $rising $clock]] 0] - $mean)}]
        lappend ranked [list $off [get_full_name $pin] $pin]
      }
    }
    if {![llength $ranked]} {
      error "$clock reaches every register of $copy inverted"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
    set early ""
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] {
      if {[lindex $key 0] eq $clock} {
        set early $time
      }
    }
    if {$early eq ""} {
      error "$name has no early rising arrival of $clock"
    }
    dict set found $copy [list $name $early $mean [llength $registers]]
  }
  return $found
}

# OpenSTA keeps no arrival on a hierarchical pin, so a partition pin is read
# at the leaf loads of its net inside the copy. That arrival is later than
# the pin's by the partition's own wire from the pin to the load, and the
# margin is optimistic by as much.
proc inner_loads {pin} {
  set term [$pin term]
  if {$term eq "NULL" || $term eq ""} {
    return {}
  }
  set found {}
  set others [[$term net] pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {[$other is_leaf]} {
      if {[$other is_load]} {
        lappend found $other
      }
    } elseif {[$other is_hierarchical] && [get_property $other direction] eq "input"} {
      lappend found {*}[inner_loads $other]
    }
  }
  $others finish
  return $found
}

# Earliest data arrival at a leaf pin launched by the clock, either edge, in
# seconds; empty when no such path reaches it
proc earliest {pin clock} {
  set best ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]min (\S+) [v^] (.*)$} [$path tag] -> launch rest]
          || $launch ne $clock || [string match (clock* $rest] || [string match *Filter* $rest]} {
        continue
      }
      set time [$path arrival]
      if {abs($time) < 1e-3 && ($best eq "" || $time < $best)} {
        set best $time
      }
    }
    $paths finish
  }
  return $best
}

if {$kind eq "flat"} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "$::env(FLAT_TOP_SDC) did not source /opt/signoff/sdc.tcl, so the copies have no reference"
  }
  set budgets [min_budgets $::env(FLAT_PART_SDC)]
  puts $report "budgets [llength $budgets]"

  set references {}
  foreach clock [lsort -unique [lmap budget $budgets {lindex $budget 1}]] {
    dict set references $clock [copy_references $copies $clock]
    dict for {copy reference} [dict get $references $clock] {
      lassign $reference name early mean count
      puts $report [join [list reference $copy $clock $name early [format %.2f [sta::time_sta_ui $early]] \
        mean [format %.2f [sta::time_sta_ui $mean]] registers $count]]
    }
  }

  foreach budget $budgets {
    lassign $budget number clock value patterns
    set label [join $patterns ,]
    set edge [[sta::find_clock $clock] time rise]
    foreach copy $copies {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet -filter "direction == input" $copy/$pattern]
      }
      if {![llength $pins]} {
        error "$::env(FLAT_PART_SDC):$number: $label matches no input of $copy"
      }
      set early [lindex [dict get $references $clock $copy] 1]
      set unloaded 0
      set untimed 0
      set best ""
      foreach pin $pins {
        set loads [inner_loads $pin]
        if {![llength $loads]} {
          incr unloaded
          continue
        }
        set first ""
        foreach load $loads {
          set time [earliest $load $clock]
          if {$time ne "" && ($first eq "" || $time < [lindex $first 0])} {
            set first [list $time $pin $load]
          }
        }
        if {$first eq ""} {
          incr untimed
        } elseif {$best eq "" || [lindex $first 0] < [lindex $best 0]} {
          set best $first
        }
      }
      set line [list budget $label [format %.2f $value] $copy pins [llength $pins] unloaded $unloaded untimed $untimed]
      if {$best eq ""} {
        lappend line arrival none
      } else {
        lassign $best time pin load
        set arrival [sta::time_sta_ui [expr {$time - $edge - $early}]]
        lappend line arrival [format %.2f $arrival] [get_full_name $pin] [get_full_name $load] \
          margin [format %.2f [expr {$arrival - $value}]]
      }
      puts $report [join $line]
    }
  }
}

set budgeted [clock seconds]
stamp "budgets reported"

# ==============================================================================
# Transition at the partitions' input pins
# ==============================================================================

# The partition's views are characterized at 0 ps input transition and carry
# no transition limit on their pins, so neither the top on the views nor the
# top's sign-off counts the transition that the top's wire delivers at a
# partition pin, while the partition's first cell sees it. The top session
# reports each copy's worst against the cells' limit.
if {$kind eq "top"} {
  set limit $::env(FLAT_PIN_SLEW)
  puts $report "pin_slews limit [format %.2f $limit] copies [llength $copies]"
  foreach copy $copies {
    set worst ""
    set over 0
    set count 0
    foreach pin [get_pins -filter "direction == input" $copy/*] {
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no transition at [get_full_name $pin]"
      }
      incr count
      if {$slew > $limit} {
        incr over
      }
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
      }
    }
    if {$worst eq ""} {
      error "$copy has no connected input pin"
    }
    puts $report [join [list pin_slew $copy pins $count over $over worst [format %.2f [lindex $worst 0]] \
      [lindex $worst 1]]]
  }
}

if {$kind ne "top"} {
  set stream [open $out.endpoints w]
  set count 0
  foreach pin [sta::endpoints] {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {$kind eq "flat" && [copy_of $pin] ni $copies} {
      continue
    }
    puts $stream [join [list [get_full_name $pin] [slack_text [get_property $pin slack_max]] \
      [slack_text [get_property $pin slack_min]]]]
    incr count
  }
  close $stream
  puts $report "endpoints $count [file tail $out.endpoints]"
}

set now [clock seconds]
puts $report "seconds read $read_seconds constraints [expr {$timed - $start - $read_seconds}]\
  groups [expr {$grouped - $timed}] coverage [expr {$covered - $grouped}] budgets [expr {$budgeted - $covered}]\
  endpoints [expr {$now - $budgeted}] total [expr {$now - $start}]"

# Coverage judged last, so that a failing session still leaves its figures
set uncovered [expr {[llength $missing] + [llength $partial]}]
if {$uncovered > $::env(FLAT_UNANNOTATED)} {
  puts $report "failed $uncovered loaded drivers without parasitics, limit $::env(FLAT_UNANNOTATED)"
  close $report
  file rename -force $out.tmp $out
  error "$uncovered loaded drivers without parasitics, limit $::env(FLAT_UNANNOTATED)"
}
puts $report "end"
close $report
file rename -force $out.tmp $out
