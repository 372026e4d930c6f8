# Clock arrival of each macro, planned from the paths on both of its sides
#
# A macro's clock comes from the net that feeds its unit's leaf, through a
# buffer of its own, but the registers that launch into it sit behind clock
# gates and reach their edge earlier. Every input pin then needed hold cells
# for the macro's flat 50 ps hold time. The macro's buffer is moved up the
# ungated tree, one level at a time, while setup into the macro and out of
# it both keep MACRO_SETUP_FLOOR (or as much of it as any level gives), and
# no further than hold at its inputs needs.

set setup_floor [expr { $::env(MACRO_SETUP_FLOOR) * 1e-12 }]
set hold_aim [expr { $::env(MACRO_HOLD_AIM) * 1e-12 }]
set level_limit $::env(MACRO_CLOCK_LEVELS)

# Nets up the ungated tree from a net, nearest first, through buffers only
proc tree_ancestors { net limit } {
  set ancestors {}
  while { [llength $ancestors] < $limit } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      break
    }
    lappend ancestors $net
  }
  return $ancestors
}

proc worst_slack { paths } {
  if { [llength $paths] == 0 } {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

# Setup into the macro, setup out of it and hold at its inputs, in seconds
proc macro_slacks { name } {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_full_name $pin]
    if { [string match */clk $pin_name] } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set setup_in [worst_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
  set setup_out [worst_slack [find_timing_paths -through $outputs -path_delay max -group_path_count 1]]
  set hold_in [worst_slack [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]
  return [list $setup_in $setup_out $hold_in]
}

# Candidate nets of each macro, the present one first
set candidates {}
foreach entry $::macro_buffers {
  lassign $entry name buffer feed
  set net [$feed getNet]
  dict set candidates $name [concat [list $net] [tree_ancestors $net $level_limit]]
}

# Slacks at each level, all macros moved together
set figures {}
for { set level 0 } { $level <= $level_limit } { incr level } {
  foreach entry $::macro_buffers {
    lassign $entry name buffer feed
    set nets [dict get $candidates $name]
    set net [lindex $nets [expr { min($level, [llength $nets] - 1) }]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  estimate_parasitics -placement
  foreach entry $::macro_buffers {
    set name [lindex $entry 0]
    dict set figures $name $level [macro_slacks [plain_name $name]]
  }
}

# Levels whose worse side of setup keeps the floor, or comes nearest to it,
# and of those the first that meets the hold aim, else the one with most hold
foreach entry $::macro_buffers {
  lassign $entry name buffer feed
  set nets [dict get $candidates $name]
  set best -1.0
  for { set level 0 } { $level < [llength $nets] } { incr level } {
    lassign [dict get $figures $name $level] setup_in setup_out hold_in
    set best [expr { max($best, min($setup_in, $setup_out)) }]
  }
  set floor [expr { min($setup_floor, $best) }]
  set chosen -1
  set most_hold -1.0
  for { set level 0 } { $level < [llength $nets] } { incr level } {
    lassign [dict get $figures $name $level] setup_in setup_out hold_in
    if { min($setup_in, $setup_out) < $floor } {
      continue
    }
    if { $hold_in >= $hold_aim } {
      set chosen $level
      break
    }
    if { $hold_in > $most_hold } {
      set chosen $level
      set most_hold $hold_in
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $nets $chosen]
  set line [format "Macro clock %s: level %d of %d," [plain_name $name] $chosen [expr { [llength $nets] - 1 }]]
  for { set level 0 } { $level < [llength $nets] } { incr level } {
    lassign [dict get $figures $name $level] setup_in setup_out hold_in
    append line [format " \[%d\] setup in %.1f out %.1f hold %.1f ps" $level \
      [expr { $setup_in * 1e12 }] [expr { $setup_out * 1e12 }] [expr { $hold_in * 1e12 }]]
  }
  puts $line
}
estimate_parasitics -placement
