# ============================================================================
# picture.tcl    boxes of the placed design for the layout picture
# ============================================================================

read_db $::env(FLOW_OUT)/place/$::env(FLOW_TOP).odb

set block [ord::get_db_block]
set boxes [open $::env(FLOW_OUT)/place/boxes.txt w]
puts $boxes "scale [$block getDbUnitsPerMicron]"

set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes
