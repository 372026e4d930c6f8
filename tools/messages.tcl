# Messages of the router that the project's scripts read

# Macro supply metal that the grid solver finds joined to no wire or via:
# the count of pins, or -1 for any other line
proc solver_unjoined_pins { line } {
  if { [regexp {^\[WARNING PSM-9101\] Net \S+: (\d+) pin\(s\) of blocks have metal that no wire or via joins to a source} \
          $line -> pins] } {
    return $pins
  }
  return -1
}

# Hold margin of a routed repair from its command line as the log echoes it:
# the margin in the libraries' time unit, 0 where the line gives none (the
# router's default), "unknown" where the value is not a number, and "" for
# any other line, a pass that skips hold included
proc routed_hold_margin { line } {
  if { ![regexp {^repair_routed_timing( |$)} $line] || [regexp {(^| )-skip_hold( |$)} $line] } {
    return ""
  }
  set margins [regexp -all -inline {(?:^| )-hold_margin +(\S+)} $line]
  if { [llength $margins] == 0 } {
    return 0
  }
  set margin [lindex $margins end]
  if { [llength $margins] != 2 || ![string is double -strict $margin] } {
    return unknown
  }
  return $margin
}

# Hold repair of a stage: the cells it inserted, or -1 for any other line
proc hold_repair_inserted { line } {
  if { [regexp {^\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.} $line -> cells] } {
    return $cells
  }
  return -1
}

# Hold repair of a stage: the cells it resized, or -1 for any other line
proc hold_repair_resized { line } {
  if { [regexp {^\[INFO RSZ-0132\] Resized (\d+) instances\.} $line -> cells] } {
    return $cells
  }
  return -1
}

# Buffers that a repair removed, or -1 for any other line
proc repair_removed_buffers { line } {
  if { [regexp {^\[INFO RSZ-0059\] Removed (\d+) buffers\.} $line -> cells] } {
    return $cells
  }
  return -1
}
