# ============================================================================
# eco_fix_swap.tcl
# The fix trim pass's flavour swaps applied to the routed top
# ============================================================================

# eco_fix_trim.tcl finds the swaps on extracted parasitics, and extraction drops
# the router's patches from the database that it reads. This session reads
# the routed database again, with its patches, and applies the same swaps in
# the same order, each checked against the master that it replaces.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_fix.odb 5_fix.sdc

set block [ord::get_db_block]
set list [file join $::env(REPORTS_DIR) 5_10_fix_swaps.txt]
set file [open $list]
set applied 0
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  # Fields are split on spaces, not read as a Tcl list, so that the
  # backslashes of escaped bus indices in names stay as written
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 4} {
    utl::error FLW 965 "Unparsed line in $list: $line"
  }
  lassign $fields name from to why
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 966 "$name of the swap list is not in the routed database"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $from} {
    utl::error FLW 967 "$name is $master in the routed database, the swap list has $from"
  }
  set target [[ord::get_db] findMaster $to]
  if {$target eq "NULL"} {
    utl::error FLW 968 "No master $to for $name"
  }
  $inst swapMaster $target
  incr applied
}
close $file
utl::info FLW 969 "$applied flavour swaps applied to the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_fixed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_fixed.sdc
