# ============================================================================
# scan_swap.tcl    plain flip-flops swapped for scan flip-flops
# ============================================================================

read_db $::env(FLOW_OUT)/floorplan/$::env(FLOW_TOP).odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Replace each DFFHQNx<n> by the SDFHx<n> of the same Vt. Both have only QN,
# with the same function while SE is low. odb swaps only masters with equal pin
# lists, so the scan flop is a new instance that takes over the name and nets.
# SE goes to scan_en, and SI loops back to the flop's own QN until the chains
# are stitched after placement.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend skipped $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFHx${drive}_ASAP7_75t_$vt for $name"
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  set output [[$scan_inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}__qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
  lappend unscanned "[$inst getName] [$master getName]"
}
puts "Scan: $swapped flip-flops swapped, [llength $skipped] skipped by name"
puts "Scan: [llength $unscanned] flip-flops stay unscanned"
foreach line $unscanned { puts "  $line" }

write_db $::env(FLOW_OUT)/scan/$::env(FLOW_TOP).odb
