# ============================================================================
# drc_count.tcl    violations in a report of the detailed router
# ============================================================================

# The router writes one "violation type:" line for each marker it leaves. A
# report that is missing or unreadable is an error, not a count of 0.
proc drc_count {report} {
  if {![file readable $report]} { error "no router report $report" }
  set handle [open $report]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $handle
  return $count
}
