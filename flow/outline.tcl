# Cell area and starting outline of a linked, synthesized sga

# Area after the scan swap
# Each DFFHQN outside the synchronisers will become the SDFH of its drive.
proc swapped_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
      incr flops
      if {![regexp $::env(SYNC_PATTERN) [$inst getName]]} {
        incr scan_flops
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      }
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [list $cell_area $macro_area $flops $scan_flops]
}

# Core of the starting utilization at the set aspect ratio, rounded up to
# whole rows and sites
proc starting_outline {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
  }
  set row_height [expr {double([$site getHeight]) / $dbu}]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  return [list $core_width $core_height]
}
