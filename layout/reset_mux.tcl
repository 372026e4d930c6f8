# Reset synchronizers' test-mode multiplexers without their consensus term
#
# Synthesis builds each synchronizer's output multiplexer as an OA222 whose
# third pair repeats the raw reset and the synchronized one, a term that
# keeps the output still while test_mode changes. Through it the raw trst_n
# reaches the TAP registers' asynchronous resets in every mode, past the
# synchronizer, and timing sees a path that no mode has. Release 1.1's ECO
# took release 1.0's multiplexer for this reason. Here the OA222 becomes an
# OA22 of its first two pairs, which is the same function.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster OA22x2_ASAP7_75t_R]
set replaced 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^u_reset_sync_(core|tck)\.} $name] || ![string match OA222* [[$inst getMaster] getName]] } {
    continue
  }
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets C1] ne [dict get $nets A2] || [dict get $nets C2] ne [dict get $nets B2] } {
    utl::error FLW 35 "$name is no multiplexer with a consensus term"
  }
  set inst_name [$inst getName]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  set mux [odb::dbInst_create $block $master $inst_name]
  foreach pin {A1 A2 B1 B2 Y} {
    [$mux findITerm $pin] connect [dict get $nets $pin]
  }
  puts "Reset multiplexer $name: consensus term taken out"
  incr replaced
}
if { $replaced != 2 } {
  utl::error FLW 36 "Found $replaced synchronizer multiplexers with a consensus term, not 2"
}
