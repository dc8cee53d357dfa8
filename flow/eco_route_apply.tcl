# ============================================================================
# eco_route_apply.tcl    the edits of the ECO's plan, routed again
# ============================================================================

read_db $::env(ECO_BASE)
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set touched {}
# The fillers come out and go back in the final stage.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------

# The plans of the modes, with the largest hold count for each endpoint
set edits {}
set holds {}
foreach file [lsort [glob $::env(ECO_PLAN_DIR)/plan_*.txt]] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "hold"} {
      lassign $line kind name count
      if {![dict exists $holds $name] || [dict get $holds $name] < $count} { dict set holds $name $count }
    } else {
      lappend edits $line
    }
  }
  close $handle
}
dict for {name count} $holds { lappend edits [list hold $name $count] }

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set twins {}

set index 0
foreach line $edits {
  switch [lindex $line 0] {
    hold {
      lassign $line kind name count
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        incr index
      }
    }
    size {
      # A Vt twin has the same footprint and pins and keeps its wires, so it
      # is swapped after the global router's incremental run, which would
      # take the wires of every net on a swapped cell. Another drive, even of
      # the same width, has other pins (BUFx4f and BUFx5).
      lassign $line kind name master
      set inst [$block findInst $name]
      if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
        lappend twins $inst $master
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend touched $name
      }
    }
    buffer {
      lassign $line kind name master
      set driver [get_pins $name]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $driver] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
      incr index
    }
    split {
      lassign $line kind name master
      set driver [get_pins $name]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
      set loads {}
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] lx ly
        lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly $load]
      }
      set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
      set xs [lsort -integer [lmap load $far { lindex $load 1 }]]
      set ys [lsort -integer [lmap load $far { lindex $load 2 }]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      insert_buffer -buffer_cell $master -load_pins [lmap load $far { lindex $load 3 }] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_$index -net_name eco_slew_net_$index
      incr index
    }
    isolate {
      # The load's driver is looked up here, after any rewire of the plan.
      lassign $line kind name master
      set load [get_pins $name]
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
      insert_buffer -buffer_cell $master -load_pins $load \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_setup_$index -net_name eco_setup_net_$index
      incr index
    }
    rewire {
      lassign $line kind name net_name
      # By the timing names, since odb escapes the brackets of bus registers
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [sta::sta_to_db_net [get_nets $net_name]]
      foreach wired [list [$iterm getNet] $net] {
        if {[$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
      }
      $iterm disconnect
      $iterm connect $net
    }
    move {
      lassign $line kind name x y
      set inst [$block findInst $name]
      $inst setLocation $x $y
      lappend touched $name
    }
  }
}

# New buffers, whatever number insert_buffer appended to their names. Those
# of earlier rounds keep their wires.
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend touched [$inst getName] }
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# Cells that were not touched are locked, so that only the new buffers and the
# moved drivers are legalized.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $touched} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set rerouted 0
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [llength $touched] cells touched, $rerouted nets to route again"
global_route -end_incremental

foreach {inst master} $twins {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
puts "ECO: [expr {[llength $twins] / 2}] cells swapped to a Vt twin"

# The router's first two passes sweep the whole die whatever changed, so a
# round of Vt swaps alone, which keeps every wire, is not routed at all.
#
# With ECO_REROUTE = touched only the nets of the round's edits are routed
# again. The router can then stop with no access point for a pin of a cell
# that the round did not edit (DRT-1231; runs/r14_clean.rst, section 3), and
# once that pin's net was routed again it stopped on another. So on that
# error every net's wire is taken and the router runs once more, routing the
# whole die from the global routes kept in the database, as the route stage
# does, which never met the error. ECO_REROUTE = all does so from the start.
# Every pin that the router named was an SE or SI pin of SDFHx1, and the nets
# of such pins (ECO_REROUTE_PINS) are routed again in each touched round, so
# that the fallback, which once left violations that no later pass mended
# (runs/r14_clean.rst, section 11), is not needed. A round whose router leaves
# a violation fails.
if {$::env(ECO_REROUTE) ni {all touched}} {
  error "ECO_REROUTE is $::env(ECO_REROUTE), not all or touched"
}

proc wire_off {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc all_wires_off {block} {
  set taken 0
  foreach net [$block getNets] { incr taken [wire_off $net] }
  puts "ECO: the wires of $taken more nets are taken, every net is routed again"
}

proc route_once {} {
  detailed_route -output_drc $::env(ECO_OUT)/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# The nets on the pins of ECO_REROUTE_PINS lose their wires too, in a round
# that routes at all.
proc pin_wires_off {block patterns} {
  set taken 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      lassign [split $pattern /] cells pin
      if {$pin eq "" || ![string match $cells $master]} continue
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "ECO_REROUTE_PINS: $master has no pin $pin" }
      incr taken [wire_off [$iterm getNet]]
    }
  }
  puts "ECO: the wires of $taken more nets on the pins $patterns are taken"
}

source flow/drc_count.tcl
if {![design_is_routed]} {
  if {$::env(ECO_REROUTE) eq "all"} { all_wires_off $block }
  if {$::env(ECO_REROUTE) eq "touched" && $::env(ECO_REROUTE_PINS) ne ""} {
    pin_wires_off $block $::env(ECO_REROUTE_PINS)
  }
  if {[catch { tee -file $::env(ECO_OUT)/droute_0.log route_once } message]} {
    set handle [open $::env(ECO_OUT)/droute_0.log]
    set text [read $handle]
    close $handle
    if {$::env(ECO_REROUTE) ne "touched" || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    puts "ECO: the router found no access point for $pin"
    all_wires_off $block
    tee -file $::env(ECO_OUT)/droute_1.log route_once
  }
  if {![design_is_routed]} { error "the design has unrouted nets" }
  set left [drc_count $::env(ECO_OUT)/drc.rpt]
  if {$left} { error "the router left $left violations ($::env(ECO_OUT)/drc.rpt)" }
}

write_db $::env(ECO_OUT)/$::env(FLOW_TOP).odb
