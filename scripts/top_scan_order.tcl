# ==============================================================================
# top_scan_order.tcl
# Scan chain order read from a top layout
# ==============================================================================

# openroad -exit -no_splash scripts/top_scan_order.tcl, with
#   ORDER_ODB   the top's database (the base final layout)
#   ORDER_OUT   the order file to write
#   ORDER_EDIT  optional: a Tcl file run on the block first to plant a fault;
#               the run then passes only if the trace fails
#
# The top's chain k (0 to 7) runs from scan_in[k] through both chains of
# u_part<k> and then through top flops on core_clk to scan_out[k]; chain 8
# runs through the flops on fabric_clk. The trace starts at each chain's
# head, follows every flop's QN through buffers to the next scan input, and
# fails where a chain forks, ends at another output than its scan_out, or
# leaves a scan flop of its clock on no chain. The file holds, for each
# chain, a line "chain HEAD SCAN_OUT COUNT" and then its flops in shift
# order, a name a line.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/scan.tcl
source $root/flow/pessac_alp/restitch.tcl

read_db $::env(ORDER_ODB)
set block [ord::get_db_block]

set planted [expr {[info exists ::env(ORDER_EDIT)] && $::env(ORDER_EDIT) ne ""}]
if {$planted} {
  source $::env(ORDER_EDIT)
}

set core_chains {}
for {set part 0} {$part < 8} {incr part} {
  lappend core_chains [list "u_part$part/scan_out\[1\]" "scan_out\[$part\]"]
}
set fabric_chains [list {scan_in[8] scan_out[8]}]

set failed [catch {
  set traced [concat [restitch_trace $core_chains [restitch_flops core_clk]] \
    [restitch_trace $fabric_chains [restitch_flops fabric_clk]]]
} message]

if {$planted} {
  if {$failed} {
    puts "Planted fault found: $message"
    exit 0
  }
  puts "Planted fault not found"
  exit 1
}
if {$failed} {
  puts stderr "Scan order trace failed: $message"
  exit 1
}

set stream [open $::env(ORDER_OUT) w]
set total 0
foreach chain [concat $core_chains $fabric_chains] members $traced {
  lassign $chain head scan_out
  puts $stream "chain $head $scan_out [llength $members]"
  foreach inst $members {
    puts $stream [$inst getName]
  }
  incr total [llength $members]
}
close $stream
puts "Scan order of [llength $traced] chains, $total flops, written to $::env(ORDER_OUT)"
