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
      set iterm [$block findITerm $name]
      set net [$block findNet $net_name]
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
# The router can stop with no access point for a pin of a cell that the round
# did not edit (DRT-1231; runs/r14_clean.rst, section 3), and it routes past
# that pin once the pin's net is routed again from its guides. So a pin that
# the router names has its net's wire taken and the router is run again, at
# most ECO_ACCESS_RETRIES times. Taking the wires of every scan-enable net
# beforehand left 403 violations that the router did not clear, so it is not
# done. A round whose router leaves a violation fails.
proc wire_off {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}

proc route_once {} {
  detailed_route -output_drc $::env(ECO_OUT)/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

proc route_eco {block} {
  set attempt 0
  while 1 {
    set log $::env(ECO_OUT)/droute_$attempt.log
    set failed [catch { tee -file $log route_once } message]
    if {!$failed} return
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {Pin (\S+) does not have access point} $text -> pin] || $attempt >= $::env(ECO_ACCESS_RETRIES)} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || ![wire_off [$iterm getNet]]} { error "$message on $pin, whose net has no wire to take" }
    puts "ECO: no access point for $pin in the router, its net [[$iterm getNet] getName] is routed again"
    incr attempt
  }
}

# With ECO_REROUTE = all, a round that has anything to route takes every
# net's wire, and the router routes the whole die from the global routes kept
# in the database, as the route stage does; that stage never met DRT-1231.
if {$::env(ECO_REROUTE) ni {all touched}} {
  error "ECO_REROUTE is $::env(ECO_REROUTE), not all or touched"
}
source flow/drc_count.tcl
if {![design_is_routed]} {
  if {$::env(ECO_REROUTE) eq "all"} {
    set taken 0
    foreach net [$block getNets] { incr taken [wire_off $net] }
    puts "ECO: the wires of $taken more nets are taken, every net is routed again"
  }
  route_eco $block
  if {![design_is_routed]} { error "the design has unrouted nets" }
  set left [drc_count $::env(ECO_OUT)/drc.rpt]
  if {$left} { error "the router left $left violations ($::env(ECO_OUT)/drc.rpt)" }
}

write_db $::env(ECO_OUT)/$::env(FLOW_TOP).odb
