# Hold slack at the ends that the hold cells serve, with the hold cells taken
# out and the wires estimated, and what makes it up

proc fail { message } {
  puts "HOLD FAIL: $message"
  exit 1
}

foreach name {HOLD_ODB HOLD_CELLS HOLD_ENDPOINTS HOLD_LIBS HOLD_SDC HOLD_MODE HOLD_SLACK_TABLE LAYER_PARASITICS_FILE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(HOLD_ODB) $::env(HOLD_CELLS) $::env(HOLD_ENDPOINTS) $::env(HOLD_SDC) $::env(HOLD_LIBS)] {
  if { ![file readable $path] } {
    fail "missing input $path"
  }
}

proc read_table { path } {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set rows [lmap line [lrange $lines 1 end-1] { split $line \t }]
  if { [lindex $lines end] ne "end [llength $rows]" } {
    fail "$path ends before its end line"
  }
  return $rows
}
set hold_names [lmap row [read_table $::env(HOLD_CELLS)] { lindex $row 0 }]
set endpoints [read_table $::env(HOLD_ENDPOINTS)]
if { [llength $hold_names] == 0 || [llength $endpoints] == 0 } {
  fail "no hold cell or no endpoint to time"
}

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc endpoint_pin { key } {
  if { [string first / $key] < 0 } {
    return [get_ports -quiet $key]
  }
  set cut [string last / $key]
  set inst [[ord::get_db_block] findInst [string range $key 0 [expr { $cut - 1 }]]]
  if { $inst eq "NULL" } {
    return ""
  }
  return [sta::db_to_sta_pin [$inst findITerm [string range $key [expr { $cut + 1 }] end]]]
}

# Worst hold path to a pin, as slack and its terms in ps: the delay from the
# launch clock at the start register's clock pin (or the port's input
# delay) to the end, the capture clock's arrival less the launch clock's,
# the hold time, uncertainty and CRPR together, and the CRPR alone (a
# negative figure, the credit taken off the required time)
proc worst_path { pin } {
  set worst ""
  foreach end [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
    if { $worst eq "" || [get_property $end slack] < [get_property $worst slack] } {
      set worst $end
    }
  }
  if { $worst eq "" } {
    return ""
  }
  set start [get_property $worst startpoint]
  set launch [get_property [lindex [get_property $worst points] 0] arrival]
  if { ![get_property $start is_port] } {
    set inst [get_name [get_cells -of_objects $start]]
    set clock_pin [get_pins -quiet [list $inst/CLK $inst/clk]]
    if { [llength $clock_pin] == 1 } {
      set launch [get_property $clock_pin arrival_min_rise]
    }
  }
  set arrival [expr { [$worst data_arrival_time] * 1e12 }]
  set required [expr { [$worst data_required_time] * 1e12 }]
  set capture [expr { [$worst target_clk_arrival] * 1e12 }]
  set hold_time [expr { [$worst margin] * 1e12 }]
  set crpr [expr { [$worst check_crpr] * 1e12 }]
  return [list [get_property $worst slack] [expr { $arrival - $launch }] [expr { $capture - $launch }] \
    $hold_time [expr { $required - $capture - $hold_time }] $crpr \
    [get_full_name $start]]
}

proc time_endpoints { label } {
  foreach row $::endpoints {
    set key [lindex $row 0]
    set pin [endpoint_pin $key]
    if { $pin eq "" } {
      fail "endpoint $key is not in $::env(HOLD_ODB)"
    }
    set ::timed($key,$label) [worst_path $pin]
  }
}

# With the hold cells, as a check of the estimate against the routed layout
estimate_parasitics -placement
time_endpoints with

# The hold cells out. An empty list would take out every buffer, so the
# list is checked first.
set cells [get_cells $hold_names]
if { [llength $cells] != [llength $hold_names] } {
  fail "$::env(HOLD_ODB) holds [llength $cells] of the [llength $hold_names] hold cells"
}
set before [llength [$block getInsts]]
remove_buffers $cells
set removed [expr { $before - [llength [$block getInsts]] }]
set kept {}
foreach name $hold_names {
  if { [$block findInst $name] ne "NULL" } {
    lappend kept $name
  }
}
if { $removed != [llength $hold_names] - [llength $kept] } {
  fail "$removed cells went, but [expr { [llength $hold_names] - [llength $kept] }] hold cells"
}
estimate_parasitics -placement
time_endpoints without

# Derates off, for their share of the slack
unset_timing_derate
time_endpoints underated

set table [open $::env(HOLD_SLACK_TABLE).part w]
puts $table "# $::env(HOLD_ODB), mode $::env(HOLD_MODE), $removed hold cells out, [llength $kept] kept: [join [lrange $kept 0 19] { }]"
puts $table [join {endpoint cause slack_with_ps slack_ps data_ps skew_ps hold_time_ps uncertainty_crpr_ps crpr_ps
  slack_underated_ps start} \t]
foreach row $endpoints {
  lassign $row key kind cause
  set with $timed($key,with)
  set without $timed($key,without)
  set underated $timed($key,underated)
  if { $without eq "" } {
    puts $table [join [list $key $cause - - - - - - - - -] \t]
    continue
  }
  lassign $without slack data skew hold_time other crpr start
  puts $table [join [list $key $cause [expr { $with eq "" ? "-" : [format %.2f [lindex $with 0]] }] \
    [format %.2f $slack] [format %.2f $data] [format %.2f $skew] [format %.2f $hold_time] [format %.2f $other] \
    [format %.2f $crpr] [expr { $underated eq "" ? "-" : [format %.2f [lindex $underated 0]] }] $start] \t]
}
puts $table "end [llength $endpoints]"
close $table
file rename -force $::env(HOLD_SLACK_TABLE).part $::env(HOLD_SLACK_TABLE)
puts "HOLD UNREPAIRED $::env(HOLD_MODE): $removed hold cells out, [llength $kept] kept, [llength $endpoints] endpoints"
