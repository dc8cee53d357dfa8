# ============================================================================
# scan_stitch.tcl    scan chains stitched by location
# ============================================================================

# Sourced by place.tcl between global placement and port buffering, so that
# repair and legalization see the chain nets.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

# Input port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG*    { set net [[$inst findITerm CLK] getNet] }
      BUF*    -
      HB*     { set net [[$inst findITerm A] getNet] }
      INV*    {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      default { break }
    }
  }
  return unknown
}

# Each flop is kept as {instance clock x y}, in um at the cell's centre.
set clocks    [dict create]
set core_flops {}
set jtag_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $clocks $clock_net]} {
    dict set clocks $clock_net [clock_port $clock_net]
  }
  set clock [dict get $clocks $clock_net]
  set box   [$inst getBBox]
  set flop  [list $inst $clock \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  switch -- $clock {
    clk     { lappend core_flops $flop }
    tck     { lappend jtag_flops $flop }
    default { error "scan flop [$inst getName] is clocked by $clock, which no chain takes" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set chain_count  8
set column_width 2.5

# Order flops in columns of column_width, upward in one column and downward in
# the next, running west or east. Columns 2.5 um wide gave about 19 mm of chain
# wire in all, against 25 mm at 5 um and 38 mm at 10 um.
proc walk {flops direction} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {int(floor([lindex $flop 2] / $::column_width))}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} { set keys [lreverse $keys] }
  set order  {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 3 [dict get $columns $key]]
    if {!$upward} { set column [lreverse $column] }
    lappend order {*}$column
    set upward [expr {!$upward}]
  }
  return $order
}

# The die is cut into eight bands of equal flop count, chain 0 in the south.
# Every chain runs west along the lower half of its band and back east along
# the upper half, so that it starts and ends near the test pins on the east
# edge. The tck flops, which sit by the TAP in the northeast, take the end of
# chain 7, and the band of chain 7 is shorter by as many flops.
set total      [expr {[llength $core_flops] + [llength $jtag_flops]}]
set core_flops [lsort -real -index 3 $core_flops]
set first      0
set chains     {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  if {$chain == $chain_count - 1} {
    set length [expr {[llength $core_flops] - $first}]
  }
  set band  [lrange $core_flops $first [expr {$first + $length - 1}]]
  set half  [expr {[llength $band] / 2}]
  set order [concat \
    [walk [lrange $band 0 [expr {$half - 1}]] west] \
    [walk [lrange $band $half end] east]]
  lappend chains $order
  incr first $length
}

# A chain must not end on the first stage of a synchronizer, since its output
# would then also drive scan_out. The nearest flop before it takes the end.
set first_stages {*sync_stage1_q*}
proc first_stage {flop} {
  foreach pattern $::first_stages {
    if {[string match $pattern [[lindex $flop 0] getName]]} { return 1 }
  }
  return 0
}
proc end_clear_of_first_stage {order} {
  set index [expr {[llength $order] - 1}]
  while {$index > 0 && [first_stage [lindex $order $index]]} { incr index -1 }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Net of a port, made if the port has none, and the port's place in um
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  set box [$bterm getBBox]
  set ::port_point [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
  return $net
}

set report_path $::env(FLOW_OUT)/scan/chains.txt
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [format "%-5s %-8s %-60s %-20s %-5s %s" chain position instance cell clock inverted]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [end_clear_of_first_stage [lindex $chains $chain]]

  # Lockup latch and tck flops of chain 7. The latch is clocked with the last
  # clk flop and is open while clk is low, so the value launched at a rising
  # edge reaches the first tck flop at the following one, with half a period
  # of hold margin against any skew between the two trees.
  if {$chain == $chain_count - 1 && [llength $jtag_flops] > 0} {
    set last_core  [lindex $order end 0]
    set jtag_order [end_clear_of_first_stage [walk $jtag_flops east]]
    set latch_cell [regsub {^SDFHx\d} [[$last_core getMaster] getName] DLLx1]
    set latch [odb::dbInst_create $block [$db findMaster $latch_cell] scan_lockup_latch]
    $latch setLocation {*}[[lindex $jtag_order 0 0] getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
    lappend order [list $latch clk {*}[lrange [lindex $jtag_order 0] 2 3]] {*}$jtag_order
  }

  set previous [port_net [format {scan_in[%d]} $chain]]
  set point    $port_point
  set wire     0.0
  set inverted 0
  set position 0
  set flops    0
  foreach element $order {
    lassign $element inst clock x y
    set wire  [expr {$wire + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    set point [list $x $y]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      [$inst findITerm D] connect $previous
      set previous [odb::dbNet_create $block [$inst getName]_q]
      [$inst findITerm Q] connect $previous
    } else {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set inverted [expr {!$inverted}]
      incr flops
    }
    puts $report [format "%-5d %-8d %-60s %-20s %-5s %d" $chain $position [$inst getName] \
      [[$inst getMaster] getName] $clock $inverted]
    incr position
  }

  # scan_out is tied low in the RTL, through a buffer from the tie cell. That
  # buffer is moved to the chain's end, or a new one is made.
  set output_net [port_net [format {scan_out[%d]} $chain]]
  set driver NULL
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set tie_net NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer  [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm Y] connect $output_net
  }
  [$buffer findITerm A] connect $previous
  $buffer setLocation {*}[[lindex $order end 0] getLocation]
  $buffer setPlacementStatus PLACED

  # A tie cell left without a load goes, with its net.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $tie_net
  }

  set wire [expr {$wire + abs([lindex $port_point 0] - $x) + abs([lindex $port_point 1] - $y)}]
  puts [format "Scan: chain %d  %5d flops  %6.0f um  scan_out %s" $chain $flops $wire \
    [expr {$inverted ? "inverted" : "true"}]]
}
close $report

global_connect
