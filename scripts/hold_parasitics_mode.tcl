# Hold slack at FF of every end of one mode, under the flow's wire models and sign-off's extraction

proc fail { message } {
  puts "HOLD PARASITICS FAIL: $message"
  exit 1
}

foreach name {PARASITICS_ODB PARASITICS_LIBS PARASITICS_SDC PARASITICS_FLOW_SPEF PARASITICS_SIGNOFF_SPEF
              PARASITICS_WINDOW PARASITICS_ENDS PLATFORM_DIR LAYER_PARASITICS_FILE GLOBAL_ROUTE_TCL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(PARASITICS_ODB) $::env(PARASITICS_LIBS) $::env(PARASITICS_SDC) \
                $::env(PARASITICS_FLOW_SPEF) $::env(PARASITICS_SIGNOFF_SPEF)] {
  if { ![file readable $path] } {
    fail "missing input $path"
  }
}
if { ![string is double -strict $::env(PARASITICS_WINDOW)] } {
  fail "window $::env(PARASITICS_WINDOW) is not a number of ps"
}

foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_db $::env(PARASITICS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PARASITICS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Hold slack of every end in ps. An end reached in more than one path group
# keeps its worst slack.
proc end_slacks { model } {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    set slack [expr { [$path slack] * 1e12 }]
    if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
      dict set slacks $pin $slack
    }
  }
  if { [dict size $slacks] == 0 } {
    fail "no hold ends under $model"
  }
  puts [format "%-16s %6d ends timed" $model [dict size $slacks]]
  return $slacks
}

# Estimates first, since extraction read afterwards replaces them
estimate_parasitics -placement
set models(placement) [end_slacks placement]

source $::env(GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set models(global_route) [end_slacks global_route]

read_spef $::env(PARASITICS_FLOW_SPEF)
set models(flow_extraction) [end_slacks flow_extraction]

read_spef $::env(PARASITICS_SIGNOFF_SPEF)
set signoff [end_slacks signoff]

# Ends within the window under sign-off, with each model's slack at the same
# end. The window is taken on sign-off's slack alone, so an end that a model
# reads far above it is still compared.
set ends [open $::env(PARASITICS_ENDS) w]
puts $ends "# time_unit [sta::unit_scale time]"
puts $ends "# end signoff placement global_route flow_extraction"
set count 0
dict for {pin slack} $signoff {
  if { $slack > $::env(PARASITICS_WINDOW) } {
    continue
  }
  set line [list $pin [format %.3f $slack]]
  foreach model {placement global_route flow_extraction} {
    if { ![dict exists $models($model) $pin] } {
      fail "$pin is timed under sign-off's extraction but not under $model"
    }
    lappend line [format %.3f [dict get $models($model) $pin]]
  }
  puts $ends $line
  incr count
}
close $ends
if { $count == 0 } {
  fail "no end within $::env(PARASITICS_WINDOW) ps under sign-off's extraction"
}
puts "HOLD PARASITICS ENDS $count"
