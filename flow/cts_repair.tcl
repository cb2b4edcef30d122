# Setup repair at SS and hold repair at FF after the clock tree
source flow/corners.tcl
load_corners 4_2_ring_hold.odb
read_sdc_after_tree placement
report_corners 4_cts_before

# Setup first, then hold
# Hold buffers go in only where the setup slack at SS covers them.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
supply_connected 0
estimate_parasitics -placement
check_constraints 4_cts
report_clock_tree 4_cts
report_corners 4_cts
report_design_area
result "delay cells [count_masters HB*], buffers [count_masters BUF*]"
save_stage 4_cts.odb
