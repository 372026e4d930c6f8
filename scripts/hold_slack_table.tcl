# Hold slack before repair by cause, from the timing sessions without the
# hold cells, each endpoint in its mode of least slack

proc fail { message } {
  puts "HOLD FAIL: $message"
  exit 1
}

foreach name {HOLD_OUT HOLD_MODES HOLD_ODB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set out_dir $::env(HOLD_OUT)
set columns {endpoint cause slack_with_ps slack_ps data_ps skew_ps hold_time_ps uncertainty_crpr_ps crpr_ps
  slack_underated_ps start}

foreach mode $::env(HOLD_MODES) {
  set path [file join $out_dir unrepaired $mode.tsv]
  if { ![file readable $path] } {
    fail "missing table $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set header($mode) [string range [lindex $lines 0] 2 end]
  if { [lindex $lines 1] ne [join $columns \t] } {
    fail "$path: unparsed header: [lindex $lines 1]"
  }
  set rows 0
  foreach line [lrange $lines 2 end-1] {
    set fields [split $line \t]
    if { [llength $fields] != [llength $columns] } {
      fail "$path: unparsed line: $line"
    }
    set key [lindex $fields 0]
    set cause_of($key) [lindex $fields 1]
    if { [lindex $fields 3] ne "-" } {
      set timing($key,$mode) [lrange $fields 2 end]
    }
    incr rows
  }
  if { [lindex $lines end] ne "end $rows" } {
    fail "$path ends before its end line"
  }
  lappend row_counts $rows
}
if { [llength [lsort -unique $row_counts]] != 1 } {
  fail "the modes' tables have [join $row_counts {, }] rows"
}

# Each endpoint in the mode where its slack without the hold cells is least
set causes {macro_input scan_hop chain_port register data_port other}
foreach cause $causes {
  set untimed($cause) 0
  set ends($cause) 0
}
foreach key [lsort [array names cause_of]] {
  set cause $cause_of($key)
  if { $cause ni $causes } {
    fail "endpoint $key has the unknown cause $cause"
  }
  incr ends($cause)
  set worst ""
  foreach mode $::env(HOLD_MODES) {
    if { [info exists timing($key,$mode)] } {
      if { $worst eq "" || [lindex $timing($key,$mode) 1] < [lindex $timing($key,$worst) 1] } {
        set worst $mode
      }
    }
  }
  if { $worst eq "" } {
    incr untimed($cause)
    continue
  }
  lassign $timing($key,$worst) with slack data skew hold_time uncertainty_crpr crpr underated
  lappend values($cause,slack) $slack
  lappend values($cause,data) $data
  lappend values($cause,skew) $skew
  lappend values($cause,hold_time) $hold_time
  lappend values($cause,uncertainty) [expr { $uncertainty_crpr - $crpr }]
  lappend values($cause,crpr) [expr { -$crpr }]
  if { $underated ne "-" } {
    lappend values($cause,derate) [expr { $slack - $underated }]
  }
  if { $with ne "-" } {
    lappend values($cause,with) $with
  }
  set mode_count($cause,$worst) [expr { [info exists mode_count($cause,$worst)] ? $mode_count($cause,$worst) + 1 : 1 }]
}

proc quantile { values fraction } {
  set sorted [lsort -real $values]
  set index [expr { int(round($fraction * ([llength $sorted] - 1))) }]
  return [lindex $sorted $index]
}

proc statistic { key fraction } {
  if { ![info exists ::values($key)] } {
    return [format %7s -]
  }
  return [format %7.1f [quantile $::values($key) $fraction]]
}

set report [file join $out_dir hold_slack.txt]
set handle [open $report w]
proc say { text } {
  puts $::handle $text
}
say "Hold slack at FF before repair at the ends that the hold cells of $::env(HOLD_ODB) serve"
say "The hold cells are taken out (remove_buffers) and every wire is estimated from placement. Each end"
say "counts in the mode of its least slack. All figures are in ps."
foreach mode $::env(HOLD_MODES) {
  say "  $mode: $header($mode)"
}
say ""
say "Slack without the hold cells"
say [format "%-12s %6s %8s %7s %7s %7s %7s %7s %8s %8s" cause ends untimed min p10 median p90 max "below 0" "below 10"]
foreach cause $causes {
  set below_zero 0
  set below_margin 0
  if { [info exists values($cause,slack)] } {
    foreach value $values($cause,slack) {
      incr below_zero [expr { $value < 0 }]
      incr below_margin [expr { $value < 10 }]
    }
  }
  say [format "%-12s %6d %8d %s %s %s %s %s %8d %8d" $cause $ends($cause) $untimed($cause) \
    [statistic $cause,slack 0] [statistic $cause,slack 0.1] [statistic $cause,slack 0.5] \
    [statistic $cause,slack 0.9] [statistic $cause,slack 1] $below_zero $below_margin]
}
say ""
say "Terms of that slack, medians: slack = data - skew - hold time - uncertainty + CRPR. Data runs from"
say "the launch clock at the start register's clock pin (or the port's input delay) to the end, clock-to-Q"
say "included. Skew is the capture clock's arrival less the launch clock's. The derate column is the slack"
say "with derates less the slack without them, a share that the other terms already hold. The last column"
say "is the slack with the hold cells in, on the same estimated wires."
say [format "%-12s %7s %7s %7s %7s %7s %7s %7s %9s" cause slack data skew "hold t." uncert. CRPR derate "with hold"]
foreach cause $causes {
  say [format "%-12s %s %s %s %s %s %s %s %9s" $cause [statistic $cause,slack 0.5] [statistic $cause,data 0.5] \
    [statistic $cause,skew 0.5] [statistic $cause,hold_time 0.5] [statistic $cause,uncertainty 0.5] \
    [statistic $cause,crpr 0.5] [statistic $cause,derate 0.5] [statistic $cause,with 0.5]]
}
say ""
say "Mode of least slack, endpoints"
foreach cause $causes {
  set row {}
  foreach mode $::env(HOLD_MODES) {
    if { [info exists mode_count($cause,$mode)] } {
      lappend row "$mode $mode_count($cause,$mode)"
    }
  }
  say [format "  %-12s %s" $cause [expr { [llength $row] ? [join $row {, }] : "-" }]]
}
say ""
foreach cause $causes {
  say "FIGURE hold_unrepaired_median_ps_$cause [string trim [statistic $cause,slack 0.5]]"
}
close $handle

set handle [open $report]
puts [read $handle]
close $handle
