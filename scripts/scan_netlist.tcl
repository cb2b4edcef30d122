# Stitched netlist of a placed or later sga database, for the scan shift run
set_thread_count 4
read_db $::env(SCAN_DB)

if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

write_verilog $::env(SCAN_NETLIST)
