# Timing view of the routed sga at one corner, and its LEF abstract
source flow/common.tcl
set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output.
if {$corner eq "SS"} {
  set libs $::env(CELL_LIBS)
} elseif {$corner eq "FF"} {
  set libs $::env(FAST_CELL_LIBS)
} else {
  error "no views for corner $corner"
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The ports' driving cell stays out of the constraints here, because
# write_timing_model would count it into every arc of the view.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

# The view carries the tree's latency, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
result "view $corner: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
write_timing_model -library_name sga_$corner -cell_name sga $build/sga_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/sga.lef
}
