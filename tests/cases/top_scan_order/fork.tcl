# Planted fault: a second flop's scan input joined to the net of the first's
set first ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {$first eq ""} {
    set first $inst
    continue
  }
  set net [[$first findITerm SI] getNet]
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $net
  break
}
