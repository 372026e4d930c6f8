# Spoiled copy of a final layout for the census's bad case: one hold cell
# renamed, given an inverter in place of its delay cell, or renamed as a
# setup-repair buffer

foreach name {HOLD_ODB HOLD_CELLS HOLD_SPOIL HOLD_SPOILED_ODB HOLD_SPOILED_CELL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# A cell of the routed repair is taken where there is one, since those are
# the cells that the old count missed
set handle [open $::env(HOLD_CELLS)]
set rows [lrange [split [string trimright [read $handle] \n] \n] 1 end-1]
close $handle
# The disguise needs a BUF cell, which a setup-repair buffer may be.
set wanted [expr { $::env(HOLD_SPOIL) eq "disguise" ? "BUF*" : "HB*" }]
set chosen ""
foreach row $rows {
  lassign [split $row \t] name master
  if { $chosen eq "" || ([string match $wanted $master] && ![string match $wanted [lindex $chosen 1]]) } {
    set chosen [list $name $master]
  }
}
if { $chosen eq "" } {
  puts "HOLD FAIL: $::env(HOLD_CELLS) lists no hold cell"
  exit 1
}
set inst [$block findInst [lindex $chosen 0]]
if { $inst eq "NULL" } {
  puts "HOLD FAIL: [lindex $chosen 0] is not in $::env(HOLD_ODB)"
  exit 1
}

switch -- $::env(HOLD_SPOIL) {
  rename {
    set spoiled spare_[$inst getName]
    if { ![$inst rename $spoiled] } {
      puts "HOLD FAIL: [$inst getName] could not be renamed"
      exit 1
    }
  }
  disguise {
    set spoiled [$inst getName]
    if { ![$inst rename rebuffer900000] } {
      puts "HOLD FAIL: $spoiled could not be renamed"
      exit 1
    }
  }
  master {
    set spoiled [$inst getName]
    set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
    if { $inverter eq "NULL" || ![$inst swapMaster $inverter] } {
      puts "HOLD FAIL: $spoiled could not be given INVx1_ASAP7_75t_R"
      exit 1
    }
  }
  default {
    puts "HOLD FAIL: HOLD_SPOIL is $::env(HOLD_SPOIL), not rename, master or disguise"
    exit 1
  }
}
write_db $::env(HOLD_SPOILED_ODB)
set handle [open $::env(HOLD_SPOILED_CELL) w]
puts $handle $spoiled
close $handle
puts "HOLD SPOILED [lindex $chosen 0] ([lindex $chosen 1]) as $spoiled [[$inst getMaster] getName]"
