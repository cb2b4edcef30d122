# The detailed router's final violation count
# The database's markers keep an intermediate report of the router, so the
# final report is counted instead, which the router writes empty when
# nothing is left, and it is held to the last iteration's figure in the log.
proc router_violations {route_log drc_report} {
  set iteration_counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {[llength $iteration_counts] == 0} {
    error "no violation count in the router's log"
  }
  set final_count [lindex $iteration_counts end]
  if {![file exists $drc_report]} {
    error "the router wrote no final report $drc_report"
  }
  set file [open $drc_report]
  set text [string trim [read $file]]
  close $file
  set violations 0
  set places 0
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: \S} $line]} {
      incr violations
    } elseif {[regexp {^\s+bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+$} $line]} {
      incr places
    } elseif {![regexp {^\s+srcs:} $line]} {
      error "$drc_report: cannot parse '$line'"
    }
  }
  if {$places != $violations} {
    error "$drc_report: $violations violations but $places places"
  }
  if {$violations != $final_count} {
    error "$drc_report has $violations violations, the router's last iteration $final_count"
  }
  return $violations
}
