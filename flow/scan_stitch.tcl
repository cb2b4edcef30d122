# Scan chains of sga, stitched by location after global placement
source flow/common.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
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
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Flops by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', not from clk or ring_clk"
  }
  dict lappend domains $root [concat [centre $inst] [list $inst]]
}

# Chain order
# A domain is cut into strips of equal flop count, west to east. Each chain
# runs north in the west half of its strip and back south in the east half,
# in bands of four rows, so both its ends lie near the south edge.
proc order_strip {flops} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {north south} {
    set banded {}
    foreach flop $part {
      set band [expr {int(floor([lindex $flop 1] / 1.08))}]
      if {$direction eq "south"} {
        set band [expr {-$band}]
      }
      set x [lindex $flop 0]
      if {$band % 2} {
        set x [expr {-$x}]
      }
      lappend banded [list $band $x [lindex $flop 2]]
    }
    foreach flop [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

set chains {}
foreach {root count first} [list clk $::env(SCAN_CHAINS_CLK) 0 ring_clk $::env(SCAN_CHAINS_RING) $::env(SCAN_CHAINS_CLK)] {
  set flops [lsort -real -index 0 [dict get $domains $root]]
  set total [llength $flops]
  if {$total < $count} {
    error "$total flops on $root cannot fill $count chains"
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set low [expr {$strip * $total / $count}]
    set high [expr {($strip + 1) * $total / $count - 1}]
    lappend chains [list [expr {$first + $strip}] $root [order_strip [lrange $flops $low $high]]]
  }
}

# Stitching
# SDFH has only QN, so every hop inverts the shifted data.
proc net_of_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $build/scan_chains.txt w]
puts $report "# chain position instance (SDFH, QN to the next SI, so each hop inverts)"
foreach chain $chains {
  lassign $chain index root flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $index not found"
  }
  set previous [$scan_in getNet]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [net_of_output $inst]
    puts $report "$index $position [$inst getName]"
    incr position
  }

  # scan_out is tied low in the RTL, through a port buffer or straight.
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set tie_net [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $previous
  } else {
    set tie_net $out_net
    $scan_out connect $previous
  }
  set tie [driver_of $tie_net]
  if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  result "chain $index on $root: [llength $flops] flops"
}
close $report

check_constraints 3_2_scan_stitch
save_stage 3_2_scan_stitch.odb
