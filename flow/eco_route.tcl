# ============================================================================
# eco_route.tcl    plan of the routed ECO from the flow's extraction
# ============================================================================

# The plan is made on a routed database (ECO_BASE) with its extraction at
# both corners (ECO_SPEF_DIR), which equals sign-off's, so that the slack it
# works on is sign-off's own within 2 ps. It writes plan_MODE.txt for the
# mode ECO_MODE into ECO_PLAN_DIR, one edit a line, which eco_route_apply.tcl
# carries out:
#   hold PIN COUNT        COUNT hold buffers in front of the endpoint PIN
#   move INST X Y         a clock leaf driver to the middle of its registers
#   size INST MASTER      a driver or path cell to a faster Vt or the next drive
#   buffer PIN MASTER     a buffer at a driver's output, ahead of all its loads
#   split PIN MASTER      a second buffer for the far half of a driver's loads
#   rewire PIN NET        a load after buffers in series onto the first one's net
#   isolate PIN MASTER    a buffer beside the driver of a load at the end of a long wire

read_db $::env(ECO_BASE)
source flow/load.tcl
set ::clock_tree_built 1

# One mode a session, since a second SDC read in the same session adds to the
# first. The parasitics go in before the SDC, whose port budgets count from
# the clock arrivals.
set mode $::env(ECO_MODE)
foreach corner {ss ff} {
  set spef $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
  if {![file exists $spef]} { error "no extraction at $spef" }
  read_spef -corner $corner $spef
}
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set plan  [open $::env(ECO_PLAN_DIR)/plan_$mode.txt w]
set margin $::env(ECO_HOLD_MARGIN)
set delay  $::env(ECO_HOLD_DELAY_PS)
set needs  {}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Both corners. Every endpoint under the margin gets one buffer for each
# ECO_HOLD_DELAY_PS that it is short; the apply step takes the larger count
# where the modes differ.
foreach corner {ff ss} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    set pin [get_property $path endpoint]
    puts [format "ECO: %s %s hold %.1f ps at %s" $mode $corner $slack [get_full_name $pin]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set count [expr {int(ceil(($margin - $slack) / double($delay)))}]
    set name [get_full_name $pin]
    if {![dict exists $needs $name] || [dict get $needs $name] < $count} {
      dict set needs $name $count
    }
  }
}
dict for {name count} $needs {
  puts $plan [list hold $name $count]
}
puts "ECO: [dict size $needs] endpoints get hold buffers in $mode"

# The rest is planned in func alone.
if {$mode ne "func"} {
  close $plan
  exit 0
}
unset_case_analysis [get_pins $::env(MBIST_SELECT_PIN)]

# ----------------------------------------------------------------------------
# Clock leaf drivers
# ----------------------------------------------------------------------------

# A leaf driver that is far from its registers gives them a slow edge. It
# moves to the median of its registers. A larger drive was tried on a leaf of
# the tree of run r13_clock and made its slowest sink worse (68.7 to 72.8 ps at
# SS), since the edge there is set by the wire.
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach name [dict keys $leaves] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] px py
    lappend xs $px
    lappend ys $py
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set driver [[$net getFirstOutput] getInst]
  puts $plan [list move [$driver getName] [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  puts "ECO: clock driver [$driver getName] moves to its [llength $xs] registers"
}

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

# The next drive of the same function and Vt, or nothing
proc bigger {master} {
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> stem drive fast vt]} { return "" }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $stem]x(\\d+)f?_ASAP7_75t_${vt}\$" [$candidate getName] -> size]} continue
      if {$size > $drive && $size < $best_drive} {
        set best [$candidate getName]
        set best_drive $size
      }
    }
  }
  return $best
}

# The same cell in SLVT, or nothing. One Vt a round was too slow: the worst
# path moved each round to a branch of the same cone still in RVT.
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return "" }
  return ${stem}SL
}

# The driver of each net with a pin over its slew or capacitance limit at
# either corner takes the next drive. A flop or a logic cell without one gets
# a buffer at its output, and a buffer of the largest drive hands the half of
# its loads furthest from it to a second buffer of its own kind.
#
# Each round that routes moves the wires of nets that it did not edit, and
# with them their slews by a few ps, so every pin over ECO_SLEW_PLAN_PS, a
# little under the kit's limit, counts here too: the limit of the whole design
# is lowered to it for this report alone, and the lower of it and a pin's own
# limit applies.
set sizes   {}
set buffers {}
set splits  {}
set report $::env(ECO_PLAN_DIR)/electrical.rpt
set_max_transition $::env(ECO_SLEW_PLAN_PS) [current_design]
report_check_types -max_slew -max_capacitance -violators > $report
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> name]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
    set inst   [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set larger [bigger $master]
    if {$larger ne "" && ![[$inst getMaster] isSequential]} {
      dict set sizes [$inst getName] $larger
    } elseif {[string match BUF* $master]} {
      dict set splits [get_full_name $driver] $master
    } else {
      dict set buffers [get_full_name $driver] $::env(ECO_SLEW_BUFFER)
    }
  }
}
close $handle

# On a path that misses setup, the load after two or more buffers in series
# moves to the first buffer's net, which carries the same signal, and each
# buffer and logic cell left on the path takes SLVT of the same footprint, or
# the next drive once it is SLVT. The three worst paths of each endpoint are
# taken, so that the branches of one cone are sized together.
set rewires {}
set isolates {}
set bypassed {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 300 \
                -endpoint_path_count 3 -slack_max $::env(ECO_SETUP_MARGIN)] {
  puts [format "ECO: setup %.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  set skipped {}
  set run {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      set run {}
      continue
    }
    set buffer [string match BUF* [get_property $cell ref_name]]
    if {[get_property $pin direction] eq "output"} {
      if {$buffer} { lappend run $pin } else { set run {} }
    } elseif {[llength $run] && !$buffer} {
      if {[llength $run] >= 2} {
        dict set rewires [get_full_name $pin] [get_full_name [get_nets -of_objects [lindex $run 0]]]
        foreach passed [lrange $run 1 end] { lappend skipped [get_full_name [get_cells -of_objects $passed]] }
        lappend bypassed {*}$skipped
      }
      set run {}
    }
  }
  # A load whose wire delays it by more than ECO_SETUP_WIRE_PS gets a buffer
  # beside its driver (after a rewire, the new one), when the driver has other
  # loads. In front of a driver's only load the buffer just adds a stage before
  # the same wire; stacked round after round that made a path slower, and a
  # buffer halfway along such a wire (90 um on M2 and M3) cost 9 ps more than
  # it saved.
  if {$::env(ECO_SETUP_WIRE_PS) > 0} {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[llength $previous] && [get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
        lassign $previous driver driven
        if {[get_property $driver direction] eq "output" && [get_cells -quiet -of_objects $driver] ne ""
            && $arrival - $driven > $::env(ECO_SETUP_WIRE_PS)} {
          set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
          if {[llength $loads] > 1} {
            dict set isolates [get_full_name $pin] $::env(ECO_SETUP_BUFFER)
          }
        }
      }
      set previous [list $pin $arrival]
    }
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [$inst getName] in $skipped} continue
    if {[dict exists $sizes [$inst getName]]} continue
    set larger [faster [[$inst getMaster] getName]]
    if {$larger eq ""} { set larger [bigger [[$inst getMaster] getName]] }
    if {$larger ne ""} { dict set sizes [$inst getName] $larger }
  }
}
# Every other cell whose output misses setup by the margin takes SLVT too, so
# that the parallel branches of a wide cone are sized in one round. Three
# paths an endpoint still left the line compare of the tracker's entries to
# be sized one branch a round.
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [dict exists $sizes [$inst getName]]
      || [$inst getName] in $bypassed} continue
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst eq "" || $worst >= $::env(ECO_SETUP_MARGIN)} continue
  set larger [faster [$master getName]]
  if {$larger ne ""} { dict set sizes [$inst getName] $larger }
}

dict for {pin net} $rewires {
  puts $plan [list rewire $pin $net]
  puts "ECO: $pin moves to $net"
}
dict for {pin master} $isolates {
  puts $plan [list isolate $pin $master]
  puts "ECO: $master in front of $pin"
}
dict for {name master} $sizes {
  puts $plan [list size $name $master]
  puts "ECO: $name to $master"
}
dict for {name master} $buffers {
  puts $plan [list buffer $name $master]
  puts "ECO: $master after $name"
}
dict for {name master} $splits {
  puts $plan [list split $name $master]
  puts "ECO: $master takes half the loads of $name"
}

close $plan
