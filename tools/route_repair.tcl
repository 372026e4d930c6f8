# Hold and setup repair on the detailed routes, timed on the router's
# extraction, with the flow's list of barred cells
#
# Release 1.0's routed repair (route_eco.tcl) loaded the design without that
# list. Here setup, slew and load are repaired with the list, and hold in a
# pass of its own that may take the HB delay cells and adds no other buffer.
# The command lines go into the log, where the margin check reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
if { [info exists ::env(ROUTED_AIM_TCL)] && $::env(ROUTED_AIM_TCL) ne "" } {
  source $::env(ROUTED_AIM_TCL)
}

report_worst_slack -min -digits 1
log_cmd repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -verbose 0]

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
log_cmd repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -skip_design \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -repair_args [list -skip_buffering] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -verbose 0]
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "Routed repair written"
