# Slow and fast corners for the stages from the clock tree on
source flow/common.tcl

# Setup is judged at SS and hold at FF. The SRAM views are typical only, so
# every corner reads the same file for them. The kit's FF view of the RVT
# SIMPLE cells is a later release with extra XOR, XNOR and half-adder arcs
# that the SS view lacks, and OpenSTA warns about each (STA-1111). The arcs
# that both views have are matched, so the warning is silenced. A session
# that judges clock slew adds the typical corner.
proc read_corner_libraries {{corners {slow fast}}} {
  suppress_message STA 1111
  define_corners {*}$corners
  set cell_libs [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS) typical $::env(TYPICAL_CELL_LIBS)]
  foreach corner $corners {
    foreach lib [concat [dict get $cell_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform gives M8 and M9 no resistance, and the grid's drop analysis
# stops without it, so they get the extraction rules' values.
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc load_corners {odb {corners {slow fast}}} {
  read_corner_libraries $corners
  read_db $::build/$odb
  read_sdc constraints/sga_func.sdc
  set_wire_parasitics
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Port delays count from the mean register clock arrival once the tree is
# built, so the constraints are read again with parasitics in place.
proc read_sdc_after_tree {parasitics} {
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_sdc constraints/sga_func.sdc
  estimate_parasitics -$parasitics
}

# Setup and hold at both corners
proc report_corners {stage} {
  set figures {}
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set setup_total [sta::total_negative_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    set hold_total [sta::total_negative_slack -min -corner $corner]
    lappend figures [format "%s setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $corner $setup $setup_total $hold $hold_total]
  }
  report_to ${stage}_timing.txt {
    foreach corner {slow fast} {
      puts "Corner $corner"
      report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
      report_checks -path_delay max -scenes $corner -group_path_count 300 -format end -digits 1
      report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1
      report_checks -path_delay min -scenes $corner -group_path_count 300 -format end -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  foreach line $figures {
    result "$stage $line"
  }
}

# Clock latency and skew at the register clock pins
proc report_clock_tree {stage} {
  report_to ${stage}_clock.txt {
    foreach corner {slow fast} {
      report_clock_skew -setup -scenes $corner -digits 1
      report_clock_skew -hold -scenes $corner -digits 1
      report_clock_latency -scenes $corner -digits 1
    }
  }
  foreach clock {clk ring_clk} {
    foreach corner {slow fast} {
      result "$stage $clock mean latency at $corner [format %.1f [mean_clock_arrival $clock $corner]] ps"
    }
  }
}

# Instances by master pattern
proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
