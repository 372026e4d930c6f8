# TAP reset ECO on the release-1.0 routed layout
#
# The changed registers of the TAP are swapped for flops with asynchronous
# set and reset, their fan-in cones come over from the resynthesized
# netlist, and the cones they leave behind are swept. Every other cell
# stays locked where it is, and only the nets whose pins changed are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_CONES)
source $::env(ECO_ROUTE_HOOKS)
eco_edit_begin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures [open $::env(ECO_FIGURES) w]

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

# Bus brackets inside a name are escaped in the database, as the
# netlist reader leaves them
proc database_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 90 "No master $name"
  }
  return $master
}

# Registers of the release layout by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF|ASYNC_DFF|DLL)} [[$inst getMaster] getName]] } {
    dict set registers [lindex [split [plain_name [$inst getName]] \$] 0] $inst
  }
}

# Port nets, taken behind their input buffer where there is one
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 91 "No port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Net of a cone reference: a new net, a register's output or a port
set new_nets [dict create]
set touched [dict create]
proc reference_net { reference } {
  global registers new_nets block touched
  lassign $reference kind name pin
  switch $kind {
    new {
      if { ![dict exists $new_nets $name] } {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      set net [dict get $new_nets $name]
    }
    register {
      if { ![dict exists $registers $name] } {
        utl::error FLW 92 "No register $name in the release layout"
      }
      set net [[[dict get $registers $name] findITerm $pin] getNet]
    }
    port {
      set net [port_net $name]
    }
    driver {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        utl::error FLW 99 "No cell $name in the release layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    default {
      utl::error FLW 93 "Unknown cone reference $reference"
    }
  }
  if { $net eq "NULL" } {
    utl::error FLW 94 "Cone reference $reference has no net"
  }
  dict set touched [$net getName] 1
  return $net
}

# Old registers: their clock, scan and output nets and their place
set replaced {}
set freed_nets {}
foreach entry $eco_registers {
  lassign $entry name master connections
  set rtl [lindex [split $name \$] 0]
  if { ![dict exists $registers $rtl] } {
    utl::error FLW 95 "No register $rtl in the release layout"
  }
  set old [dict get $registers $rtl]
  if { ![string match SDF* [[$old getMaster] getName]] } {
    utl::error FLW 96 "$rtl is [[$old getMaster] getName], not a scan flop"
  }
  set nets [dict create]
  foreach pin {CLK QN SE SI D} {
    dict set nets $pin [[$old findITerm $pin] getNet]
    dict set touched [[dict get $nets $pin] getName] 1
  }
  lappend freed_nets [dict get $nets D]
  lassign [$old getLocation] x y
  lappend replaced [list $name $master $connections $nets $x $y [$old getOrient] [plain_name [$old getName]]]
  puts $figures "removed_register [plain_name [$old getName]] [[$old getMaster] getName]"
}

# Scan enable, inverted once for each enable net that the old flops used
set enable_inverters [dict create]
foreach entry $replaced {
  set enable [dict get [lindex $entry 3] SE]
  if { ![dict exists $enable_inverters [$enable getName]] } {
    set index [dict size $enable_inverters]
    set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_R] eco_scan_enable_inv_$index]
    set inverted [odb::dbNet_create $block eco_scan_enable_n_$index]
    [$inverter findITerm A] connect $enable
    [$inverter findITerm Y] connect $inverted
    dict set enable_inverters [$enable getName] [list $inverter $inverted]
    dict set touched [$inverted getName] 1
  }
}

# Cone gates
set new_insts {}
foreach entry $eco_gates {
  lassign $entry name master connections source
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend new_insts $inst
}

# New registers in the old ones' places, each behind a scan multiplexer
set index 0
foreach entry $replaced {
  lassign $entry name master connections nets x y orient old_name
  set old [$block findInst $old_name]
  odb::dbInst_destroy $old

  set flop [odb::dbInst_create $block [find_master $master] [database_name $name]]
  [$flop findITerm CLK] connect [dict get $nets CLK]
  [$flop findITerm QN] connect [dict get $nets QN]
  set data {}
  foreach {pin reference} $connections {
    if { $pin eq "D" } {
      set data [reference_net $reference]
    } else {
      [$flop findITerm $pin] connect [reference_net $reference]
    }
  }
  set mux [odb::dbInst_create $block [find_master AO22x1_ASAP7_75t_R] eco_scan_mux_$index]
  set mux_out [odb::dbNet_create $block eco_scan_mux_out_$index]
  lassign [dict get $enable_inverters [[dict get $nets SE] getName]] inverter inverted
  [$mux findITerm A1] connect [dict get $nets SE]
  [$mux findITerm A2] connect [dict get $nets SI]
  [$mux findITerm B1] connect $inverted
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $mux_out
  [$flop findITerm D] connect $mux_out
  dict set touched [$mux_out getName] 1
  $flop setLocation $x $y
  $flop setOrient $orient
  $flop setPlacementStatus PLACED
  lappend new_insts $flop $mux
  incr index
}
foreach {name pair} $enable_inverters {
  lappend new_insts [lindex $pair 0]
}

# Sweep of the old cones
# A cell whose outputs no longer reach a pin is removed, and its inputs
# are looked at in turn. Only cells behind the old data pins are candidates.
set swept 0
set frontier [lsort -unique [lmap net $freed_nets { $net getName }]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach name $frontier {
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $loads > 0 } {
      continue
    }
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF|ASYNC_DFF|DLL|fakeram|ICG)} $master] } {
        continue
      }
      set outputs_used 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
          set outputs_used 1
        }
      }
      if { $outputs_used } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          lappend next [[$iterm getNet] getName]
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      puts $figures "removed_cell [plain_name [$inst getName]] $master"
      odb::dbInst_destroy $inst
      incr swept
    }
    dict unset touched $name
    odb::dbNet_destroy $net
  }
  set frontier [lsort -unique $next]
}

# Places of the new cells: next to the middle of the cells they connect to
foreach inst $new_insts {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour eq $inst || ![$neighbour isPlaced] } {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 97 "New cell [$inst getName] has no placed neighbour"
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect

foreach inst $new_insts {
  puts $figures "added_cell [$inst getName] [[$inst getMaster] getName]"
}
puts $figures "registers_replaced [llength $replaced]"
puts $figures "cells_swept $swept"
puts $figures "cells_new [llength $new_insts]"

# Legal places and wires for the new cells alone, then repair of what the
# change breaks
eco_place_and_route $new_insts [dict keys $touched]
eco_repair $new_insts [dict keys $touched] $::env(ECO_HOLD_MARGIN) $::env(ECO_REPAIR_ROUNDS)

# Fill cells back into the rows, as the flow lays them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $figures
puts "ECO layout written"
