# Bad floorplan for scripts/check_floorplan.tcl: column macro 2 is moved to
# 4 um east of column macro 0, so their channel and its slice are wrong.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {g_group\\?\[0\\?\]} [$inst getName]]} {
    set first $inst
  } elseif {[regexp {g_group\\?\[2\\?\]} [$inst getName]]} {
    set moved $inst
  }
}
set x [expr {[[$first getBBox] xMax] + 4 * $dbu}]
$moved setPlacementStatus PLACED
$moved setLocation $x [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM
