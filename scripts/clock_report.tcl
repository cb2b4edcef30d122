# Clock arrival and skew by kind of sink, at SS and FF
source flow/corners.tcl
load_corners $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc

# A database before routing has no SPEF and is timed on the placement
# estimate, as in the clock tree stage.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_sdc constraints/sga_func.sdc
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock gate or clock port above a clock pin, through buffers only
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc gated {inst} {
  return [expr {[clock_source [$inst findITerm CLK]] ni {clk ""}}]
}

# The same set as sign-off's and the clock tree stage's
proc port_registers {sinks} {
  set times {}
  dict for {pin corners} $sinks {
    dict set times [get_full_name $pin] 1
  }
  set names {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] in {D SI}} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $times $name/CLK]} {
        dict set names $name 1
      }
    }
  }
  foreach cell [get_cells -quiet -of_objects [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[dict exists $times [get_full_name $cell]/CLK]} {
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}

proc arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get [dict get $found clk] $corner] * 1e12}]
}

# Sinks by kind
# A group gate is a first-level gate with a column store behind it, and
# every other first-level gate belongs to the periphery.
lassign [::clock_arrival::measure clk] name sinks means
set ports [port_registers $sinks]
set kinds {}
dict for {pin corners} $sinks {
  set cell_name [file dirname [get_full_name $pin]]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set kind [expr {[gated $inst] ? "gated registers" : "free registers"}]
  foreach corner {slow fast} {
    set time [expr {[dict get $corners $corner] * 1e12}]
    dict lappend kinds "all registers $corner" $time
    dict lappend kinds "$kind $corner" $time
    if {[dict exists $ports $cell_name]} {
      dict lappend kinds "port registers $corner" $time
    }
  }
}

set srams {}
set group_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set source [clock_source $iterm]
      dict set srams [$inst getName] [list $iterm $source]
      if {$source ni {clk ""}} {
        dict set group_gates [$source getName] 1
      }
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[clock_source $clock] ne "clk"} {
    continue
  }
  set kind [expr {[dict exists $group_gates [$inst getName]] ? "group gates" : "periphery gates"}]
  set pin [get_pins "[$inst getName]/CLK"]
  foreach corner {slow fast} {
    dict lappend kinds "$kind $corner" [arrival $pin $corner]
  }
}

puts "CLOCK clk, $parasitics, arrival at the clock pins in ps"
puts "CLOCK kind               corner  count      min     mean      max     skew  off mean"
foreach corner {slow fast} {
  set mean [expr {[dict get $means $corner] * 1e12}]
  foreach kind {"all registers" "gated registers" "free registers" "port registers" "group gates" "periphery gates"} {
    if {![dict exists $kinds "$kind $corner"]} {
      error "no $kind found"
    }
    set values [lsort -real [dict get $kinds "$kind $corner"]]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts [format "CLOCK %-18s %-6s %6d  %7.1f  %7.1f  %7.1f  %7.1f  %7.1f" $kind $corner [llength $values] \
      $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] \
      [expr {max($high - $mean, $mean - $low)}]]
  }
}

# SRAM clock pins against the registers that launch into them
dict for {sram entry} $srams {
  lassign $entry clock_iterm source
  set inst [$block findInst $sram]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      lappend inputs [get_pins "$sram/[[$iterm getMTerm] getName]"]
    }
  }
  set launch {}
  foreach cell [get_cells -quiet -of_objects [get_fanin -to $inputs -startpoints_only -flat]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne "" && [dict exists $sinks $pin]} {
      lappend launch [dict get $sinks $pin]
    }
  }
  if {[llength $launch] == 0} {
    error "no register launches into SRAM $sram"
  }
  set kind [expr {$source eq "clk" ? "table SRAM" : "column store"}]
  set clock_pin [get_pins "$sram/[[$clock_iterm getMTerm] getName]"]
  foreach corner {slow fast} {
    set times {}
    foreach corners $launch {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set time [arrival $clock_pin $corner]
    puts [format "CLOCK %s %s %s: clock %.1f ps, launching registers %.1f ps (%d), lead %.1f ps" \
      $kind $sram $corner $time $mean [llength $times] [expr {$mean - $time}]]
  }
}
puts "CLOCK done"
