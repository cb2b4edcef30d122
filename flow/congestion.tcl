# Global-route congestion of the placed sga, for judging the floorplan
source flow/common.tcl
load_stage 3_place.odb

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
report_timing 3_place_groute global_routing
