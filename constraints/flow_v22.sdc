# Release 2.2's layout constraints: every mode at once, as flow.sdc, and the
# paths into tdo that its TAP reset makes. The layout flow reads a copy of
# this file from its results folder, so the files are then found beside the
# flow configuration.
set release_constraints [file dirname [info script]]
if {![file exists [file join $release_constraints flow.sdc]]} {
    set release_constraints [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints]
}
source [file join $release_constraints flow.sdc]
source [file join $release_constraints tdo_reset.sdc]

# With test_mode free, the test-mode bypass of the TAP's reset synchronizer
# puts trst_n on the gate that clears tdo. In shift and capture the tester
# holds trst_n inactive, and sign-off holds it so by case analysis, as for
# the paths to scan_clk in flow.sdc, so the budget of tdo, counted from
# tck, is void on this path. In service the path runs through the
# synchronizer's asynchronous clear, which no clock times; the testbench's
# tdo_trst run checks tdo low within 1 ns of trst_n falling.
set_false_path -from [get_ports trst_n] -to [get_ports tdo]
