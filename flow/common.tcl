# Set-up shared by the OpenROAD stages of sga
set_thread_count 8
set start_seconds [clock seconds]
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl

proc read_libraries {} {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $::build/$odb
  read_sdc constraints/sga_func.sdc
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {odb} {
  write_db $::build/$odb
}

# Text that a report command prints, for checks
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc report_to {name script} {
  set text [capture $script]
  set file [open $::build/reports/$name w]
  puts -nonewline $file $text
  close $file
  return $text
}

proc result {args} {
  puts "RESULT [join $args] ([expr {[clock seconds] - $::start_seconds}] s)"
}

# Unconstrained endpoints and loose ends in the constraints stop the flow.
# Until the chains are stitched, the open scan inputs are counted apart.
proc check_constraints {stage {unstitched 0}} {
  set text [report_to ${stage}_check_setup.txt {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }]
  set problems {}
  set open_inputs 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$unstitched && [string match */SI $line]} {
      incr open_inputs
      continue
    }
    lappend problems $line
  }
  if {[llength $problems] > 0 && !([llength $problems] == 1 && [string match "Warning: There*unconstrained endpoints*" [lindex $problems 0]])} {
    puts [join [lrange $problems 0 50] "\n"]
    error "check_setup found problems in the constraints"
  }
  report_to ${stage}_unconstrained.txt {
    report_checks -unconstrained -format end -path_delay max -group_path_count 100000
  }
  result "$stage check_setup clean, $open_inputs scan inputs not yet stitched"
}

proc report_timing {stage {parasitics placement}} {
  estimate_parasitics -$parasitics
  report_to ${stage}_timing.txt {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -path_group clk -group_path_count 10 -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -path_group clk -group_path_count 300 -format end -digits 1
    report_checks -path_delay max -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
  }
  result "$stage setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
}

# With grid set, the whole grid is traced too, which takes about a minute a net.
proc supply_connected {{grid 1}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {[$iterm getNet] eq "NULL"} {
          incr loose
          if {$loose <= 10} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
    result "supply pins connected, grid of VDD and VSS whole"
  } else {
    result "supply pins connected"
  }
}
