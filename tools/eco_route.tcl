# Placement, routing and routed repair of a layout ECO, with the router's
# own edit session (follow_edits, repair_routed_timing)

# Opened before the edits, so that the router sees what they change
proc eco_edit_begin {} {
  follow_edits
}

# The new cells get legal places and the changed nets their wires. Every
# other cell is locked, fillers aside, which make room where needed.
proc eco_place_and_route { new_insts touched_nets } {
  set block [ord::get_db_block]
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set ::eco_locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $new_names [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "ECO edit: $result"
  return $result
}

# Hold and setup repair on the extracted wires, of what the edit changed
# alone: every other cell and net is kept as it is by dont_touch, and the
# unchanged cells stay locked.
proc eco_repair { new_insts touched_nets hold_margin rounds } {
  set block [ord::get_db_block]
  set new_names [dict create]
  foreach inst $new_insts {
    dict set new_names [$inst getName] 1
  }
  set kept_insts {}
  foreach inst [$block getInsts] {
    if { ![dict exists $new_names [$inst getName]] } {
      lappend kept_insts [$inst getName]
    }
  }
  set open_nets [dict create]
  foreach name $touched_nets {
    dict set open_nets $name 1
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if { ![dict exists $open_nets [$net getName]] && [$net getSigType] eq "SIGNAL" } {
      lappend kept_nets [$net getName]
    }
  }
  set_dont_touch [get_cells $kept_insts]
  set_dont_touch [get_nets $kept_nets]

  report_worst_slack -min -digits 1
  repair_routed_timing -rounds $rounds -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -verbose 0]

  unset_dont_touch [get_cells $kept_insts]
  unset_dont_touch [get_nets $kept_nets]
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
