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
    set unloaded {}
    set bounded {}
    set open {}
    foreach name $names {
        if {[unloaded_input $name]} {
            lappend unloaded $name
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
    set value "[llength $open] open, [llength $bounded] bounded, [llength $unloaded] with no load"
    if {[llength $open]} {
        append value ", first: [join [lrange $open 0 2] {, }], list in $::reports/constraints.rpt"
    }
    result [expr {![llength $open]}] unconstrained $::mode $value
    return $open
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

    # Forwarded clocks: their rising edge at the port, which the host's
    # budget has to allow for
    foreach port [get_ports -quiet {clk_south clk_north}] {
        set name [get_full_name $port]
        set value {}
        foreach side {max min} check {setup hold} {
            set ends [find_timing_paths -path_delay $side -rise_to $port]
            if {![llength $ends]} {
                lappend value "no $check check"
                continue
            }
            set end [lindex $ends 0]
            lappend value [format "%s arrival %.1f ps, slack %.1f ps" $check \
                [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end slack]]]
        }
        note forwarded $name [join $value {, }]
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
        # constrained
        set text [captured [list report_checks -path_delay max -from [get_pins u_pll/lock] -group_path_count 20 -digits 1]]
        save_report pll "# lock\n$text"
        set worst [worst_of_report $text]
        set reached [lmap pin [get_fanout -from [get_pins u_pll/lock] -endpoints_only -flat] {get_full_name $pin}]
        set open [lmap name $reached {expr {$name in $unconstrained ? $name : [continue]}}]
        if {$worst eq ""} {
            result 0 pll_lock u_pll/lock "no bounded path from the pin"
        } else {
            result [expr {$worst >= 0 && ![llength $open]}] pll_lock u_pll/lock \
                "[path_count $text] paths, worst [format_ps $worst], [llength $reached] endpoints, unconstrained: [expr {[llength $open] ? [join $open {, }] : "none"}]"
        }
    }

    set channel [open $::reports/summary.tsv w]
    puts $channel [join [list $::mode $::corner $setup_wns $setup_tns $hold_wns $hold_tns] \t]
    close $channel
}
