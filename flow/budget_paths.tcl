# Worst slack at SS of the path groups that the plan budgets
source flow/corners.tcl
load_corners $::env(BUDGET_DB)

# Routed databases are timed on their extracted SPEF, the others on
# global-route estimates.
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc constraints/sga_func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUDGET_SPEF)
  }
  set source "extracted parasitics, $::env(BUDGET_SPEF)"
} else {
  read_sdc_after_tree global_routing
  set source "global-route parasitics"
}

set row "u_array.g_group*.u_group.g_row*.u_row"
set groups [list \
  "PE loop (H, E to H, E)" "$row.u_pe.*_reg/CLK" "$row.u_pe.*_reg/D" \
  "row r-1 H to row r copies" "$row.u_pe.h*_reg/CLK" "$row.copy_*_reg/D" \
  "row to row (copies to H)" "$row.copy_*_reg/CLK" "$row.u_pe.*_reg/D" \
  "input stage to PE" "$row.merge_x*_reg/CLK" "$row.u_pe.*_reg/D" \
  "merge slice" "u_array.g_group*.u_group.u_merge.*_reg/CLK" "*_reg/D" \
]

result "budgeted paths at SS on $source"
foreach {name from to} $groups {
  set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max \
    -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path in group '$name'"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  result [format "%-28s slack %6.1f ps  %s -> %s" $name [get_property $path slack] $start $end]
}
