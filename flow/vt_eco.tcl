# Timing ECO on the routed sga by threshold-voltage swaps alone
source flow/corners.tcl
load_corners 5_clock_eco.odb
set ::clock_tree_built 1
read_sdc constraints/sga_func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_clock_eco.spef
}
report_corners 5_vt_eco_before

# The kit's LVT, RVT and SLVT cells of one function share their outline and
# pins, so a swap leaves every wire in place and needs no routing. A data
# cell on a long path moves one step faster (RVT to LVT, LVT to SLVT) while
# the hold slack through it at FF keeps the set reserve, and one on a short
# path moves one step slower while the setup slack through it at SS keeps
# its reserve. The targets keep some slack for the difference from
# sign-off's own extraction.
set setup_target 15
set hold_target 5
set setup_reserve 50
set hold_reserve 20

proc faster {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

# Path objects don't survive a timing update, so each path is read into
# names before any swap or slack query.
proc path_pins {path_end} {
  set pins {}
  foreach point [lrange [get_property $path_end points] 1 end-1] {
    set name [get_full_name [get_property $point pin]]
    if {[get_property [get_pins $name] direction] eq "output"} {
      lappend pins $name
    }
  }
  return $pins
}

proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Leakage recovery
# SLVT cells hold most of the leakage, 0.36 of 0.45 mW at quarter load in
# run r12, and synthesis maps many of them off the critical paths. A data
# cell whose setup slack at SS stays above the recovery slack moves to LVT,
# in two passes with fresh timing between them, since several swaps can
# share a path. The setup pass below mends any path that falls under its
# target.
set leakage_swaps 0
foreach recovery_slack $::env(LEAKAGE_RECOVERY_SLACK) {
  set swaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [string match ICG* $master] || [string match SDF* $master]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$output eq "" || [get_property [get_pins $output] slack_max] < $recovery_slack} {
      continue
    }
    lappend swaps [list $inst [slower $master]]
  }
  foreach swap $swaps {
    lassign $swap inst master
    replace_cell [get_cells [$inst getName]] $master
  }
  incr leakage_swaps [llength $swaps]
  sta::find_timing -full_update
  result "leakage recovery above [format %.0f $recovery_slack] ps: [llength $swaps] cells from SLVT to LVT, setup [format %.1f [sta::worst_slack -max -corner slow]] ps"
}

# Setup
# In each round every failing path gets one swap, at its slowest cell that
# can change.
set setup_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max $setup_target \
      -group_path_count 10000 -endpoint_path_count 1] {
    lappend candidates [list [get_property $path_end slack] [path_pins $path_end]]
  }
  if {[llength $candidates] == 0} {
    break
  }
  set swapped_this_round 0
  foreach candidate $candidates {
    lassign $candidate slack pins
    set best ""
    set best_delay 0
    set previous ""
    foreach name $pins {
      set pin [get_pins $name]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
      set previous $arrival
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[faster $master] eq "" || [string match ICG* $master] || [string match SDF* $master]} {
        continue
      }
      if {[get_property $pin slack_min] < $hold_reserve} {
        continue
      }
      if {$best eq "" || $delay > $best_delay} {
        set best $cell
        set best_delay $delay
      }
    }
    if {$best ne ""} {
      set master [get_property $best ref_name]
      replace_cell $best [faster $master]
      incr setup_swaps
      incr swapped_this_round
      puts "swap [get_full_name $best] $master -> [faster $master] (setup [format %.1f $slack] ps)"
    }
  }
  if {$swapped_this_round == 0} {
    break
  }
}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  puts "setup unmended [get_full_name [get_property $path_end endpoint]] [format %.1f [get_property $path_end slack]] ps"
}
result "threshold-voltage swaps for setup $setup_swaps"

# Data slew
# A driver whose output slew passes the Liberty limit moves one step faster;
# in run r19 an AO21x1 on a routed net reached 344 ps against 320 ps at SS
# after global routing's repair had passed it.
proc slew_violators {} {
  set pins {}
  foreach line [split [capture {report_check_types -max_slew -violators}] "\n"] {
    if {[string match "*(VIOLATED)" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

set slew_swaps 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set swapped_this_round 0
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[faster $master] eq "" || [string match ICG* $master] || [string match SDF* $master]} {
      puts "slew unmended at $name ($master)"
      continue
    }
    replace_cell $cell [faster $master]
    incr slew_swaps
    incr swapped_this_round
    puts "swap $name $master -> [faster $master] (slew)"
  }
  if {$swapped_this_round == 0} {
    break
  }
}
result "threshold-voltage swaps for slew $slew_swaps, pins still over [llength [slew_violators]]"

# Hold
set swaps 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay min -sort_by_slack -slack_max $hold_target \
    -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path_end $paths {
    set launch [get_full_name [get_property [lindex [get_property $path_end points] 0] pin]]
    if {[get_pins -quiet $launch] eq ""} {
      set launch {}
    }
    lappend candidates [list [get_property $path_end slack] [path_pins $path_end] $launch]
  }
  # A path's data cells are tried first and its launching flop last. A hop
  # from a port register, whose gate the clock ECO hung earlier, to a chain
  # neighbour can hold only an RVT hold buffer, which has no slower flavour;
  # its LVT flop then moves to RVT, with every pin of the flop keeping the
  # setup reserve (run r28).
  set swapped_this_round 0
  foreach candidate $candidates {
    lassign $candidate slack pins launch
    set data_pins {}
    set flop_pins {}
    foreach name [concat $pins $launch] {
      if {[string match SDF* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
        lappend flop_pins $name
      } else {
        lappend data_pins $name
      }
    }
    foreach name [concat $data_pins $flop_pins] {
      set pin [get_pins $name]
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set target [slower $master]
      if {$target eq "" || [string match ICG* $master]} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {[string match SDF* $master]} {
        foreach cell_pin [get_pins -of_objects $cell] {
          set pin_slack [get_property $cell_pin slack_max]
          if {$pin_slack ne "INF"} {
            set setup_slack [expr {min($setup_slack, $pin_slack)}]
          }
        }
      }
      if {$setup_slack < $setup_reserve} {
        continue
      }
      replace_cell $cell $target
      incr swaps
      incr swapped_this_round
      puts "swap [get_full_name $cell] $master -> $target (setup slack [format %.1f $setup_slack] ps, hold [format %.1f $slack] ps)"
      break
    }
  }
  if {$swapped_this_round == 0} {
    break
  }
}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  puts "hold unmended [get_full_name [get_property $path_end endpoint]] [format %.1f [get_property $path_end slack]] ps"
}
result "threshold-voltage swaps for hold $swaps"

# After the swaps OpenSTA's incremental worst slack lost the required time
# of some endpoints and gave -945.5 ps, the bare arrival of a path whose
# slack is +666.6 ps (run r12), so the closing figures come from a full
# update.
sta::find_timing -full_update
report_corners 5_vt_eco
save_stage 5_vt_eco.odb
