# Clock tree of sga, with the SRAMs hung on the register tree
source flow/corners.tcl
load_corners 3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through buffers only
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port or clock gate behind a net, through buffers only
proc clock_source {net} {
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# SRAM clock pins off the tree
# The tree builder puts every SRAM on a macro tree of its own, which clocks
# them well before the flops around them. We take their clock pins off the
# net before the tree and give each SRAM a copy of a nearby leaf buffer of
# the same source after it, so that it sees the registers' latency. The
# table SRAMs run on clk and each column store on its row group's gate.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set root ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set root [clock_source [$iterm getNet]]
      lappend pins $iterm
      $iterm disconnect
    }
  }
  if {$root eq ""} {
    error "SRAM [$inst getName] is not clocked from a clock port or clock gate"
  }
  lappend macro_clocks [list $inst $root $pins]
}
result "SRAMs taken off the clock net [llength $macro_clocks]"

# Tree
# The tree's buffers are LVT, like the flops. Levels are balanced across the
# clock gates, since about nine in ten flops sit behind one. The tree gets no
# non-default rule, since timing repair after the tree can stop on one
# (ODB-0445).
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# Registers on trunk nets
# The tree builder can leave a register on a trunk net, at the far end of a
# long wire, where one saw 70 ps of clock slew at TT against the 60 ps
# allowed (run r09). Each such register moves to the nearest leaf buffer that
# its trunk net drives.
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
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match *leaf* [[$output getNet] getName]]} {
      lappend buffers [$iterm getInst]
    } elseif {[regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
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
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
result "registers moved from a trunk net to a leaf: $moved"

# Leaf buffers
# A leaf drives register clock pins and lies on the path from its clock port
# or clock gate through buffers only.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set root [clock_source $input]
  if {$root ne ""} {
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend leaves [list $root $inst $input $x $y]
  }
}

# SRAM clock buffers
# Each copy hangs on the same net as the leaf nearest the SRAM's clock pins
# and stands at those pins, since the SRAM's 25 fF a pin at the end of a long
# wire gave over 200 ps of slew. The legalizer moves it out of the halo.
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach entry $macro_clocks {
  lassign $entry inst root_name pins
  incr index
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf root leaf_inst input x y
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for SRAM [$inst getName]"
  }
  lassign $best root leaf_inst input x y
  set buffer [odb::dbInst_create $block $macro_buffer sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  result "SRAM [$inst getName] on a copy of [$leaf_inst getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its clock pin"
}
global_connect

detailed_placement
check_placement -verbose

# Figures with the tree in
read_sdc_after_tree placement
report_clock_tree 4_1_clock_tree
report_corners 4_1_clock_tree
result "clock buffers [count_masters BUFx*_ASAP7_75t_*] after the tree (all buffers)"
save_stage 4_1_clock_tree.odb
