# Timing repair of the routed sga on its extracted parasitics
source flow/corners.tcl
load_corners 5_route.odb
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
report_corners 5_eco_before

# Scan paths
# The functional constraints hold scan_en at 0, so no stage before this one
# timed the scan inputs. With scan_en free, each chain hop gets its hold
# check at FF on the functional clock tree. Shift-mode constraints can't serve
# here, because OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
report_corners 5_eco_scan_free

# Registers on the register tree's trunk
# The tree builder left a few registers on trunk nets, at the far end of long
# wires, and one of them sees 70 ps of clock slew at TT against the 60 ps
# allowed. Each moves to the nearest leaf buffer that its trunk net drives, and
# both nets are routed again. SRAM clock buffers are not leaves here.
set block [ord::get_db_block]
set touched [dict create]
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match *leaf* [$net getName]]} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match *leaf* [[$output getNet] getName]]} {
      lappend buffers [$iterm getInst]
    } elseif {[string match SDF* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set nearest_distance 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    set leaf [[$nearest findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    dict set touched [$net getName] $net
    dict set touched [$leaf getName] $leaf
    incr moved
    puts "[[$iterm getInst] getName] moves from [$net getName] to [$leaf getName]"
  }
}
result "registers moved from a trunk net to a leaf: $moved"

# Cells before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Three long nets into the row boundary registers end over the 320 ps slew
# limit once extracted, so the electrical repair runs here too. The hold
# margin covers small differences from sign-off's own extraction.
set hold_margin 4
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -setup -setup_margin 0 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_passes 1000000

# Only new and resized cells are legalised, each with two sites of space on
# either side. A register beside a new buffer lost every access point to its
# SE pin (DRT-1231), so the cells that the repair left alone stay where they
# are and no new cell abuts them.
set locked {}
set placed_anew {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend placed_anew [$inst getName]
  }
}
set_placement_padding -instances [get_cells $placed_anew] -left 2 -right 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, moved or resized cell lose their wires and are routed again
# The router computes pin access afresh for the cells beside a change, and an
# old wire there can leave a pin with no access point (DRT-1231). The nets of
# every cell within two microns on the same or a neighbouring row are routed
# again as well.
proc add_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] $net
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set changed 0
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  add_nets $inst
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach neighbour_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend boxes $neighbour_row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {![dict exists $boxes $row] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach span [dict get $boxes $row] {
    lassign $span low high
    if {[$box xMax] >= $low && [$box xMin] <= $high} {
      add_nets $inst
      incr neighbours
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
result "repair changed $changed cells, with $neighbours cells beside them, and [dict size $touched] nets are routed again"
global_route -end_incremental

detailed_route -output_drc $build/reports/5_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
if {![design_is_routed]} {
  error "some nets are not routed"
}

global_connect
supply_connected 0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
result "delay cells [count_masters HB*], buffers [count_masters BUF*]"
save_stage 5_eco.odb
