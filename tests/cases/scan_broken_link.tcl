# Bad netlist for the scan shift run: chain 3 skips its flop at position 99,
# because the flop at position 100 takes its scan input from position 98.
set block [ord::get_db_block]
set listing [open $::env(SCAN_CHAINS)]
set flops {}
foreach line [split [read $listing] "\n"] {
  if {[regexp {^3 (\d+) (\S+)$} $line -> position name]} {
    dict set flops $position $name
  }
}
close $listing

set source [$block findInst [dict get $flops 98]]
set target [$block findInst [dict get $flops 100]]
if {$source eq "NULL" || $target eq "NULL"} {
  error "chain 3 positions 98 and 100 are not in the database"
}
[$target findITerm SI] connect [[$source findITerm QN] getNet]
puts "broken link: [$target getName] SI now from [$source getName] QN"
