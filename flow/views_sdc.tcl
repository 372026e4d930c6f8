# Constraints of one mode as the timer reads them on the routed block

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Port budgets name the register nearest the mean clock arrival, which the
# constraints find on the built tree with the slow corner's parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_OUT)
