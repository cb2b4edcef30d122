# Detailed routing of sga, signal on M2 to M7
source flow/corners.tcl
load_corners 5_1_global_route.odb

detailed_route -output_drc $build/reports/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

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
