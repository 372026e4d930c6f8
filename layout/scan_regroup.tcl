# Scan chains regrouped by clock leaf, once the tree is built
#
# The chains were stitched by placement, before the tree existed, so most
# hops join cells of two different leaves and see their skew. Release 1.0
# regrouped stretches of 32 cells, and every stretch that ended inside a
# leaf left a leaf change behind it. Here each leaf's cells on a chain
# follow each other whole, so a chain changes leaf once per leaf it visits.

source [file join $::env(LAYOUT_SCRIPTS) scan_trace.tcl]

set block [ord::get_db_block]
set chain_count 16
set hop_limit $::env(SCAN_HOP_LIMIT)
# Hooks are sourced inside a procedure, so the procedures here share these
# in the global namespace. A group further down the old order costs 5 um,
# each ps that a hop's capture leaf is clocked past the allowance 2 um, and
# each ps of clock path that the two leaves do not share 0.2 um.
set ::regroup_hop_limit $hop_limit
set ::regroup_lookahead $::env(SCAN_REGROUP_LOOKAHEAD)
set ::regroup_skew_allowance $::env(SCAN_REGROUP_SKEW)
set ::regroup_order_weight 5.0
set ::regroup_skew_weight 2.0
set ::regroup_latencies [dict create]
set ::regroup_ancestries [dict create]
set ::regroup_tree_weight 0.2
estimate_parasitics -placement

proc leaf_of { name } {
  return [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
}

proc cell_hop { a b } {
  return [expr { abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3]) }]
}

proc leaf_changes { cells } {
  set changes 0
  for { set i 1 } { $i < [llength $cells] } { incr i } {
    if { [leaf_of [lindex $cells $i-1 0]] ne [leaf_of [lindex $cells $i 0]] } {
      incr changes
    }
  }
  return $changes
}

proc longest_hop { cells } {
  set longest 0.0
  for { set i 1 } { $i < [llength $cells] } { incr i } {
    set longest [expr { max($longest, [cell_hop [lindex $cells $i-1] [lindex $cells $i]]) }]
  }
  return $longest
}

# Cells of a chain in leaf groups, each leaf whole. Groups follow each
# other in the order of their mean place along the old chain, and each group
# is walked from the cell nearest to the one before.
proc walk_group { cells x y } {
  set ordered {}
  while { [llength $cells] > 0 } {
    set best 0
    set best_distance 1e30
    set i 0
    foreach cell $cells {
      set distance [expr { abs([lindex $cell 2] - $x) + abs([lindex $cell 3] - $y) }]
      if { $distance < $best_distance } {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set cell [lindex $cells $best]
    lappend ordered $cell
    set cells [lreplace $cells $best $best]
    set x [lindex $cell 2]
    set y [lindex $cell 3]
  }
  return $ordered
}

# Clock arrival of a leaf's registers, in ps, from its first register
proc leaf_latency { leaf } {
  if { ![dict exists $::regroup_latencies $leaf] } {
    set arrival ""
    foreach iterm [$leaf getITerms] {
      if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
        set arrival [get_property [get_pins [plain_name [[$iterm getInst] getName]]/CLK] arrival_max_rise]
        break
      }
    }
    if { $arrival eq "" } {
      utl::error FLW 73 "Leaf [$leaf getName] clocks no register"
    }
    dict set ::regroup_latencies $leaf $arrival
  }
  return [dict get $::regroup_latencies $leaf]
}

proc iterm_arrival { iterm } {
  set pin [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Nets from a leaf up to the clock's root, each with the arrival at its
# driver, through buffers, inverters and clock gates
proc leaf_ancestry { leaf } {
  if { ![dict exists $::regroup_ancestries $leaf] } {
    set ancestry {}
    set net $leaf
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      lappend ancestry [list $net [iterm_arrival $driver]]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
        set net [[$inst findITerm A] getNet]
      } elseif { [regexp {^ICG} $master] } {
        set net [[$inst findITerm CLK] getNet]
      } else {
        break
      }
    }
    dict set ::regroup_ancestries $leaf $ancestry
  }
  return [dict get $::regroup_ancestries $leaf]
}

# Clock path that two leaves do not share, in ps: each ps of it costs the
# hop between them hold slack through the early and late derates
proc clock_distance { first second } {
  if { $first eq $second } {
    return 0.0
  }
  set arrivals [dict create]
  foreach entry [leaf_ancestry $first] {
    dict set arrivals [lindex $entry 0] [lindex $entry 1]
  }
  set first_arrival [lindex [leaf_ancestry $first] 0 1]
  set second_arrival [lindex [leaf_ancestry $second] 0 1]
  foreach entry [leaf_ancestry $second] {
    lassign $entry net arrival
    if { [dict exists $arrivals $net] } {
      return [expr { $first_arrival + $second_arrival - 2 * $arrival }]
    }
  }
  return [expr { $first_arrival + $second_arrival }]
}

proc nearest_hop { cells x y } {
  set nearest 1e30
  foreach cell $cells {
    set nearest [expr { min($nearest, abs([lindex $cell 2] - $x) + abs([lindex $cell 3] - $y)) }]
  }
  return $nearest
}

proc regroup_chain { cells before gap } {
  set places [dict create]
  set i 0
  foreach cell $cells {
    dict lappend places [leaf_of [lindex $cell 0]] $i
    incr i
  }

  # A leaf that the old chain passed twice, far apart, makes one group a visit
  set groups [dict create]
  set order {}
  dict for {leaf indices} $places {
    set visits [list [list [lindex $indices 0]]]
    foreach index [lrange $indices 1 end] {
      if { $index - [lindex $visits end end] > $gap } {
        lappend visits [list $index]
      } else {
        lset visits end [concat [lindex $visits end] $index]
      }
    }
    foreach visit $visits {
      set key [list $leaf [lindex $visit 0]]
      dict set groups $key [lmap index $visit { lindex $cells $index }]
      lappend order [list [expr { [tcl::mathop::+ {*}$visit] / double([llength $visit]) }] $key]
    }
  }
  if { $before ne "" } {
    set x [lindex $before 2]
    set y [lindex $before 3]
  } else {
    set x [lindex $cells 0 2]
    set y [lindex $cells 0 3]
  }
  # Groups in the order of the old chain, each next one taken from the few
  # ahead, so that a chain passes to a leaf near in the tree and clocked no
  # later where it can, within the hop limit
  set pending [lmap entry [lsort -real -index 0 $order] { lindex $entry 1 }]
  set ordered {}
  set leaf [expr { $before ne "" ? [leaf_of [lindex $before 0]] : "" }]
  while { [llength $pending] > 0 } {
    # The first group waiting is taken at once once the walk starts to
    # leave it behind
    set best 0
    set best_cost 1e30
    set first_hop [nearest_hop [dict get $groups [lindex $pending 0]] $x $y]
    set window [expr { $first_hop > 0.6 * $::regroup_hop_limit ? 1 : $::regroup_lookahead }]
    for { set i 0 } { $i < min($window, [llength $pending]) } { incr i } {
      set key [lindex $pending $i]
      set hop [nearest_hop [dict get $groups $key] $x $y]
      set cost [expr { $hop + $i * $::regroup_order_weight }]
      if { $hop > $::regroup_hop_limit } {
        set cost [expr { $cost + 1e6 }]
      }
      if { $leaf ne "" } {
        set next_leaf [lindex $key 0]
        set late [expr { [leaf_latency $next_leaf] - [leaf_latency $leaf] - $::regroup_skew_allowance }]
        if { $late > 0 } {
          set cost [expr { $cost + $late * $::regroup_skew_weight }]
        }
        set cost [expr { $cost + [clock_distance $leaf $next_leaf] * $::regroup_tree_weight }]
      }
      if { $cost < $best_cost } {
        set best $i
        set best_cost $cost
      }
    }
    set key [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    set walked [walk_group [dict get $groups $key] $x $y]
    lappend ordered {*}$walked
    set x [lindex $walked end 2]
    set y [lindex $walked end 3]
    set leaf [lindex $key 0]
  }
  return $ordered
}

set changes_before 0
set changes_after 0
set kept 0
set traced [scan_trace_chains $chain_count]
foreach chain $traced {
  if { [llength [dict get $chain errors]] > 0 } {
    utl::error FLW 70 "Chain [dict get $chain index]: [dict get $chain errors]"
  }
  set cells [dict get $chain cells]

  # Only the core cells move. The TAP's cells and the lockup after them stay
  # at the head of chain 0, and the last cell stays, since it drives the
  # output buffer and was chosen to be no synchronizer's first stage.
  set first 0
  foreach lockup [dict get $chain lockups] {
    set first [expr { max($first, [lindex $lockup 4]) }]
  }
  set last [expr { [llength $cells] - 1 }]
  set head [lrange $cells 0 $first-1]
  set body [lrange $cells $first $last-1]
  set tail [lrange $cells $last end]
  if { [llength $body] == 0 } {
    continue
  }

  # Where the leaf groups would need a hop past the limit, the groups go in
  # the old chain's order alone, and failing that the chain keeps its order
  set before [lindex $head end]
  set reordered $body
  foreach lookahead [list $::env(SCAN_REGROUP_LOOKAHEAD) 1] {
    set ::regroup_lookahead $lookahead
    set candidate [regroup_chain $body $before $::env(SCAN_REGROUP_GAP)]
    set around_old [concat [lrange $head end end] $body $tail]
    set around_new [concat [lrange $head end end] $candidate $tail]
    if { [longest_hop $around_new] <= max($hop_limit, [longest_hop $around_old]) } {
      set reordered $candidate
      break
    }
    puts [format "Scan regroup: chain %d, groups chosen from %d ahead would need a hop of %.1f um" \
      [dict get $chain index] $lookahead [longest_hop $around_new]]
  }
  if { $reordered eq $body } {
    incr kept
  }
  incr changes_before [leaf_changes [concat $body $tail]]
  incr changes_after [leaf_changes [concat $reordered $tail]]

  # Rewire the body: the first core cell takes what fed the old first core
  # cell, each other cell the output of the cell now before it
  set feed [[scan_input_iterm [$block findInst [lindex $body 0 0]]] getNet]
  set sequence [concat $reordered $tail]
  foreach cell $sequence {
    [scan_input_iterm [$block findInst [lindex $cell 0]]] disconnect
  }
  set net $feed
  foreach cell $sequence {
    set inst [$block findInst [lindex $cell 0]]
    [scan_input_iterm $inst] connect $net
    set net [[$inst findITerm QN] getNet]
  }
}

# Buffers that repair put on the old hops and that now drive nothing
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV)} $master] || [$inst isFixed] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if { $out eq "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$out getBTerms]] == 0 && [$out getSigType] ne "CLOCK" } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
    }
  }
}

# The chains again, as checked at the stitch
set shortest 1e9
set longest 0
set longest_hop 0.0
foreach chain [scan_trace_chains $chain_count] {
  if { [llength [dict get $chain errors]] > 0 } {
    utl::error FLW 71 "Chain [dict get $chain index] after regrouping: [dict get $chain errors]"
  }
  set lockups [llength [dict get $chain lockups]]
  if { $lockups != ([dict get $chain index] == 0 ? 1 : 0) } {
    utl::error FLW 72 "Chain [dict get $chain index] has $lockups lockup latches after regrouping"
  }
  lassign [scan_chain_figures $chain] length hop
  set shortest [expr { min($shortest, $length) }]
  set longest [expr { max($longest, $length) }]
  set longest_hop [expr { max($longest_hop, $hop) }]
}
puts [format "Scan regroup: leaf changes %d before, %d after; %d chains kept; %d dead buffers removed" \
  $changes_before $changes_after $kept $removed]
puts [format "Scan regroup: chains of %d to %d cells, longest hop %.1f um" $shortest $longest $longest_hop]
