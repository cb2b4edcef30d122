# Detailed routing of sga, signal on M2 to M7
source flow/corners.tcl
load_corners 5_1_global_route.odb

# A report left by an earlier run must not stand in for this one.
set drc_report $build/reports/5_route_drc.rpt
file delete -force $drc_report

tee -variable route_log [list detailed_route -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 4 -verbose 1]

# The kit's technology LEF carries no antenna rules, so this check can only
# report what the LEF allows it to see; its count is recorded all the same.
result "antenna violations [check_antennas -verbose]"

# Final violations
# The database's markers keep an intermediate report of the router, so we
# count the final report instead, which the router writes empty when nothing
# is left, and hold it to the last iteration's figure in the log.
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
result "router violations $violations"

if {![design_is_routed]} {
  error "some nets are not routed"
}
save_stage 5_route.odb
