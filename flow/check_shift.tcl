# Shift-mode constraints read on the stitched database
source flow/common.tcl
read_libraries
read_db $build/3_2_scan_stitch.odb
read_sdc constraints/sga_shift.sdc
source $platform/setRC.tcl

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# gated registers show as unclocked here. The count is reported, not judged.
set text [report_to shift_check_setup.txt {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
foreach line [split $text "\n"] {
  if {[string match "Warning:*" $line]} {
    puts $line
  }
}
estimate_parasitics -placement
report_to shift_timing.txt {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
}
result "shift setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps (ideal clocks, no hold repair yet)"
