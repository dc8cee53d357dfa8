# ============================================================================
# clock_split.tcl    second buffer for slow clock leaves
# ============================================================================

# The global router routes leaf nets on the signal layers, and a few take a
# resistive path on M2 and M3 whose far registers see a slow clock edge. Such
# a leaf is split at the median of its longer side once the global routes
# exist: the leaf buffer moves to the centroid of one half, and a second
# buffer of the same cell drives the other half from its centroid.
proc leaf_slews {} {
  set slews {}
  foreach net [get_nets clknet_leaf_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend slews [list [sta::sta_to_db_net $net] $worst]
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc split_slow_leaves {limit_ps} {
  set block [ord::get_db_block]
  set slow [lmap item [leaf_slews] { if {[lindex $item 1] <= $limit_ps} break; set item }]

  set count 0
  foreach item $slow {
    lassign $item net worst
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend sinks $iterm }
    }

    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $sinks { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    set middle [expr {[llength $sorted] / 2}]
    set kept  [lrange $sorted 0 [expr {$middle - 1}]]
    set moved [lrange $sorted $middle end]

    set name [$driver getName]_split
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $split_net
    }

    foreach {inst group} [list $driver $kept $buffer $moved] {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        incr sx $x
        incr sy $y
      }
      $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    puts [format "GRT: %s split, %.1f ps at its slowest pin, %d and %d registers" \
      [$driver getName] $worst [llength $kept] [llength $moved]]
    incr count
  }
  puts "GRT: $count clock leaves split over $limit_ps ps"
  return $count
}

proc report_slowest_leaf {} {
  lassign [lindex [leaf_slews] 0] net worst
  puts [format "GRT: slowest leaf %s, %.1f ps at SS" [$net getName] $worst]
}
