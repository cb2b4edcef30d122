# Scan flops: every DFFHQN outside the synchronisers becomes an SDFH
source flow/common.tcl
load_stage 2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# odb cannot swap masters whose pins differ, so each flop is rebuilt under
# its own name with the same connections, and SE joins scan_en.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $::env(SYNC_PATTERN) $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

foreach name $kept {
  puts "synchroniser stage kept: $name"
}
result "scan flops $swapped, synchroniser stages kept [llength $kept]"
if {$swapped == 0} {
  error "no flop was swapped"
}

# Standard cells after the swap, without taps and end caps
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
result "standard cells after the swap $cells, [format %.1f $area] um2 without taps"

global_connect
save_stage 2_2_scan_swap.odb
