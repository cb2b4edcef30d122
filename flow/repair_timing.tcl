# Setup repair of the placed sga, judged at SS with ideal clocks
source flow/common.tcl
load_stage 3_3_detail_place.odb

# A bounded repair: it takes the worst fifth of the violating endpoints three
# times, which is where sizing and Vt swaps still pay at this stage.
estimate_parasitics -placement
repair_timing -setup -max_passes 3 -repair_tns 20

detailed_placement
check_placement -verbose

global_connect
supply_connected 0
check_constraints 3_place
report_timing 3_place
report_design_area
report_cell_usage -verbose

# Threshold-voltage mix
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
result "cells $cells: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]%)"

save_stage 3_place.odb
