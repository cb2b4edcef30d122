# Detailed routing of sga, signal on M2 to M7
source flow/corners.tcl
load_corners 5_1_global_route.odb

detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 4 -verbose 1

# The kit's technology LEF carries no antenna rules, so this check can only
# report what the LEF allows it to see; its count is recorded all the same.
result "antenna violations [check_antennas -verbose]"

# Every marker left by the router is counted, and every net must be routed.
set markers 0
foreach marker [[ord::get_db_block] getMarkerCategories] {
  incr markers [$marker getMarkerCount]
}
result "router markers $markers"
if {![design_is_routed]} {
  error "some nets are not routed"
}
save_stage 5_route.odb
