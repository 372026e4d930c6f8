# Repair of a routed layout on the router's extraction with its crosstalk
# terms on, as the crosstalk analysis times it
#
# Only the crosstalk terms of the aim count (crosstalk_aim.tcl), so that
# with them off the timing is the plain timing of the constraints. The
# setup aim lies below zero, so the repair ends once the worst end reaches
# it and gives no slack away. -skip_design keeps the router from buffering
# every net that neighbours can throw, which no limit asks for.
source [file join [file dirname [info script]] crosstalk_aim.tcl]

puts "coupled before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
puts "repair aims: setup $::env(ECO_SETUP_AIM) ps, hold $::env(ECO_HOLD_AIM) ps, $::env(ECO_ROUNDS) rounds"
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_AIM) \
  -hold_margin $::env(ECO_HOLD_AIM) -skip_design -all_gains \
  -repair_args [list -skip_gate_cloning] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -verbose 0]
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "coupled after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_signoff_parts -crosstalk_terms 0
set_signoff_aim -off
