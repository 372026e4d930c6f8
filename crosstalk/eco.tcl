# Crosstalk ECO on a routed database

# Both corners of the views, in one mode
define_corners SS FF
foreach lib $::env(ECO_LIBS_SS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(ECO_LIBS_FF) {
  read_liberty -corner FF $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Spaced clock nets
# The tree's own double-spacing rule covers its root nets only. A gated
# clock's root that neighbours can throw gets the same rule and a new route,
# with no change to its cells. This comes before the first extraction: with
# the extraction first, the repair took another course and met its aim only
# in a seventh round of 2,710 buffers and 7,433 resized cells.
if { $::env(ECO_SPACED_NETS) ne "" } {
  set rule [$block findNonDefaultRule CTS_NDR_0]
  if { $rule eq "NULL" } {
    error "the tree's spacing rule CTS_NDR_0 is missing"
  }
  global_route -start_incremental
  foreach name $::env(ECO_SPACED_NETS) {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "no net $name"
    }
    $net setNonDefaultRule $rule
    odb::dbWire_destroy [$net getWire]
    puts "spaced net $name"
  }
  global_route -end_incremental
  detailed_route -verbose 0
}

# Plain timing before
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "plain before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair with coupling
source $::env(ECO_REPAIR)

# Plain timing after
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "plain after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "cells $cells_before before, [llength [$block getInsts]] after"

# Fill and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)
puts "Crosstalk ECO written"
