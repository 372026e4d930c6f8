# Crosstalk on a routed layout by the router's coupling-aware timing: one
# session for one mode and corner (XTALK_PART delay), or the router's list of
# nets that switching neighbours can throw (XTALK_PART glitch)

proc fail { message } {
  puts "CROSSTALK FAIL: $message"
  exit 1
}

foreach name {XTALK_PART XTALK_ODB XTALK_LIBS XTALK_SDC XTALK_RULES XTALK_OUT XTALK_NAME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set part $::env(XTALK_PART)
if { $part ni {delay glitch} } {
  fail "XTALK_PART is $part, not delay or glitch"
}
foreach path [concat $::env(XTALK_ODB) $::env(XTALK_LIBS) $::env(XTALK_SDC) $::env(XTALK_RULES)] {
  if { ![file readable $path] } {
    fail "missing input $path"
  }
}

# Twice the coupling capacitance on the late side, as the router reads a
# coupling-aware sign-off. A spoiled case raises it.
set coupling_factor 2
if { [info exists ::env(XTALK_COUPLING_FACTOR)] && $::env(XTALK_COUPLING_FACTOR) ne "" } {
  set coupling_factor $::env(XTALK_COUPLING_FACTOR)
}

foreach lib $::env(XTALK_LIBS) {
  read_liberty $lib
}
read_db $::env(XTALK_ODB)
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
file mkdir [file dirname $::env(XTALK_OUT)]
set out [open $::env(XTALK_OUT).part w]
set name $::env(XTALK_NAME)

# Only the crosstalk terms of the aim: its fitted factors, its port clocks
# and its growth of port delays stay off, so that with the crosstalk terms
# off too the timing is exactly the plain timing of the constraints.
proc coupling_on { factor } {
  set_signoff_aim -coupling $factor
  set_signoff_parts -fitted_terms 0 -follow_tree 0 -port_growth 0 -crosstalk_terms 1
}

proc coupling_off {} {
  set_signoff_parts -crosstalk_terms 0
}

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

# Slack of every timed end, in ps
proc end_slacks { side } {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$path pin]] [expr { [$path slack] * 1e12 }]
  }
  if { [dict size $slacks] == 0 } {
    fail "no timed ends"
  }
  return $slacks
}

proc worst_of { slacks } {
  set worst ""
  dict for {pin slack} $slacks {
    if { $worst eq "" || $slack < [lindex $worst 1] } {
      set worst [list $pin $slack]
    }
  }
  return $worst
}

# Delay bound
if { $part eq "delay" } {
  set check $::env(XTALK_CHECK)
  if { $check ni {setup hold} } {
    fail "XTALK_CHECK is $check, not setup or hold"
  }
  set side [expr { $check eq "setup" ? "max" : "min" }]
  extract_parasitics -ext_model_file $::env(XTALK_RULES) -for_timing

  set plain [end_slacks $side]
  coupling_on $coupling_factor
  set coupled [end_slacks $side]
  report_checks -path_delay $side -group_path_count 1 -digits 1 -fields {capacitance slew} \
    > [file rootname $::env(XTALK_OUT)]_path.txt

  # Crosstalk terms off must give the plain slacks back, or the change
  # below is not crosstalk alone
  coupling_off
  set again [end_slacks $side]
  set drift 0
  dict for {pin slack} $plain {
    if { ![dict exists $again $pin] } {
      fail "end $pin is timed plainly but not with the crosstalk terms off"
    }
    set drift [expr { max($drift, abs($slack - [dict get $again $pin])) }]
  }
  if { $drift > 0.01 } {
    fail "crosstalk terms off differ from plain timing by [format %.3f $drift] ps"
  }

  # Largest loss of slack at one end
  set change [list "" 0.0]
  dict for {pin slack} $plain {
    if { ![dict exists $coupled $pin] } {
      fail "end $pin lost its timing with the crosstalk terms on"
    }
    set loss [expr { $slack - [dict get $coupled $pin] }]
    if { $loss > [lindex $change 1] } {
      set change [list $pin $loss]
    }
  }
  lassign [worst_of $plain] plain_pin plain_slack
  lassign [worst_of $coupled] coupled_pin coupled_slack
  puts $out [format "DELAY %s ends %d plain %.1f coupled %.1f change %.1f coupled_end %s plain_end %s change_end %s" \
    $name [dict size $plain] $plain_slack $coupled_slack [lindex $change 1] \
    [plain_name $coupled_pin] [plain_name $plain_pin] [plain_name [lindex $change 0]]]
}

# Glitch bound
# Cells and nets are all kept, so the repair changes nothing and ends with
# its report of the nets that neighbours can throw. It names the count of
# each kind and the worst net of it, not the others. Its extraction must
# price every net exactly, since on the quick reading couplings count as
# ground.
if { $part eq "glitch" } {
  coupling_on $coupling_factor
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [$inst getName]
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" } {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]

  utl::teeStringBegin
  repair_routed_timing -rounds 1 -skip_hold -skip_design \
    -extract_args [list -ext_model_file $::env(XTALK_RULES) -exact] -route_args [list -verbose 0]
  set text [utl::teeStringEnd]
  if { ![regexp {RCX-0910\] Routed:} $text] } {
    fail "the routed repair did not report its start"
  }

  # Pins of a net as instance/pin, ports by name
  proc net_pins { net direction } {
    set pins {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq $direction } {
        lappend pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
    set port_direction [expr { $direction eq "OUTPUT" ? "INPUT" : "OUTPUT" }]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq $port_direction } {
        lappend pins [$bterm getName]
      }
    }
    return [lsort $pins]
  }

  # Bus brackets inside a name are escaped in the database
  proc named_net { net_name } {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if { $net eq "NULL" } {
      fail "the router named net $net_name, which the layout lacks"
    }
    return $net
  }

  # Each message of the router on nets that neighbours throw, by kind. A
  # message of that family that is not read here fails the run.
  set patterns {
    reset {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply}
    macro_input {RCX-0931\] Switching neighbours could flip (\d+) net\(s\) into pins of blocks, such as (\S+?)\.}
    macro_slew {Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew}
    clock {Switching neighbours could throw (\d+) net\(s\) of the clock tree}
    macro_input {Switching neighbours could flip (\d+) net\(s\) into blocks}
    macro_edges {Among hardened blocks, switching neighbours may throw wires with edges over \S+ (\d+) pin\(s\) have such}
    timed {RCX-09(?:49|91|78)\] Switching neighbours could throw (\d+) net\(s\) .*?(?:such as|first) (\S+?)[.,]}
    timed {Switching neighbours could throw (\d+) net\(s\)}
    tables {Sign-off by tables may refuse about ([0-9.]+) net\(s\)}
    wire_share {RCX-0984\] ([0-9]+) % of the wire lies behind nets that neighbours can throw}
  }
  set reported 0
  foreach line [split $text "\n"] {
    if { ![regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\].*(could (flip|throw|put)|neighbours (can |may )?throw)} $line] } {
      continue
    }
    set known 0
    foreach {kind pattern} $patterns {
      if { ![regexp $pattern $line -> count net_name share] } {
        continue
      }
      set known 1
      incr reported
      if { ![info exists net_name] || $net_name eq "" } {
        puts $out [format "GLITCH %s kind %s count %s" $name $kind $count]
        break
      }
      set net [named_net [plain_name $net_name]]
      set figure [expr { [info exists share] && $share ne "" ? $share : "none" }]
      puts $out [format "GLITCH %s kind %s count %s net %s share %s driver %s loads %s" $name $kind $count \
        [plain_name $net_name] $figure [join [net_pins $net OUTPUT] ,] [join [net_pins $net INPUT] ,]]
      break
    }
    unset -nocomplain net_name share
    if { !$known } {
      fail "unread message of the router: $line"
    }
    puts $out "ROUTER $line"
  }

  # Nets straight ahead of each kind of pin that the bound covers, whether
  # the router reports them or not
  set kinds [dict create reset {} clock {} clock_gate_enable {} macro_input {}]
  foreach {kind pins} [list reset [all_registers -async_pins] clock [all_registers -clock_pins]] {
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && $net ne "NULL" } {
        dict lappend kinds $kind [plain_name [get_full_name $net]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set gate [regexp {^ICG} [$master getName]]
    if { ![$master isBlock] && !$gate } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { $gate } {
        set kind [expr { $pin eq "CLK" ? "clock" : "clock_gate_enable" }]
      } else {
        set kind [expr { $pin eq "clk" ? "clock" : "macro_input" }]
      }
      dict lappend kinds $kind [plain_name [$net getName]]
    }
  }
  dict for {kind names} $kinds {
    puts $out [format "KIND %s %s nets %d" $name $kind [llength [lsort -unique $names]]]
  }
  puts $out "MESSAGES $name $reported"
}

close $out
file rename -force $::env(XTALK_OUT).part $::env(XTALK_OUT)
puts "CROSSTALK SESSION DONE $name"
