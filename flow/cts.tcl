# ============================================================================
# cts.tcl    clock trunk, distribution and leaves of dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/timing/$::env(FLOW_TOP).odb
source flow/load.tcl
set ::clock_tree_built 0
read_sdc constraints/func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5

foreach pattern $::env(SYNTH_DONT_USE) {
  if {$pattern ni {SDF* ICG*}} { set_dont_use [get_lib_cells */$pattern] }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} { return [expr {int(round($value * $::dbu))}] }

proc place_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc move_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------

set clock_port_net [[$block findBTerm clk] getNet]
set registers {}
set gates     {}
set macros    {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } else {
    error "clk drives [$inst getName] ([$master getName]), which is neither a register, a clock gate nor a macro"
  }
}
puts [format "CTS: clk has %d registers, %d clock gates and %d macros" \
  [llength $registers] [llength $gates] [llength $macros]]

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------

# Pins are split at the median of their longer side until a cluster holds at
# most the given count and spans at most the given width and height.
proc cluster {iterms max_count max_span} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $max_count && max($width, $height) <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms { lappend keyed [list [lindex [pin_xy $iterm] $axis] $iterm] }
  set sorted {}
  foreach pair [lsort -real -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set middle [expr {[llength $sorted] / 2}]
  return [concat [cluster [lrange $sorted 0 [expr {$middle - 1}]] $max_count $max_span] \
                 [cluster [lrange $sorted $middle end] $max_count $max_span]]
}

# Below the top of the macro columns, a cluster never spans a macro: its pins
# are first sorted into the channels between the macros' edges.
set macro_edges {}
set macro_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  set macro_top [expr {max($macro_top, double([$box yMax]) / $dbu)}]
}
set macro_edges [lsort -real $macro_edges]

proc channel_of {iterm} {
  lassign [pin_xy $iterm] x y
  if {$y > $::macro_top + $::env(MACRO_HALO)} { return upper }
  set channel 0
  foreach edge $::macro_edges {
    if {$x > $edge} { incr channel }
  }
  return $channel
}

proc cluster_by_channel {iterms max_count max_span} {
  set channels {}
  foreach iterm $iterms {
    set channel [channel_of $iterm]
    if {![dict exists $channels $channel]} { dict set channels $channel {} }
    dict lappend channels $channel $iterm
  }
  set clusters {}
  dict for {channel members} $channels {
    lappend clusters {*}[cluster $members $max_count $max_span]
  }
  return $clusters
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# A buffer at the centroid of its loads, which move to its output net
set buffer_count 0
proc drive {master_name kind loads {location {}}} {
  set name clkbuf_${kind}_$::buffer_count
  lassign [expr {[llength $location] ? $location : [centroid $loads]}] x y
  set buffer [place_cell $master_name $name $x $y]
  set net [clock_net clknet_${kind}_$::buffer_count]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads { move_pin $iterm $net }
  incr ::buffer_count
  return [$buffer findITerm A]
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_span $::env(CTS_CLUSTER_DIAMETER)
set tap_fanout $::env(CTS_TAP_FANOUT)
set tap_span $::env(CTS_TAP_SPAN)

# Free registers
set free_leaves {}
foreach group [cluster_by_channel $registers $leaf_size $leaf_span] {
  lappend free_leaves [drive $::env(CTS_LEAF_BUFFER) leaf $group]
}

# Each clock gate drives its own leaves, through mid buffers where it has more
# leaves than it can drive.
foreach gate $gates {
  set gated_net [[[$gate getInst] findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set leaves {}
  foreach group [cluster_by_channel $sinks $leaf_size $leaf_span] {
    set leaf [drive $::env(CTS_LEAF_BUFFER) leaf $group]
    $leaf connect $gated_net
    lappend leaves $leaf
  }
  if {[llength $leaves] > $::env(CTS_GATE_FANOUT)} {
    foreach group [cluster_by_channel $leaves $tap_fanout $tap_span] {
      [drive $::env(CTS_TAP_BUFFER) mid $group] connect $gated_net
    }
  }

  # A gate with more than one leaf drives them through a buffer beside it,
  # since the gate's own output is weak.
  if {[llength $leaves] > 1} {
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    [drive $::env(CTS_GATE_DRIVE_BUFFER) gate_drive $loads [pin_xy [[$gate getInst] findITerm GCLK]]] connect $gated_net
  }
  [$gate getInst] swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
}
puts [format "CTS: %d free leaves, %d buffers below the clock gates" [llength $free_leaves] $buffer_count]

# Macro clock pins each get a buffer of their own beside the pin, outside the
# macro.
set macro_buffers {}
foreach iterm $macros {
  set inst [$iterm getInst]
  lassign [pin_xy $iterm] px py
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set x [expr {$px < $center ? $px - 2.0 : $px + 1.0}]
  set buffer [place_cell $::env(CTS_MACRO_BUFFER) clkbuf_macro_[llength $macro_buffers] $x $py]
  set net [clock_net clknet_macro_[llength $macro_buffers]]
  move_pin $iterm $net
  [$buffer findITerm Y] connect $net
  lappend macro_buffers [$buffer findITerm A]
}

# ----------------------------------------------------------------------------
# Quadrants and taps
# ----------------------------------------------------------------------------

# The die is cut into quadrants at its middle column and at the line between
# the bank rows and the lane rows. In each, register taps feed the free leaves
# and gate taps feed the clock gates and macro buffers.
set die_width [expr {double([$core xMax]) / $dbu}]
proc quadrant_of {iterm} {
  lassign [pin_xy $iterm] x y
  set side [expr {$x < $::die_width / 2.0 ? "w" : "e"}]
  set row [expr {$y >= $::env(CTS_ROW_SPLIT) ? "n" : "s"}]
  return "$row$side"
}
set quadrants {sw se nw ne}
foreach quadrant $quadrants {
  set members($quadrant,leaves) {}
  set members($quadrant,gates) {}
}
foreach iterm $free_leaves { lappend members([quadrant_of $iterm],leaves) $iterm }
foreach iterm [concat $gates $macro_buffers] { lappend members([quadrant_of $iterm],gates) $iterm }

set taps {}
foreach quadrant $quadrants {
  set members($quadrant,taps) {}
  foreach group [cluster_by_channel $members($quadrant,leaves) $tap_fanout $tap_span] {
    set tap [drive $::env(CTS_TAP_BUFFER) tap $group]
    lappend members($quadrant,taps) $tap
    lappend taps $tap
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Every sink has left the port net, which now feeds the trunk: north from the
# clk pin in the east strip, then west to the root at the centroid of the
# quadrant buffers. The second trunk buffer sits halfway along the run.
set root_x 0.0
set root_y 0.0
foreach quadrant $quadrants {
  foreach kind {taps gates} {
    lassign [centroid $members($quadrant,$kind)] x y
    set root_x [expr {$root_x + $x / 8.0}]
    set root_y [expr {$root_y + $y / 8.0}]
  }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set strip_x [expr {double([$core xMax]) / $dbu - $::env(EAST_STRIP) / 2.0}]
set run [expr {abs($root_y - 2.0) + abs($strip_x - $root_x)}]
set corner_left [expr {$run / 2.0 - abs($root_y - 2.0)}]
set trunk_points [list \
  [list clkbuf_trunk_0 $::env(CTS_TRUNK_BUFFER) $port_x 2.0] \
  [list clkbuf_trunk_1 $::env(CTS_TRUNK_BUFFER) [expr {$strip_x - max(0.0, $corner_left)}] \
     [expr {$corner_left < 0 ? $root_y + $corner_left : $root_y}]] \
  [list clkbuf_root    $::env(CTS_ROOT_BUFFER)  $root_x $root_y]]

set upper_nets {}
set driver_net $clock_port_net
set stage 0
foreach point $trunk_points {
  lassign $point name master x y
  set buffer [place_cell $master $name $x $y]
  [$buffer findITerm A] connect $driver_net
  set driver_net [clock_net clknet_trunk_$stage]
  [$buffer findITerm Y] connect $driver_net
  lappend upper_nets $driver_net
  incr stage
}

# The clock gates and macro buffers are the latest branches, so they hang on
# the root in groups of their quadrant. The register taps hang on a second
# root beside it through a buffer for each quadrant, and are delayed later to
# match.
set free_root [place_cell $::env(CTS_ROOT_BUFFER) clkbuf_root_free $root_x $root_y]
[$free_root findITerm A] connect [[[$block findInst clkbuf_root] findITerm A] getNet]
set free_root_net [clock_net clknet_root_free]
[$free_root findITerm Y] connect $free_root_net
lappend upper_nets $free_root_net

set index 0
foreach quadrant $quadrants {
  foreach group [cluster $members($quadrant,gates) $::env(CTS_GATE_TAP_FANOUT) 1000.0] {
    set name gate_quadrant_${quadrant}_$index
    lassign [centroid $group] x y
    set buffer [place_cell $::env(CTS_QUADRANT_BUFFER) clkbuf_$name $x $y]
    [$buffer findITerm A] connect $driver_net
    set net [clock_net clknet_$name]
    [$buffer findITerm Y] connect $net
    foreach iterm $group { move_pin $iterm $net }
    lappend upper_nets $net
    puts [format "CTS: %s at %.1f %.1f, %d loads" $name $x $y [llength $group]]
    incr index
  }
  lassign [centroid $members($quadrant,taps)] x y
  set buffer [place_cell $::env(CTS_QUADRANT_BUFFER) clkbuf_quadrant_$quadrant $x $y]
  [$buffer findITerm A] connect $free_root_net
  set net [clock_net clknet_quadrant_$quadrant]
  [$buffer findITerm Y] connect $net
  foreach iterm $members($quadrant,taps) { move_pin $iterm $net }
  lappend upper_nets $net
  puts [format "CTS: quadrant %s at %.1f %.1f, %d taps" $quadrant $x $y [llength $members($quadrant,taps)]]
}

if {[llength [$clock_port_net getITerms]] != 1} { error "clk still drives sinks besides the trunk" }

# The trunk and quadrant nets get twice the width and spacing.
create_ndr -name clock_trunk -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
  -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
foreach net $upper_nets { assign_ndr -ndr clock_trunk -net [$net getName] }

# ----------------------------------------------------------------------------
# Tree of tck
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -clk_nets [[[$block findBTerm tck] getNet] getName] \
  -root_buf $::env(CTS_LEAF_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -dont_use_dummy_load \
  -apply_ndr none

# ----------------------------------------------------------------------------
# LVT clock cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {![regexp {^(BUF\w+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> cell vt]} continue
  puts "CTS: [$inst getName] from ${cell}_ASAP7_75t_$vt to LVT"
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Entries are the points where a branch leaves the distribution: each register
# tap, each clock gate and each macro buffer. An entry's sinks are the clock
# pins of the registers or the macro below it.
proc sinks_below {iterm} {
  set sinks {}
  set net [[$iterm getInst] findITerm Y]
  if {$net eq "NULL"} { set net [[$iterm getInst] findITerm GCLK] }
  set frontier [list [$net getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
          continue
        }
        foreach output {Y GCLK} {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

set entries [concat $taps $gates $macro_buffers]
foreach entry $entries {
  set entry_sinks([$entry getId]) [sinks_below $entry]
}

proc entry_name {entry} { return "[[$entry getInst] getName]/[[$entry getMTerm] getName]" }

proc entry_mean {entry} {
  set sum 0.0
  set sinks $::entry_sinks([$entry getId])
  foreach sink $sinks { set sum [expr {$sum + [arrival $sink]}] }
  return [expr {$sum / [llength $sinks]}]
}

# Each early entry gets a delay buffer ahead of it, one per round, until its
# mean arrival is within the tolerance of the latest entry's.
set delay_count 0
set target 0.0
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  foreach entry $entries {
    set mean([$entry getId]) [entry_mean $entry]
    if {$round == 1} { set target [expr {max($target, $mean([$entry getId]))}] }
  }
  set added 0
  foreach entry $entries {
    set deficit [expr {$target - $mean([$entry getId])}]
    if {$deficit < $::env(CTS_BALANCE_STEP)} continue
    lassign [pin_xy $entry] x y
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [[$entry getNet] getName] \
      -load_pins [list [entry_name $entry]] -location [list $x $y] \
      -buffer_name clkbuf_delay_$delay_count -net_name clknet_delay_$delay_count
    [$entry getNet] setSigType CLOCK
    incr delay_count
    incr added
  }
  puts [format "CTS: balance round %d, target %.1f ps, %d delay buffers added" $round $target $added]
  if {!$added} break
}
foreach entry $entries {
  puts [format "CTS: entry %-50s %6.1f ps" [entry_name $entry] [entry_mean $entry]]
}

global_connect
detailed_placement
check_placement -verbose
write_db $::env(FLOW_OUT)/cts/tree.odb
