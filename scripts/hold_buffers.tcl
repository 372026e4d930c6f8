# Hold cells of a routed layout: what each one fixes, by path, clock leaf and mode

foreach name {HOLD_ODB HOLD_OUT HOLD_MODE HOLD_CELLS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(HOLD_MODE)
set modes {func bist shift capture}
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

proc fail { message } {
  puts "HOLD FAIL: $message"
  exit 1
}

proc need_file { path } {
  if { ![file readable $path] } {
    fail "missing input $path"
  }
}

# Timing sessions read the fast libraries, the parasitics and one mode's
# constraints. The table session needs the database alone.
need_file $::env(HOLD_ODB)
need_file $::env(HOLD_CELLS)
if { $mode ne "report" } {
  if { $mode ni $modes } {
    fail "HOLD_MODE is $mode, not one of report $modes"
  }
  foreach name {HOLD_LIBS HOLD_SPEF HOLD_SDC} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      fail "$name is not set"
    }
  }
  foreach lib $::env(HOLD_LIBS) {
    need_file $lib
    read_liberty $lib
  }
  need_file $::env(HOLD_SPEF)
  need_file $::env(HOLD_SDC)
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold cells, as the census found them, whatever their name or master
set handle [open $::env(HOLD_CELLS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set hold_names [dict create]
foreach line [lrange $lines 1 end-1] {
  dict set hold_names [lindex [split $line \t] 0] 1
}
if { [lindex $lines end] ne "end [dict size $hold_names]" } {
  fail "$::env(HOLD_CELLS) ends before its end line"
}

proc is_hold { inst } {
  dict exists $::hold_names [$inst getName]
}

proc is_repeater { inst } {
  expr { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && ![is_hold $inst] }
}

proc is_bterm { object } {
  string match *dbBTerm* $object
}

# Kind of a pin, as owner:pin
proc pin_kind { object } {
  if { [is_bterm $object] } {
    set direction [expr { [$object getIoType] eq "INPUT" ? "in" : "out" }]
    set bus [regsub {\[.*} [$object getName] {}]
    set scan [expr { $bus in {scan_in scan_out} ? $bus : "data" }]
    return port_$direction:$scan
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if { [$master isBlock] } {
    return macro:[expr { [$object isOutputSignal] ? "out" : ($pin eq "clk" ? "clk" : "in") }]
  }
  set name [$master getName]
  if { [regexp {^(DFF|SDF|ASYNC_DFF)} $name] } {
    return flop:[expr { $pin in {D SI SE CLK Q QN} ? $pin : "other" }]
  }
  if { [regexp {^(DLL|DHL)} $name] } {
    set owner [expr { [string match scan_lockup_* [$inst getName]] ? "lockup" : "latch" }]
    return $owner:[expr { $pin in {D CLK Q} ? $pin : "other" }]
  }
  if { [string match ICG* $name] } {
    return icg:$pin
  }
  return logic:$pin
}

proc pin_key { object } {
  if { [is_bterm $object] } {
    return [$object getName]
  }
  return [[$object getInst] getName]/[[$object getMTerm] getName]
}

# Driver of a net, seen through plain repeaters
proc source_pin { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return $bterm
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { [is_hold $inst] || ![is_repeater $inst] } {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return NULL
    }
  }
  fail "no driver within 32 repeaters of [$net getName]"
}

# Loads of a net that are neither hold buffers nor repeaters, with every
# hold buffer on the way
proc net_sinks { net } {
  set sinks {}
  set buffers {}
  set frontier [list $net]
  for { set depth 0 } { $depth < 32 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend sinks $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_hold $inst] || [is_repeater $inst] } {
          if { [is_hold $inst] } {
            lappend buffers $inst
          }
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend next $out
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  if { [llength $frontier] > 0 } {
    fail "hold tree deeper than 32 cells behind [[lindex $frontier 0] getName]"
  }
  return [list $sinks $buffers]
}

# Hold trees. A root is a hold buffer with no hold buffer ahead of it,
# repeaters aside. Each tree holds its buffers and the sinks behind each.
set hold_buffers {}
foreach inst [$block getInsts] {
  if { [is_hold $inst] } {
    lappend hold_buffers $inst
  }
}
if { [llength $hold_buffers] != [dict size $hold_names] } {
  fail "$::env(HOLD_ODB) holds [llength $hold_buffers] of the [dict size $hold_names] hold cells of the census"
}
set roots {}
foreach inst $hold_buffers {
  set driver [source_pin [[$inst findITerm A] getNet]]
  if { $driver ne "NULL" && ![is_bterm $driver] && [is_hold [$driver getInst]] } {
    continue
  }
  lappend roots $inst
  set root_source([$inst getName]) $driver
}
set links {}
foreach root $roots {
  lassign [net_sinks [[$root findITerm Y] getNet]] sinks buffers
  set root_name [$root getName]
  set tree_buffers($root_name) [concat [list $root] $buffers]
  foreach sink $sinks {
    lappend links [list $root_name [pin_key $sink] [pin_kind $sink] $sink]
  }
  foreach buffer $tree_buffers($root_name) {
    set buffer_sinks([$buffer getName]) [lmap sink [lindex [net_sinks [[$buffer findITerm Y] getNet]] 0] {
      pin_key $sink
    }]
  }
}
set covered 0
foreach root $roots {
  incr covered [llength $tree_buffers([$root getName])]
}
if { $covered != [llength $hold_buffers] } {
  fail "hold trees hold $covered of [llength $hold_buffers] hold buffers"
}

proc is_endpoint_kind { kind } {
  expr { [regexp {^(flop:(D|SI|SE|other)|latch:D|lockup:D|macro:in|port_out:)} $kind] }
}

# Timing session
# Each link from a tree's root to one of its sinks gets the worst hold path
# through both. A sink that is logic gets the endpoint of that path.
if { $mode ne "report" } {
  read_spef $::env(HOLD_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  if { [llength [all_clocks]] == 0 } {
    fail "$::env(HOLD_SDC) defines no clock"
  }
  set_propagated_clock [all_clocks]

  proc sta_kind { pin } {
    if { [get_property $pin is_port] } {
      return [pin_kind [[ord::get_db_block] findBTerm [get_full_name $pin]]]
    }
    return [pin_kind [sta::sta_to_db_pin $pin]]
  }

  proc sta_key { pin } {
    if { [get_property $pin is_port] } {
      return [get_full_name $pin]
    }
    return [pin_key [sta::sta_to_db_pin $pin]]
  }

  # Leaf net and mean arrival of a register's clock pin
  proc clock_leaf { pin } {
    if { $pin eq "NULL" || $pin eq "" || [get_property $pin is_port] } {
      return {- -}
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      return [list [$net getName] -]
    }
    return [list [$net getName] [format %.2f [expr { ($early + $late) / 2 }]]]
  }

  set table [open [file join $out_dir $mode.tsv] w]
  puts $table "# $::env(HOLD_ODB), mode $mode, libraries $::env(HOLD_LIBS), parasitics $::env(HOLD_SPEF), constraints $::env(HOLD_SDC)"
  puts $table [join {link root sink slack_ps start start_kind start_clock start_leaf start_arrival_ps
    end end_kind end_clock end_leaf end_arrival_ps chain_delay_ps} \t]
  foreach link $links {
    lassign $link root sink kind
    set through [get_pins $root/Y]
    set target [sta::db_to_sta [lindex $link 3]]
    if { [is_endpoint_kind $kind] } {
      set ends [find_timing_paths -path_delay min -through $through -to $target -group_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay min -through $through -through $target -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if { $worst eq "" || [get_property $end slack] < [get_property $worst slack] } {
        set worst $end
      }
    }
    if { $worst eq "" } {
      puts $table [join [list link $root $sink - - - - - - - - - - - -] \t]
      continue
    }
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set start_clock [get_property $worst startpoint_clock]
    set end_clock [get_property $worst endpoint_clock]
    set start_clock_name [expr { $start_clock eq "" ? "-" : [get_name $start_clock] }]
    set end_clock_name [expr { $end_clock eq "" ? "-" : [get_name $end_clock] }]
    set start_kind [sta_kind $start]
    set end_kind [sta_kind $end]
    set start_leaf {- -}
    if { [regexp {^(flop:Q|latch:Q|lockup:Q)} $start_kind] } {
      set start_inst [[sta::sta_to_db_pin $start] getInst]
      set start_leaf [clock_leaf [sta::db_to_sta_pin [$start_inst findITerm CLK]]]
    }
    set end_leaf {- -}
    if { ![string match port* $end_kind] } {
      set end_leaf [clock_leaf [get_property $worst endpoint_clock_pin]]
    }

    # Delay on the path from the root's input to the sink
    set target_name [get_full_name $target]
    set from ""
    set to ""
    foreach point [get_property $worst points] {
      set pin_name [get_full_name [get_property $point pin]]
      if { $pin_name eq "$root/A" } {
        set from [get_property $point arrival]
      } elseif { $pin_name eq $target_name } {
        set to [get_property $point arrival]
      }
    }
    set chain_delay -
    if { $from ne "" && $to ne "" } {
      set chain_delay [format %.2f [expr { $to - $from }]]
    }
    puts $table [join [list link $root $sink [format %.2f [get_property $worst slack]] \
      [sta_key $start] $start_kind $start_clock_name {*}$start_leaf \
      [sta_key $end] $end_kind $end_clock_name {*}$end_leaf $chain_delay] \t]
  }
  puts $table [join [list worst_hold_ps [format %.2f [worst_slack -min]]] \t]
  puts $table end
  close $table
  puts "HOLD MODE $mode: [llength $links] links, worst hold [format %.2f [worst_slack -min]] ps"
  exit 0
}

# Table session
# Per-mode link rows, all of them, so that a short or garbled file fails
foreach timing_mode $modes {
  set path [file join $out_dir $timing_mode.tsv]
  need_file $path
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if { [lindex $lines end] ne "end" } {
    fail "$path ends before its end line"
  }
  set rows 0
  foreach line [lrange $lines 2 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      link {
        if { [llength $fields] != 15 } {
          fail "$path: unparsed line: $line"
        }
        set row([lindex $fields 1],[lindex $fields 2],$timing_mode) [lrange $fields 3 end]
        incr rows
      }
      worst_hold_ps {
        set worst_hold($timing_mode) [lindex $fields 1]
      }
      default {
        fail "$path: unparsed line: $line"
      }
    }
  }
  if { $rows != [llength $links] || ![info exists worst_hold($timing_mode)] } {
    fail "$path has $rows link rows for [llength $links] links"
  }
}

# Class of a link, from the driver seen through repeaters and the sink, or
# for a logic sink, the endpoint of the worst path through it
proc link_class { source_kind end_kind } {
  switch -glob -- $end_kind {
    flop:SI {
      if { [string match flop:Q* $source_kind] } {
        return scan_hop
      }
      if { $source_kind in {port_in:scan_in lockup:Q} } {
        return chain_port
      }
      return other
    }
    lockup:D -
    port_out:scan_out {
      return chain_port
    }
    port_out:data {
      return data_port
    }
    macro:in {
      if { $source_kind eq "port_in:data" } {
        return data_port
      }
      return macro_input
    }
    flop:D -
    latch:D {
      if { $source_kind eq "port_in:data" } {
        return data_port
      }
      return register
    }
  }
  return other
}
set classes {macro_input scan_hop chain_port register data_port other}
set class_title(macro_input) "macro input"
set class_title(scan_hop) "scan hop (flop Q/QN to SI)"
set class_title(chain_port) "lockup latch and chain ports"
set class_title(register) "register to register (D)"
set class_title(data_port) "data port"
set class_title(other) "other (scan_en, resets, logic)"
set relations {same_leaf other_leaf other_clock no_register}

# Each link binds in the mode of least slack. Modes within a picosecond of
# it tie, and the link binds in all of them: a scan input's hold check, for
# one, is timed alike in every mode whose clock reaches the core tree. The
# relation compares the clock leaves of the start and end registers of the
# first binding mode's worst path.
set tie_ps 1.0
foreach link $links {
  lassign $link root sink kind
  set source $root_source($root)
  set source_kind [expr { $source eq "NULL" ? "none" : [pin_kind $source] }]
  set slack ""
  foreach timing_mode $modes {
    if { ![info exists row($root,$sink,$timing_mode)] } {
      fail "the $timing_mode table has no row for $root to $sink"
    }
    set value [lindex $row($root,$sink,$timing_mode) 0]
    if { $value ne "-" && ($slack eq "" || $value < $slack) } {
      set slack $value
    }
  }
  set binding_modes {}
  foreach timing_mode $modes {
    set value [lindex $row($root,$sink,$timing_mode) 0]
    if { $value ne "-" && $value - $slack < $tie_ps } {
      lappend binding_modes $timing_mode
    }
  }
  set binding [expr { [llength $binding_modes] ? [join $binding_modes +] : "untimed" }]
  set end $sink
  set end_kind $kind
  set relation no_register
  set skew ""
  set chain_delay ""
  if { $binding ne "untimed" } {
    lassign $row($root,$sink,[lindex $binding_modes 0]) slack start start_kind start_clock start_leaf start_arrival \
      path_end path_end_kind end_clock end_leaf end_arrival chain_delay
    if { $chain_delay eq "-" } {
      set chain_delay ""
    }
    if { ![is_endpoint_kind $kind] } {
      set end $path_end
      set end_kind $path_end_kind
    }
    if { $start_leaf ne "-" && $end_leaf ne "-" } {
      if { $start_clock ne $end_clock } {
        set relation other_clock
      } elseif { $start_leaf eq $end_leaf } {
        set relation same_leaf
      } else {
        set relation other_leaf
      }
      if { $start_arrival ne "-" && $end_arrival ne "-" } {
        set skew [expr { $end_arrival - $start_arrival }]
      }
    }
  }
  set class [link_class $source_kind $end_kind]
  set link_of($root,$sink) [dict create class $class slack $slack binding $binding relation $relation \
    skew $skew end $end end_kind $end_kind chain_delay $chain_delay]

  # An endpoint reached by several links keeps the worst of them
  if { ![info exists endpoint($end)] } {
    set endpoint($end) $link_of($root,$sink)
  } else {
    set kept [dict get $endpoint($end) slack]
    if { $slack ne "" && ($kept eq "" || $slack < $kept) } {
      set endpoint($end) $link_of($root,$sink)
    }
  }
}

# A buffer counts once, in the class of the sink behind it with the least
# hold slack over the four modes. Untimed sinks rank last, in tree order.
set mixed 0
foreach root $roots {
  set root_name [$root getName]
  foreach buffer $tree_buffers($root_name) {
    set worst ""
    set seen {}
    foreach sink $buffer_sinks([$buffer getName]) {
      set link $link_of($root_name,$sink)
      dict set seen [dict get $link class] 1
      set slack [dict get $link slack]
      if { $worst eq "" || ($slack ne "" && ([dict get $worst slack] eq "" || $slack < [dict get $worst slack])) } {
        set worst $link
      }
    }
    if { [dict size $seen] > 1 } {
      incr mixed
    }
    set master [$buffer getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    lappend buffer_rows [list [$buffer getName] [$master getName] $area [dict get $worst class] \
      [dict get $worst binding] [dict get $worst relation]]
    set buffer_class([$buffer getName]) [dict get $worst class]
  }
}

# Counts
proc bump { name key { amount 1 } } {
  upvar #0 $name counts
  if { ![info exists counts($key)] } {
    set counts($key) 0
  }
  set counts($key) [expr { $counts($key) + $amount }]
}

proc count { name key } {
  upvar #0 $name counts
  expr { [info exists counts($key)] ? $counts($key) : 0 }
}

set buffer_area 0.0
foreach buffer_row $buffer_rows {
  lassign $buffer_row name master area class binding relation
  set buffer_area [expr { $buffer_area + $area }]
  bump buffers_by_master $master
  bump buffers_by_class $class
  bump area_by_class $class $area
  bump buffers_by_relation $class,$relation
  bump buffers_by_binding $class,$binding
}
foreach root $roots {
  bump trees_by_class $buffer_class([$root getName])
}
foreach end [array names endpoint] {
  set link $endpoint($end)
  set class [dict get $link class]
  bump endpoints_by_class $class
  bump endpoints_by_relation $class,[dict get $link relation]
  bump endpoints_by_binding $class,[dict get $link binding]
  bump endpoints_by_kind $class,[dict get $link end_kind]
  if { $class eq "scan_hop" && [dict get $link skew] ne "" } {
    lappend scan_skews [dict get $link skew]
  }
  if { [dict get $link chain_delay] ne "" } {
    lappend slacks($class) [dict get $link slack]
    lappend chain_delays($class) [dict get $link chain_delay]
    lappend unbuffered($class) [expr { [dict get $link slack] - [dict get $link chain_delay] }]
  }
}
set bindings {}
foreach key [concat [array names buffers_by_binding] [array names endpoints_by_binding]] {
  set binding [lindex [split $key ,] 1]
  if { $binding ni $bindings } {
    lappend bindings $binding
  }
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Cause of each hold cell and the endpoints behind them, for the table and
# the timing session without the hold cells
set handle [open [file join $out_dir hold_causes.tsv] w]
puts $handle [join {cell master area_um2 cause binding relation} \t]
foreach buffer_row $buffer_rows {
  puts $handle [join $buffer_row \t]
}
puts $handle "end [llength $buffer_rows]"
close $handle
set handle [open [file join $out_dir hold_endpoints.tsv] w]
puts $handle [join {endpoint kind cause slack_ps binding} \t]
foreach end [lsort [array names endpoint]] {
  set link $endpoint($end)
  puts $handle [join [list $end [dict get $link end_kind] [dict get $link class] \
    [expr { [dict get $link slack] eq "" ? "-" : [dict get $link slack] }] [dict get $link binding]] \t]
}
puts $handle "end [array size endpoint]"
close $handle

# Logic cells and their area, ties included, without taps, fill and macros
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    incr cells
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}

# Report
set report [file join $out_dir hold_buffers.txt]
set handle [open $report w]
proc say { text } {
  puts $::handle $text
}

say "Hold buffers of $::env(HOLD_ODB)"
say "Hold at the fast corner from the timing sessions in $out_dir ([join $modes {, }])"
say ""
say [format "%-34s %10d" "hold buffers" [llength $hold_buffers]]
foreach master [lsort [array names buffers_by_master]] {
  say [format "  %-32s %10d" $master $buffers_by_master($master)]
}
say [format "%-34s %10.1f" "hold buffer area (um2)" $buffer_area]
say [format "%-34s %10d" "logic cells" $cells]
say [format "%-34s %10.1f" "logic cell area (um2)" $cell_area]
say [format "%-34s %9.1f%%" "share of cells" [expr { 100.0 * [llength $hold_buffers] / $cells }]]
say [format "%-34s %9.1f%%" "share of cell area" [expr { 100.0 * $buffer_area / $cell_area }]]
say [format "%-34s %10d" "hold trees (root buffers)" [llength $roots]]
say [format "%-34s %10d" "links (root to sink)" [llength $links]]
say [format "%-34s %10d" "endpoints" [array size endpoint]]
say [format "%-34s %10d" "buffers with sinks of two classes" $mixed]
say ""
say "Worst hold slack at FF (ps)"
foreach timing_mode $modes {
  say [format "  %-32s %10.2f" $timing_mode $worst_hold($timing_mode)]
}
say ""
say "By class: a buffer counts in the class of its sink with the least hold slack"
say [format "%-34s %8s %10s %8s %10s" class buffers "area um2" trees endpoints]
foreach class $classes {
  say [format "%-34s %8d %10.1f %8d %10d" $class_title($class) [count buffers_by_class $class] \
    [count area_by_class $class] [count trees_by_class $class] [count endpoints_by_class $class]]
}
say ""
say "Endpoints by class and pin"
foreach class $classes {
  set kinds {}
  foreach key [lsort [array names endpoints_by_kind $class,*]] {
    lappend kinds "[lindex [split $key ,] 1] $endpoints_by_kind($key)"
  }
  if { [llength $kinds] } {
    say [format "%-34s %s" $class_title($class) [join $kinds {, }]]
  }
}
say ""
say "By class and clock leaf of the worst path, buffers / endpoints"
say [format "%-34s %16s %16s %16s %16s" class "same leaf" "other leaf" "other clock" "no register"]
foreach class $classes {
  set cells_of_row {}
  foreach relation $relations {
    lappend cells_of_row [format "%7d / %-6d" [count buffers_by_relation $class,$relation] \
      [count endpoints_by_relation $class,$relation]]
  }
  say [format "%-34s %16s %16s %16s %16s" $class_title($class) {*}$cells_of_row]
}
say ""
say "By binding mode (least hold slack, ties within $tie_ps ps joined by +) and class, buffers / endpoints"
set short_titles {"macro input" "scan hop" "chain port" "register" "data port" other}
say [format "%-26s %14s %14s %14s %14s %14s %14s" mode {*}$short_titles]
foreach binding $bindings {
  set cells_of_row {}
  foreach class $classes {
    lappend cells_of_row [format "%6d / %-5d" [count buffers_by_binding $class,$binding] \
      [count endpoints_by_binding $class,$binding]]
  }
  say [format "%-26s %14s %14s %14s %14s %14s %14s" $binding {*}$cells_of_row]
}
say ""
say "Endpoints by class: hold slack at FF in the binding mode, the delay from the hold tree's root input"
say "to the sink (buffers, wire and any repeater on the way) and their difference, an estimate of the"
say "slack without the tree, all in ps"
say [format "%-34s %9s %9s %9s %11s %9s %9s" class endpoints slack delay "slack-delay" "below 0" "below 20"]
foreach class $classes {
  if { ![info exists slacks($class)] } {
    say [format "%-34s %9d" $class_title($class) 0]
    continue
  }
  set below_zero 0
  set below_margin 0
  foreach value $unbuffered($class) {
    incr below_zero [expr { $value < 0 }]
    incr below_margin [expr { $value < 20 }]
  }
  say [format "%-34s %9d %9.1f %9.1f %11.1f %9d %9d" $class_title($class) [llength $slacks($class)] \
    [median $slacks($class)] [median $chain_delays($class)] [median $unbuffered($class)] $below_zero $below_margin]
}
say "(medians; the last two columns count endpoints)"
say ""
say "Scan hops: clock arrival at the end register less that at the start register, at FF in the first binding mode"
if { ![info exists scan_skews] } {
  say "  no timed scan hop"
} else {
  set sorted [lsort -real $scan_skews]
  set total [llength $sorted]
  say [format "  %d hops, min %.1f ps, median %.1f ps, max %.1f ps" $total \
    [lindex $sorted 0] [lindex $sorted [expr { $total / 2 }]] [lindex $sorted end]]
  set edges {-20 -15 -10 -5 0 5 10 15 20}
  set low ""
  foreach high [concat $edges [list ""]] {
    set number 0
    foreach skew $sorted {
      if { ($low eq "" || $skew >= $low) && ($high eq "" || $skew < $high) } {
        incr number
      }
    }
    set label [expr { $low eq "" ? "below $high" : ($high eq "" ? "$low and over" : "$low to $high") }]
    say [format "  %-20s %6d %6.1f%%" "$label ps" $number [expr { 100.0 * $number / $total }]]
    set low $high
  }
}
say ""
say [format "FIGURE hold_buffers %d" [llength $hold_buffers]]
say [format "FIGURE hold_buffer_area_um2 %.1f" $buffer_area]
foreach class $classes {
  say [format "FIGURE hold_buffers_%s %d" $class [count buffers_by_class $class]]
  say [format "FIGURE hold_buffer_area_um2_%s %.1f" $class [count area_by_class $class]]
}
close $handle

set handle [open $report]
puts [read $handle]
close $handle
