# ===========================================================================
# output_loads.tcl  Interface slack against the load on each output
# ===========================================================================

source tests/timing/read_design.tcl

# ---------------------------------------------------------------------------
# Interfaces and loaded ports
# ---------------------------------------------------------------------------

set interfaces {
    south   in  {south_valid south_kind[*] south_last south_data[*]}
    south   out {south_ready}
    request out {req_valid req_data[*]}
    request in  {req_ready}
    result  out {north_valid north_last north_data[*]}
    result  in  {north_ready}
}

set load_groups {
    clk_south {clk_south}
    clk_north {clk_north}
    data      {south_ready req_valid req_data[*] north_valid north_last north_data[*]}
}

# ---------------------------------------------------------------------------
# Measurements
# ---------------------------------------------------------------------------

# Worst clocked check of one interface, without the paths under a
# set_max_delay, as {slack clock}, or an empty list
proc interface_worst {side option ports} {
    set ends [find_timing_paths -path_delay $side $option $ports -group_path_count 20 -sort_by_slack]
    foreach end $ends {
        if {[$end is_unconstrained] || [$end is_path_delay]} {
            continue
        }
        return [list [sta::time_sta_ui [$end slack]] [get_name [$end target_clk]]]
    }
    return {}
}

# Driver pins of the nets of some ports
proc port_drivers {ports} {
    set drivers {}
    foreach port $ports {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
            lappend drivers [get_full_name $pin]
        }
    }
    return $drivers
}

# Slew and capacitance violations of the given driver pins, as a list of
# {pin kind value limit}
proc driver_violations {drivers} {
    set text [captured {report_check_types -max_slew -max_capacitance -violators -verbose}]
    set found {}
    set kind ""
    set pin ""
    set limit ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)\s*$} $line -> kind]} {
            continue
        }
        if {[regexp {^Pin (\S+)} $line -> pin]} {
            set limit ""
            continue
        }
        if {[regexp "^max $kind\\s+(\\S+)" $line -> limit]} {
            continue
        }
        if {[regexp "^$kind\\s+(\\S+)" $line -> value] && $pin in $drivers} {
            lappend found [list $pin $kind $value $limit]
        }
    }
    return $found
}

# One load on one group: a row of the table and its verdict
proc measure {group load step} {
    set ports [get_ports [dict get $::load_groups $group]]
    set_load $load $ports

    set row [list $::mode $::corner $group $load $step]
    set passed 1
    set reasons {}
    foreach side {max min} check {setup hold} {
        set worst ""
        set where ""
        foreach {interface direction names} $::interfaces {
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set found [interface_worst $side $option [get_ports $names]]
            if {![llength $found]} {
                error "no $check check of $interface $direction at $load fF on $group"
            }
            lassign $found slack clock
            dict set ::details "$group $load" "$interface $direction $check" [format "%.1f %s" $slack $clock]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where "$interface $direction"
            }
        }
        if {$worst < 0} {
            set passed 0
            lappend reasons "$check $where [format_ps $worst]"
        }
        lappend row [format %.1f $worst] [string map {" " _} $where]
    }

    # Edge of each forwarded clock at its pin
    foreach clock {clk_south clk_north} {
        lappend row [format %.1f [get_property [get_ports $clock] arrival_max_rise]]
    }

    set slew [tcl::mathfunc::max {*}[lmap port $ports {get_property $port slew_max}]]
    lappend row [format %.1f $slew]

    set violations [driver_violations $::drivers($group)]
    foreach violation $violations {
        lassign $violation pin kind value limit
        set passed 0
        lappend reasons "max $kind $pin $value over $limit"
    }
    lappend row [llength $violations] [expr {$passed ? "met" : "missed"}]
    dict set ::reasons "$group $load" $reasons
    set ::rows($group,$load) $row
    return $passed
}

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

run_check output_loads "$::env(TIMING_MODE) $::env(TIMING_CORNER)" {
    read_design

    set base_load  [setting LOADS_BASE]
    set sweep      [setting LOADS_SWEEP]
    set load_limit [setting LOADS_MAX]
    set resolution [setting LOADS_RESOLUTION]
    set fixed      [expr {[info exists ::env(LOADS_FIXED)] ? [string trim $::env(LOADS_FIXED)] : ""}]
    set ::details  {}
    set ::reasons  {}

    foreach {group names} $::load_groups {
        set ports [get_ports -quiet $names]
        if {![llength $ports]} {
            error "no port of group $group"
        }
        set ::drivers($group) [port_drivers $ports]
        if {[llength $::drivers($group)] != [llength $ports]} {
            error "[llength $ports] ports of group $group, but [llength $::drivers($group)] drivers"
        }
        foreach port $ports {
            set ::sdc_slew([get_full_name $port]) [get_property $port slew_max]
        }
    }

    set table [open $::reports/loads.tsv w]
    puts $table [join {mode corner group load_ff step setup_ps setup_at hold_ps hold_at clk_south_ps clk_north_ps slew_ps violations verdict} \t]
    set limits [open $::reports/limits.tsv w]
    puts $limits [join {mode corner group largest_ff slew_ps setup_ps hold_ps first_missed_ff reason} \t]

    foreach {group names} $::load_groups {
        # The SDC's load must pass, or no figure of the sweep means anything
        set loads [lsort -real -unique [concat $base_load $sweep]]
        if {$fixed ne ""} {
            set loads [list $base_load]
            foreach entry $fixed {
                lassign [split $entry =] name value
                if {$name eq $group} {
                    lappend loads $value
                }
            }
        }
        set passed {}
        set missed {}
        foreach load $loads {
            if {[measure $group $load [expr {$fixed eq "" ? "sweep" : "fixed"}]]} {
                lappend passed $load
            } else {
                lappend missed $load
            }
        }
        if {$base_load in $passed} {
            result 1 baseline "$group $::mode $::corner" "budgets met at the constraints' $base_load fF"
        } else {
            result 0 baseline "$group $::mode $::corner" "budgets missed at the constraints' $base_load fF: [join [dict get $::reasons "$group $base_load"] {, }]"
        }

        # Double the load while it passes, then search the step between
        # the last pass and the first miss
        if {$fixed eq ""} {
            set load [lindex $loads end]
            while {![llength $missed] && $load < $load_limit} {
                set load [expr {min(2 * $load, $load_limit)}]
                lappend loads $load
                if {[measure $group $load sweep]} {
                    lappend passed $load
                } else {
                    lappend missed $load
                }
            }
            if {[llength $missed] && [llength $passed]} {
                set low [tcl::mathfunc::max {*}$passed]
                set high [tcl::mathfunc::min {*}[lmap load $missed {expr {$load > $low ? $load : [continue]}}]]
                while {$high - $low > $resolution} {
                    set middle [expr {round(($low + $high) / 2.0)}]
                    if {$middle <= $low || $middle >= $high} {
                        break
                    }
                    if {[measure $group $middle search]} {
                        lappend passed $middle
                        set low $middle
                    } else {
                        lappend missed $middle
                        set high $middle
                    }
                }
            }
        }

        foreach load [lsort -real [lmap key [array names ::rows $group,*] {lindex [split $key ,] 1}]] {
            puts $table [join $::rows($group,$load) \t]
        }

        # Largest load that met every budget, and the first that missed
        set low [expr {[llength $passed] ? [tcl::mathfunc::max {*}$passed] : ""}]
        set above [lmap load $missed {expr {$low eq "" || $load > $low ? $load : [continue]}}]
        set high [expr {[llength $above] ? [tcl::mathfunc::min {*}$above] : ""}]
        if {$low ne ""} {
            lassign $::rows($group,$low) - - - - - setup - hold - - - slew
        } else {
            lassign {"" "" ""} setup hold slew
        }
        set reason "none up to [expr {$fixed eq "" ? $load_limit : [lindex $loads end]}] fF"
        if {$high ne ""} {
            set listed [dict get $::reasons "$group $high"]
            set reason [join [lrange $listed 0 1] {, }]
            if {[llength $listed] > 2} {
                append reason ", [expr {[llength $listed] - 2}] more"
            }
        }
        puts $limits [join [list $::mode $::corner $group $low $slew $setup $hold $high $reason] \t]
        if {$fixed ne ""} {
            note fixed "$group $::mode $::corner" [join [lmap load $loads {string cat "$load fF " [lindex $::rows($group,$load) end]}] {, }]
        } else {
            note limit "$group $::mode $::corner" [expr {$low eq "" ? "no load passed" : "met up to $low fF, slew $slew ps"}][expr {$high ne "" ? ", missed at $high fF: $reason" : ""}]
        }

        # Back to the constraints' load, which must give the first slews again
        set ports [get_ports $names]
        set_load $base_load $ports
        set moved {}
        foreach port $ports {
            set name [get_full_name $port]
            if {abs([get_property $port slew_max] - $::sdc_slew($name)) > 0.05} {
                lappend moved $name
            }
        }
        result [expr {![llength $moved]}] restore "$group $::mode $::corner" \
            [expr {[llength $moved] ? "slew differs from the constraints' load at [join [lrange $moved 0 2] {, }]" : "$base_load fF gives the constraints' slews again"}]
    }
    close $table
    close $limits

    set channel [open $::reports/details.tsv w]
    puts $channel [join {mode corner group load_ff interface direction check slack_ps clock} \t]
    dict for {key checks} $::details {
        dict for {check value} $checks {
            puts $channel [join [concat $::mode $::corner $key $check $value] \t]
        }
    }
    close $channel
}
