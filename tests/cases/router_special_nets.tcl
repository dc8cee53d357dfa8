# ============================================================================
# router_special_nets.tcl    detailed router crash on nets made special
# ============================================================================

# The detailed router crashes at its end (signal 11 in
# odb::dbITerm::setAccessPoint, called from io::Writer::updateDbAccessPoints)
# when it routes a database that it routed before, read from .odb, in which
# some routed nets were made special. The access points that the database
# keeps from the first routing cause it: with them removed, the same run
# completes. Three runs, each in a session of its own:
#
#   CASE_OUT=DIR STEP=route   openroad -exit -no_init -threads 4 tests/cases/router_special_nets.tcl
#   CASE_OUT=DIR STEP=special openroad -exit -no_init -threads 4 tests/cases/router_special_nets.tcl
#   CASE_OUT=DIR STEP=cleared openroad -exit -no_init -threads 4 tests/cases/router_special_nets.tcl
#
# The first routes 1,500 random kit cells clean in about a minute, the second
# crashes, and the third prints "routed".

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(CASE_OUT)
set step     $::env(STEP)

# ----------------------------------------------------------------------------
# Routed case
# ----------------------------------------------------------------------------

if {$step eq "route"} {
  file mkdir $out
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2*.lib*] { read_liberty $lib }

  # Random gates, each input on one of the last 200 outputs
  expr {srand(7)}
  set inputs [dict create INVx1 {A} NAND2xp5 {A B} NOR2xp33 {A B} AOI21xp5 {A1 A2 B} \
    OAI21xp5 {A1 A2 B} XOR2xp5 {A B} BUFx2 {A} DFFHQNx1 {D}]
  set drivers {}
  set ports {clk}
  for {set i 0} {$i < 32} {incr i} {
    lappend drivers in$i
    lappend ports in$i out$i
  }
  set gates {}
  for {set i 0} {$i < 1500} {incr i} {
    set kind [lindex [dict keys $inputs] [expr {int(rand() * [dict size $inputs])}]]
    set pins {}
    foreach pin [dict get $inputs $kind] {
      lappend pins ".$pin\([lindex $drivers end-[expr {int(rand() * min([llength $drivers], 200))}]]\)"
    }
    if {$kind eq "DFFHQNx1"} {
      lappend pins ".CLK(clk)" ".QN(n$i)"
    } else {
      lappend pins ".Y(n$i)"
    }
    lappend gates "  ${kind}_ASAP7_75t_R g$i ([join $pins {, }]);"
    lappend drivers n$i
  }
  set netlist [open $out/case.v w]
  puts $netlist "module case_top ([join $ports {, }]);"
  puts $netlist "  input clk;"
  for {set i 0} {$i < 32} {incr i} {
    puts $netlist "  input in$i;"
    puts $netlist "  output out$i;"
    puts $netlist "  assign out$i = [lindex $drivers end-[expr {$i * 7}]];"
  }
  foreach name [lrange $drivers 32 end] { puts $netlist "  wire $name;" }
  puts $netlist [join $gates \n]
  puts $netlist "endmodule"
  close $netlist
  read_verilog $out/case.v
  link_design case_top

  initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 1.08 -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid core -layers {M1 M2}
  pdngen
  global_placement -density 0.6 -skip_initial_place
  detailed_placement
  set_routing_layers -signal M2-M7
  global_route
  detailed_route -verbose 0
  write_db $out/routed.odb
  exit
}

# ----------------------------------------------------------------------------
# Second routing with ten routed nets made special
# ----------------------------------------------------------------------------

read_db $out/routed.odb
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# One net to route again, and ten others held as special nets
set changed [$block findNet n101]
odb::dbWire_destroy [$changed getWire]
set held 0
foreach net [$block getNets] {
  if {$held == 10} break
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  [$net getWire] detach
  $net setSpecial
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  incr held
}

if {$step eq "cleared"} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }
  foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
}

detailed_route -verbose 0
puts "routed"
