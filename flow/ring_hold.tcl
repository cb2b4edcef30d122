# Hold of the ring domain at FF, mended with the kit's delay cells
source flow/corners.tcl
load_corners 4_1_clock_tree.odb
read_sdc_after_tree placement

# The ring clock carries 300 ps of uncertainty for hold too, so each
# ring-domain endpoint, scan hops and ports included, needs about 270 ps at
# FF. That takes a chain of buffers, so the HB delay cells are freed for this
# repair alone. Hold to the compute clock is set aside in this session only,
# so that nothing else gets a delay cell; the compute domain is repaired
# after this stage with plain buffers.
set_false_path -hold -to [get_clocks clk]
unset_dont_use $::env(RING_DELAY_CELLS)
set delay_cells_before [count_masters HB*]
report_to 4_2_ring_hold_before.txt {
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1
}
result "ring hold before repair: [format %.1f [sta::worst_slack -min -corner fast]] ps at FF, [format %.1f [sta::worst_slack -min -corner slow]] ps at SS"

set buffers_before [count_masters BUF*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_passes 1000000
set delay_cells [expr {[count_masters HB*] - $delay_cells_before}]
result "ring hold after repair: [format %.1f [sta::worst_slack -min -corner fast]] ps at FF, [format %.1f [sta::worst_slack -min -corner slow]] ps at SS"
result "delay cells added $delay_cells, budget $::env(RING_DELAY_BUDGET), plain buffers added [expr {[count_masters BUF*] - $buffers_before}]"
if {$delay_cells > $::env(RING_DELAY_BUDGET)} {
  error "the ring domain took $delay_cells delay cells, over its budget of $::env(RING_DELAY_BUDGET)"
}

detailed_placement
check_placement -verbose
save_stage 4_2_ring_hold.odb
