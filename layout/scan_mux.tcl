# Scan multiplexers for registers with an asynchronous set or reset
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if { $scan_en eq "NULL" } {
  utl::error FLW 110 "No scan_en net"
}
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
if { $mux_master eq "NULL" || $inverter_master eq "NULL" } {
  utl::error FLW 111 "No AO22x1 or INVx1 master"
}

# Registers whose master has a set or reset pin
set async_masters [dict create]
set async_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![dict exists $async_masters $name] } {
    set async 0
    if { ![$master isBlock] && [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" } {
      foreach mterm [$master getMTerms] {
        if { [regexp {^(SET|RESET)N?$} [$mterm getName]] } {
          set async 1
        }
      }
    }
    dict set async_masters $name $async
  }
  if { [dict get $async_masters $name] } {
    lappend async_flops $inst
  }
}

# The reset synchronizers stay off the chains, as in scan_swap.tcl
set keep_pattern {^u_reset_sync_(core|tck)\.}
set kept {}
set targets {}
foreach inst $async_flops {
  if { [regexp $keep_pattern [string map {\\ ""} [$inst getName]]] } {
    lappend kept [$inst getName]
  } else {
    lappend targets $inst
  }
}

# Shared enable inverter
if { [llength $targets] > 0 } {
  set inverter [odb::dbInst_create $block $inverter_master scan_mux_enable_inv]
  set scan_en_n [odb::dbNet_create $block scan_mux_enable_n]
  [$inverter findITerm A] connect $scan_en
  [$inverter findITerm Y] connect $scan_en_n
}

# One AO22 in front of each D: scan_en with scan data, scan_en_n with the
# functional data. The scan data pin A2 stays open for the stitch. The flops
# have no place yet at this step, so the placer puts each multiplexer beside
# the one flop that it drives.
set added 0
foreach inst $targets {
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  if { $data eq "NULL" } {
    utl::error FLW 112 "[$inst getName] has no net on D"
  }
  set mux [odb::dbInst_create $block $mux_master scan_mux_$added]
  set mux_out [odb::dbNet_create $block scan_mux_out_$added]
  $data_pin disconnect
  [$mux findITerm A1] connect $scan_en
  [$mux findITerm B1] connect $scan_en_n
  [$mux findITerm B2] connect $data
  [$mux findITerm Y] connect $mux_out
  $data_pin connect $mux_out
  incr added
}

# The inverted enable is kept from repair. Placement repair otherwise
# buffered it while scan_en still held the inverter in the middle of the
# strip, and moved its loads to a copy of the inverter by the TAP.
if { [llength $targets] > 0 } {
  $scan_en_n setDoNotTouch 1
}

puts "Scan mux: $added multiplexers added, [llength $kept] registers with set or reset kept:\
  [join [lmap name $kept { string map {\\ ""} $name }] {, }]"
