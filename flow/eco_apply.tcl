# ============================================================================
# eco_apply.tcl    Vt swaps of eco.tcl on the routed database
# ============================================================================

read_db $::env(FLOW_OUT)/route/$::env(FLOW_TOP).odb

set block [ord::get_db_block]
set count 0
set handle [open $::env(FLOW_OUT)/eco/swaps.txt]
while {[gets $handle line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr count
}
close $handle
puts "ECO: $count swaps made"

write_db $::env(FLOW_OUT)/eco/$::env(FLOW_TOP).odb
