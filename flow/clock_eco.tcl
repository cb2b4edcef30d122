# Clock leaves of the routed sga moved to their flops, and late gated port
# branches hung earlier
source flow/corners.tcl
source flow/router_report.tcl
source flow/clock_slew.tcl
source flow/port_skew.tcl
load_corners 5_route.odb {slow fast typical}

set block [ord::get_db_block]

# Leaves with slow clock edges
# The tree builder can place a leaf buffer well off its cluster. In run r22
# one BUFx12 stood up to 33 um from its 23 flops, behind 11.6 fF of wire, and
# gave 69.4 ps of clock slew at TT against the 60 ps allowed, while the tree
# stage's placement estimate had given 48.9 ps. Every leaf that drives a
# flop over the limit of flow/clock_slew.tcl moves to its flops' centre, and
# its nets are routed again.
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_route.spef
}
flop_clock_slew 5_clock_eco_before
set slowest [flop_clock_slews]

set moves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![dict exists $slowest [$output getName]]} {
    continue
  }
  set slew [dict get $slowest [$output getName]]
  if {$slew <= $::flop_clock_slew_limit} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[register_clock $iterm]} {
      lappend sinks $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {!$found} {
      error "no location for [[$iterm getInst] getName]"
    }
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  lappend moves [list $inst [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $slew [llength $sinks]]
}

# Late gated port branches
# Sign-off holds every port register's clock within 58.8 ps of the mean at
# SS. The tree stage hangs late free port registers on earlier leaves, but a
# register behind a clock gate has no earlier level of its own. In run r26
# the two job-queue entries, whose gates sit at the end of a chain of delay
# stages, ended 61.8 ps after the mean. Such a gate's clock input moves up
# that chain, stage by stage, until the branch's latest port register should
# come within PORT_SKEW_TARGET of the mean.
set target $::env(PORT_SKEW_TARGET)
lassign [late_port_gates $target] late_gates late_free
set rehung {}
dict for {gate offset} $late_gates {
  set clock_pin "[$gate getName]/CLK"
  set now [pin_arrival $clock_pin slow]
  set old_net [[$gate findITerm CLK] getNet]
  lassign [earlier_gate_net $gate [expr {$now - ($offset - $target)}]] net estimate
  if {$net eq $old_net} {
    result "gate [$gate getName] stays, its port registers [format %.1f $offset] ps after the mean at SS with no earlier stage"
    continue
  }
  lappend rehung [list $gate $old_net $net]
  result "gate [$gate getName] moves from [$old_net getName] to [$net getName], its clock from\
    [format %.1f $now] to about [format %.1f $estimate] ps at SS, port registers [format %.1f $offset] ps after the mean"
}
if {$late_free > 0} {
  result "$late_free free port registers more than $target ps after the mean at SS, left to the tree stage"
}

# The incremental router keeps every wire that the change leaves alone.
global_route -start_incremental

set dbu [$block getDbUnitsPerMicron]
set touched [dict create]
foreach move $moves {
  lassign $move inst centre_x centre_y slew sinks
  set box [$inst getBBox]
  set old_x [$box xMin]
  set old_y [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {int($centre_x - $width / 2)}] [expr {int($centre_y - $height / 2)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  result "leaf [$inst getName] ([[$inst getMaster] getName], $sinks flops, [format %.1f $slew] ps at TT)\
    moves from ([format %.1f [expr {double($old_x) / $dbu}]], [format %.1f [expr {double($old_y) / $dbu}]]) um\
    to its flops' centre"
}
if {[llength $moves] == 0} {
  result "no leaf drives a flop with more than $::flop_clock_slew_limit ps of clock slew at TT"
}
foreach entry $rehung {
  lassign $entry gate old_net net
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $net
  dict set touched [$old_net getName] $old_net
  dict set touched [$net getName] $net
}

# Only the moved leaves are legalised, with two sites of space on either
# side, so that no cell beside them loses pin access (DRT-1231, run r10).
# Every other cell is locked while the legaliser runs.
set moved_names [lmap move $moves {[lindex $move 0] getName}]
set moved_cells {}
foreach cell [get_cells *] {
  if {[[sta::sta_to_db_inst $cell] getName] in $moved_names} {
    lappend moved_cells $cell
  }
}
if {[llength $moved_cells] != [llength $moves]} {
  error "found [llength $moved_cells] of [llength $moves] moved leaves in the timing graph"
}
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getName] in $moved_names} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $moves] > 0} {
  set_placement_padding -instances $moved_cells -left 2 -right 2
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach move $moves {
  set inst [lindex $move 0]
  set box [$inst getBBox]
  result "leaf [$inst getName] placed at ([format %.1f [expr {double([$box xMin]) / $dbu}]],\
    [format %.1f [expr {double([$box yMin]) / $dbu}]]) um"
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report $build/reports/5_clock_eco_drc.rpt
file delete -force $drc_report
tee -variable route_log [list detailed_route -output_drc $drc_report \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 4 -verbose 1]
result "router violations [router_violations $route_log $drc_report]"
if {![design_is_routed]} {
  error "some nets are not routed"
}

global_connect
supply_connected 0
save_stage 5_clock_eco.odb

# Check on the new wires
# Extraction drops the router's patches from the database in memory, so it
# follows the save. A leaf still over the limit stops the flow.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_clock_eco.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_clock_eco.spef
}
report_corners 5_clock_eco
report_clock_tree 5_clock_eco
lassign [late_port_gates $target] late_gates late_free
dict for {gate offset} $late_gates {
  result "5_clock_eco gated port registers of [$gate getName] still [format %.1f $offset] ps after the mean at SS"
}
flop_clock_slew 5_clock_eco 1
