# Port timing of the routed block at one corner, in the timing model's terms

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(VIEW_OUT) w]

proc to_ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc edge_times {clock} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  return [dict create ^ [to_ps [lindex $waveform 0]] v [to_ps [lindex $waveform 1]]]
}

# Ports with timing of their own
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] in $clock_ports || [get_name $port] in {VDD VSS}} {
    continue
  }
  lappend data_inputs $port
}

# The model sees no port delays, so they are taken off here too
foreach clock [all_clocks] {
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock [all_outputs]
  unset_output_delay -clock $clock -clock_fall [all_outputs]
}

# The reset inputs are held to a bound that ignores clock latency, which the
# model does not carry: it times them as recovery checks against the clock
# tree, so the bound is dropped here and the block is timed the same way.
unset_path_exceptions -setup -from [get_ports {rst_n trst_n}]

# Clock to output, late and early, at the constraints' output load
proc report_outputs {out} {
  foreach port [all_outputs] {
    set name [get_name $port]
    with_output_to_variable text [list report_arrival $port]
    foreach line [split $text "\n"] {
      if {![regexp {^\s*\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late fall_early fall_late]} {
        continue
      }
      set offset [dict get [edge_times $clock] $edge]
      foreach {transition early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
        if {$early ne "---"} {
          puts $out [format "output %s %s %s %s early %.3f" $name $clock $edge $transition [expr {$early - $offset}]]
        }
        if {$late ne "---"} {
          puts $out [format "output %s %s %s %s late %.3f" $name $clock $edge $transition [expr {$late - $offset}]]
        }
      }
    }
  }
}

# Setup and hold of each input against each clock edge that captures it
proc report_inputs {out inputs} {
  foreach port $inputs {
    set name [get_name $port]
    set clock [expr {$name in {tms tdi trst_n} ? "tck" : "clk"}]
    set_input_delay 0 -clock $clock $port
    foreach delay {max min} {
      set found {}
      foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
        set role [$end check_role]
        if {$role ni {setup hold recovery removal}} {
          continue
        }
        set target [get_name [$end target_clk]]
        set period [get_property [get_clocks $target] period]
        set edge_time [to_ps [$end target_clk_time]]
        set phase [expr {fmod($edge_time + 1e6 * $period, $period)}]
        set edge [expr {abs($phase - [dict get [edge_times $target] ^]) < 0.01 ? "^" : "v"}]
        set latency [expr {[to_ps [$end target_clk_arrival]] - $edge_time}]
        set arrival [to_ps [$end data_arrival_time]]
        set margin [to_ps [$end margin]]
        if {$delay eq "max"} {
          set figure [expr {$arrival - $latency + $margin}]
          set kind setup
        } else {
          set figure [expr {$latency - $arrival + $margin}]
          set kind hold
        }
        set key "$kind $target $edge"
        if {![dict exists $found $key] || $figure > [dict get $found $key]} {
          dict set found $key $figure
        }
      }
      dict for {key figure} $found {
        puts $out [format "input %s %s %.3f" $name $key $figure]
      }
    }
    unset_input_delay -clock $clock $port
  }
}

# Setup and hold arcs are constraints, which the top does not derate, so the
# model carries the block's own variation in them; clock-to-output arcs are
# cell delays, which the top derates itself, so they are taken without it
report_inputs $out $data_inputs
unset_timing_derate
report_outputs $out

close $out
puts "block timing written to $::env(VIEW_OUT)"
