# Census of the cells that the stages after placement put in: each new cell
# of the final layout gets exactly one kind and the stage that put it in

proc fail { message } {
  puts "HOLD FAIL: $message"
  exit 1
}

foreach name {HOLD_STAGES HOLD_OUT HOLD_MESSAGES HOLD_BARRED} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
set out_dir $::env(HOLD_OUT)
source $::env(HOLD_MESSAGES)

# Stages in flow order, the placed design first
set stages {}
foreach pair $::env(HOLD_STAGES) {
  if { ![regexp {^([a-z_0-9]+)=(.+)$} $pair -> stage path] } {
    fail "HOLD_STAGES entry $pair is not stage=database"
  }
  if { $stage in $stages } {
    fail "stage $stage is named twice in HOLD_STAGES"
  }
  lappend stages $stage
  set stage_odb($stage) $path
}
if { [llength $stages] < 2 } {
  fail "HOLD_STAGES names [llength $stages] stage, and the census needs the placed design and at least one later stage"
}
set logs {}
if { [info exists ::env(HOLD_LOGS)] } {
  foreach pair $::env(HOLD_LOGS) {
    if { ![regexp {^([a-z_0-9]+)=(.+)$} $pair -> stage path] || $stage ni $stages } {
      fail "HOLD_LOGS entry $pair is not stage=log for a stage of HOLD_STAGES"
    }
    set stage_log($stage) $path
  }
}
# Cells that an ECO's edit added, from its record, by stage
set edits {}
if { [info exists ::env(HOLD_EDITS)] } {
  foreach pair $::env(HOLD_EDITS) {
    if { ![regexp {^([a-z_0-9]+)=(.+)$} $pair -> stage path] || $stage ni $stages } {
      fail "HOLD_EDITS entry $pair is not stage=record for a stage of HOLD_STAGES"
    }
    if { ![file readable $path] } {
      fail "missing edit record $path"
    }
    set handle [open $path]
    while { [gets $handle line] >= 0 } {
      if { [regexp {^added_cell (\S+) (\S+)$} $line -> name master] } {
        set edit_added($name) [list $stage $master]
      }
    }
    close $handle
    lappend edits $stage
  }
}
set policy {}
if { [info exists ::env(HOLD_DELAY_POLICY)] } {
  foreach pair $::env(HOLD_DELAY_POLICY) {
    if { ![regexp {^([a-z_0-9*]+):(.+)$} $pair -> stage pattern] } {
      fail "HOLD_DELAY_POLICY entry $pair is not stage:pattern"
    }
    lappend policy $stage $pattern
  }
}

# Stage tables, each complete to its end line
foreach stage $stages {
  set path [file join $out_dir stages $stage.tsv]
  if { ![file readable $path] } {
    fail "missing cell table $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set count 0
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    if { [llength $fields] != 5 } {
      fail "$path: unparsed line: $line"
    }
    lassign $fields name master type source area
    set cell($stage,$name) [list $master $type $area]
    lappend names($stage) $name
    incr count
  }
  if { [lindex $lines end] ne "end $count" } {
    fail "$path ends before its end line"
  }
}
set place [lindex $stages 0]
set final [lindex $stages end]

# Kinds of cell that a stage after placement may put in, by name and master.
# Each new cell of the final layout must match exactly one.
set kinds {
  hold          {^hold[0-9]+$}                 {^(BUF|HB|DLY)}
  clock_tree    {^clkbuf_}                     {^(BUF|CKBUF|INV|CKINV)}
  scan_enable   {^scan_en_tree_[0-9]+_[0-9]+$} {^(BUF|INV)}
  setup_buffer  {^rebuffer[0-9]+$}             {^(BUF|HB|INV|CKINV)}
  setup_logic   {^remap[0-9]+$}                {^(?!DFF|SDF|DHL|DLL|ICG|TIE|FILLER|DECAP|TAPCELL|HB|DLY|fakeram)}
  design_buffer {^(load_slew|max_cap)[0-9]+$}  {^(BUF|HB|INV)}
  port_buffer   {^(input|output)[0-9]+$}       {^BUF}
  fill          {^FILLER_}                     {^(FILLER|DECAP)}
  tie           {^TIE_}                        {^TIE(HI|LO)}
  edit          {}                             {}
}
set kind_names {}
foreach {kind name_pattern master_pattern} $kinds {
  lappend kind_names $kind
}

proc cell_kind { name master } {
  set found {}
  foreach {kind name_pattern master_pattern} $::kinds {
    if { $kind eq "edit" } {
      if { [info exists ::edit_added($name)] && [lindex $::edit_added($name) 1] eq $master } {
        lappend found edit
      }
    } elseif { [regexp $name_pattern $name] && [regexp $master_pattern $master] } {
      lappend found $kind
    }
  }
  return $found
}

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

# Stage that put each new cell in, and the stage of its last change of master
set unknown {}
foreach name $names($final) {
  if { [info exists cell($place,$name)] } {
    continue
  }
  set master [lindex $cell($final,$name) 0]
  set found [cell_kind $name $master]
  if { [llength $found] != 1 } {
    lappend unknown [list $name $master [expr { [llength $found] ? [join $found /] : "none" }]]
    continue
  }
  set inserted ""
  set changed ""
  set previous ""
  foreach stage [lrange $stages 1 end] {
    if { ![info exists cell($stage,$name)] } {
      set inserted ""
      set previous ""
      continue
    }
    set stage_master [lindex $cell($stage,$name) 0]
    if { $inserted eq "" } {
      set inserted $stage
      set changed $stage
    } elseif { $stage_master ne $previous } {
      set changed $stage
    }
    set previous $stage_master
  }
  if { $found eq "edit" && [lindex $edit_added($name) 0] ne $inserted } {
    lappend unknown [list $name $master "edit of stage [lindex $edit_added($name) 0], new at $inserted"]
    continue
  }
  set kind_of($name) [lindex $found 0]
  set inserted_at($name) $inserted
  set master_at($name) $changed
  bump kind_count [lindex $found 0],$inserted
  if { [lindex $found 0] ne "hold" && [regexp {^(HB|DLY)} $master] } {
    bump delay_cells [lindex $found 0],$inserted,$master
  }
  bump kind_area [lindex $found 0],$inserted [lindex $cell($final,$name) 2]
}
foreach name [array names edit_added] {
  if { ![info exists kind_of($name)] || $kind_of($name) ne "edit" } {
    lappend unknown [list $name [lindex $edit_added($name) 1] "edit record only"]
  }
}
if { [llength $unknown] } {
  foreach row [lrange $unknown 0 19] {
    lassign $row name master found
    puts "HOLD UNKNOWN $name $master (kinds matched: $found)"
  }
  fail "[llength $unknown] cells of $stage_odb($final) that are not in $stage_odb($place) match no known kind, or more than one"
}

# Hold cells new at each stage, and where they went later
for { set index 1 } { $index < [llength $stages] } { incr index } {
  set stage [lindex $stages $index]
  set before [lindex $stages [expr { $index - 1 }]]
  foreach name $names($stage) {
    if { [info exists cell($before,$name)] || [cell_kind $name [lindex $cell($stage,$name) 0]] ne "hold" } {
      if { ![info exists cell($before,$name)] && [regexp {^hold[0-9]+$} $name] } {
        fail "$name, new at stage $stage, is named as a hold cell but is a [lindex $cell($stage,$name) 0]"
      }
      continue
    }
    bump hold_new $stage
    set gone ""
    foreach later [lrange $stages [expr { $index + 1 }] end] {
      if { ![info exists cell($later,$name)] } {
        set gone $later
        break
      }
    }
    if { $gone ne "" } {
      bump hold_removed $stage,$gone
      lappend hold_taken($gone) $name
    } elseif { ![info exists kind_of($name)] } {
      fail "$name, new at stage $stage, is in the final layout but not counted"
    }
  }
  foreach name $names($before) {
    if { [info exists cell($stage,$name)] && [lindex $cell($stage,$name) 0] ne [lindex $cell($before,$name) 0]
         && [lindex $cell($stage,$name) 1] ne "CORE_SPACER" } {
      bump master_changes $stage
    }
  }
}

# Each stage's hold count against its log
set log_rows {}
foreach stage [lrange $stages 1 end] {
  if { ![info exists stage_log($stage)] } {
    lappend log_rows [list $stage - - [count hold_new $stage] [count master_changes $stage]]
    continue
  }
  if { ![file readable $stage_log($stage)] } {
    fail "missing log $stage_log($stage)"
  }
  set inserted 0
  set resized 0
  set removed 0
  set repairs 0
  set handle [open $stage_log($stage)]
  while { [gets $handle line] >= 0 } {
    set value [hold_repair_inserted $line]
    if { $value >= 0 } {
      incr inserted $value
      incr repairs
    }
    set value [hold_repair_resized $line]
    if { $value >= 0 } {
      incr resized $value
    }
    set value [repair_removed_buffers $line]
    if { $value >= 0 } {
      incr removed $value
    }
  }
  close $handle
  if { $repairs == 0 } {
    fail "$stage_log($stage) reports no hold repair, and stage $stage is given a log"
  }
  if { $inserted != [count hold_new $stage] } {
    fail "stage $stage: its log reports $inserted hold cells inserted, its database has [count hold_new $stage] new hold cells"
  }
  set log_removed($stage) $removed
  lappend log_rows [list $stage $inserted $resized [count hold_new $stage] [count master_changes $stage]]
}

# Hold cells that a later stage took out must be among the buffers that its
# log reports removed
foreach stage [lrange $stages 1 end] {
  set taken 0
  foreach key [array names hold_removed *,$stage] {
    incr taken $hold_removed($key)
  }
  if { $taken == 0 } {
    continue
  }
  set examples [join [lrange $hold_taken($stage) 0 4] {, }]
  if { ![info exists log_removed($stage)] } {
    fail "stage $stage took out $taken hold cells ($examples) and has no log that reports removed buffers"
  }
  if { $taken > $log_removed($stage) } {
    fail "stage $stage took out $taken hold cells ($examples), its log reports $log_removed($stage) buffers removed"
  }
}

# Barred cells, by the stage that gave a cell its master, against the policy
proc allowed { stage master } {
  foreach {policy_stage pattern} $::policy {
    if { [string match $policy_stage $stage] && [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}
proc barred { master } {
  foreach pattern $::env(HOLD_BARRED) {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}
set outside 0
set inside 0
foreach name $names($final) {
  lassign $cell($final,$name) master type
  if { $type eq "CORE_SPACER" || ![barred $master] } {
    continue
  }
  set stage ""
  if { [info exists master_at($name)] } {
    set stage $master_at($name)
    set kind $kind_of($name)
  } elseif { [info exists cell($place,$name)] && [lindex $cell($place,$name) 0] ne $master } {
    set kind resized
    set previous [lindex $cell($place,$name) 0]
    foreach later [lrange $stages 1 end] {
      if { [lindex $cell($later,$name) 0] ne $previous } {
        set stage $later
      }
      set previous [lindex $cell($later,$name) 0]
    }
  }
  if { $stage eq "" } {
    continue
  }
  if { [allowed $stage $master] } {
    incr inside
    continue
  }
  incr outside
  bump barred_cells $stage,$kind,$master
}

# Hold cells for the timing sessions and the table
set handle [open [file join $out_dir hold_cells.tsv] w]
puts $handle [join {cell master area_um2 stage master_stage} \t]
set hold_cells 0
set hold_area 0.0
foreach name [lsort [array names kind_of]] {
  if { $kind_of($name) ne "hold" } {
    continue
  }
  lassign $cell($final,$name) master type area
  puts $handle [join [list $name $master $area $inserted_at($name) $master_at($name)] \t]
  incr hold_cells
  set hold_area [expr { $hold_area + $area }]
}
puts $handle "end $hold_cells"
close $handle

# Report
set report [file join $out_dir census.txt]
set handle [open $report w]
proc say { text } {
  puts $::handle $text
}
say "Cells of $stage_odb($final) that are not in $stage_odb($place), by kind and by the stage that put them in"
say ""
say [format "%-14s %s %9s" kind [join [lmap stage [lrange $stages 1 end] { format %14s $stage }] " "] total]
set new_cells 0
foreach kind $kind_names {
  set row {}
  set total 0
  foreach stage [lrange $stages 1 end] {
    lappend row [format %14d [count kind_count $kind,$stage]]
    incr total [count kind_count $kind,$stage]
  }
  incr new_cells $total
  say [format "%-14s %s %9d" $kind [join $row " "] $total]
}
say [format "%-14s %s %9d" "every kind" [join [lmap stage [lrange $stages 1 end] { format %14s "" }] " "] $new_cells]
say ""
say "Hold repair by stage: the log's count of inserted and resized cells, the hold cells new in the stage's"
say "database, those a later stage took out, and the cells of any kind but fill whose master changed in the stage"
say [format "%-14s %10s %10s %10s %12s %14s" stage "log ins." "log resz." "db new" "removed" "master chg."]
foreach row $log_rows {
  lassign $row stage inserted resized new changes
  set removed {}
  foreach later $stages {
    if { [count hold_removed $stage,$later] } {
      lappend removed "[count hold_removed $stage,$later] at $later"
    }
  }
  set removed [expr { [llength $removed] ? [join $removed {, }] : 0 }]
  say [format "%-14s %10s %10s %10d %12s %14d" $stage $inserted $resized $new $removed $changes]
}
say ""
say "Barred cells (HOLD_BARRED: $::env(HOLD_BARRED)) that a stage after placement put in or resized to,"
say "fill and decap cells aside"
say "Delay-cell policy (HOLD_DELAY_POLICY): [expr { [llength $policy] ? $::env(HOLD_DELAY_POLICY) : {none, the barred list holds in every stage} }]"
if { $outside == 0 } {
  say "  none outside the policy ($inside allowed by it)"
}
foreach key [lsort [array names barred_cells]] {
  lassign [split $key ,] stage kind master
  say [format "  %-14s %-14s %-24s %6d outside the policy" $stage $kind $master $barred_cells($key)]
}
say ""
say "Delay cells (HB, DLY) that other repairs put in, which the hold count leaves out"
if { ![array exists delay_cells] } {
  say "  none"
}
foreach key [lsort [array names delay_cells]] {
  lassign [split $key ,] kind stage master
  say [format "  %-14s %-14s %-24s %6d" $stage $kind $master $delay_cells($key)]
}
say ""
say [format "FIGURE hold_census_new_cells %d" $new_cells]
say [format "FIGURE hold_cells %d" $hold_cells]
say [format "FIGURE hold_cell_area_um2 %.2f" $hold_area]
say [format "FIGURE hold_barred_outside_policy %d" $outside]
close $handle

set handle [open $report]
puts [read $handle]
close $handle
puts "HOLD CENSUS complete: $new_cells new cells, $hold_cells hold cells"
