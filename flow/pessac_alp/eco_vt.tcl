# ============================================================================
# eco_vt.tcl
# Flavour swaps and figures for the ECO's trim pass
# ============================================================================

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
  puts "ECO $tag: hold [format %.1f [sta::worst_slack -min]] ps,\
    [sta::endpoint_violation_count min] endpoints"
  puts "ECO $tag: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    violations"
  puts "ECO $tag: [llength [slow_clock_pins $::clock_slew_limit]] register clock pins over\
    [format %.0f $::clock_slew_limit] ps of slew"
}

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
      # properties crashed the ECO stage's search on the rebuilt top
      # (signal 11 in sta::Properties::getProperty). The database escapes
      # the brackets of bus indices in its names, so the pin is taken from
      # the timer's object, not looked up by name.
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

# Hold misses that the data path can't take: the capture register's leaf
# driver one flavour faster, which clocks the leaf a little earlier. A swap
# stays only where the leaf's registers keep the setup guard and the
# design's worst hold does not get worse.
proc vt::repair_hold_clock {guard passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
      -slack_max 0]
    if {[llength $ends] == 0} break
    set drivers [dict create]
    foreach path_end $ends {
      set pin [get_property $path_end endpoint]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL"} continue
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [list [$iterm getInst] $leaf]
        }
      }
    }
    set done 0
    foreach entry [dict values $drivers] {
      lassign $entry driver leaf
      set worst 1e9
      foreach iterm [$leaf getITerms] {
        set register [$iterm getInst]
        set data [get_pins -quiet [$register getName]/D]
        if {$data eq ""} continue
        set slack [get_property $data slack_max]
        if {$slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $guard} continue
      set before [sta::worst_slack -min]
      if {![vt::swap $driver $::vt::faster hold_clock]} continue
      if {[sta::worst_slack -min] < $before} {
        vt::swap $driver $::vt::slower undo
        continue
      }
      incr done
    }
    utl::info FLW 978 "Hold clock pass $pass: [llength $ends] paths under 0 ps at the fast corner,\
      $done leaf drivers faster, worst [format %.1f [sta::worst_slack -min]] ps"
    if {$done == 0} break
  }
}

# Clock pins over the limit at the slow corner: the leaf's driver one
# flavour faster. Sign-off judges clock slew at the typical corner against
# 60 ps, and u_alloc/g_entry[63].slot[3] read 60.96 ps there in
# final-29a6c88c4f1e after the trim had left it under the search's 68 ps at
# the slow corner, so the trim passes this too.
proc vt::repair_clock_slew {limit passes} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pins [slow_clock_pins $limit]
    if {![llength $pins]} break
    set drivers [dict create]
    foreach entry $pins {
      set net [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set done 0
    foreach inst [dict values $drivers] {
      incr done [vt::swap $inst $::vt::faster clock]
    }
    utl::info FLW 988 "Clock slew pass $pass: [llength $pins] register clock pins over $limit ps, $done leaf\
      drivers faster"
    if {$done == 0} break
  }
}

