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
