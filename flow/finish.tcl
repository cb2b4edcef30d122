# Fill, final database, netlist and parasitics of sga
source flow/corners.tcl
load_corners 5_vt_eco.odb

set block [ord::get_db_block]

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
supply_connected 0

# Final database, DEF for the stream, and the netlist
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics, and timing on them at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc
report_corners 6_final
report_clock_tree 6_final

# Size
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
result "standard cells $cells, [format %.1f $area] um2 without fill and taps"
result "delay cells [count_masters HB*], buffers [count_masters BUF*]"
