# Layout constraints of tre_slice, covering every mode at once
#
# test_mode, scan_en and BIST are left free, so that placement, the clock
# tree and repair see functional, BIST and shift paths together and shift
# paths get hold repair. test_mode gets no input delay, since it is static in
# every mode and sign-off holds it by case analysis.

# Core clock
create_clock -name clk -period 1250 [get_ports clk]

# Shift and capture clock, through the test clock mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# TAP clock at the shift rate, the tighter of its two periods
create_clock -name tck -period 10000 [get_ports tck]

# test_mode is static, so clk and scan_clk never share the core tree in service
set_clock_groups -logically_exclusive -group clk -group scan_clk

# Port clocks and crossings
set functional_clock clk
set scan_clock scan_clk
set test_inputs {scan_in scan_en}
set tck_asynchronous clk

# The layout flow reads a copy of this file from its results folder, so the
# shared part is then found beside the flow configuration
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir tre_slice.sdc]]} {
    set constraints_dir [file join [file dirname $::env(DESIGN_CONFIG)] .. constraints]
}
source [file join $constraints_dir tre_slice.sdc]

# Test-mode port budgets
# Shift and capture time the data ports against scan_clk at the tester's
# half period. Its mean arrival differs from that of clk, so the ports get
# those budgets too, and repair sees their hold against either clock.
set test_budget [expr {[get_property [get_clocks scan_clk] period] / 2}]
port_budget scan_clk $test_budget {in_valid in_data[*] out_ready free_ready} \
    {in_ready out_valid out_data[*] free_valid free_data[*]} -add_delay

# In shift and capture the tester holds rst_n and trst_n inactive, and
# sign-off holds them so by case analysis, so no reset path is timed against
# scan_clk. Their test-mode bypass to the output ports would otherwise count
# against the tester's strobe.
set_false_path -from [get_ports {rst_n trst_n}] -to [get_clocks scan_clk]
