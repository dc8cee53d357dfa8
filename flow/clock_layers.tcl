# ============================================================================
# clock_layers.tcl    clock trunk layers at global routing
# ============================================================================

# The global router gives every clock net one layer range. The trunk, root
# and quadrant nets (those with the clock_trunk rule) must run on M6 and M7,
# so the other clock nets are routed as signals while the trunk is routed.
proc clock_trunk_route_begin {} {
  set ::clock_leaf_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} continue
    $net setSigType SIGNAL
    lappend ::clock_leaf_nets $net
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
}

proc clock_trunk_route_end {} {
  foreach net $::clock_leaf_nets { $net setSigType CLOCK }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Guide length in um on each layer of every trunk net
proc report_clock_trunk_layers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    array unset length
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {![info exists length($layer)]} { set length($layer) 0.0 }
      set length($layer) [expr {$length($layer) + double(max([$box dx], [$box dy])) / $dbu}]
    }
    set line {}
    foreach layer [lsort [array names length]] { lappend line [format "%s %.0f" $layer $length($layer)] }
    puts "GRT: trunk net [$net getName]: [join $line {, }] um of guides"
  }
}
