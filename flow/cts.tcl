# ============================================================================
# cts.tcl    clock tree, macro clock pins and timing repair of dundeen_cbc
# ============================================================================

read_db $::env(FLOW_OUT)/timing/$::env(FLOW_TOP).odb
source flow/load.tcl
set ::clock_tree_built 0
read_sdc constraints/func.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# The platform estimates clock wires at the resistance of the lowest clock
# layer. The tree's long wires run on M5 and above.
set_wire_rc -clock -layer M5

foreach pattern $::env(SYNTH_DONT_USE) {
  if {$pattern ni {SDF* ICG*}} { set_dont_use [get_lib_cells */$pattern] }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the eight macros on a tree of their own, clocked
# well before the registers. Their clock pins are taken off the clock net here
# and hung on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no connected clock pin"
  }
  lappend macro_pins [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "CTS: [llength $macro_pins] macro clock pins taken off the clock nets"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers, since an RVT tree of this size would exceed the insertion limit.
# The root nets from the southeast port to the centre get the tree's
# non-default rule (double spacing).
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr root_only

# ----------------------------------------------------------------------------
# LVT clock cells
# ----------------------------------------------------------------------------

# Clock-net repair picks repeaters from every Vt. Those on clock nets are
# swapped for their LVT twins.
foreach inst [$block getInsts] {
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {![regexp {^(BUF\w+)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> cell vt]} continue
  puts "CTS: [$inst getName] from ${cell}_ASAP7_75t_$vt to LVT"
  $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
}

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# A tap of the free tree is the output of a clock buffer that no clock gate
# drives.
proc ungated {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    if {[$inst findITerm A] eq "NULL"} { return 0 }
  }
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf|wire)} [$inst getName]]} continue
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
  if {![ungated $inst]} continue
  lassign [$out getAvgXY] ok x y
  lappend taps [list [$out getNet] [arrival [$inst getName]/Y] $x $y]
}
if {![llength $taps]} { error "the clock tree has no ungated buffer" }

# Each macro is clocked from the tap whose arrival, plus the macro buffer's own
# delay, comes nearest the registers' mean arrival at the slow corner. A tap
# costs 1 ps for each micron away, for the wire's delay and its variation, and
# 10 ps for each macro already on it, whose load slows the registers there.
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match u_tap.* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set total [expr {$total + [arrival [$inst getName]/CLK]}]
  incr count
}
set target [expr {$total / $count}]
puts [format "CTS: mean register arrival %.1f ps over %d registers" $target $count]

proc best_tap {x y delay} {
  global taps target dbu
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net time tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    set shared 0
    foreach iterm [$net getITerms] {
      if {[string match clkbuf_macro_* [[$iterm getInst] getName]]} { incr shared }
    }
    set cost [expr {abs($time + $delay - $target) + 1.0 * $distance + 10.0 * $shared}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set buffers {}
set index 0
foreach entry $macro_pins {
  set inst [lindex $entry 0]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok px py
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, outside the macro
  set box [$inst getBBox]
  set x [expr {$px < ([$box xMin] + [$box xMax]) / 2 ? $px - 2 * $dbu : $px + $dbu}]
  $buffer setLocation [expr {int($x)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $inst $buffer $px $py]
  incr index
}

# Three rounds: the first assumes 40 ps for the macro buffer and its wire, the
# later ones use what the round before measured.
set delays [lrepeat [llength $buffers] 40.0]
for {set round 1} {$round <= 3} {incr round} {
  set index 0
  foreach entry $buffers {
    lassign $entry inst buffer px py
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    set tap [best_tap $px $py [lindex $delays $index]]
    $input connect [lindex $tap 0]
    incr index
  }
  estimate_parasitics -placement
  set index 0
  foreach entry $buffers {
    lassign $entry inst buffer px py
    set feed [arrival [$buffer getName]/A]
    set macro [arrival [$inst getName]/clk]
    lset delays $index [expr {$macro - $feed}]
    puts [format "CTS: round %d, %s from %s, arrival %.1f ps against %.1f" $round [$inst getName] \
      [[[$buffer findITerm A] getNet] getName] $macro $target]
    incr index
  }
}

# Old clock nets left without a load are removed.
foreach entry $macro_pins {
  set old_net [lindex $entry 1]
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------

# The SDC is read again with the tree built, so that port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]
estimate_parasitics -placement

puts "CTS: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS)

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# through the scan inputs are repaired too. Both corners are loaded, so the
# fast corner binds.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
source flow/summary.tcl

write_db $::env(FLOW_OUT)/cts/$::env(FLOW_TOP).odb
