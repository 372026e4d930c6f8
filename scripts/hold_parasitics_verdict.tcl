# Excess of each wire model's hold slack over sign-off's, every mode, against the routed repair's margin

proc fail { message } {
  puts "HOLD PARASITICS FAIL: $message"
  exit 1
}

foreach name {PARASITICS_OUT PARASITICS_MODES PARASITICS_REPAIR_LOGS PARASITICS_MESSAGES} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
if { ![file readable $::env(PARASITICS_MESSAGES)] } {
  fail "missing input $::env(PARASITICS_MESSAGES)"
}
source $::env(PARASITICS_MESSAGES)

# Hold margin of every routed repair that the layout went through. A later
# repair on part of the layout leaves the rest at the earlier margin, so the
# smallest one is the margin of the layout. Release 1.0's repair did not
# echo its command line, so its margin comes from the flow configuration
# that it ran with, where one is named.
proc configured_margin { path } {
  if { ![file readable $path] } {
    fail "missing flow configuration $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^\s*export\s+ROUTED_HOLD_MARGIN\s*=\s*(\S+)\s*$} $text -> margin]
       || ![string is double -strict $margin] } {
    fail "$path sets no ROUTED_HOLD_MARGIN"
  }
  return $margin
}

set margins {}
foreach log $::env(PARASITICS_REPAIR_LOGS) {
  if { ![file readable $log] } {
    fail "missing repair log $log"
  }
  set found {}
  set handle [open $log]
  while { [gets $handle line] >= 0 } {
    set margin [routed_hold_margin $line]
    if { $margin eq "unknown" } {
      fail "no hold margin can be read from this line of $log: $line"
    }
    if { $margin ne "" } {
      lappend found $margin
    }
  }
  close $handle
  if { [llength $found] == 0 && [info exists ::env(PARASITICS_REPAIR_CONFIG)]
       && $::env(PARASITICS_REPAIR_CONFIG) ne "" } {
    lappend found [configured_margin $::env(PARASITICS_REPAIR_CONFIG)]
    puts "no command line of a routed repair in $log, margin from $::env(PARASITICS_REPAIR_CONFIG)"
  }
  if { [llength $found] == 0 } {
    fail "$log holds no command line of a routed repair, so its hold margin is unknown"
  }
  set margin [tcl::mathfunc::min {*}$found]
  puts "routed repair margin $margin in $log"
  lappend margins $margin
}
set margin [tcl::mathfunc::min {*}$margins]

proc quantile { sorted share } {
  set index [expr { min([llength $sorted] - 1, int($share * [llength $sorted])) }]
  return [lindex $sorted $index]
}

# Each mode's ends: sign-off's slack, then the placement estimate's, the
# global-route estimate's and the flow's extraction's, in ps
set models {placement global_route flow_extraction}
set time_unit ""
set worst ""
set figures {}
set report [open $::env(PARASITICS_OUT)/hold_parasitics.txt w]
set header [format "%-8s %-16s %6s %7s %7s %7s %7s %11s" mode model ends mean p99 p99.9 worst signoff_min]
puts $report $header
puts $header
foreach mode $::env(PARASITICS_MODES) {
  set path $::env(PARASITICS_OUT)/$mode/ends.txt
  if { ![file readable $path] } {
    fail "no ends of mode $mode ($path)"
  }
  set handle [open $path]
  set ends {}
  while { [gets $handle line] >= 0 } {
    if { [regexp {^# time_unit (\S+)$} $line -> unit] } {
      if { $time_unit ne "" && $unit != $time_unit } {
        fail "mode $mode is timed in units of $unit s, another mode in $time_unit s"
      }
      set time_unit $unit
      continue
    }
    if { [string match "#*" $line] } {
      continue
    }
    if { [catch { llength $line } fields] || $fields != 5 } {
      fail "unreadable line in $path: $line"
    }
    foreach value [lrange $line 1 end] {
      if { ![string is double -strict $value] } {
        fail "unreadable line in $path: $line"
      }
    }
    lappend ends $line
  }
  close $handle
  if { [llength $ends] == 0 } {
    fail "no ends in $path"
  }
  set signoff_min [tcl::mathfunc::min {*}[lmap end $ends { lindex $end 1 }]]

  foreach model $models {
    set column [expr { 2 + [lsearch $models $model] }]
    set differences {}
    foreach end $ends {
      set excess [expr { [lindex $end $column] - [lindex $end 1] }]
      lappend differences $excess
      if { $model eq "flow_extraction" && ($worst eq "" || $excess > [lindex $worst 0]) } {
        set worst [list $excess $mode [lindex $end 0] [lindex $end 1] [lindex $end $column]]
      }
    }
    set sorted [lsort -real $differences]
    set mean [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }]
    set line [format "%-8s %-16s %6d %7.2f %7.2f %7.2f %7.2f %11.2f" $mode $model [llength $sorted] $mean \
      [quantile $sorted 0.99] [quantile $sorted 0.999] [lindex $sorted end] $signoff_min]
    puts $report $line
    puts $line
    lappend figures [format "FIGURE hold_model_excess_max_%s_%s %.2f" $model $mode [lindex $sorted end]]
  }
}
if { $time_unit eq "" } {
  fail "no mode gives its time unit"
}

# The margin is in the libraries' time unit, as the repair was given it
set margin_ps [expr { $margin * $time_unit / 1e-12 }]
lassign $worst excess mode pin signoff_slack flow_slack
set line [format "worst end %s in %s: flow's extraction %.2f ps, sign-off %.2f ps, excess %.2f ps" \
  $pin $mode $flow_slack $signoff_slack $excess]
puts $report $line
puts $line
puts [format "routed repair hold margin %.2f ps" $margin_ps]
puts $report [format "routed repair hold margin %.2f ps" $margin_ps]
close $report
puts [join $figures "\n"]
puts [format "FIGURE hold_model_excess_max_flow_extraction %.2f" $excess]
puts [format "FIGURE routed_hold_margin %.2f" $margin_ps]

if { $excess > $margin_ps } {
  fail [format "the flow's extraction reads hold %.2f ps better than sign-off's at %s in %s,\
    above the routed repair's margin of %.2f ps" $excess $pin $mode $margin_ps]
}
puts [format "HOLD PARASITICS PASS: worst excess %.2f ps within the routed repair's margin of %.2f ps" \
  $excess $margin_ps]
