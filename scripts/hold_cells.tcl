# Cells of one stage's database, one row each, for the hold census

foreach name {HOLD_STAGE_ODB HOLD_STAGE_CELLS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
if { ![file readable $::env(HOLD_STAGE_ODB)] } {
  puts "HOLD FAIL: missing input $::env(HOLD_STAGE_ODB)"
  exit 1
}
read_db $::env(HOLD_STAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partial $::env(HOLD_STAGE_CELLS).part
set table [open $partial w]
puts $table "# $::env(HOLD_STAGE_ODB)"
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  puts $table [join [list [$inst getName] [$master getName] [$master getType] [$inst getSourceType] \
    [format %.5f $area]] \t]
  incr cells
}
puts $table "end $cells"
close $table
file rename -force $partial $::env(HOLD_STAGE_CELLS)
puts "HOLD CELLS $cells in $::env(HOLD_STAGE_ODB)"
