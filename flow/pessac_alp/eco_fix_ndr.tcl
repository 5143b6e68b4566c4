# ============================================================================
# eco_fix_ndr.tcl
# Double width and spacing for the crossings that the fix stage reroutes
# ============================================================================

# eco_fix.tcl lists the row crossings whose drivers it upsized
# (5_8_fix_wide.txt). This session gives each of them a non-default rule of
# twice the width and spacing on the trimmed, routed database, which
# eco_fix_apply.tcl then reads (5_trim_wide.odb): their drivers changed
# footprint, so the apply session routes them again, under the rule.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trim.odb 5_trim.sdc

set block [ord::get_db_block]
set list [file join $::env(REPORTS_DIR) 5_8_fix_wide.txt]
set file [open $list]
set names {}
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name ne ""} {
    lappend names $name
  }
}
close $file

create_ndr -name crossing_wide -width 2* -spacing 2*
set rule [$block findNonDefaultRule crossing_wide]
if {$rule eq "NULL"} {
  utl::error FLW 955 "No non-default rule crossing_wide after create_ndr"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 956 "$name of $list is not in the routed database"
  }
  if {![$net isDoNotTouch]} {
    utl::error FLW 957 "$name of $list is no row crossing"
  }
  $net setNonDefaultRule $rule
}
utl::info FLW 958 "[llength $names] row crossings at double width and spacing"

orfs_write_db $::env(RESULTS_DIR)/5_trim_wide.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_trim_wide.sdc
