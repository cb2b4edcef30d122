# Electrical repair and detailed placement of sga
source flow/common.tcl
load_stage 3_2_scan_stitch.odb

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
supply_connected 0
check_constraints 3_3_detail_place
report_timing 3_3_detail_place
save_stage 3_3_detail_place.odb
