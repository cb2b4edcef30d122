# Floorplan of sga: outline, macros, pins, bus stripes and taps
source flow/common.tcl
source flow/outline.tcl

read_libraries
read_physical
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc constraints/sga_func.sdc
check_constraints 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Area after the scan swap
lassign [swapped_area] cell_area macro_area flops scan_flops
result "instances [llength [$block getInsts]], flops $flops, scan flops $scan_flops"
result "cell area after scan swap [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2"

# Outline
# The outline was fixed at RTL freeze: the frozen netlist's cells and macros
# at the starting utilization, in a rectangle of the set aspect ratio,
# rounded up to whole rows and sites. Later netlists keep it, so that the
# die stays within its goal, and their own starting utilization is reported.
# A level that has no outline yet takes that of its own netlist.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
if {$::env(CORE_WIDTH) eq "" && $::env(CORE_HEIGHT) eq ""} {
  lassign [starting_outline [expr {$cell_area + $macro_area}]] core_width core_height
  result "no outline set: the core holds this netlist at $::env(CORE_UTILIZATION)% at $::env(CORE_ASPECT):1"
} else {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
result "starting utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
result "core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros
# A macro's signal pins sit on M4 tracks, so each macro is moved off its
# edge by the fraction of a track pitch that puts its first pin on one.
set m4 [[$db getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [expr {double([$m4 getPitch]) / $dbu}]
set m4_offset [expr {double([lindex [$m4_grid getGridY] 0]) / $dbu}]

proc place_macro_at {inst x y orient edge} {
  global dbu m4_pitch m4_offset
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set off [expr {fmod($pin_y - $m4_offset, $m4_pitch)}]
  if {$off < 0} {
    set off [expr {$off + $m4_pitch}]
  }
  if {$edge eq "north"} {
    set y [expr {$y - $off}]
  } elseif {$off > 0} {
    set y [expr {$y + $m4_pitch - $off}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  result "macro [$inst getName] $orient at [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]]"
}

set columns {}
set node_table ""
set base_memory ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {g_group\\?\[(\d+)\\?\]} $name -> group]} {
    lappend columns [list $group $inst]
  } elseif {$master eq "fakeram_256x64" && [string match *u_node_table* $name]} {
    set node_table $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_base_mem* $name]} {
    set base_memory $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}
if {$node_table eq "" || $base_memory eq "" || [llength $columns] == 0} {
  error "node table, base memory or column macros not found"
}
set columns [lsort -integer -index 0 $columns]

# Node table flush north and base memory flush south in the west zone, pins
# facing east to the sequencer
set table_x [expr {$core_left + $::env(TABLE_MACRO_WEST)}]
set table_height [expr {double([[$node_table getMaster] getHeight]) / $dbu}]
place_macro_at $node_table $table_x [expr {$core_top - $table_height}] MY north
place_macro_at $base_memory $table_x $core_bottom R180 south

# Row-group slices west to east
# Column macro K stands at the east end of slice K, flush north for even K and
# south for odd K, with its pins facing west into its own slice.
set groups [llength $columns]
set array_left [expr {$core_left + $::env(WEST_ZONE)}]
set array_right [expr {$core_right - $::env(EAST_ZONE)}]
set slice [expr {($array_right - $array_left) / $groups}]
result "row-group slices [format %.2f $slice] um wide from x = [format %.2f $array_left] um"
foreach entry $columns {
  lassign $entry group inst
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {floor(($array_left + ($group + 1) * $slice - $width) / $site_width) * $site_width}]
  if {$group % 2 == 0} {
    place_macro_at $inst $x [expr {$core_top - $height}] R0 north
  } else {
    place_macro_at $inst $x $core_bottom MX south
  }
}

# Channels between macros on one edge, and from the table macros to the
# first column macro, must exceed the set minimum.
set column_width [expr {double([[[lindex $columns 0 1] getMaster] getWidth]) / $dbu}]
set same_edge_channel [expr {2 * $slice - $column_width}]
set table_channel [expr {double([[[lindex $columns 0 1] getBBox] xMin] - [[$node_table getBBox] xMax]) / $dbu}]
set east_channel [expr {$core_right - double([[[lindex $columns end 1] getBBox] xMax]) / $dbu}]
result "channels [format %.2f $same_edge_channel] um between column macros, [format %.2f $table_channel] um from the table macros, [format %.2f $east_channel] um to the east edge"
foreach channel [list $same_edge_channel $table_channel $east_channel] {
  if {$channel <= $::env(CHANNEL_MIN)} {
    error "a macro channel of [format %.2f $channel] um is not wider than $::env(CHANNEL_MIN) um"
  }
}

# Halos keep cells off the macro edges
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $halo $halo $halo $halo 0
  }
}

# Bus stripes on M7
# The chip's buses cross the block on M7, so a third of its tracks is
# obstructed in stripes of 20 tracks in every 60 across the whole block.
set m7 [[$db getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [$m7_grid getGridX]
set m7_pitch [$m7 getPitch]
set bus_tracks $::env(M7_BUS_TRACKS)
set bus_period $::env(M7_BUS_PERIOD)
set stripes 0
set die [$block getDieArea]
for {set first $bus_tracks} {$first < [llength $m7_tracks]} {incr first $bus_period} {
  set last [expr {min($first + $bus_tracks, [llength $m7_tracks]) - 1}]
  set x_low [expr {[lindex $m7_tracks $first] - $m7_pitch / 2}]
  set x_high [expr {[lindex $m7_tracks $last] + $m7_pitch / 2}]
  odb::dbObstruction_create $block $m7 $x_low [$die yMin] $x_high [$die yMax]
  incr stripes
}
result "M7 bus stripes $stripes, $bus_tracks tracks in every $bus_period from track $bus_tracks"

# Pins
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set middle [expr {$height / 2}]
set west_zone_end [expr {$core_left + $::env(WEST_ZONE)}]
set job_pins [ports_matching job_*]
set graph_pins [ports_matching graph_*]
set clock_pins [list clk rst_n]
set result_pins [ports_matching result_*]
set ring_pins [concat ring_clk ring_rst_n [ports_matching ring_in_*] [ports_matching ring_out_*]]
set test_pins [list scan_en scan_mode {scan_in[8]} {scan_out[8]}]

# Job port on the upper west edge, graph load on the lower, clock and reset between
set_io_pin_constraint -pin_names $job_pins -region left:[expr {$middle + 4}]-[expr {$height - 2}]
set_io_pin_constraint -pin_names $clock_pins -region left:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names $graph_pins -region left:2-[expr {$middle - 4}]

# Results on the east edge, ring and scan control under the ring node
set_io_pin_constraint -pin_names $result_pins -region right:*
set_io_pin_constraint -pin_names [concat $ring_pins $test_pins] -region bottom:2-[expr {$west_zone_end - 2}]
foreach group [list $job_pins $graph_pins $result_pins $ring_pins] {
  set_io_pin_constraint -group -order -pin_names $group
}

# Chain K is stitched from the Kth eighth of the flops from the west, so its
# ports sit under that part of the south edge.
set chains $::env(SCAN_CHAINS_CLK)
set chain_width [expr {$width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:[expr {$chain * $chain_width + 2}]-[expr {($chain + 1) * $chain_width - 2}]
}

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -corner_avoidance 2 -min_distance 0.192

# Taps and end caps
# Rows are cut around every macro by its halo.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

report_design_area
save_stage 2_1_floorplan.odb
