# The TAP's registers gathered before the chains are stitched
#
# Chain 0 passes through every TAP register before its lockup latch, and no
# core cell may bridge a long hop inside that TCK part. One placement pulled
# fourteen bits of the TAP's DR shift register 68 um up the west edge, away
# from the rest. TAP cells further than TAP_GATHER um from the TAP's median
# place go to that place, and legalization finds them room.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { $::env(TAP_GATHER) * $dbu }]
set cells {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [regexp {^u_tap\.} [string map {\\ ""} [$inst getName]]] && [$inst isPlaced] } {
    lassign [$inst getLocation] x y
    lappend cells [list $inst $x $y]
    lappend xs $x
    lappend ys $y
  }
}
set middle_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
set middle_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
set moved 0
foreach cell $cells {
  lassign $cell inst x y
  if { abs($x - $middle_x) + abs($y - $middle_y) > $limit } {
    $inst setLocation $middle_x $middle_y
    incr moved
  }
}
puts [format "TAP gather: %d of %d TAP cells moved to (%.1f, %.1f) um" $moved [llength $cells] \
  [expr { $middle_x / double($dbu) }] [expr { $middle_y / double($dbu) }]]
source [file join $::env(LAYOUT_SCRIPTS) scan_stitch.tcl]
