# Chains of the ECO layout for the test description, traced with the
# patched copy of the chain tracer
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

source $::env(ECO_SCAN_TRACE)
set chains [scan_trace_chains 16]
foreach chain $chains {
  if { [llength [dict get $chain errors]] > 0 } {
    utl::error FLW 98 "Chain [dict get $chain index]: [dict get $chain errors]"
  }
  lassign [scan_chain_figures $chain] length hop
  puts [format "chain %2d  %4d cells  longest hop %.1f um" [dict get $chain index] $length $hop]
}
scan_write_chains $chains $::env(ECO_CHAINS)
