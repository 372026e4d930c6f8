# Hold cells by stage and cause, with their area and their share of the
# sign-off run's power, and the recovery target

proc fail { message } {
  puts "HOLD FAIL: $message"
  exit 1
}

foreach name {HOLD_OUT HOLD_STAGES HOLD_SIGNOFF HOLD_REFERENCE} {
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
# names its columns: the instance, then the power figures in mW.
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
set total_column [lsearch -exact $header total_mw]
if { $name_column < 0 || $total_column < 0 } {
  close $handle
  fail "$power_table: header without instance and total_mw columns: $header"
}
set power_rows 0
set power_sum 0.0
while { [gets $handle line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != [llength $header] || ![string is double -strict [lindex $fields $total_column]] } {
    close $handle
    fail "$power_table: unparsed line: $line"
  }
  set value [lindex $fields $total_column]
  set power_of([lindex $fields $name_column]) $value
  set power_sum [expr { $power_sum + $value }]
  incr power_rows
}
close $handle

# The run's total and workload, from its report
set handle [open $report_json]
set json [read $handle]
close $handle
foreach figure {power_mw workload_ns} {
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
foreach name [array names stage_of] {
  set stage $stage_of($name)
  set cause $cause_of($name)
  foreach key [list $stage,$cause $stage,all all,$cause all,all] {
    bump cells $key
    bump area $key $area_of($name)
    bump power $key $power_of($name)
  }
  bump masters $master_of($name)
  incr hold_cells
  set hold_area [expr { $hold_area + $area_of($name) }]
  set hold_power [expr { $hold_power + $power_of($name) }]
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
table "Cells" cells %11d
table "Cell area (um2)" area %11.2f
table "Power at the sign-off workload (mW)" power %11.4f
say "Masters: [join [lmap master [lsort [array names masters]] { list $master $masters($master) }] {, }]"
say ""
say "Power share"
say [format "  %-44s %10.4f mW" "hold cells" $hold_power]
say [format "  %-44s %10.4f mW" "block, sign-off run $::env(HOLD_SIGNOFF)" $run(power_mw)]
say [format "  %-44s %10.4f mW (%d rows)" "sum of the run's instance table" $power_sum $power_rows]
say [format "  %-44s %9.2f%%" "share of the block" [expr { 100.0 * $hold_power / $run(power_mw) }]]
say ""
say "How the share was obtained: each hold cell's own power is read from the instance table that the"
say "sign-off run wrote (internal, switching of the net it drives, and leakage, at the typical corner,"
say "with the run's extracted parasitics and the activity of its simulated workload of $run(workload_ns) ns on"
say "the final netlist), and the sum is divided by the run's power_mw. Not covered: the switching power"
say "that each hold cell's input pin adds to the net driving it, which the table books to the driving"
say "cell; glitches, which the run does not count; the scan shift and BIST modes, since the workload runs"
say "the functional mode alone, where the scan-hop and chain-port cells switch only with the data ahead"
say "of them."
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
  say [format "FIGURE hold_cells_%s %d" $stage [count cells $stage,all]]
}
foreach cause $causes {
  say [format "FIGURE hold_cells_%s %d" $cause [count cells all,$cause]]
}
say [format "FIGURE hold_cell_area_um2 %.2f" $hold_area]
say [format "FIGURE hold_cell_power_mw %.4f" $hold_power]
say [format "FIGURE hold_cell_power_share_pct %.2f" [expr { 100.0 * $hold_power / $run(power_mw) }]]
say [format "FIGURE hold_cell_area_target_um2 %.2f (half of release 1.1's %.2f um2 in %d cells, run hold_03): %s" \
  $target_area $reference_area $reference_cells [expr { $hold_area <= $target_area ? "met" : "not met" }]]
close $handle

set handle [open $report]
puts [read $handle]
close $handle
