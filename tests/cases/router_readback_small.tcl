# ============================================================================
# router_readback_small.tcl    a small trial for DRT-1231 on a routed database
# ============================================================================

# On dundeen_cbc the detailed router stops with "[ERROR DRT-1231] Pin ... does
# not have access point" when it routes again, in a session of its own, the
# route stage's database (tests/cases/router_readback.tcl). Every pin that it
# named was the SE or SI pin of an SDFHx1 register, whose pin in the kit has an
# M2 shape besides M1, and the kept wire met the pin on that M2 shape. This
# case tries that in small: random scan registers on one chain with a shared
# scan enable, and random gates. It does NOT show the error: at 3,000 and at
# 20,000 cells the second routing ends with "routed" (runs/r14_clean.rst,
# section 10). Two
# runs, each in a session of its own:
#
#   CASE_OUT=DIR STEP=route openroad -exit -no_init -threads 4 tests/cases/router_readback_small.tcl
#   CASE_OUT=DIR STEP=again openroad -exit -no_init -threads 4 tests/cases/router_readback_small.tcl
#
# The first routes the random design and writes the database; the second
# reads it and routes again, printing "routed" if the router does not stop.
# CELLS sets the number of cells (3,000 by default).

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(CASE_OUT)
set step     $::env(STEP)
set cells    [expr {[info exists ::env(CELLS)] ? $::env(CELLS) : 3000}]

if {$step eq "route"} {
  file mkdir $out
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_2*.lib*] { read_liberty $lib }

  # Random gates and scan registers, each input on one of the last 200
  # outputs; the registers form one scan chain with a shared scan enable.
  expr {srand(11)}
  set inputs [dict create INVx1 {A} NAND2xp5 {A B} NOR2xp33 {A B} AOI21xp5 {A1 A2 B} \
    OAI21xp5 {A1 A2 B} BUFx2 {A} SDFHx1 {D}]
  set drivers {}
  set ports {clk se si}
  for {set i 0} {$i < 32} {incr i} {
    lappend drivers in$i
    lappend ports in$i out$i
  }
  set gates {}
  set chain si
  for {set i 0} {$i < $cells} {incr i} {
    set kind [lindex [dict keys $inputs] [expr {int(rand() * [dict size $inputs])}]]
    set pins {}
    foreach pin [dict get $inputs $kind] {
      lappend pins ".$pin\([lindex $drivers end-[expr {int(rand() * min([llength $drivers], 200))}]]\)"
    }
    if {$kind eq "SDFHx1"} {
      lappend pins ".CLK(clk)" ".SE(se)" ".SI($chain)" ".QN(n$i)"
      set chain n$i
    } else {
      lappend pins ".Y(n$i)"
    }
    lappend gates "  ${kind}_ASAP7_75t_R g$i ([join $pins {, }]);"
    lappend drivers n$i
  }
  set netlist [open $out/case.v w]
  puts $netlist "module case_top ([join $ports {, }]);"
  puts $netlist "  input clk, se, si;"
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
  puts "written"
  exit
}

if {$step ne "again"} { error "STEP is $step, not route or again" }

# ----------------------------------------------------------------------------
# Second routing of the database read back, with no edit
# ----------------------------------------------------------------------------

read_db $out/routed.odb
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

detailed_route -droute_end_iter 1 -verbose 0
puts "routed"
