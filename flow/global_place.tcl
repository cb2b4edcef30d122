# Global placement of sga
source flow/common.tcl
load_stage 2_floorplan.odb

buffer_ports

global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
  {*}$::env(GPL_ARGS)

check_constraints 3_1_global_place 1
report_timing 3_1_global_place
save_stage 3_1_global_place.odb
