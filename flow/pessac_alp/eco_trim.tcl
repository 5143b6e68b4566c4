# ============================================================================
# eco_trim.tcl
# Flavour swaps on the routed ECO database
# ============================================================================

# The rerouted nets of the ECO's edits are timed here on their extracted
# wires for the first time. The last misses are taken by flavour swaps,
# which keep every footprint and wire, and written to a list that
# eco_swap.tcl applies, since extraction drops the router's patches from
# this session's database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco.odb 5_eco.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_vt.tcl]

# The search's limit (eco.tcl)
set clock_slew_limit 64
extract 5_6_trim_start
summary start
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1
report_checks -corner slow -path_delay min -group_path_count 10 -format end -digits 1

vt::repair_clock_slew $clock_slew_limit 2
vt::repair_hold $::env(HOLD_SLACK_MARGIN) 20 4
vt::repair_hold_clock 20 2
# The margin of the ECO search, for the same reason (eco.tcl)
vt::repair_setup 25 4
vt::repair_slew 300 2

set file [open $reports/5_6_trim_swaps.txt w]
foreach entry $vt::log {
  puts $file [join $entry " "]
}
close $file
utl::info FLW 975 "$vt::swaps flavour swaps, listed in 5_6_trim_swaps.txt"

summary trimmed
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1
report_checks -corner slow -path_delay min -group_path_count 10 -format end -digits 1
