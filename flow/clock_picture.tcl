# ============================================================================
# clock_picture.tcl    clock tree of clk and its arrivals at SS
# ============================================================================

set database $::env(CLOCK_PICTURE_DB)
set spef     $::env(CLOCK_PICTURE_SPEF)
set clock_name [expr {[info exists ::env(CLOCK_PICTURE_CLOCK)] ? $::env(CLOCK_PICTURE_CLOCK) : "clk"}]

foreach path [concat [list $database] $spef] {
  if {![file isfile $path]} { error "$path does not exist" }
}

read_db $database
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Arrivals are properties of the tree, so the derates of the SDC are removed,
# as the clock check does.
unset_timing_derate

# Only the slow corner is drawn, so only its parasitics are read.
if {$spef ne ""} {
  read_spef -corner ss $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL" || $clock eq ""} { error "no clock $clock_name" }
if {![$clock is_propagated]} { error "clock $clock_name is not propagated" }
set edge_time [$clock time rise]
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Latest arrival in ps at SS of the rising source edge, as the clock check
# reads it from the path tags
proc latest_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene name mark how]} continue
      if {$scene ne "ss" || $name ne $::clock_name || $mark ne "^"} continue
      set time [expr {([$path arrival] - $::edge_time) * 1e12}]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(CLOCK_PICTURE_DUMP) w]

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }
proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

puts $out "source $database [expr {$spef eq "" ? "estimate" : $spef}]"
puts $out "die [box_um [$block getDieArea]]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The walk starts at the clock's source port and passes through every buffer,
# inverter and clock gate. Registers and macros end it.
set source_name [get_full_name [lindex [$clock sources] 0]]
set port [$block findBTerm $source_name]
if {$port eq "NULL"} { error "clock $clock_name has no source port $source_name" }
set port_point [centre [[lindex [$port getBPins] 0] getBBox]]
puts $out "port $source_name $port_point"

proc kind_of {inst} {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} { return gate }
  foreach {pattern kind} {
    clkbuf_trunk_*         trunk
    clkbuf_root*           root
    clkbuf_gate_quadrant_* quadrant
    clkbuf_quadrant_*      quadrant
    clkbuf_tap_*           tap
    clkbuf_gate_drive_*    gate_drive
    clkbuf_mid_*           mid
    clkbuf_macro_*         macro_buffer
    clkbuf_delay_*         delay
    clkbuf_leaf_*          leaf
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  return other
}

set frontier [list [list [$port getNet] port $port_point]]
set seen [dict create]
set cells 0
set buffers 0
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net driver_kind driver_point
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lassign [$iterm getAvgXY] ok x y
        puts $out "edge $driver_kind $driver_point [um $x] [um $y] macro"
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        puts $out "register [box_um [$inst getBBox]]"
        continue
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output $candidate }
      }
      if {$output eq ""} { error "clock cell [$inst getName] drives no net" }
      set kind [kind_of $inst]
      set point [centre [$inst getBBox]]
      set pin_name "[$inst getName]/[[$output getMTerm] getName]"
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $pin_name" }
      set arrival [latest_arrival $pin]
      if {$arrival eq ""} { error "no arrival of $clock_name at SS on [get_full_name $pin]" }
      puts $out "edge $driver_kind $driver_point $point $kind"
      puts $out "cell [$inst getName] $kind [$master getName] $point [format %.3f $arrival]"
      lappend next [list [$output getNet] $kind $point]
      incr cells
      if {$kind ne "gate"} { incr buffers }
    }
  }
  set frontier $next
}
# Before the tree is built, the port drives the clock gates directly.
if {$buffers == 0} { error "no clock buffer below the port $source_name" }

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { puts $out "macro [$inst getName] [box_um [$inst getBBox]]" }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock pins of registers and macros, as the clock check counts them. A clock
# gate passes the clock on and is no sink.
set sinks 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue
  set arrival [latest_arrival $pin]
  if {$arrival eq ""} continue
  set type [expr {[[[ord::get_db] findMaster [[$inst cell] name]] isBlock] ? "macro" : "register"}]
  puts $out "sink [get_full_name $pin] $type [format %.3f $arrival]"
  incr sinks
}
if {$sinks == 0} { error "no sink of clock $clock_name" }

puts $out done
close $out
puts "clock_picture: $buffers clock buffers, [expr {$cells - $buffers}] clock gates and $sinks sinks of $clock_name"
