# The routed clock ECO's slew check, run alone on a routed database and its
# parasitics, to show it failing on a bad input
source flow/corners.tcl
source flow/clock_slew.tcl
load_corners $::env(SLEW_DB) typical
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc
read_spef -corner typical $::env(SLEW_SPEF)
flop_clock_slew check 1
puts "PASS clock slew"
