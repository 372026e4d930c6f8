# Hold and setup repair on the detailed routes, timed on extracted wires
#
# Placement and global-route repair pad hold against estimated wires. The
# ends that extraction then finds short of the routed margin get their
# buffers here, and only the nets that change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

report_worst_slack -min -digits 1
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -verbose 0]

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "Routed repair written"
