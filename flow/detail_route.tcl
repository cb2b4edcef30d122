# Detailed routing of sga, signal on M2 to M7
source flow/corners.tcl
source flow/router_report.tcl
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
result "router violations [router_violations $route_log $drc_report]"

if {![design_is_routed]} {
  error "some nets are not routed"
}
save_stage 5_route.odb
