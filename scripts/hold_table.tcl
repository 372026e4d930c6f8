# Hold cells by stage and cause, with their area and their share of the
# sign-off run's power, and the recovery target

proc fail { message } {
  puts "HOLD FAIL: $message"
  exit 1
}

foreach name {HOLD_OUT HOLD_STAGES HOLD_SIGNOFF HOLD_REFERENCE HOLD_POWER_VOLTS} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set out_dir $::env(HOLD_OUT)

proc read_table { path } {
  if { ![file readable $path] } {
    fail "missing table $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set rows [lmap line [lrange $lines 1 end-1] { split $line \t }]
  if { [lindex $lines end] ne "end [llength $rows]" } {
    fail "$path ends before its end line"
  }
  return $rows
}

# Census and causes, joined by cell
foreach row [read_table [file join $out_dir hold_cells.tsv]] {
  lassign $row name master area stage master_stage
  set stage_of($name) $stage
  set area_of($name) $area
  set master_of($name) $master
}
foreach row [read_table [file join $out_dir hold_causes.tsv]] {
  lassign $row name master area cause
  if { ![info exists stage_of($name)] } {
    fail "$name has a cause but is not in the census"
  }
  set cause_of($name) $cause
}
foreach name [array names stage_of] {
  if { ![info exists cause_of($name)] } {
    fail "$name is in the census but has no cause"
  }
}
set stages {}
foreach pair [lrange $::env(HOLD_STAGES) 1 end] {
  lappend stages [lindex [split $pair =] 0]
}
set causes {macro_input scan_hop chain_port register data_port other}

# Power of each instance at the sign-off run's workload. The table's header
# names its columns: the instance, its cell, then the power figures in W.
set power_table [file join $::env(HOLD_SIGNOFF) power instances.tsv]
set report_json [file join $::env(HOLD_SIGNOFF) report.json]
foreach path [list $power_table $report_json] {
  if { ![file readable $path] } {
    fail "missing $path: the sign-off run's power is needed"
  }
}
set handle [open $power_table]
set header [split [gets $handle] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if { $name_column < 0 || $total_column < 0 } {
  close $handle
  fail "$power_table: header without instance and total_w columns: $header"
}
set power_rows 0
while { [gets $handle line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != [llength $header] || ![string is double -strict [lindex $fields $total_column]] } {
    close $handle
    fail "$power_table: unparsed line: $line"
  }
  set value [expr { [lindex $fields $total_column] * 1e3 }]
  set power_of([lindex $fields $name_column]) $value
  incr power_rows
}
close $handle
if { $power_rows == 0 } {
  fail "$power_table has no instance rows"
}

# The run's total and workload, from its report
set handle [open $report_json]
set json [read $handle]
close $handle
foreach figure {power_mw macro_power_mw workload_ns} {
  if { ![regexp "\"$figure\"\\s*:\\s*(\[-0-9.eE+\]+)" $json -> value] } {
    fail "$report_json has no figure $figure"
  }
  set run($figure) $value
}
set missing {}
foreach name [array names stage_of] {
  if { ![info exists power_of($name)] } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  fail "[llength $missing] hold cells have no row in $power_table, among them [lrange [lsort $missing] 0 4]"
}

# Switching power that each hold cell's input pin adds to the net that drives
# it, which the instance table books to the driver: half the pin's
# capacitance times the square of the supply times the pin's transition
# density in the run's activity
set pin_cap {}
foreach row [read_table [file join $out_dir hold_pin_caps.tsv]] {
  lassign $row master pin capacitance
  dict set pin_cap $master [list $pin $capacitance]
}
set activity_file [file join $::env(HOLD_SIGNOFF) activity activity.tcl]
if { ![file readable $activity_file] } {
  fail "missing $activity_file: the sign-off run's activity is needed"
}
set wanted [dict create]
foreach name [array names stage_of] {
  dict set wanted $name.[lindex [dict get $pin_cap $master_of($name)] 0] $name
}
set handle [open $activity_file]
# Each pin's figures stand on a line of their own, ahead of the code that
# applies them, which is not read
while { [gets $handle line] >= 0 } {
  if { ![string match {set "::so::activity(*} $line] } {
    continue
  }
  if { ![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> pin density duty] } {
    close $handle
    fail "$activity_file: unparsed line: $line"
  }
  if { [dict exists $wanted $pin] } {
    set density_of([dict get $wanted $pin]) $density
  }
}
close $handle
set volts $::env(HOLD_POWER_VOLTS)
foreach name [array names stage_of] {
  if { ![info exists density_of($name)] } {
    fail "$name has no activity on its input pin in $activity_file"
  }
  set capacitance [lindex [dict get $pin_cap $master_of($name)] 1]
  set input_power_of($name) [expr { 0.5 * $capacitance * 1e-15 * $volts * $volts * $density_of($name) * 1e3 }]
}

# Sums
proc bump { array_name key { amount 1 } } {
  upvar #0 $array_name counts
  if { ![info exists counts($key)] } {
    set counts($key) 0
  }
  set counts($key) [expr { $counts($key) + $amount }]
}
proc count { array_name key } {
  upvar #0 $array_name counts
  expr { [info exists counts($key)] ? $counts($key) : 0 }
}
set hold_cells 0
set hold_area 0.0
set hold_power 0.0
set hold_input_power 0.0
foreach name [array names stage_of] {
  set stage $stage_of($name)
  set cause $cause_of($name)
  foreach key [list $stage,$cause $stage,all all,$cause all,all] {
    bump cell_count $key
    bump cell_area $key $area_of($name)
    bump cell_power $key $power_of($name)
    bump input_power $key $input_power_of($name)
  }
  bump masters $master_of($name)
  incr hold_cells
  set hold_area [expr { $hold_area + $area_of($name) }]
  set hold_power [expr { $hold_power + $power_of($name) }]
  set hold_input_power [expr { $hold_input_power + $input_power_of($name) }]
}
lassign $::env(HOLD_REFERENCE) reference_cells reference_area
set target_area [expr { $reference_area / 2.0 }]

# Report
set report [file join $out_dir hold_report.txt]
set handle [open $report w]
proc say { text } {
  puts $::handle $text
}
proc table { title array_name format_string } {
  say $title
  say [format "%-14s %s %10s" stage [join [lmap cause $::causes { format %11s $cause }] " "] total]
  foreach stage [concat $::stages all] {
    set row [lmap cause [concat $::causes all] { format $format_string [count $array_name $stage,$cause] }]
    say [format "%-14s %s" [expr { $stage eq "all" ? "every stage" : $stage }] [join $row " "]]
  }
  say ""
}
say "Hold cells of [lindex [split [lindex $::env(HOLD_STAGES) end] =] 1]"
say "Every cell that a hold repair put in, as the census found it, whatever its master or name,"
say "by the stage that put it in and by the cause of the ends behind it"
say ""
table "Cells" cell_count %11d
table "Cell area (um2)" cell_area %11.2f
table "Own power at the sign-off workload (mW)" cell_power %11.4f
table "Input pin switching at the sign-off workload, booked to the driving cells (mW)" input_power %11.4f
say "Masters: [join [lmap master [lsort [array names masters]] { list $master $masters($master) }] {, }]"
say ""
say "Power share"
say [format "  %-44s %10.4f mW" "hold cells" $hold_power]
say [format "  %-44s %10.4f mW" "block, power_mw of the sign-off run" $run(power_mw)]
say [format "  %-44s %10.4f mW" "their input pins' switching" $hold_input_power]
say [format "  %-44s %9.2f%%" "own power, share of the block" [expr { 100.0 * $hold_power / $run(power_mw) }]]
say [format "  %-44s %9.2f%%" "with the input pins, share of the block" \
  [expr { 100.0 * ($hold_power + $hold_input_power) / $run(power_mw) }]]
set cell_power_mw [expr { $run(power_mw) - $run(macro_power_mw) }]
say [format "  %-44s %10.4f mW" "block less its macros (macro_power_mw)" $cell_power_mw]
say [format "  %-44s %9.2f%%" "with the input pins, share less macros" \
  [expr { 100.0 * ($hold_power + $hold_input_power) / $cell_power_mw }]]
say ""
say "Sign-off run: $::env(HOLD_SIGNOFF)"
say ""
say "How the share was obtained: each hold cell's own power is read from the instance table that the"
say "sign-off run wrote (internal, switching of the net it drives, and leakage, at the typical corner,"
say "with the run's extracted parasitics and the activity of its simulated workload of $run(workload_ns) ns on"
say "the final netlist), and the sum is divided by the run's power_mw. The switching that each hold"
say "cell's input pin adds to the net driving it, which that table books to the driving cell, is"
say "added as half the pin's capacitance (the power corner's Liberty) times the square of $volts V"
say "times the pin's transition density in the run's activity. Not covered: the wire that the driving"
say "net gains to reach the hold cell, glitches, which the run does not count, and the scan shift and"
say "BIST modes, since the workload runs the functional mode alone, where the scan-hop and chain-port"
say "cells switch only with the data ahead of them."
say ""
set census [file join $out_dir census.txt]
if { ![file readable $census] } {
  fail "missing $census"
}
set census_handle [open $census]
foreach line [split [string trimright [read $census_handle] \n] \n] {
  if { ![regexp {^FIGURE hold_(cells|cell_area_um2) } $line] } {
    say $line
  }
}
close $census_handle
say [format "FIGURE hold_cells %d" $hold_cells]
foreach stage $stages {
  say [format "FIGURE hold_cells_%s %d" $stage [count cell_count $stage,all]]
}
foreach cause $causes {
  say [format "FIGURE hold_cells_%s %d" $cause [count cell_count all,$cause]]
}
say [format "FIGURE hold_cell_area_um2 %.2f" $hold_area]
say [format "FIGURE hold_cell_power_mw %.4f" $hold_power]
say [format "FIGURE hold_cell_input_power_mw %.4f" $hold_input_power]
say [format "FIGURE hold_cell_power_share_pct %.2f" [expr { 100.0 * ($hold_power + $hold_input_power) / $run(power_mw) }]]
say [format "FIGURE hold_cell_power_share_of_cells_pct %.2f" [expr { 100.0 * ($hold_power + $hold_input_power) / $cell_power_mw }]]
say [format "FIGURE hold_cell_area_target_um2 %.2f (half of release 1.1's %.2f um2 in %d cells, run hold_03): %s" \
  $target_area $reference_area $reference_cells [expr { $hold_area <= $target_area ? "met" : "not met" }]]
close $handle

set handle [open $report]
puts [read $handle]
close $handle
