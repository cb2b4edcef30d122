# Picture of sga: cells, macros and the M9 straps, with the signal layers
# shown only for a routed database
read_db $::env(IMAGE_DB)

set options {}
set hidden {M8 V1 V2 V3 V4 V5 V6 V7 V8}
if {!$::env(IMAGE_ROUTED)} {
  lappend hidden M1 M2 M3 M4 M5 M6 M7
}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$options $::env(IMAGE_FILE)
