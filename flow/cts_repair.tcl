# Setup repair at SS and hold repair at FF after the clock tree
source flow/corners.tcl
load_corners 4_2_ring_hold.odb
read_sdc_after_tree placement
report_corners 4_cts_before

# Electrical repair
# repair_design passes over a net held constant by case analysis, so the scan
# enable kept its 19,800 loads on the port with a slew of 190 ns. The case
# analysis is lifted for this repair alone, which gives the enable its tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
result "scan_en drives [llength [$scan_enable getITerms]] pins after repair_design"

# Setup first, then hold
# Hold buffers go in only where the setup slack at SS covers them. The hold
# repair counts a pass for each endpoint it mends, so its pass limit is set
# far above the endpoint count, or it stops after one buffer on each.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_passes 1000000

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
