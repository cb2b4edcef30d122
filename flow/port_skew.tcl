# Port registers of sga and their clock arrivals, for the routed clock ECO
# The set is the one that the tree stage and sign-off use: every register of
# clk that takes a port's input on its data or scan input, or drives an
# output. These procedures repeat the tree stage's, which keeps its own copy
# until that stage next changes.
proc clock_arrivals {corner} {
  lassign [::clock_arrival::measure clk] name sinks means
  set times {}
  dict for {pin corners} $sinks {
    dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list [expr {[dict get $means $corner] * 1e12}] $times]
}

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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock gate above a register, through tree buffers, or "" for a free
# register
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getInst]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Late gated port branches at SS, as a dict from gate to the latest of its
# port registers' arrivals in ps after the mean
proc late_port_gates {target} {
  lassign [clock_arrivals slow] mean times
  set late [dict create]
  set free 0
  dict for {name inst} [port_registers $times] {
    set offset [expr {[dict get $times $name/CLK] - $mean}]
    if {$offset <= $target} {
      continue
    }
    set gate [gate_of $inst]
    if {$gate eq ""} {
      incr free
      continue
    }
    if {![dict exists $late $gate] || $offset > [dict get $late $gate]} {
      dict set late $gate $offset
    }
  }
  return [list $late $free]
}

# Clock arrival at a pin in ps, midway between early and late, at one corner
proc pin_arrival {pin_name corner} {
  sta::worst_slack -max
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  foreach clock [dict keys $found] {
    if {[dict exists $found $clock $corner]} {
      return [expr {[dict get $found $clock $corner] * 1e12}]
    }
  }
  error "no clock arrival at $pin_name"
}

# The net up the buffers that feed a gate whose arrival at SS is at or below
# want. A net driven by the port or another gate is never taken. Returns the
# net and its arrival.
proc earlier_gate_net {gate want} {
  set net [[$gate findITerm CLK] getNet]
  set estimate [pin_arrival "[$gate getName]/CLK" slow]
  while {$estimate > $want} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [net_driver $above]
    if {$above_driver eq "" || ![string match BUF* [[[$above_driver getInst] getMaster] getName]]} {
      break
    }
    set net $above
    set estimate [pin_arrival "[[$above_driver getInst] getName]/Y" slow]
  }
  return [list $net $estimate]
}
