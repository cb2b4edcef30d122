# Clock slew at the flops of sga at TT, for the routed clock ECO
# Sign-off judges clock slew at TT against 60 ps, so the session loads the
# kit's TT view as a corner of its own for this alone. On the flow's SPEF it
# reads what sign-off read on the same databases (69.4 ps on the worst leaf
# of run r21, 47.3 ps after the ECO of run r23). The SRAMs' clock pins are
# left out, since the ECO moves only the leaves of flops.
set ::flop_clock_slew_limit 60
set ::flop_clock_slew_corner typical

proc register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" \
    && [regexp {^(SDFH|DFFHQN|DFFASRHQN)} [[[$iterm getInst] getMaster] getName]]}]
}

# The worst rising clock slew at TT of the flops on each clock net
# OpenSTA's slew property takes the worst over every corner in the session,
# so the slew is read at the typical corner by name.
proc flop_clock_slews {} {
  set corner [sta::find_scenes $::flop_clock_slew_corner]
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
    set slew [[lindex [$pin vertices] 0] slew_scenes_string rise $corner max 0 3]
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
  result "$stage flop clock slew at TT worst [format %.1f $worst_slew] ps on $worst_net,\
    $over leaf nets over $::flop_clock_slew_limit ps"
  if {$check && $over > 0} {
    error "$over leaf nets drive a flop with more than $::flop_clock_slew_limit ps of clock slew at TT"
  }
}
