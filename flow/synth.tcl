# ============================================================================
# synth.tcl    Yosys synthesis of dundeen_cbc at the slow corner
# ============================================================================

yosys -import

set top      $::env(FLOW_TOP)
set out      $::env(FLOW_OUT)/synth
set libs     $::env(FLOW_LIBS_SS)
set flop_lib $::env(FLOW_FLOP_LIB)
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) { lappend dont_use -dont_use $pattern }
set liberty {}
foreach lib $libs { lappend liberty -liberty $lib }
set all_liberty $liberty
foreach lib $::env(FLOW_MACRO_LIBS) { lappend all_liberty -liberty $lib }

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib [concat $libs $::env(FLOW_MACRO_LIBS)] { read_liberty -lib $lib }

set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -G $assignment }
set includes {}
foreach directory $::env(FLOW_INCLUDES) { lappend includes -I $directory }
# Assertions are dropped: kept, they reach the netlist as $check cells that
# no other tool reads.
read_slang {*}$parameters {*}$includes --keep-hierarchy --ignore-assertions --top $top {*}$::env(FLOW_SOURCES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis, by module
# ----------------------------------------------------------------------------

# Yosys maps adders and comparators to a ripple carry chain by default, which
# is over 1.8 ns for 64 bits at the slow corner. The Han-Carlson prefix tree
# takes log2 levels at about half the area of Kogge-Stone.
synth -top $top -noabc -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -noabc -run fine:
opt_clean -purge

# Name every flop after the wire bit that it drives, for equivalence and scan.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use
opt -undriven

# Cells by module, with the logic not yet mapped
tee -o $out/cells_by_module.rpt stat {*}$all_liberty

# The design is flattened ahead of ABC, since most long paths cross a module
# boundary (port to lane, lane to crossbar to bank, bank to tag-table port).
# Mapped module by module, each half met the delay target on its own.
flatten
opt_clean -purge

# ABC maps with LVT and RVT only. SLVT is left to timing repair, which spends
# it only where a path needs it, to keep SLVT under the specification's 28%.
set abc_liberty {}
foreach lib $libs {
  foreach vt $::env(SYNTH_VT) {
    if {[string match *_${vt}_SS_* [file tail $lib]]} { lappend abc_liberty -liberty $lib }
  }
}

# ABC sizes each register input for a load of 3.9 fF, about a placed net of a
# few microns, and each register output as driven by a BUFx2. Without these it
# sizes every gate for no load.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints

# Delay-oriented ABC script. The default one rebuilds carry trees into chains of
# wide OR gates, 20 levels deep on a 52-bit increment.
set abc_script "+strash;&get,-n;&st;&syn2;&if,-g;&st;&synch2;&nf,{D};&put;buffer,-p;upsize,{D};dnsize,{D};stime,-p"
abc -D $::env(SYNTH_DELAY_PS) -constr $out/abc.constr {*}$abc_liberty {*}$dont_use -script $abc_script
opt_clean -purge

# Ports stay buses, as the RTL declares them, so that the bench runs on the
# netlist unchanged.
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

check
tee -o $out/cells.rpt stat {*}$all_liberty

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
