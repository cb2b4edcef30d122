# Holds the placed sga and the flow's settings to the floorplan and scan targets
# Run by make (check-floorplan); CHECK_ODB and CHECK_EDIT are optional.

set build $::env(BUILD)
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_place.odb"}]
read_db $odb_file

# A miss listed in signoff/pending under the check's name is reported as
# open and does not fail the run; a listed check that passes fails, since
# its row must then be removed.
set listed {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend listed $key
  }
}
close $pending

set failures 0
proc check {name ok detail} {
  set open [expr {$name in $::listed}]
  if {$ok && $open} {
    puts "FAIL $name: $detail, but signoff/pending still lists it"
    incr ::failures
  } elseif {$ok} {
    puts "PASS $name: $detail"
  } elseif {$open} {
    puts "OPEN $name: $detail (signoff/pending)"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Targets of the specification
set target_utilization 52.0
set target_aspect 1.4
set target_top_layer M7
set target_bus_share [expr {1.0 / 3}]
set target_channel 14.0
set target_table_west 14.0
set target_clk_chains 8
set target_ring_chains 1

# Array length
# The design description sets the row count by the define SGA_ROWS, with one
# column macro for every four rows.
set rows ""
foreach define $::env(DEFINES) {
  regexp {^SGA_ROWS=(\d+)$} $define -> rows
}
if {$rows eq ""} {
  error "no SGA_ROWS define in $::env(DESIGN_FILE)"
}
set target_groups [expr {$rows / 4}]

# Flow settings
check setting_utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] "CORE_UTILIZATION $::env(CORE_UTILIZATION), target $target_utilization"
check setting_aspect [expr {$::env(CORE_ASPECT) == $target_aspect}] "CORE_ASPECT $::env(CORE_ASPECT), target $target_aspect"
check setting_top_layer [expr {$::env(MAX_ROUTING_LAYER) eq $target_top_layer}] "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), target $target_top_layer"
set bus_share [expr {double($::env(M7_BUS_TRACKS)) / $::env(M7_BUS_PERIOD)}]
check setting_bus_tracks [expr {abs($bus_share - $target_bus_share) < 0.01}] "M7 bus share [format %.3f $bus_share], target [format %.3f $target_bus_share]"
check setting_channel [expr {$::env(CHANNEL_MIN) >= $target_channel}] "CHANNEL_MIN $::env(CHANNEL_MIN) um, target over $target_channel um"
check setting_table_west [expr {$::env(TABLE_MACRO_WEST) >= $target_table_west}] "TABLE_MACRO_WEST $::env(TABLE_MACRO_WEST) um, target $target_table_west um or more"
check setting_chains [expr {$::env(SCAN_CHAINS_CLK) == $target_clk_chains && $::env(SCAN_CHAINS_RING) == $target_ring_chains}] "chains $::env(SCAN_CHAINS_CLK) on clk and $::env(SCAN_CHAINS_RING) on ring_clk"

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_width / $core_height}]
check aspect [expr {abs($aspect - $target_aspect) <= 0.02}] "core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect]"

# Starting utilization from the synthesized netlist, counted with the scan swap
set netlist [open $build/1_synth.v]
set text [read $netlist]
close $netlist
set start_area 0.0
foreach {line master name} [regexp -all -inline -line {^\s+(\S+_ASAP7_75t_\S+|fake\S+)\s+(\S+)\s+\(} $text] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt] && ![regexp $::env(SYNC_PATTERN) $name]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    check netlist_cells 0 "$master of $name is not in the libraries"
    continue
  }
  set start_area [expr {$start_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set start_utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
check start_utilization [expr {abs($start_utilization - $target_utilization) <= 1.0}] "[format %.1f $start_area] um2 of cells after scan swap and macros, [format %.2f $start_utilization]% of the core"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts "INFO placed utilization [format %.1f [expr {100.0 * $placed_area / ($core_width * $core_height)}]]%, taps and repair buffers included"

# Macros
set columns {}
set node_table ""
set base_memory ""
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64" && [regexp {g_group\\?\[(\d+)\\?\]} $name -> group]} {
    dict set columns $group $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_node_table* $name]} {
    set node_table $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_base_mem* $name]} {
    set base_memory $inst
  } else {
    check macro_known 0 "$name of $master has no place in the floorplan"
  }
}
check macro_count [expr {[llength $macros] == $target_groups + 2 && [dict size $columns] == $target_groups && $node_table ne "" && $base_memory ne ""}] "[llength $macros] macros, [dict size $columns] column macros, [expr {$target_groups + 2}] and $target_groups expected for $rows rows"

# Which edge a macro's signal pins are on, after its orientation
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax])} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  } elseif {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  lassign [macro_box $inst] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_left - 1e-6 && $y0 >= $core_bottom - 1e-6 && $x1 <= $core_right + 1e-6 && $y1 <= $core_top + 1e-6}]
  set box [$inst getBBox]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check macro_legal/$name [expr {$inside && $on_grid && $fixed}] "at [format %.3f $x0] [format %.3f $y0], inside the core $inside, on grid $on_grid, status [$inst getPlacementStatus]"
  set halo [$inst getHalo]
  set halo_ok [expr {$halo ne "NULL" && [um [$halo xMin]] >= $::env(MACRO_HALO) - 1e-6}]
  check macro_halo/$name $halo_ok "keep-out of $::env(MACRO_HALO) um on every side"
}

# Flush edges, slices and pin edges
set flush 0.1
set array_left [expr {$core_left + $::env(WEST_ZONE)}]
set array_right [expr {$core_right - $::env(EAST_ZONE)}]
set slice [expr {($array_right - $array_left) / $target_groups}]
dict for {group inst} $columns {
  lassign [macro_box $inst] x0 y0 x1 y1
  set name [$inst getName]
  if {$group % 2 == 0} {
    set edge_ok [expr {$core_top - $y1 < $flush}]
    set edge north
  } else {
    set edge_ok [expr {$y0 - $core_bottom < $flush}]
    set edge south
  }
  set slice_left [expr {$array_left + $group * $slice}]
  set slice_right [expr {$slice_left + $slice}]
  set in_slice [expr {$x0 >= $slice_left - 1e-6 && $x1 <= $slice_right + 1e-6}]
  set pins [pin_edge $inst]
  check column_macro/$group [expr {$edge_ok && $in_slice && $pins eq "west"}] "flush $edge $edge_ok, inside slice [format %.2f $slice_left]-[format %.2f $slice_right] $in_slice, pins face $pins"
}
foreach {inst edge} [list $node_table north $base_memory south] {
  if {$inst eq ""} continue
  lassign [macro_box $inst] x0 y0 x1 y1
  set edge_ok [expr {$edge eq "north" ? $core_top - $y1 < $flush : $y0 - $core_bottom < $flush}]
  set west_gap [expr {$x0 - $core_left}]
  set pins [pin_edge $inst]
  check table_macro/[$inst getName] [expr {$edge_ok && $west_gap >= $target_table_west && $x1 <= $array_left && $pins eq "east"}] "flush $edge $edge_ok, [format %.2f $west_gap] um from the west edge, pins face $pins"
}

# Channels between macros, and between macros and the core edge
set narrow {}
foreach a $macros {
  lassign [macro_box $a] ax0 ay0 ax1 ay1
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    lassign [macro_box $b] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend narrow "[$a getName] overlaps [$b getName]"
    } elseif {$gap_y < 0 && $gap_x <= $target_channel} {
      lappend narrow "[$a getName] to [$b getName] [format %.2f $gap_x] um"
    } elseif {$gap_x < 0 && $gap_y <= $target_channel} {
      lappend narrow "[$a getName] to [$b getName] [format %.2f $gap_y] um"
    }
  }
  foreach gap [list [expr {$ax0 - $core_left}] [expr {$core_right - $ax1}] [expr {$ay0 - $core_bottom}] [expr {$core_top - $ay1}]] {
    if {$gap > $flush && $gap <= $target_channel} {
      lappend narrow "[$a getName] to the core edge [format %.2f $gap] um"
    }
  }
}
check channels [expr {[llength $narrow] == 0}] [expr {[llength $narrow] ? [join $narrow "; "] : "every channel wider than $target_channel um"}]

# Keep-outs hold no standard cell
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set outer [$macro getBBox]
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    if {[$box xMax] > [$outer xMin] - $halo && [$box xMin] < [$outer xMax] + $halo && [$box yMax] > [$outer yMin] - $halo && [$box yMin] < [$outer yMax] + $halo} {
      if {![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr intruders
        if {$intruders <= 5} {
          puts "INFO [$inst getName] lies inside the keep-out of [$macro getName]"
        }
      }
    }
  }
}
check keepouts [expr {$intruders == 0}] "$intruders standard cells inside macro keep-outs"

# Pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        return [list west [[$box getTechLayer] getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      } elseif {[$box xMax] >= [$die xMax]} {
        return [list east [[$box getTechLayer] getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      } elseif {[$box yMin] <= [$die yMin]} {
        return [list south [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      } elseif {[$box yMax] >= [$die yMax]} {
        return [list north [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
      }
    }
  }
  return [list none none 0]
}

set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set wrong {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  lassign [pin_side $bterm] side layer position
  switch -glob -- $name {
    job_* - graph_* { set want west }
    clk - rst_n { set want west }
    result_* { set want east }
    ring_* - scan_* { set want south }
    default { set want unknown }
  }
  if {$side ne $want} {
    lappend wrong "$name on $side"
  } elseif {$name in {clk rst_n} && abs($position - $die_height / 2) > 5.0} {
    lappend wrong "$name at y = [format %.1f $position] um, away from the middle"
  } elseif {$layer ni {M4 M5}} {
    lappend wrong "$name on $layer"
  }
}
check pin_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "$signal_ports signal pins on their edges"}]

# Supply pins on M9 only
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_layers [[$box getTechLayer] getName]
    }
  }
}
check supply_pins [expr {[dict keys $supply_layers] eq "M9"}] "supply pin shapes by layer: $supply_layers"

# Routing layers: bus stripes on M7, nothing but supply above it
set m7 [$tech findLayer M7]
set m7_tracks [llength [[$block findTrackGrid $m7] getGridX]]
set m7_pitch [$m7 getPitch]
set blocked 0
set stripe_starts {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  incr blocked [expr {round(double([$box xMax] - [$box xMin]) / $m7_pitch)}]
  lappend stripe_starts [$box xMin]
}
set share [expr {double($blocked) / $m7_tracks}]
set stripe_starts [lsort -integer $stripe_starts]
set spacing_ok 1
for {set i 1} {$i < [llength $stripe_starts]} {incr i} {
  set step [expr {[lindex $stripe_starts $i] - [lindex $stripe_starts [expr {$i - 1}]]}]
  if {$step != $::env(M7_BUS_PERIOD) * $m7_pitch} {
    set spacing_ok 0
  }
}
check m7_bus_stripes [expr {abs($share - $target_bus_share) <= 0.03 && $spacing_ok}] "[llength $stripe_starts] stripes over the full height, $blocked of $m7_tracks tracks ([format %.1f [expr {100 * $share}]]%), evenly spaced $spacing_ok"

set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
      incr high_signal
      break
    }
  }
}
set supply_m8_m9 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
        incr supply_m8_m9
      }
    }
  }
}
check routing_layers [expr {$high_signal == 0 && $supply_m8_m9 > 0}] "$high_signal signal nets above $target_top_layer, $supply_m8_m9 supply straps on M8 and M9"

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CLKBUF)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan inputs and ports that a net feeds, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm]
  }
  return $found
}

# The port that drives a net, through buffers
proc net_source {net} {
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops {}
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL" || [net_source $enable_net] ne "scan_en"} {
      incr wrong_enable
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}

set unsynchronised {}
foreach name $plain_flops {
  if {![regexp $::env(SYNC_PATTERN) $name]} {
    lappend unsynchronised $name
  }
}
check scan_coverage [expr {[llength $unsynchronised] == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $unsynchronised] of them outside synchronisers [lrange $unsynchronised 0 4]"
check scan_enable [expr {$wrong_enable == 0}] "$wrong_enable scan flops with SE off scan_en"

set chained {}
set chain_report {}
set lengths {clk {} ring_clk {}}
set chain_problems {}
for {set index 0} {$index < $target_clk_chains + $target_ring_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    lappend chain_problems "chain $index has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set roots {}
  set last ""
  while {1} {
    set flops {}
    set reached_out 0
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && [$object getName] eq [$out_port getName]} {
        set reached_out 1
      } elseif {$kind eq "flop"} {
        lappend flops $object
      }
    }
    if {$reached_out && [llength $flops] == 0} break
    if {[llength $flops] != 1} {
      lappend chain_problems "chain $index splits or ends after $length flops"
      break
    }
    set inst [lindex $flops 0]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      lappend chain_problems "chain $index meets $name twice"
      break
    }
    dict set chained $name $index
    dict set roots [clock_root $inst] 1
    set last $name
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $index stops at $name"
      break
    }
  }
  set root [lindex [dict keys $roots] 0]
  set want [expr {$index < $target_clk_chains ? "clk" : "ring_clk"}]
  if {[dict size $roots] != 1 || $root ne $want} {
    lappend chain_problems "chain $index clocked by [dict keys $roots], not $want"
  }
  if {[regexp $::env(SYNC_PATTERN) $last]} {
    lappend chain_problems "chain $index ends on synchroniser stage $last"
  }
  dict lappend lengths $want $length
  puts "INFO chain $index on $want: $length flops, last $last"
}
set missing [expr {[dict size $scan_flops] - [dict size $chained]}]
set clk_lengths [dict get $lengths clk]
set balance_ok [expr {[llength $clk_lengths] == $target_clk_chains && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}]
check scan_chains [expr {[llength $chain_problems] == 0 && $missing == 0 && $balance_ok}] "[dict size $chained] of [dict size $scan_flops] scan flops chained, clk chain lengths $clk_lengths, ring chain [dict get $lengths ring_clk] [join $chain_problems {; }]"

if {$failures > 0} {
  puts "CHECK floorplan: $failures failed"
  exit 1
}
puts "CHECK floorplan: all passed but those open in signoff/pending"
