# Power grid of sga, fed from its M9 straps
source flow/common.tcl
load_stage 2_2_scan_swap.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# The M7 pairs must stay between the bus stripes. We centre one pair in the
# free tracks of every second stripe period, counted from the core edge.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {double([$m7 getPitch]) / $dbu}]
set free_first [expr {2 * $::env(M7_BUS_TRACKS)}]
set free_last [expr {$::env(M7_BUS_TRACKS) + $::env(M7_BUS_PERIOD) - 1}]
set free_centre [expr {([lindex $m7_tracks $free_first] + [lindex $m7_tracks $free_last]) / 2.0 / $dbu}]
set m7_width 0.288
set m7_spacing 0.096
set m7_period [expr {2 * $::env(M7_BUS_PERIOD) * $m7_pitch}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_offset [expr {$free_centre - $m7_width - $m7_spacing / 2 - $core_left}]
result "M7 straps every [format %.2f $m7_period] um from [format %.3f [expr {$m7_offset + $core_left}]] um"

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_period -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the deck's cut spacing, and so do V8 arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# M5 straps cross every SRAM's M4 supply rails at close pitch, since the
# SRAMs draw most of the block's current on a small area.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.1
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

supply_connected
save_stage 2_floorplan.odb
