# ==============================================================================
# views.tcl
# Abstract and timing view of a hardened level, one corner
# ==============================================================================

# A session holds one corner, because with several loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typ TT fast FF} $corner]
set design alp_part
if {[info exists ::env(VIEW_DESIGN)]} {
  set design $::env(VIEW_DESIGN)
}
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {L R SL} {
  foreach library [glob $libraries/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $libraries/fakeram_256x64.lib

# The top is timed on the partition's view of the same corner
if {[info exists ::env(VIEW_PART_VIEWS)]} {
  read_liberty $::env(VIEW_PART_VIEWS)/alp_part_$corner.lib
}

read_db $::env(VIEW_ODB)

# A routed database comes with its SPEF and a built tree, so the view carries
# the level's own insertion delay. A placed one has ideal clocks, and one
# from the clock tree stage (VIEW_TREE = 1) has the tree with placement
# estimates. The SPEF is read ahead of the SDC, so that the port budgets count
# from the routed tree, and again after it, because a load set later is timed
# wrongly until the parasitics are read again.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(VIEW_TREE)] && $::env(VIEW_TREE))}]
if {$tree} {
  set ::clock_tree_built 1
}
if {$routed} {
  read_spef $::env(VIEW_SPEF)
}
set ::env(ALP_VIEWS) 1
read_sdc $::env(VIEW_SDC)
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_OUT)/${design}_$corner.lib

# The model carries no transition limit on its inputs, so neither the top's
# repair nor its timing counted the transition that its wires deliver to a
# partition pin, and the level's first cell behind the pin saw up to 0.90 ns
# in flat timing. Each input pin gets the cells' own limit, the
# default_max_transition of 320 ps in every corner's Liberty of the kit.
set pin_limit 320.0
set path $::env(VIEW_OUT)/${design}_$corner.lib
set file [open $path]
set text [read $file]
close $file
set inputs [regsub -all {(\n\s*pin\("[^"]*"\) \{\n(\s*)direction : input;)} $text \
  "\\1\n\\2max_transition : $pin_limit;" text]
if {$inputs == 0} {
  error "No input pin found in $path to carry the transition limit"
}
set file [open $path w]
puts -nonewline $file $text
close $file
puts "Transition limit of $pin_limit ps on $inputs input pins of $path"

# The top delays its own registers to this mean, counted from the clock pin
if {$design eq "alp_part"} {
  set file [open $::env(VIEW_OUT)/alp_part_$corner.arrival w]
  puts $file [format %.1f [mean_clock_arrival core_clk]]
  close $file
}

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
