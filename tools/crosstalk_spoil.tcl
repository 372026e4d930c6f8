# Spoiled copy of a routed layout for the crosstalk analysis: a flop's reset
# pin is hung on a long net with close neighbours, which makes that net a
# reset net that they can flip

proc fail { message } {
  puts "CROSSTALK SPOIL FAIL: $message"
  exit 1
}

foreach name {XTALK_SPOIL_BASE XTALK_SPOIL_NET XTALK_SPOIL_OUT XTALK_LIBS XTALK_SDC XTALK_RULES} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach path [concat $::env(XTALK_SPOIL_BASE) $::env(XTALK_LIBS) $::env(XTALK_SDC) $::env(XTALK_RULES)] {
  if { ![file readable $path] } {
    fail "missing input $path"
  }
}

foreach lib $::env(XTALK_LIBS) {
  read_liberty $lib
}
read_db $::env(XTALK_SPOIL_BASE)
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set victim [$block findNet $::env(XTALK_SPOIL_NET)]
if { $victim eq "NULL" } {
  fail "no net $::env(XTALK_SPOIL_NET)"
}

# New flop beside the first load of the net
follow_edits
set master [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_R]
set flop [odb::dbInst_create $block $master spoil_reset_flop]
set load ""
foreach iterm [$victim getITerms] {
  if { [$iterm getIoType] eq "INPUT" } {
    set load [$iterm getInst]
    break
  }
}
if { $load eq "" } {
  fail "net $::env(XTALK_SPOIL_NET) has no load"
}
set box [$load getBBox]
$flop setLocation [$box xMin] [$box yMin]
$flop setPlacementStatus PLACED
[$flop findITerm RESETN] connect $victim

set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(XTALK_RULES)]]
puts "Spoil edit: $result"
if { [dict get $result violations] > 0 } {
  fail "the edit left routing violations"
}
write_db $::env(XTALK_SPOIL_OUT)
puts "Spoiled layout written: reset pin spoil_reset_flop/RESETN on $::env(XTALK_SPOIL_NET)"
