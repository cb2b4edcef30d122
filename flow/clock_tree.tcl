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
# net before the tree and hang each SRAM on the tree of its own source after
# it. The table SRAMs run on clk and each column store on its row group's
# gate.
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

# Leaf buffers
# A leaf drives register clock pins and no tree buffer, and lies on the path
# from its clock port or clock gate through buffers only.
proc register_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFHQN|DFFASRHQN)} [[[$iterm getInst] getMaster] getName]]}]
}

# The tree builder's balancing loads are buffers with an open output, so
# they don't count as tree buffers.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc find_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [drives_buffer $output]} {
      continue
    }
    set registers 0
    foreach iterm [$output getITerms] {
      incr registers [register_pin $iterm]
    }
    if {$registers == 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set root [clock_source $input]
    if {$root ne ""} {
      lassign [[$inst findITerm Y] getAvgXY] found x y
      lappend leaves [list $root $inst $input $x $y $output]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves root x y {skip ""}} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_root inst input leaf_x leaf_y output
    if {$leaf_root ne $root || $output eq $skip} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Registers away from the leaves
# The tree builder can leave a register on a trunk net, or at the far end of
# a long wire from its buffer on a net that drives only a balancing load.
# Both gave over 70 ps of clock slew at TT against 60 ps and put port
# registers late (runs r09 and r13). Every register on a net that drives a
# tree buffer, or farther than LEAF_REACH from its driver, moves to the
# nearest leaf of the same clock source when that leaf is nearer.
set leaves [find_leaves]
set reach [expr {$::env(LEAF_REACH) * $dbu}]
set moved 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set trunk [drives_buffer $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  set root [clock_source $net]
  foreach iterm [$net getITerms] {
    if {![register_pin $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {!$trunk && $distance <= $reach} {
      continue
    }
    lassign [nearest_leaf $leaves $root $x $y $net] leaf leaf_distance
    if {$leaf eq "" || (!$trunk && $leaf_distance >= $distance)} {
      incr kept
      puts "register [[$iterm getInst] getName] kept [format %.1f [expr {$distance / double($dbu)}]] um from [[$driver getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [lindex $leaf 5]
    incr moved
  }
}
result "registers moved to a leaf: $moved, kept with no nearer leaf: $kept"

# Clock arrival at a pin in ps, midway between early and late, at one corner
proc arrival_at {pin_name corner} {
  sta::worst_slack -max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach clock [dict keys $found] {
    if {[dict exists $found $clock $corner]} {
      return [expr {[dict get $found $clock $corner] * 1e12}]
    }
  }
  return ""
}

# Tree net that brings a new buffer's output to a target arrival
# A buffer hung on a tree net arrives like the tree buffer that net drives.
# Starting from the net above a buffer whose output arrives at estimate, we
# climb through buffers until the estimate reaches the target. A net driven
# by a clock gate or the port is never taken, since the extra wire on a
# gate's weak output put a whole subtree 130 ps late.
proc tree_buffer {iterm} {
  return [expr {$iterm ne "" && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc earlier_net {net estimate target corner} {
  while {$estimate > $target} {
    set driver [driver_of $net]
    if {![tree_buffer $driver]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {![tree_buffer [driver_of $above]]} {
      break
    }
    set estimate [arrival_at "[[$driver getInst] getName]/Y" $corner]
    set net $above
  }
  return [list $net $estimate]
}

proc add_clock_buffer {name master net x y sinks} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}

# SRAM clock buffers
# An SRAM needs 50 ps of hold on its inputs (the kit's Liberty), and with its
# clock at the registers' latency 600 of its inputs took hold buffers (run
# r12). Each SRAM gets a buffer of its own at its clock pins, hung on the
# tree of its own source at the lowest level that brings its clock at FF
# MACRO_CLOCK_LEAD before the mean arrival at the registers that launch into
# it. Setup into the SRAM has about 900 ps to spare, and read data leaves
# earlier too. A buffer on a tree net arrives like the tree buffer one level
# below it, which gives the first choice. The legalizer moves the buffer out
# of the halo. That estimate leaves out the wire from the tree net to the
# buffer, which is measured once the tree is placed (see SRAM clock leads).
read_sdc_after_tree placement
set lead $::env(MACRO_CLOCK_LEAD)
set sram_clocks {}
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
  lassign [nearest_leaf $leaves $root_name $pin_x $pin_y] leaf leaf_distance
  if {$leaf eq ""} {
    error "no leaf of $root_name for SRAM [$inst getName]"
  }
  lassign $leaf root leaf_inst input

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set launch {}
  set launch_pins {}
  foreach cell [get_cells -quiet -of_objects [get_fanin -to $inputs -startpoints_only -flat]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || ![regexp {^(SDFH|DFFHQN|DFFASRHQN)} [get_property $cell ref_name]]} {
      continue
    }
    set time [arrival_at [get_full_name $clock_pin] fast]
    if {$time ne ""} {
      lappend launch $time
      lappend launch_pins [get_full_name $clock_pin]
    }
  }
  if {[llength $launch] == 0} {
    error "no register launches into SRAM [$inst getName]"
  }
  set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]

  set target [expr {$launch_mean - $lead}]
  lassign [earlier_net $input [arrival_at "[$leaf_inst getName]/Y" fast] $target fast] net estimate
  add_clock_buffer sram_clock_$index $::env(MACRO_CLOCK_BUFFER) $net $pin_x $pin_y $pins

  set clock_pins {}
  foreach iterm $pins {
    lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  lappend sram_clocks [list [$inst getName] sram_clock_${index}_buffer $clock_pins $launch_pins]
  result "SRAM [$inst getName] on [$net getName], estimate [format %.1f $estimate] ps at FF against a launch mean of [format %.1f $launch_mean] ps"
}
global_connect

# Port registers
# Sign-off holds the clock of every port register within 5% of the period
# (58.8 ps) of the mean arrival at the registers, and 25 of 342 were over at
# SS in run r13. The tree builder balances levels rather than delays, and the
# free registers of the periphery, which include the pointers and flags at
# the ports, ended up to 106 ps late. The port registers further than
# PORT_SKEW_TARGET from the mean at SS get a leaf of their own for each leaf
# they sat on, hung higher on the same branch so that it arrives near the
# mean.
proc clock_arrivals {corner} {
  lassign [::clock_arrival::measure clk] name sinks means
  set times {}
  dict for {pin corners} $sinks {
    dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list [expr {[dict get $means $corner] * 1e12}] $times]
}

# Registers on the ports' paths, as sign-off picks them: every register of
# clk that takes a port's input on its data or scan input, or drives an
# output. The scan ports count, so each chain's first and last flop is in;
# without them the set came to 326 against sign-off's 342 (run r19). The
# reset synchronisers' flops count through the readies and result_valid that
# they drive, and the scan enable, which reaches only SE pins, adds none.
proc port_registers {times} {
  set names {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] in {D SI}} {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $times [get_full_name $cell]/CLK]} {
        dict set names [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
  }
  foreach cell [get_cells -quiet -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[dict exists $times [get_full_name $cell]/CLK]} {
      dict set names [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
  return $names
}

proc worst_port_skew {corner registers} {
  lassign [clock_arrivals $corner] mean times
  set worst 0
  foreach name [dict keys $registers] {
    if {[dict exists $times $name/CLK]} {
      set worst [expr {max($worst, abs([dict get $times $name/CLK] - $mean))}]
    }
  }
  return [list $mean $worst]
}

estimate_parasitics -placement
lassign [clock_arrivals slow] mean times
set registers [port_registers $times]
set target $::env(PORT_SKEW_TARGET)
set groups {}
dict for {name inst} $registers {
  if {[dict exists $times $name/CLK] && abs([dict get $times $name/CLK] - $mean) > $target} {
    dict lappend groups [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
  }
}
set index 0
dict for {net sinks} $groups {
  incr index
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "port registers on [$net getName] stay, since no tree buffer drives it"
    continue
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  set input [[[$driver getInst] findITerm A] getNet]
  lassign [earlier_net $input [arrival_at "[[$driver getInst] getName]/Y" slow] $mean slow] branch estimate
  if {$branch eq $input} {
    puts "port registers on [$net getName] stay, since their branch has no earlier level"
    continue
  }
  add_clock_buffer port_clock_$index $::env(PORT_CLOCK_BUFFER) $branch $x $y $sinks
  result "[llength $sinks] port registers from [$net getName] on a leaf of [$branch getName], estimate [format %.1f $estimate] ps at SS"
}
estimate_parasitics -placement
lassign [worst_port_skew slow $registers] mean worst
result "port registers [dict size $registers], worst [format %.1f $worst] ps from the mean of [format %.1f $mean] ps at SS"

# Delay chains on the trunk
# To match the periphery's gates and free registers to the much deeper row
# groups, the tree builder puts chains of its root buffer (BUFx12) on the
# ungated trunk, where they toggle at every load. A trunk buffer that drives
# only the next tree buffer, within DELAY_REACH, is there for its delay, so it
# becomes a CTS_DELAY_BUFFER, which burns about a fifth as much per stage.
# Each chain is then timed at SS and gains or loses small stages next to its
# last buffer until its delay from the first stage is back where the builder
# left it, so the tree's balance holds. This comes after the SRAM and port
# register buffers are hung, so a stage that feeds one of them is no chain
# member and keeps its size.
proc delay_load {inst reach} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || ![drives_buffer $output]} {
    return ""
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  lassign [[$inst findITerm Y] getAvgXY] found x y
  lassign [[lindex $loads 0] getAvgXY] found load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) > $reach} {
    return ""
  }
  return [[lindex $loads 0] getInst]
}

proc chain_delay {chain} {
  lassign $chain members last
  set first [lindex $members 0]
  return [expr {[arrival_at "[$last getName]/A" slow] - [arrival_at "[$first getName]/A" slow]}]
}

set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set reach [expr {$::env(DELAY_REACH) * $dbu}]
set next_stage {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [clock_source [[$inst findITerm A] getNet]] ne "clk"} {
    continue
  }
  set load [delay_load $inst $reach]
  if {$load ne ""} {
    dict set next_stage $inst $load
  }
}

set chains {}
dict for {inst load} $next_stage {
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "" && [dict exists $next_stage [$driver getInst]]} {
    continue
  }
  set members [list $inst]
  while {[dict exists $next_stage $load]} {
    lappend members $load
    set load [dict get $next_stage $load]
  }
  set chain [list $members $load]
  lappend chains [list {*}$chain [chain_delay $chain]]
}

set swapped 0
foreach inst [dict keys $next_stage] {
  if {[$inst getMaster] ne $delay_master} {
    $inst swapMaster $delay_master
    incr swapped
  }
}
result "trunk delay chains [llength $chains], buffers [dict size $next_stage], [$delay_master getName] now: $swapped"

set added 0
set removed 0
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set updated {}
  foreach chain $chains {
    lassign $chain members last target
    set delay [chain_delay [list $members $last]]
    set stage [expr {$delay / [llength $members]}]
    set count [expr {round(($target - $delay) / $stage)}]
    set input [$last findITerm A]
    lassign [$input getAvgXY] found x y
    for {} {$count > 0} {incr count -1} {
      incr added
      add_clock_buffer delay_stage_$added [$delay_master getName] [$input getNet] $x $y [list $input]
      lappend members [$block findInst delay_stage_${added}_buffer]
    }
    for {} {$count < 0 && [llength $members] > 1} {incr count} {
      set stage_inst [lindex $members end]
      set members [lrange $members 0 end-1]
      set output [[$stage_inst findITerm Y] getNet]
      set above [[$stage_inst findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $stage_inst
      odb::dbNet_destroy $output
      $input connect $above
      incr removed
    }
    lappend updated [list $members $last $target]
  }
  set chains $updated
}

estimate_parasitics -placement
set worst 0
foreach chain $chains {
  lassign $chain members last target
  set error [expr {[chain_delay [list $members $last]] - $target}]
  if {abs($error) > abs($worst)} {
    set worst $error
  }
}
result "trunk delay stages added $added, removed $removed, worst chain off its old delay by [format %.1f $worst] ps at SS"
lassign [worst_port_skew slow $registers] mean worst
result "port registers with the delay stages, worst [format %.1f $worst] ps from the mean of [format %.1f $mean] ps at SS"

# Scan chains by leaf
# A hop between two flops of one leaf has no skew, and every such hop met
# hold at FF by 12 ps or more before repair, while 9,300 hops between leaves
# were under 12 ps and took most of the 33,000 hold buffers (run r12). Each
# chain keeps its flops and its course through the block, but takes the
# flops of one leaf in a row, in the order in which it first reaches the
# leaf. The new order goes to a list of its own, beside the stitch's.

# Repair may have put a buffer between a flop's QN and the next SI, so the
# walk looks through buffers for it.
proc next_in_chain {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc chain_flops {start_net} {
  set flops {}
  set net $start_net
  while {$net ne "NULL"} {
    set next [next_in_chain $net 3]
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $flops $net]
}

set report [open $build/4_1_scan_chains.txt w]
puts $report "# chain position instance (SDFH, QN to the next SI, so each hop inverts), ordered by clock leaf"
set hops_within 0
set hops_across 0
for {set index 0} {$index < $::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_RING)} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [chain_flops [$scan_in getNet]] flops last_net

  # The chain ends on scan_out, straight or through a port buffer.
  set tail ""
  foreach bterm [$last_net getBTerms] {
    if {[$bterm getName] eq [$scan_out getName]} {
      set tail $bterm
    }
  }
  if {$tail eq ""} {
    foreach iterm [$last_net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] eq [$scan_out getNet]} {
        set tail $iterm
      }
    }
  }
  if {$tail eq ""} {
    error "chain $index does not end on [$scan_out getName]"
  }

  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]

  set previous [$scan_in getNet]
  set previous_leaf ""
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$position > 0} {
      if {$leaf eq $previous_leaf} {
        incr hops_within
      } else {
        incr hops_across
      }
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
    puts $report "$index $position [$inst getName]"
    incr position
  }
  $tail disconnect
  $tail connect $previous
  result "chain $index: [llength $order] flops on [dict size $groups] leaves"
}
close $report

# A flop whose QN fed only the chain keeps its output open.
foreach net [$block getNets] {
  if {[string match *_scan_qn [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
result "scan hops within a leaf $hops_within, across leaves $hops_across"

detailed_placement
check_placement -verbose

# SRAM clock leads
# Each SRAM's lead is timed again once the tree is placed, since the wire
# from the tree net to the SRAM's buffer runs up to 130 um for the table
# SRAMs. Left out of the estimate, it took 30 to 80 ps at FF from the leads
# (run r19). An SRAM still short of its lead moves its buffer up the branch
# by as many levels as the shortfall needs, and all are timed again. The
# buffer stays where it is, so nothing needs legalizing. A trunk delay stage
# that comes to drive an SRAM buffer gets the root buffer back, since a small
# stage on that wire put the free registers 75 ps late at SS.
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

for {set pass 1} {1} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  set leads {}
  foreach entry $sram_clocks {
    lassign $entry name buffer_name clock_pins launch_pins
    set launch_mean [mean_of [lmap pin $launch_pins {arrival_at $pin fast}]]
    set arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {arrival_at $pin fast}]]
    set short [expr {$lead - ($launch_mean - $arrival)}]
    set input [[$block findInst $buffer_name] findITerm A]
    set net [$input getNet]
    lappend leads [list $name [$net getName] $arrival $launch_mean]
    if {$short <= 0 || $pass == 3} {
      continue
    }
    set gain 0
    while {$gain < $short} {
      set driver [driver_of $net]
      if {![tree_buffer $driver]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
      set above_driver [driver_of $above]
      if {![tree_buffer $above_driver]} {
        break
      }
      set gain [expr {$gain + [arrival_at "[[$driver getInst] getName]/Y" fast] - [arrival_at "[[$above_driver getInst] getName]/Y" fast]}]
      set net $above
    }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      set driver [[driver_of $net] getInst]
      if {[$driver getMaster] eq $delay_master} {
        $driver swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
      }
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
foreach entry $leads {
  lassign $entry name net_name arrival launch_mean
  result "SRAM $name on $net_name, clock [format %.1f $arrival] ps at FF, launch mean [format %.1f $launch_mean] ps,\
    lead [format %.1f [expr {$launch_mean - $arrival}]] ps after $pass timing passes"
}

# Figures with the tree in
read_sdc_after_tree placement
report_clock_tree 4_1_clock_tree
report_corners 4_1_clock_tree
result "clock buffers [count_masters BUFx*_ASAP7_75t_*] after the tree (all buffers)"
save_stage 4_1_clock_tree.odb
