# Ports, margins and crossings of tre_slice, sourced by each mode's file
# after its clocks and case analysis

# Drivers and loads
# The hand-off timing model is written without the drivers, which it would
# otherwise count into every arc
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs {flags {}}} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside {*}$flags -max $budget [get_ports $inputs]
        set_input_delay {*}$outside {*}$flags -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside {*}$flags -max $budget [get_ports $outputs]
        set_output_delay {*}$outside {*}$flags -min 0 [get_ports $outputs]
    }
}

if {$functional_clock eq "clk"} {
    set parser_budget 500
    set core_budget 560
    set buffer_budget 680
} else {
    # In test modes the tester drives and strobes every port at half the shift period
    set parser_budget [expr {[get_property [get_clocks $functional_clock] period] / 2}]
    set core_budget $parser_budget
    set buffer_budget $parser_budget
}

# Parser interface
port_budget $functional_clock $parser_budget {in_valid in_data[*]} {in_ready}

# Stream processor core
port_budget $functional_clock $core_budget {out_ready} {out_valid out_data[*]}

# Buffer manager
port_budget $functional_clock $buffer_budget {free_ready} {free_valid free_data[*]}

# TAP
set tap_budget [expr {[get_property [get_clocks tck] period] / 2}]
port_budget tck $tap_budget {tms tdi} {}
# tdo changes on the falling edge of tck, so its budget counts from that edge
set outside [at_mean_arrival tck]
set_output_delay {*}$outside -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]

# Scan ports
set scan_budget [expr {[get_property [get_clocks $scan_clock] period] / 2}]
port_budget $scan_clock $scan_budget {} {scan_out[*]}
if {"scan_in" in $test_inputs} {
    # Chain 0 opens with the TAP's own cells, so its input counts against tck
    port_budget tck $tap_budget {scan_in[0]} {}
    set core_chains {}
    for {set chain 1} {$chain < 16} {incr chain} {
        lappend core_chains "scan_in\[$chain\]"
    }
    port_budget $scan_clock $scan_budget $core_chains {}
}
if {"scan_en" in $test_inputs} {
    port_budget $scan_clock $scan_budget {scan_en} {}
}

# Asynchronous resets
# rst_n and trst_n enter through their reset synchronizers, or through the
# test-mode bypass behind them, so only their delay is bounded
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n trst_n}]

# Hold is void on the asynchronous resets, which no edge of ours samples
set_false_path -hold -from [get_ports {rst_n trst_n}]

# TAP crossings
# Control reaches the core through two-flop synchronizers and BIST status is
# read after a synchronized done, so each crossing needs only a bounded delay
if {$tck_asynchronous ne ""} {

    # Start, abort and TAP reset levels into the core synchronizers
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks $tck_asynchronous]

    # Done into the TAP synchronizer, status captured after it
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks $tck_asynchronous] -to [get_clocks tck]

    # Hold is void on the synchronized control levels
    set_false_path -hold -from [get_clocks tck] -to [get_clocks $tck_asynchronous]

    # Hold is void on the synchronized done and held status
    set_false_path -hold -from [get_clocks $tck_asynchronous] -to [get_clocks tck]
}
