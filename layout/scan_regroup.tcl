# Scan chains regrouped by clock leaf, once the tree is built
#
# The chains were stitched by placement, before the tree existed, so most
# hops join cells of two different leaves and see their skew. Each stretch of
# a chain is reordered so that the cells of one leaf follow each other, which
# leaves the hold of those hops to the cells alone. Stretches are short, so
# the chain keeps its course along the strip and its hops stay short.

source [file join $::env(LAYOUT_SCRIPTS) scan_trace.tcl]

set block [ord::get_db_block]
set chain_count 16
set stretch $::env(SCAN_REGROUP_STRETCH)
set hop_limit $::env(SCAN_HOP_LIMIT)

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

# One stretch in leaf groups: the leaf of the cell before the stretch goes
# first, the others in the order of their first cell
proc regroup { cells before } {
  set groups [dict create]
  if { $before ne "" } {
    dict set groups [leaf_of [lindex $before 0]] {}
  }
  foreach cell $cells {
    dict lappend groups [leaf_of [lindex $cell 0]] $cell
  }
  set ordered {}
  dict for {leaf members} $groups {
    lappend ordered {*}$members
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

  set reordered {}
  for { set i 0 } { $i < [llength $body] } { incr i $stretch } {
    set piece [lrange $body $i [expr { $i + $stretch - 1 }]]
    set before [expr { [llength $reordered] ? [lindex $reordered end] : [lindex $head end] }]
    set after [lindex $body [expr { $i + $stretch }]]
    if { $after eq "" } {
      set after [lindex $tail 0]
    }
    set candidate [regroup $piece $before]

    # A stretch keeps its order where regrouping would lengthen a hop past
    # the limit
    set around_old [concat [list $before] $piece [list $after]]
    set around_new [concat [list $before] $candidate [list $after]]
    if { $before eq "" } {
      set around_old [concat $piece [list $after]]
      set around_new [concat $candidate [list $after]]
    }
    if { [longest_hop $around_new] > max($hop_limit, [longest_hop $around_old]) } {
      set candidate $piece
      incr kept
    }
    lappend reordered {*}$candidate
  }
  set new_cells [concat $head $reordered $tail]
  incr changes_before [leaf_changes [concat $body $tail]]
  incr changes_after [leaf_changes [concat $reordered $tail]]

  # Rewire the moved stretch: the first core cell takes what fed the old
  # first core cell, each other cell the output of the cell now before it
  if { [llength $body] == 0 } {
    continue
  }
  set feed [[[$block findInst [lindex $body 0 0]] findITerm SI] getNet]
  set sequence [concat $reordered $tail]
  foreach cell $sequence {
    [[$block findInst [lindex $cell 0]] findITerm SI] disconnect
  }
  set net $feed
  foreach cell $sequence {
    set inst [$block findInst [lindex $cell 0]]
    [$inst findITerm SI] connect $net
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
puts [format "Scan regroup: leaf changes %d before, %d after; %d stretches kept; %d dead buffers removed" \
  $changes_before $changes_after $kept $removed]
puts [format "Scan regroup: chains of %d to %d cells, longest hop %.1f um" $shortest $longest $longest_hop]
