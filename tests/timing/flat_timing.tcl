# ===========================================================================
# flat_timing.tcl  Setup and hold of the top and slices as one design
# ===========================================================================

source tests/timing/read_design.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc save_report {name text} {
    set channel [open $::reports/$name.rpt a]
    puts $channel $text
    close $channel
}

proc design_figure {command pattern} {
    set text [captured $command]
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        error "no figure in the output of '$command': [string trim $text]"
    }
    return $value
}

# Whole design, one side
proc slack_item {side} {
    set item [expr {$side eq "max" ? "setup" : "hold"}]
    set wns [design_figure [list report_worst_slack -$side -digits 2] {worst slack (?:max |min )?(\S+)}]
    set tns [design_figure [list report_tns -$side -digits 2] {tns (?:max |min )?(\S+)}]
    save_report $item [captured [list report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1]]
    result [expr {$wns >= 0}] $item "$::mode $::corner" "wns [format_ps $wns], tns [format_ps $tns]"
    return [list $wns $tns]
}

# One category of check_setup; its names are returned
proc constraint_item {item option} {
    set text [captured [list check_setup -verbose $option]]
    save_report constraints $text
    set count 0
    regexp {There (?:is|are) ([0-9]+) } $text -> count
    result [expr {$count == 0}] $item $::mode "$count, list in $::reports/constraints.rpt"
    return [listed_names $text]
}

proc listed_names {text} {
    set names {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# An input port whose net reaches nothing has no path to time, yet the
# timer lists it as an endpoint
proc unloaded_input {name} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} {
        return 0
    }
    set net [get_nets -quiet -of_objects $port]
    return [expr {![llength $net] || ([llength [get_pins -quiet -of_objects $net]] == 0 &&
                                      [llength [get_ports -quiet -of_objects $net]] == 1)}]
}

# The timer's list holds every data pin without a clocked arrival, even one
# whose late paths all end under a set_max_delay. Such a pin is bounded, and
# any late path to it without a bound leaves it open. Its early arrivals
# carry no clock, so no hold check is made on them either way.
proc bounded_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        return 0
    }
    set ends [find_timing_paths -unconstrained -path_delay max -to $pin -group_path_count 100 -endpoint_path_count 100]
    if {![llength $ends]} {
        return 0
    }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}

# The listed endpoints are sorted into inputs with no load, endpoints
# bounded by a maximum delay and open ones. Only the open ones fail, and
# their names are returned.
proc endpoint_item {} {
    set text [captured [list check_setup -verbose -unconstrained_endpoints]]
    save_report constraints $text
    set count 0
    regexp {There (?:is|are) ([0-9]+) } $text -> count
    set names [listed_names $text]
    if {[llength $names] != $count} {
        error "check_setup counts $count unconstrained endpoints but lists [llength $names]"
    }

    # Each endpoint is sorted by a path search of its own, which takes
    # hours when a stopped clock leaves every register open
    set sort_limit 500
    if {$count > $sort_limit} {
        result 0 unconstrained $::mode "$count, over $sort_limit and not sorted, first: [join [lrange $names 0 2] {, }], list in $::reports/constraints.rpt"
        return $names
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set unloaded {}
    set bounded {}
    set forwarded {}
    set open {}
    foreach name $names {
        if {[unloaded_input $name]} {
            lappend unloaded $name
        } elseif {[llength [get_ports -quiet $name]] && $name in $clock_ports} {
            lappend forwarded $name
        } elseif {[bounded_endpoint $name]} {
            lappend bounded $name
        } else {
            lappend open $name
        }
    }
    if {[llength $unloaded]} {
        note no_load $::mode "[llength $unloaded] inputs reach nothing: [join $unloaded {, }]"
    }
    if {[llength $bounded]} {
        note bounded $::mode "[llength $bounded] reached only under set_max_delay: [join $bounded {, }]"
    }
    if {[llength $forwarded]} {
        note clock_outputs $::mode "[llength $forwarded] output ports carry a clock of their own, whose data ports are timed against them: [join $forwarded {, }]"
    }
    set value "[llength $open] open, [llength $bounded] bounded, [llength $unloaded] with no load"
    if {[llength $open]} {
        append value ", first: [join [lrange $open 0 2] {, }], list in $::reports/constraints.rpt"
    }
    result [expr {![llength $open]}] unconstrained $::mode $value
    return $open
}

# Time of the input external delay line of a path report, which is the
# clock's latency at the reference pin plus the port's input delay
proc external_delay_time {text} {
    if {![regexp -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $text -> time]} {
        error "no input external delay in the path report"
    }
    return $time
}

# Setup and hold from scan_en, with the latest change before the next
# scan_clk edge and the earliest after the last one, both at the port
proc scan_enable_item {} {
    set port [get_ports -quiet scan_en]
    set clock [get_clocks -quiet scan_clk]
    if {![llength $port] || ![llength $clock]} {
        result 0 scan_enable $::mode "no scan_en port or no scan_clk"
        return
    }
    set period [get_property $clock period]
    set value {}
    set passed 1
    foreach side {max min} check {setup hold} {
        set text [captured [list report_checks -path_delay $side -from $port -group_path_count 1 -fields {slew cap fanout} -digits 1]]
        save_report scan_enable "# $check\n$text"
        set slack [worst_of_report $text]
        if {$slack eq ""} {
            set passed 0
            lappend value "no $check path"
            continue
        }
        set start [external_delay_time $text]
        if {$slack < 0} {
            set passed 0
        }
        if {$check eq "setup"} {
            lappend value [format "setup %.1f ps, change at least %.1f ps before the next edge" $slack [expr {$period - $start - $slack}]]
        } else {
            lappend value [format "hold %.1f ps, change at least %.1f ps after the last edge" $slack [expr {$start - $slack}]]
        }
    }
    result $passed scan_enable "$::mode $::corner" [join $value {, }]
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

run_check flat_timing "$::env(TIMING_MODE) $::env(TIMING_CORNER)" {
    read_design

    # Constraints
    set unconstrained [endpoint_item]
    constraint_item unclocked -no_clock
    constraint_item loops -loops
    constraint_item generated -generated_clocks

    # Whole design
    lassign [slack_item max] setup_wns setup_tns
    lassign [slack_item min] hold_wns hold_tns

    # Paths across each slice boundary, in and out
    foreach slice $::slices {
        set inputs {}
        set outputs {}
        foreach pin [get_pins $slice/*] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_full_name $pin] ne "$slice/clk"} {
                lappend inputs $pin
            } elseif {$direction eq "output"} {
                lappend outputs $pin
            }
        }
        foreach {direction pins} [list in $inputs out $outputs] {
            foreach side {max min} {
                set item [expr {$side eq "max" ? "boundary_setup" : "boundary_hold"}]
                set text [captured [list report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew cap} -digits 1]]
                save_report boundary "# $slice $direction, $item\n$text"
                set worst [worst_of_report $text]
                if {$worst eq ""} {
                    result 0 $item "$slice $direction" "no timed path through [llength $pins] pins"
                } else {
                    result [expr {$worst >= 0}] $item "$slice $direction" "worst [format_ps $worst], paths in $::reports/boundary.rpt"
                }
            }
        }
    }

    # Core-clock interfaces against their forwarded clocks
    if {$::level eq "ann_top" && $::mode eq "func"} {
        set table [open $::reports/forwarded.tsv w]
        puts $table [join {mode corner interface direction clock setup_ps hold_ps pin_early_ps pin_late_ps registers_early_ps registers_late_ps} \t]
        foreach {interface direction clock ports} {
            south   in  clk_south {south_valid south_kind[*] south_last south_data[*]}
            south   out clk_south {south_ready}
            request out clk_south {req_valid req_data[*]}
            request in  clk_south {req_ready}
            result  out clk_north {north_valid north_last north_data[*]}
            result  in  clk_north {north_ready}
        } {
            set port_list [get_ports $ports]
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set slacks {}
            foreach side {max min} check {setup hold} {
                set ends [find_timing_paths -path_delay $side $option $port_list -group_path_count 1 -sort_by_slack]
                if {![llength $ends]} {
                    result 0 forwarded_$check "$interface $direction" "no timed path against $clock"
                    lappend slacks {}
                    continue
                }
                set end [lindex $ends 0]
                set slack [sta::time_sta_ui [$end slack]]
                set text [captured [list report_checks -path_delay $side $option $port_list -digits 1]]
                save_report forwarded "# $interface $direction, $check\n$text"
                if {![regexp {(?:input|output) port clocked by (\S+)\)} $text -> reference]} {
                    error "no port clock in the $check report of $interface $direction"
                }
                set passed [expr {$slack >= 0 && $reference eq $clock}]
                result $passed forwarded_$check "$interface $direction" "worst [format_ps $slack] against $reference"
                lappend slacks [format %.1f $slack]
            }

            # Registers of this interface and their clock arrival
            set registers {}
            if {$direction eq "in"} {
                foreach pin [get_fanout -from $port_list -endpoints_only -flat] {
                    lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
                }
            } else {
                foreach pin [get_fanin -to $port_list -startpoints_only -flat] {
                    if {[get_property $pin is_register_clock]} {
                        lappend registers $pin
                    }
                }
            }
            if {![llength $registers]} {
                result 0 forwarded_registers "$interface $direction" "no port register found"
                continue
            }
            set early [tcl::mathfunc::min {*}[lmap pin $registers {get_property $pin arrival_min_rise}]]
            set late [tcl::mathfunc::max {*}[lmap pin $registers {get_property $pin arrival_max_rise}]]
            set pin [get_ports $clock]
            set pin_early [get_property $pin arrival_min_rise]
            set pin_late [get_property $pin arrival_max_rise]
            note forwarded_arrival "$interface $direction" [format "%s at its pin %.1f to %.1f ps, %d port registers %.1f to %.1f ps" \
                $clock $pin_early $pin_late [llength $registers] $early $late]
            puts $table [join [list $::mode $::corner $interface $direction $clock {*}$slacks \
                [format %.1f $pin_early] [format %.1f $pin_late] [format %.1f $early] [format %.1f $late]] \t]
        }
        close $table
    }

    # Scan enable in shift, from the port to every scan flop and clock gate
    # of both levels. The worst setup path gives the time that the tester
    # must leave between a change of scan_en and the next scan_clk edge.
    if {$::mode eq "shift"} {
        scan_enable_item
    }

    # PLL configuration: one check on every bit, with the view's setup and
    # hold against ref_clk
    set cfg_pins [get_pins -quiet u_pll/cfg*]
    if {$::level eq "ann_top"} {
        if {[llength $cfg_pins] != 12} {
            result 0 pll_cfg u_pll "[llength $cfg_pins] cfg pins, 12 expected"
        }
        foreach side {max min} check {setup hold} expected {150 50} {
            set text [captured [list report_checks -path_delay $side -to $cfg_pins -group_path_count 12 -endpoint_path_count 1 -fields {slew cap} -digits 1]]
            save_report pll "# cfg, $check\n$text"
            set paths [path_count $text]
            set values [lsort -unique [lmap {line value} [regexp -all -inline "(-?\[0-9\]+\\.\[0-9\]+)\\s+-?\[0-9\]+\\.\[0-9\]+\\s+library $check time" $text] {expr {abs($value)}}]]
            set worst [worst_of_report $text]
            set right_value [expr {[llength $values] == 1 && abs([lindex $values 0] - $expected) < 0.05}]
            set passed [expr {$paths == 12 && $right_value && $worst ne "" && $worst >= 0}]
            set value "$paths of 12 bits timed, library $check [join $values /] ps (view: $expected)"
            if {$worst ne ""} {
                append value ", worst [format_ps $worst]"
            }
            result $passed pll_cfg_$check u_pll/cfg $value
        }

        # Lock: bounded from the PLL pin, and every endpoint that it reaches
        # constrained, or held off by test_mode in the modes listed
        set held_modes [expr {[info exists ::env(TIMING_LOCK_HELD_MODES)] ? $::env(TIMING_LOCK_HELD_MODES) : ""}]
        if {$::mode ni $held_modes} {
            set text [captured [list report_checks -path_delay max -from [get_pins u_pll/lock] -group_path_count 20 -digits 1]]
            save_report pll "# lock\n$text"
            set worst [worst_of_report $text]
        }
        set reached [lmap pin [get_fanout -from [get_pins u_pll/lock] -endpoints_only -flat] {get_full_name $pin}]
        set open [lmap name $reached {expr {$name in $unconstrained ? $name : [continue]}}]
        set open_list [expr {[llength $open] ? [join $open {, }] : "none"}]
        if {$::mode in $held_modes} {

            # Held off, the pin has no bound and no path starts there. This
            # probe alone, after every other item, bounds it at 0 ps. A path
            # that then ends at a register or port passes the constant, and
            # one that ends inside the logic stops at a gate it holds.
            set_max_delay -ignore_clock_latency 0 -from [get_pins u_pll/lock]
            set text [captured [list report_checks -path_delay max -from [get_pins u_pll/lock] -group_path_count 50 -fields {slew cap} -digits 1]]
            save_report pll "# lock, held off in $::mode, probe bound of 0 ps\n$text"
            set captured {}
            set stopped {}
            foreach {line name kind} [regexp -all -inline -line {^Endpoint: (\S+)(.*)$} $text] {
                if {[string match "*internal path endpoint*" $kind]} {
                    lappend stopped $name
                } else {
                    lappend captured $name
                }
            }
            result [expr {![llength $captured] && ![llength $open]}] pll_lock u_pll/lock \
                "held off in $::mode, [llength $captured] registers or ports reached under the probe bound[expr {[llength $captured] ? " ([join [lrange $captured 0 2] {, }])" : ""}], [llength $stopped] paths stopped at [join [lrange $stopped 0 2] {, }], unconstrained: $open_list"
        } elseif {$worst eq ""} {
            result 0 pll_lock u_pll/lock "no bounded path from the pin"
        } else {
            result [expr {$worst >= 0 && ![llength $open]}] pll_lock u_pll/lock \
                "[path_count $text] paths, worst [format_ps $worst], [llength $reached] endpoints, unconstrained: $open_list"
        }
    }

    set channel [open $::reports/summary.tsv w]
    puts $channel [join [list $::mode $::corner $setup_wns $setup_tns $hold_wns $hold_tns] \t]
    close $channel
}
