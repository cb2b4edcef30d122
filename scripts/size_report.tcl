# Size of a synthesized level of sga: cells by unit, area after the scan swap and starting outline
source flow/common.tcl
source flow/outline.tcl

read_libraries
read_physical
read_verilog $build/1_synth.v
link_design $::env(TOP)
set block [ord::get_db_block]

# Cells of each module instance in the count with the hierarchy kept
set file [open $build/reports/1_synth_units.txt]
set module ""
set kinds {}
set cells {}
foreach line [split [read $file] "\n"] {
  if {[string match "=== *" $line]} {
    set module ""
    if {[regexp {^=== \\?(\S+) ===$} $line -> name]} {
      set module [lindex [split $name "\$"] end]
      dict set kinds $module [lindex [split $name "\$"] 0]
      dict set cells $module {}
    }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)\s*$} $line -> count master]} {
    dict lappend cells $module $master $count
  }
}
close $file
if {![dict exists $kinds $::env(TOP)]} {
  error "no module $::env(TOP) in $build/reports/1_synth_units.txt"
}

# Units
# The top, the core and each row group hold the units. A module below a
# unit counts with it (a PE with its row, a synchroniser with the
# configuration), and a clock gate with the unit that it clocks.
set holders [list [dict get $kinds $::env(TOP)] sga_core sga_row_group]

proc parent_of {path} {
  while {[regexp {^(.*)\.[^.]+$} $path -> path]} {
    if {[dict exists $::kinds $path]} {
      return $path
    }
  }
  return ""
}

proc unit_of {path} {
  set parent [parent_of $path]
  if {$parent eq "" || [dict get $::kinds $path] in $::holders || [dict get $::kinds $parent] in $::holders} {
    return $path
  }
  return [unit_of $parent]
}

set units {}
dict for {path kind} $kinds {
  set gate [expr {$kind eq "sga_clock_gate"}]
  set unit [unit_of [expr {$gate ? [parent_of $path] : $path}]]
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 flops 0 gates 0}
  }
  set figures [dict get $units $unit]
  dict for {master count} [dict get $cells $path] {
    if {[string match ICG* $master]} {
      dict incr figures gates $count
    } else {
      dict incr figures cells $count
      if {[string match DFF* $master]} {
        dict incr figures flops $count
      }
    }
  }
  dict set units $unit $figures
}

puts "SIZE level $::env(DESIGN), defines $::env(DEFINES)"
puts "SIZE"
puts "SIZE cells by unit, synthesized with the hierarchy kept (clock gates apart)"
puts [format "SIZE %-20s %9s %9s %17s %7s %11s" unit instances cells "an instance" flops "clock gates"]
set labels [lsort -unique [lmap unit [dict keys $units] {dict get $kinds $unit}]]
set totals {cells 0 flops 0 gates 0}
foreach label $labels {
  set counts {}
  set sums {cells 0 flops 0 gates 0}
  dict for {unit figures} $units {
    if {[dict get $kinds $unit] ne $label} continue
    lappend counts [dict get $figures cells]
    foreach key {cells flops gates} {
      dict incr sums $key [dict get $figures $key]
      dict incr totals $key [dict get $figures $key]
    }
  }
  set range [tcl::mathfunc::min {*}$counts]
  if {[llength $counts] > 1} {
    set range "$range to [tcl::mathfunc::max {*}$counts]"
  }
  puts [format "SIZE %-20s %9d %9d %17s %7d %11d" $label [llength $counts] [dict get $sums cells] $range \
    [dict get $sums flops] [dict get $sums gates]]
}
puts [format "SIZE %-20s %9s %9d %17s %7d %11d" total "" [dict get $totals cells] "" [dict get $totals flops] [dict get $totals gates]]

# Flat netlist
set dbu [$block getDbUnitsPerMicron]
set standard_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    set macro_size([$master getName]) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } else {
    incr standard_cells
  }
}
lassign [swapped_area] cell_area macro_area flops scan_flops
puts "SIZE"
puts "SIZE flat netlist: $standard_cells standard cells, $flops flops, $scan_flops of them to become SDFH"
puts "SIZE standard-cell area after the scan swap [format %.1f $cell_area] um2"
dict for {name count} $macros {
  puts "SIZE macros $name: $count of [format %.1f $macro_size($name)] um2"
}
puts "SIZE macros [tcl::mathop::+ {*}[dict values $macros]], [format %.1f $macro_area] um2"

# Outline at the starting utilization
lassign [starting_outline [expr {$cell_area + $macro_area}]] core_width core_height
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "SIZE"
puts "SIZE outline at $::env(CORE_UTILIZATION)% starting utilization near $::env(CORE_ASPECT):1, in whole rows and sites,\
  core margin $margin um"
puts "SIZE core [format %.3f $core_width] x [format %.3f $core_height] um ([format %.1f [expr {$core_width * $core_height}]] um2,\
  aspect [format %.3f [expr {$core_width / $core_height}]], [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%)"
puts "SIZE die [format %.3f $die_width] x [format %.3f $die_height] um ([format %.1f [expr {$die_width * $die_height}]] um2)"
