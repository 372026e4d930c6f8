# Clock insertion delay and port budget origins of the routed block at one corner

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# One mode's constraints, which set the test clock mux and the clock gates.
# They are read without the port drivers, as for the timing models, so that
# the latency counts from the slice's pin and not from an assumed driver.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set mode [file rootname [file tail $::env(VIEW_MODE_SDC)]]
set out [open $::env(VIEW_OUT) a]

# Arrival of the clock's rising edge at a pin, midway between early and late
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] && $early ne "---"} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Clock pins of the SRAM macros, which the timer does not count as registers
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins [$inst getName]/clk]
  }
}

# Insertion delay at registers and macros
foreach clock $::env(VIEW_CLOCKS) {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [rising_arrival $clock $pin]
    if {$arrival ne ""} {
      lappend registers $arrival
    }
  }
  set macros {}
  foreach pin $macro_pins {
    set arrival [rising_arrival $clock $pin]
    if {$arrival ne ""} {
      lappend macros $arrival
    }
  }
  foreach {kind values} [list registers $registers macros $macros] {
    if {![llength $values]} {
      puts $out [format "%-8s %-8s %-9s %-10s none" $corner $mode $clock $kind]
      continue
    }
    lassign [spread $values] low mean high
    puts $out [format "%-8s %-8s %-9s %-10s %6d  min %6.1f  mean %6.1f  max %6.1f ps" \
      $corner $mode $clock $kind [llength $values] $low $mean $high]
  }
}

# Port budgets count from the register nearest the mean arrival
foreach clock $::env(VIEW_CLOCKS) {
  set reference [lindex [at_mean_arrival $clock] end]
  set arrival [rising_arrival $clock $reference]
  puts $out [format "%-8s %-8s %-9s budget origin %6.1f ps at %s" $corner $mode $clock $arrival \
    [get_full_name $reference]]
}

close $out
puts "figures written to $::env(VIEW_OUT)"
