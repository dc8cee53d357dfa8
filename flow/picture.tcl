# ============================================================================
# picture.tcl    boxes of a placed or final design for its picture
# ============================================================================

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $::env(FLOW_OUT)/$stage/$::env(FLOW_TOP).odb

set block [ord::get_db_block]
set boxes [open $::env(FLOW_OUT)/$stage/boxes.txt w]
puts $boxes "scale [$block getDbUnitsPerMicron]"

set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Cells, clock tree and macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fillers and decaps cover every free site of the final rows, so they are
  # left out to keep the cell density readable.
  if {[$master getType] eq "CORE_SPACER"} continue

  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match clkbuf_* [$inst getName]]} {
    set kind clock
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set kind clock }
    }
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Pins
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes
