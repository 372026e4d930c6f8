# After the clock tree: macros onto the register tree, constraints again,
# timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]]
}

# Nets of the ungated tree below a root that drive registers, found through
# buffers and inverters, with an even count of inverters on the way
proc register_leaf_nets { root } {
  set leaves {}
  set frontier [list [list $root 0]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      set drives_registers 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next [list $out [expr { $inverted ^ [regexp {INV} $master] }]]
          }
        } elseif { [is_register $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
          set drives_registers 1
        }
      }
      if { $drives_registers && !$inverted && [$net getFirstOutput] ne "NULL" } {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc iterm_center { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Each macro is clocked beside the leaf nearest to its clock pin among those
# that clock registers of its own unit (g_bank[i] or u_flow_ctx), so that it
# shares their latency. It gets a buffer of its own, driven by the leaf
# buffer's input and placed beside it: on the leaf net, its 25 fF clock pin
# and the wire to it slowed the leaf's registers past the slew limit.
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_count 0
set ::macro_buffers {}
set mux [$block findInst u_clock_mux.u_select]
if { $mux eq "NULL" } {
  utl::error FLW 61 "No test clock mux u_clock_mux.u_select"
}
set leaves [register_leaf_nets [[$mux findITerm Y] getNet]]
set leaf_units {}
foreach net $leaves {
  set units {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_register [$iterm getInst]] } {
      dict set units [lindex [split [plain_name [[$iterm getInst] getName]] .] 0] 1
    }
  }
  lappend leaf_units [list $net [dict keys $units] [iterm_center [$net getFirstOutput]]]
}
foreach entry $::macro_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set unit [lindex [split [plain_name $name] .] 0]
  lassign [iterm_center $iterm] x y
  set best NULL
  set best_distance 1e30
  foreach leaf $leaf_units {
    lassign $leaf net units location
    if { $unit ni $units } {
      continue
    }
    set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 62 "No leaf of the register tree clocks $unit for macro $name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  if { ![string match BUF* [[$leaf_buffer getMaster] getName]] } {
    utl::error FLW 63 "Leaf [$best getName] is not driven by a buffer"
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$macro_count"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::macro_buffers [list $name $buffer [$leaf_buffer findITerm A]]
  incr macro_count
  puts [format "%s: clock beside %s, %.1f um away" $name [$best getName] $best_distance]
}
global_connect

source [file join [file dirname [info script]] scan_regroup.tcl]

# Port budgets count from the built tree, so the constraints are read again.
# Delays set against the ideal clocks go first, since those with a reference
# pin would stand beside them.
set ::clock_tree_built 1
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source [file join [file dirname [info script]] macro_clocks.tcl]

report_clock_skew
report_clock_latency

source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
