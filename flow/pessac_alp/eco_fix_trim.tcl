# ============================================================================
# eco_fix_trim.tcl
# Flavour swaps on the fix stage's routed database
# ============================================================================

# The fix stage routes the whole top again, which moves setup and hold:
# final-cde985befa5f read -2.4 ps at wave_data[268], whose crossing driver
# the fix stage had made a BUFx24 (LVT). Flavour swaps keep every footprint
# and wire, so this session finds them on the extracted fix database and
# eco_fix_swap.tcl applies them to the routed one (extraction drops the
# router's patches from this session's database), as the trim stage does.
fconfigure stdout -buffering line
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_fix.odb 5_fix.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_vt.tcl]

# The search's limit (eco.tcl)
set clock_slew_limit 64
extract 5_10_fix_trim_start
summary start
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1

vt::repair_setup 15 4
vt::repair_hold $::env(HOLD_SLACK_MARGIN) 20 4
vt::repair_setup 15 2

set file [open $reports/5_10_fix_swaps.txt w]
foreach entry $vt::log {
  puts $file [join $entry " "]
}
close $file
utl::info FLW 952 "$vt::swaps flavour swaps, listed in 5_10_fix_swaps.txt"

summary trimmed
report_checks -corner slow -path_delay max -group_path_count 10 -format end -digits 1
report_checks -corner fast -path_delay min -group_path_count 10 -format end -digits 1
