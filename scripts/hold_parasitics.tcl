# Hold slack at each end under the flow's wire models against sign-off's
# extraction, at the fast corner, for the repair margins
#
# Inputs: PAR_ODB (routed layout), PAR_LIBS, PAR_SDC, PAR_FLOW_SPEF (the
# flow's extraction), PAR_SIGNOFF_SPEF (sign-off's), PAR_OUT, PLATFORM_DIR,
# LAYER_PARASITICS_FILE, GLOBAL_ROUTE_TCL and the routing layer variables.

proc fail { message } {
  puts "HOLD PARASITICS FAIL: $message"
  exit 1
}

foreach name {PAR_ODB PAR_LIBS PAR_SDC PAR_FLOW_SPEF PAR_SIGNOFF_SPEF PAR_OUT PLATFORM_DIR
              LAYER_PARASITICS_FILE GLOBAL_ROUTE_TCL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(PAR_ODB) $::env(PAR_LIBS) $::env(PAR_SDC) $::env(PAR_FLOW_SPEF) \
                $::env(PAR_SIGNOFF_SPEF)] {
  if { ![file readable $path] } {
    fail "missing input $path"
  }
}
file mkdir $::env(PAR_OUT)

foreach lib $::env(PAR_LIBS) {
  read_liberty $lib
}
read_db $::env(PAR_ODB)
set ::clock_tree_built 1
read_sdc $::env(PAR_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Hold slack of every end within 40 ps, in ps
proc hold_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 40] {
    dict set slacks [get_full_name [$path pin]] [expr { [$path slack] * 1e12 }]
  }
  if { [dict size $slacks] == 0 } {
    fail "no hold ends within 40 ps"
  }
  return $slacks
}

set models {}
estimate_parasitics -placement
lappend models placement [hold_slacks]

source $::env(GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
lappend models global_route [hold_slacks]

read_spef $::env(PAR_FLOW_SPEF)
lappend models flow_extraction [hold_slacks]

read_spef $::env(PAR_SIGNOFF_SPEF)
set signoff [hold_slacks]

proc quantile { sorted share } {
  set index [expr { min([llength $sorted] - 1, int($share * [llength $sorted])) }]
  return [lindex $sorted $index]
}

# Difference of each model's slack from sign-off's at the ends both report;
# above 0 the model reads hold better than sign-off
set report [open $::env(PAR_OUT)/hold_parasitics.txt w]
puts $report [format "%-16s %6s %7s %7s %7s %7s %7s" model ends mean p99 p99.9 worst signoff_min]
foreach {model slacks} $models {
  set differences {}
  dict for {pin slack} $signoff {
    if { [dict exists $slacks $pin] } {
      lappend differences [expr { [dict get $slacks $pin] - $slack }]
    }
  }
  if { [llength $differences] == 0 } {
    fail "$model and sign-off share no end"
  }
  set sorted [lsort -real $differences]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }]
  set line [format "%-16s %6d %7.2f %7.2f %7.2f %7.2f %7.2f" $model [llength $sorted] $mean \
    [quantile $sorted 0.99] [quantile $sorted 0.999] [lindex $sorted end] \
    [tcl::mathfunc::min {*}[dict values $signoff]]]
  puts $report $line
  puts $line
  puts [format "FIGURE hold_model_excess_p999_%s %.2f" $model [quantile $sorted 0.999]]
  puts [format "FIGURE hold_model_excess_max_%s %.2f" $model [lindex $sorted end]]
}
close $report
