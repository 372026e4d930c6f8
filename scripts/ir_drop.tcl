# Static IR drop of both rails at the reordering storm and the BIST load

proc fail {message} {
    puts "IR FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing input $path"
    }
    return $path
}

foreach name {IR_DEF IR_SPEF IR_SOURCES IR_LEFS IR_LIBS IR_RC IR_LIMITS IR_SDC_STORM IR_SDC_BIST
    IR_SAIF_STORM IR_SAIF_BIST IR_SCOPE_STORM IR_SCOPE_BIST IR_UNJOINED IR_MESSAGES IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
source $::env(IR_MESSAGES)
set out $::env(IR_OUT)
file mkdir $out

# Limit and macro figures from the sign-off targets
set limit_pct {}
array set macro_mw {}
set handle [open [need_file $::env(IR_LIMITS)]]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
        set limit_pct $value
    }
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        set macro_mw($master) $value
    }
}
close $handle
if {$limit_pct eq "" || [array size macro_mw] == 0} {
    fail "no ir_drop_pct or macro_mw in $::env(IR_LIMITS)"
}

# The typical corner, as sign-off judges the drop. Cell power scales with
# the square of the supply and its current with the supply, so the drop as
# a share of the supply barely moves between 0.63 V and 0.7 V.
set supply 0.7
# The resistive grid is linear, so the drop at 1.25 times the load is 1.25
# times the drop at the load itself.
set margin 1.25

# Design
foreach lef $::env(IR_LEFS) {
    read_lef [need_file $lef]
}
foreach lib $::env(IR_LIBS) {
    read_liberty [need_file $lib]
}
read_def [need_file $::env(IR_DEF)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef [need_file $::env(IR_SPEF)]

# Kit resistances. The platform gives M8 and M9 none; sign-off takes 0.01
# kohm/um there (0.4 ohm a square at the 40 nm rule width), which is above
# the extraction rules' 8.4e-3 and 8.9e-3, so we take sign-off's value.
source [need_file $::env(IR_RC)]
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Bump feed points
# Each point of the flow's list stands for 2 um of M9 strap under a pad, so
# it becomes a 2 um square and the solver feeds every grid node inside it.
set feed_step 2.0
set handle [open [need_file $::env(IR_SOURCES)]]
set sources_text [read $handle]
close $handle
foreach net {VDD VSS} {
    set list_text [lsearch -inline -regexp [split $sources_text "\n"] "^sources\\.$net\\s*="]
    if {$list_text eq ""} {
        fail "no sources.$net in $::env(IR_SOURCES)"
    }
    set points [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $list_text]
    if {[llength $points] == 0} {
        fail "sources.$net in $::env(IR_SOURCES) has no point"
    }

    # Every point must lie on an M9 wire of its own net
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set vsrc [file join $out $net.vsrc]
    set handle [open $vsrc w]
    set count 0
    foreach {- layer x y} $points {
        if {$layer ne "M9"} {
            fail "$net source at $x $y is on $layer, not M9"
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set on_strap 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            fail "$net source at $x $y lies on no M9 wire of $net"
        }
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $feed_step \
            [expr {$net eq "VDD" ? $supply : 0.0}]]
        incr count
    }
    close $handle
    set feed_count($net) $count
}
puts "Feed points: $feed_count(VDD) on VDD, $feed_count(VSS) on VSS, each $feed_step um of M9 strap"

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Macros
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {![info exists macro_mw($master)]} {
            fail "macro $master has no power figure"
        }
        lappend macros [$inst getName] $master
    }
}

# Macro supply metal that no strap joins
# Every shape of a macro's supply pin must meet a wire or via of its net,
# or stand in the list of pieces that are joined inside the macro.
array set listed {}
set handle [open [need_file $::env(IR_UNJOINED)]]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S.*)$} \
            $line -> net inst layer x0 y0 x1 y1 reason]} {
        fail "unreadable line in $::env(IR_UNJOINED): $line"
    }
    set listed([list $net $inst $layer $x0 $y0 $x1 $y1]) $reason
}
close $handle

set unlisted {}
set unjoined_count 0
foreach net {VDD VSS} {
    array unset metal
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set layers {}
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    lappend layers [[$via_box getTechLayer] getName]
                }
            } else {
                lappend layers [[$box getTechLayer] getName]
            }
            foreach layer [lsort -unique $layers] {
                lappend metal($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set unjoined_pins($net) {}
    foreach {name master} $macros {
        set inst [$block findInst $name]
        set transform [$inst getTransform]
        foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                set joined 0
                set layer [[$shape getTechLayer] getName]
                if {![info exists metal($layer)]} {
                    set metal($layer) {}
                }
                foreach piece $metal($layer) {
                    lassign $piece x0 y0 x1 y1
                    if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    continue
                }
                set key [list $net $name $layer]
                foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                    lappend key [format %.3f [expr {double($value) / $dbu}]]
                }
                incr unjoined_count
                if {$name ni $unjoined_pins($net)} {
                    lappend unjoined_pins($net) $name
                }
                if {[info exists listed($key)]} {
                    puts "Unjoined [join $key]: listed, $listed($key)"
                    unset listed($key)
                } else {
                    puts "Unjoined [join $key]: not listed"
                    lappend unlisted $key
                }
            }
        }
    }
}
puts "FIGURE unjoined_macro_pieces $unjoined_count"
foreach key [array names listed] {
    puts "Listed piece [join $key] is joined now and can leave $::env(IR_UNJOINED)"
}

# Switching activity from a simulation of the routed netlist
# The simulator's SAIF names nets, not pins, so each net's toggle count and
# high time go to every pin on it, grouped by value to keep the calls few.
proc read_activity {load path scope} {
    global block
    set handle [open [need_file $path]]
    set scope_path [split $scope /]
    set inside {}
    set in_net 0
    set duration {}
    array set nets {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\(DURATION\s+(\d+)\)} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(TIMESCALE\s+1\s*ps\)} $line]} {
            set timescale_ps 1
        } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend inside $name
        } elseif {[regexp {^\(NET\s*$} $line]} {
            set in_net 1
        } elseif {$line eq ")"} {
            if {$in_net} {
                set in_net 0
            } else {
                set inside [lrange $inside 0 end-1]
            }
        } elseif {$in_net && $inside eq $scope_path} {
            if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx toggles]} {
                fail "unparsed line in $path: $line"
            }
            set nets([string map {\\ {}} $name]) [list $t0 $t1 $toggles]
        }
    }
    close $handle
    if {$duration eq "" || ![info exists timescale_ps]} {
        fail "$path gives no duration in ps"
    }
    if {[array size nets] == 0} {
        fail "$path has no net under $scope"
    }

    # Every signal net of the layout must be in the file. Names are compared
    # without escapes, since the layout escapes some brackets and the file all.
    set missing 0
    array set layout_name {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0} {
            continue
        }
        set name [string map {\\ {}} [$net getName]]
        if {![info exists nets($name)]} {
            if {$missing < 5} {
                puts "No activity for net [$net getName]"
            }
            incr missing
        } else {
            set layout_name($name) [$net getName]
        }
    }
    if {$missing > 0} {
        fail "$missing nets of the layout have no activity in $path"
    }

    set period_ps [get_property [get_clocks clk] period]
    set cycles [expr {$duration / $period_ps}]
    array set groups {}
    set toggles_total 0
    set data_toggles 0
    set data_nets 0
    foreach {name record} [array get nets] {
        if {![info exists layout_name($name)]} {
            continue
        }
        lassign $record t0 t1 toggles
        set activity [format %.4g [expr {$toggles / $cycles}]]
        set duty [expr {$t0 + $t1 > 0 ? [format %.3f [expr {double($t1) / ($t0 + $t1)}]] : 0.5}]
        lappend groups([list $activity $duty]) $layout_name($name)
        incr toggles_total $toggles
        if {$activity < 1.5} {
            incr data_toggles $toggles
            incr data_nets
        }
    }
    set pin_count 0
    foreach key [array names groups] {
        lassign $key activity duty
        set found [get_nets -quiet $groups($key)]
        if {[llength $found] != [llength $groups($key)]} {
            fail "the timer finds [llength $found] of [llength $groups($key)] nets at activity $activity"
        }
        set pins [get_pins -quiet -of_objects $found]
        if {[llength $pins] > 0} {
            set_power_activity -pins $pins -activity $activity -duty $duty -clock clk
            incr pin_count [llength $pins]
        }
    }
    puts [format "Activity %s: %s under %s, %.0f cycles of %.0f ps, %d nets, %d pins, %.4f toggles a net a cycle, %.4f on nets below 1.5" \
        $load [file tail $path] $scope $cycles $period_ps [array size layout_name] $pin_count \
        [expr {$toggles_total / $cycles / [array size layout_name]}] [expr {$data_toggles / $cycles / max($data_nets, 1)}]]
    puts [format "FIGURE toggle_rate_%s %.4f" $load [expr {$data_toggles / $cycles / max($data_nets, 1)}]]
}

# Solve one load on both rails and print its figures
proc solve_load {load} {
    global out supply margin macros macro_mw drop_pct unjoined_pins
    set scene [sta::cmd_scene]
    set timer_total_w [lindex [sta::design_power $scene] 3]

    # The solver takes a set power in place of the timer's, so every macro
    # is given its estimate and the timer's own macro figure is dropped.
    set macro_w 0.0
    set cells_w $timer_total_w
    foreach {name master} $macros {
        set timer_w [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
        set target_w [expr {$macro_mw($master) * 1e-3}]
        set_pdnsim_inst_power -inst $name -power $target_w
        set macro_w [expr {$macro_w + $target_w}]
        set cells_w [expr {$cells_w - $timer_w}]
    }
    set load_w [expr {$cells_w + $macro_w}]
    puts [format "Load %s: cells %.2f mW, macros %.2f mW (estimates), total %.2f mW, checked at %.2f mW" \
        $load [expr {$cells_w * 1e3}] [expr {$macro_w * 1e3}] \
        [expr {$load_w * 1e3}] [expr {$load_w * $margin * 1e3}]]
    puts [format "FIGURE ir_load_mw_%s %.2f" $load [expr {$load_w * 1e3}]]

    foreach net {VDD VSS} {
        utl::teeStringBegin
        set status [catch {
            analyze_power_grid -net $net -vsrc [file join $out $net.vsrc] \
                -voltage_file [file join $out $load.$net.voltage.csv]
        } message]
        set text [utl::teeStringEnd]
        if {$status} {
            fail "analyze_power_grid on $net at the $load load: $message"
        }
        set handle [open [file join $out $load.$net.rpt] w]
        puts $handle $text
        close $handle
        set solver_w {}
        set worst_v {}
        foreach line [split $text "\n"] {
            if {[regexp {^Total power\s*:\s*(\S+) W$} $line -> value]} {
                set solver_w $value
            } elseif {[regexp {^Worstcase IR drop:\s*(\S+) V$} $line -> value]} {
                set worst_v $value
            } elseif {[set pins [solver_unjoined_pins $line]] >= 0} {
                # The solver counts such metal as joined inside the macro.
                # Its count must agree with the pieces found above.
                if {$pins != [llength $unjoined_pins($net)]} {
                    fail "$net: the solver finds unjoined metal on $pins macro pins, the check on [llength $unjoined_pins($net)]"
                }
            } elseif {![regexp {^(\[INFO [A-Z]+-[0-9]+\] .*|#+|#+ IR report #+|(Net|Corner|Supply voltage|Worstcase voltage|Average voltage|Average IR drop|Percentage drop)\s*:.*|wrote \S+ .*|)$} $line]} {
                fail "unexpected line from the solver on $net at the $load load: $line"
            }
        }
        if {$solver_w eq "" || $worst_v eq ""} {
            fail "no IR report for $net at the $load load"
        }
        if {abs($solver_w - $load_w) > 0.01 * $load_w} {
            fail [format "%s at the %s load: the solver took %.3f mW, expected %.3f mW" \
                $net $load [expr {$solver_w * 1e3}] [expr {$load_w * 1e3}]]
        }

        # Worst cell pin, for the record
        set handle [open [file join $out $load.$net.voltage.csv]]
        gets $handle
        set worst_drop -1.0
        while {[gets $handle line] >= 0} {
            lassign [split $line ,] inst - - x y volts
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            if {$drop > $worst_drop} {
                set worst_drop $drop
                set worst_at "$inst at $x $y"
            }
        }
        close $handle
        if {$worst_drop < 0} {
            fail "no cell voltages for $net at the $load load"
        }

        set pct [expr {100.0 * $margin * $worst_v / $supply}]
        set drop_pct(${net}_$load) $pct
        puts [format "IR %s %s: worst drop %.1f mV at the load, %.1f mV at %.2f times, worst cell %s" \
            $net $load [expr {$worst_v * 1e3}] [expr {$worst_v * $margin * 1e3}] $margin $worst_at]
    }
    return [expr {$load_w * 1e3}]
}

# Reordering storm: the testbench's workload run over its storm window
source [need_file $::env(IR_SDC_STORM)]
read_activity storm $::env(IR_SAIF_STORM) $::env(IR_SCOPE_STORM)
set load_mw(storm) [solve_load storm]

# BIST on all macros at once: March C- on the routed netlist
source [need_file $::env(IR_SDC_BIST)]
read_activity bist $::env(IR_SAIF_BIST) $::env(IR_SCOPE_BIST)
set load_mw(bist) [solve_load bist]

# Figures
# The limit applies at 1.25 times the larger load. Both loads are judged,
# since the smaller one can still draw more from a corner of the grid.
set larger [expr {$load_mw(storm) >= $load_mw(bist) ? "storm" : "bist"}]
puts "Larger load: $larger"
set worst 0.0
foreach key [lsort [array names drop_pct]] {
    puts [format "FIGURE ir_drop_pct_%s %.2f" $key $drop_pct($key)]
    set worst [expr {max($worst, $drop_pct($key))}]
}
puts [format "FIGURE ir_drop_pct %.2f" $worst]
if {[llength $unlisted] > 0} {
    puts "IR FAIL: [llength $unlisted] unjoined macro supply pieces are not listed in $::env(IR_UNJOINED)"
    exit 1
}
if {$worst > $limit_pct} {
    puts [format "IR FAIL: worst drop %.2f%% is above the limit of %s%%" $worst $limit_pct]
    exit 1
}
puts [format "IR PASS: worst drop %.2f%% within %s%%, %d unjoined macro supply pieces, all listed" $worst $limit_pct $unjoined_count]
