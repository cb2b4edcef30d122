# Picture of the placed sga: cells, macros and the M9 straps
read_db $::env(BUILD)/3_place.odb

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$options runs/sga_placed.jpg
