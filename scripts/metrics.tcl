# Gated-flop share, SLVT share, utilization and cell count of a placed sga
# METRICS_DB is an .odb, or a .def read with the kit's LEFs.
set_thread_count 4

set design_file $::env(METRICS_DB)
if {[string match *.def $design_file]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design_file
} else {
  read_db $design_file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Targets of the specification
set min_gated_share 90.0
set max_slvt_share 32.0
set planned_cells 53000

# Cell classes
# Fill, taps, decaps and end caps are physical only and are left out of
# every count below. Tie cells and repair and clock buffers are counted.
proc physical_only {master} {
  return [expr {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
    || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
    || [string match ENDCAP* [$master getType]]}]
}

proc flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# What drives a flop's clock: gate, port or other, through buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return "no CLK pin"
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
      return gate
    }
    if {![regexp {^(BUF|CLKBUF|HB)} $master]} {
      return $master
    }
    set net [[$cell findITerm A] getNet]
  }
  return "too deep"
}

set cells 0
set placed 0
set slvt 0
set flops 0
set gated 0
set others {}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[physical_only $master]} {
    if {![regexp {^FILLER} [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    incr placed
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[flop $master]} {
    incr flops
    set source [clock_source $inst]
    if {$source eq "gate"} {
      incr gated
    } elseif {$source ne "port"} {
      dict incr others $source
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {$cells == 0 || $flops == 0 || $core_area <= 0} {
  puts "FAIL metrics: nothing to measure in $design_file ($cells cells, $flops flops, core $core_area um2)"
  exit 1
}

set gated_share [expr {100.0 * $gated / $flops}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * ($cell_area + $physical_area) / ($core_area - $macro_area)}]
set size_ratio [expr {double($placed) / $planned_cells}]

# Report
puts "METRICS $design_file"
puts [format "%-22s %12s %12s  %s" figure value limit counted]
puts [format "%-22s %11.2f%% %11s  %s" gated_flops $gated_share ">= $min_gated_share%" "$gated of $flops flip-flops clocked from an ICG's GCLK through buffers"]
puts [format "%-22s %11.2f%% %11s  %s" slvt_cells $slvt_share "<= $max_slvt_share%" "$slvt of $cells standard cells with a master ending in _SL"]
puts [format "%-22s %11.2f%% %11s  %s" utilization $utilization report "cells, taps and macros over the core ([format %.0f $core_area] um2)"]
puts [format "%-22s %11.2f%% %11s  %s" utilization_free $free_utilization report "cells and taps over the core less macros ([format %.0f $macro_area] um2)"]
puts [format "%-22s %12.3f %11s  %s" placed_cells_ratio $size_ratio report "$placed placed standard cells against the planned $planned_cells"]
dict for {source count} $others {
  puts "METRICS ungated flops clocked from $source: $count"
}

set failures 0
if {$gated_share >= $min_gated_share} {
  puts "PASS gated_flops: [format %.2f $gated_share]% of flip-flops behind clock gates, target at least $min_gated_share%"
} else {
  puts "FAIL gated_flops: [format %.2f $gated_share]% of flip-flops behind clock gates, target at least $min_gated_share%"
  incr failures
}
if {$slvt_share <= $max_slvt_share} {
  puts "PASS slvt_cells: [format %.2f $slvt_share]% of standard cells are SLVT, target at most $max_slvt_share%"
} else {
  puts "FAIL slvt_cells: [format %.2f $slvt_share]% of standard cells are SLVT, target at most $max_slvt_share%"
  incr failures
}
if {$failures > 0} {
  puts "FAIL metrics: $failures of 2 limits missed"
  exit 1
}
puts "PASS metrics"
