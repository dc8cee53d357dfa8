# ============================================================================
# floorplan.tcl    outline, macros, pins and taps of dundeen_cbc
# ============================================================================

source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] { read_lef $lef }
read_verilog $::env(FLOW_OUT)/synth/$::env(FLOW_TOP).v
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros by bank
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_bank(\d)} [$inst getName] -> bank]} {
    error "macro [$inst getName] belongs to no bank"
  }
  dict set banks $bank [[$inst getMaster] getName] $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "found macros of banks [lsort [dict keys $banks]], expected 0 to 3"
}
dict for {bank macros} $banks {
  if {[lsort [dict keys $macros]] ne {fakeram7_128x64 fakeram_256x64}} {
    error "bank $bank has macros [dict keys $macros], not one fakeram_256x64 and one fakeram7_128x64"
  }
}

# ----------------------------------------------------------------------------
# Outline, macros and taps
# ----------------------------------------------------------------------------

set site_width 0.054
set row_height 0.270
set margin     $::env(CORE_MARGIN)
set halo       $::env(MACRO_HALO)

# Lay out a core of the given area: outline, tracks, macro columns, taps.
#
# Each bank is one column on the south edge, word macro at the edge and
# directory macro above it. Banks 0 and 1 are mirrored so that every bank's
# pins face the centre, and bank 3 leaves an east strip free for the clock and
# test wiring.
proc lay_out {core_area} {
  global block dbu banks site_width row_height margin halo core_x0 core_y0 core_x1 core_y1 quarter
  set core_width  [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  set core_x0 $margin
  set core_y0 $margin
  set core_x1 [expr {$margin + $core_width}]
  set core_y1 [expr {$margin + $core_height}]
  set quarter [expr {$core_width / 4.0}]

  set macro_width [expr {[[[dict get $banks 0 fakeram_256x64] getMaster] getWidth] / double($dbu)}]
  set column_x [dict create \
    0 [expr {$core_x0 + $halo}] \
    1 [expr {$core_x0 + $quarter + $halo}] \
    2 [expr {$core_x0 + 3 * $quarter - $halo - $macro_width}] \
    3 [expr {$core_x1 - $::env(EAST_STRIP) - $macro_width}]]
  set orientation [dict create 0 MY 1 MY 2 R0 3 R0]

  dict for {bank macros} $banks {
    set x    [expr {round([dict get $column_x $bank] / $site_width) * $site_width}]
    set word [dict get $macros fakeram_256x64]
    set dir  [dict get $macros fakeram7_128x64]
    set dir_y [expr {$core_y0 + [[$word getMaster] getHeight] / double($dbu) + $halo}]
    place_macro -macro_name [$word getName] -location [list $x $core_y0] -orientation [dict get $orientation $bank]
    place_macro -macro_name [$dir getName]  -location [list $x $dir_y]   -orientation [dict get $orientation $bank]
  }

  tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo
}

# Instance area in um2 of cells, macros and taps. Flops that the scan stage
# will swap count at their scan twin's size.
proc areas {} {
  global block dbu
  set areas [dict create cells 0.0 macros 0.0 taps 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set skip 0
      foreach pattern $::env(SCAN_SKIP) {
        if {[string match $pattern [$inst getName]]} { set skip 1 }
      }
      if {!$skip} { set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] }
    }
    set kind [expr {[$master isBlock] ? "macros" : [string match TAPCELL* [$master getName]] ? "taps" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $areas
}

# The utilization target holds for the placed design, so the core is sized
# for the cells, the port buffers that placement adds, the macros and the taps.
# Taps depend on the outline, so a first layout measures them.
set buffer      [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_area [expr {([llength [$block getBTerms]] - 2) * [$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set areas       [areas]
set needed      [expr {[dict get $areas cells] + [dict get $areas macros] + $buffer_area}]

lay_out [expr {$needed / $::env(CORE_UTILIZATION)}]
set tap_area [dict get [areas] taps]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus UNPLACED }
}
lay_out [expr {($needed + $tap_area) / $::env(CORE_UTILIZATION)}]

puts [format "Floorplan: cells %.1f, port buffers %.1f, macros %.1f, taps %.1f um2" \
  [dict get $areas cells] $buffer_area [dict get $areas macros] [dict get [areas] taps]]
puts [format "Floorplan: core %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-28s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports whose names match any of the patterns, in dictionary order
proc matching_ports {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread the matching ports evenly over one edge between two coordinates, on
# tracks of the edge's pin layer.
proc spread_pins {patterns edge from to} {
  set block [ord::get_db_block]
  set names [matching_ports $patterns]
  if {![llength $names]} { error "no port matches $patterns" }

  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set track        0.048
  set track_offset 0.012
  if {$edge in {north south}} {
    set layer M5
    set size  {0.024 0.240}
  } else {
    set layer M4
    set size  {0.240 0.024}
  }
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $track} {
    error [format "%d ports of %s need %.2f um on the %s edge, only %.2f given" \
      [llength $names] $patterns [expr {2 * $track * [llength $names]}] $edge [expr {$to - $from}]]
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round(($along - $track_offset) / $track) * $track + $track_offset}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along 0.0] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Snapping a pin to its track is expected for every pin
suppress_message PPL 70

# Request ports, each over its own quarter of the north edge
for {set port 0} {$port < 4} {incr port} {
  spread_pins [list "req${port}_*"] north \
    [expr {$core_x0 + $port * $quarter + 1.0}] [expr {$core_x0 + ($port + 1) * $quarter - 1.0}]
}

# Scheduler ports on the south edge: checked requests under their bank's
# channel, and the shared tag-table and response ports in the centre.
set macro_edges {}
dict for {bank macros} $banks {
  set box [[dict get $macros fakeram_256x64] getBBox]
  dict set macro_edges $bank [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set bank0_east [expr {[lindex [dict get $macro_edges 0] 1] + $halo}]
set bank1_east [expr {[lindex [dict get $macro_edges 1] 1] + $halo}]
set bank2_west [expr {[lindex [dict get $macro_edges 2] 0] - $halo}]
set bank3_west [expr {[lindex [dict get $macro_edges 3] 0] - $halo}]

set centre_patterns {tt_* rsp_* err_*}
set centre_count [llength [matching_ports $centre_patterns]]
set chk_count    [llength [matching_ports chk1_*]]
set middle_width [expr {$bank2_west - $bank1_east}]
set chk_width    [expr {$middle_width * $chk_count / double($centre_count + 2 * $chk_count)}]

spread_pins {chk0_*} south $bank0_east [expr {$core_x0 + $quarter}]
spread_pins {chk1_*} south $bank1_east [expr {$bank1_east + $chk_width}]
spread_pins $centre_patterns south [expr {$bank1_east + $chk_width}] [expr {$bank2_west - $chk_width}]
spread_pins {chk2_*} south [expr {$bank2_west - $chk_width}] $bank2_west
spread_pins {chk3_*} south [expr {$core_x0 + 3 * $quarter}] $bank3_west

# Clock and core reset next to the southeast corner, where the clock spine ends
spread_pins {rst_n clk} south [expr {$core_x1 - 8.0}] [expr {$core_x1 - 2.0}]

# Test pins on the east edge, next to the TAP and MBIST controller in the northeast
spread_pins {tck tms tdi trst_n tdo test_mode scan_en scan_in* scan_out*} east \
  [expr {($core_y0 + $core_y1) / 2}] [expr {$core_y1 - 4.0}]

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no place"
  }
}

write_db $::env(FLOW_OUT)/floorplan/$::env(FLOW_TOP).odb
