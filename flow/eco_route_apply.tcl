# ============================================================================
# eco_route_apply.tcl    hold buffers, sizes and clock moves, routed again
# ============================================================================

read_db $::env(FLOW_OUT)/eco/$::env(FLOW_TOP).odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set touched {}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------------

set index 0
set handle [open $::env(FLOW_OUT)/eco_route/plan.txt]
while {[gets $handle line] >= 0} {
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
      lassign $line kind name master
      set inst [$block findInst $name]
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend touched $name
    }
    move {
      lassign $line kind name x y
      set inst [$block findInst $name]
      $inst setLocation $x $y
      lappend touched $name
    }
  }
}
close $handle

# insert_buffer appends a number of its own to each name.
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} { lappend touched [$inst getName] }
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
detailed_route -output_drc $::env(FLOW_OUT)/eco_route/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} { error "the design has unrouted nets" }

write_db $::env(FLOW_OUT)/eco_route/$::env(FLOW_TOP).odb
