# Hand-off views of the routed block at one corner: parasitics and a timing
# model, and at the slow corner the abstract LEF and the netlist

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

# Parasitics
# The kit's extraction rules hold one corner, so every corner's SPEF comes
# from the same model. The timer sees the extracted wires only once the SPEF
# is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $out/tre_slice_$corner.spef
read_spef $out/tre_slice_$corner.spef

# Timing model of the block as the top sees it
# The model is written without port drivers, which it would count into
# every arc, and with one corner loaded, so that no arc mixes two corners.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name tre_slice_$corner $out/tre_slice_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/tre_slice.lef
  write_verilog $out/tre_slice.v
}
