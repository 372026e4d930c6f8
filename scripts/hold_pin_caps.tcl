# Input pin capacitance of each hold cell's master at the power corner

foreach name {HOLD_CELLS HOLD_POWER_LIBS HOLD_PIN_CAPS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(HOLD_POWER_LIBS) {
  if { ![file readable $lib] } {
    puts "HOLD FAIL: missing input $lib"
    exit 1
  }
  read_liberty $lib
}

set handle [open $::env(HOLD_CELLS)]
set masters {}
foreach line [lrange [split [string trimright [read $handle] \n] \n] 1 end-1] {
  set master [lindex [split $line \t] 1]
  if { $master ni $masters } {
    lappend masters $master
  }
}
close $handle

set table [open $::env(HOLD_PIN_CAPS) w]
puts $table [join {master pin capacitance_ff} \t]
foreach master $masters {
  set pins {}
  foreach pin [get_lib_pins -quiet */$master/*] {
    if { [get_property $pin direction] eq "input" } {
      lappend pins $pin
    }
  }
  if { [llength $pins] != 1 } {
    puts "HOLD FAIL: $master has [llength $pins] input pins in the power corner's libraries, not one"
    exit 1
  }
  set pin [lindex $pins 0]
  puts $table [join [list $master [get_property $pin name] [get_property $pin capacitance]] \t]
}
puts $table "end [llength $masters]"
close $table
puts "HOLD PIN CAPS [llength $masters] masters"
