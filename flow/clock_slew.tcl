# Clock slew at the flops of sga, for the routed clock ECO
# The flow has no TT view, and a flop's clock slew at SS is about 1.07 times
# its slew at TT (74.3 against 69.4 ps on the leaf of run r22), so a limit of
# 62 ps at SS stands for 58 ps at TT, against the 60 ps allowed. The SRAMs'
# clock pins are left out: their views are typical only, and sign-off read
# 46 ps at TT on pins that read 68 ps at SS in the flow.
set ::flop_clock_slew_limit 62

proc register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" \
    && [regexp {^(SDFH|DFFHQN|DFFASRHQN)} [[[$iterm getInst] getMaster] getName]]}]
}

# The worst clock slew at SS of the flops on each clock net
proc flop_clock_slews {} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![register_clock $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock pin [get_full_name $pin] has no net"
    }
    set slew [get_property $pin slew_max_rise]
    if {![dict exists $worst [$net getName]] || $slew > [dict get $worst [$net getName]]} {
      dict set worst [$net getName] $slew
    }
  }
  if {[dict size $worst] == 0} {
    error "no flop clock pin found"
  }
  return $worst
}

# The worst flop and the number of leaf nets over the limit; with check set,
# a leaf over the limit is an error.
proc flop_clock_slew {stage {check 0}} {
  set worst_net ""
  set worst_slew 0
  set over 0
  dict for {net slew} [flop_clock_slews] {
    if {$slew > $worst_slew} {
      set worst_net $net
      set worst_slew $slew
    }
    if {$slew > $::flop_clock_slew_limit} {
      incr over
    }
  }
  result "$stage flop clock slew at SS worst [format %.1f $worst_slew] ps on $worst_net,\
    $over leaf nets over $::flop_clock_slew_limit ps"
  if {$check && $over > 0} {
    error "$over leaf nets drive a flop with more than $::flop_clock_slew_limit ps of clock slew at SS"
  }
}
