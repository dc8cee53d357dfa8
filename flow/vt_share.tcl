# ============================================================================
# vt_share.tcl    cell count by threshold voltage
# ============================================================================

# The specification allows at most 28% SLVT cells.
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "Vt %-2s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
