# Global routing of sga on M2 to M7, with repair on its parasitics
source flow/corners.tcl
load_corners 4_cts.odb

# Tie cells
# Synthesis leaves one TIEHI and one TIELO for the whole block, and the TIEHI
# net reaches every SRAM's write mask and both reset synchronisers with 2 pF
# and a slew of 4.6 ns. Each load gets a tie cell of its own beside it.
foreach {cell port} $::env(TIE_CELLS) {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port -separation 1
}
detailed_placement
check_placement -verbose
read_sdc_after_tree placement

# The M7 bus stripes stay as obstructions from the floorplan. Routing fails
# here on any overflow left after its congestion passes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 5_1_global_route_before

# Repair on global-route parasitics
# Extracted wires after detailed routing loaded three row boundary nets 7%
# past the 320 ps slew limit (run r09), so the slew and capacitance targets
# here keep a margin.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_passes 1000000
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

global_connect
estimate_parasitics -global_routing
report_corners 5_1_global_route
report_clock_tree 5_1_global_route
result "delay cells [count_masters HB*], buffers [count_masters BUF*]"
save_stage 5_1_global_route.odb
