# Hold repair with the HB delay cells, every other repair without them
#
# The barred list keeps the HB cells, whose weak drive made port buffers and
# rebuffers of them at placement, 416 ps short of setup at the tree. Each
# hold repair lifts the bar for its own call, so that hold takes delay cells
# and not strings of buffers.
if { [info procs stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper -setup {*}$args
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    stock_repair_timing_helper -hold {*}$args
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
}
