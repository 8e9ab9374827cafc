# ===========================================================================
# port_reference.tcl  Spine reference registers of the flat port budgets
# ===========================================================================

source tests/timing/read_design.tcl

# Mean of the early and late arrival of a clock's rising edge at a pin, or
# an empty string when the edge doesn't reach it
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# The top's own sign-off counts a port budget from the register nearest the
# mean arrival of the spine's registers, because there each slice is a
# macro. A flat session sees the slices' registers as well, and their mean
# would move the reference into a slice. This session finds the spine's
# register, and the flat session reads the constraints with it.
run_check port_reference "$::env(TIMING_MODE) $::env(TIMING_CORNER)" {
    read_design

    set reference {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        if {$clock ni {core_clk pclk scan_clk}} {
            continue
        }
        set spine {}
        set slice_count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} {
                continue
            }
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
                continue
            }
            set name [get_full_name $pin]
            if {[regexp {^u_slice[0-3]/} $name]} {
                incr slice_count
                continue
            }
            set arrival [rise_arrival $clock $pin]
            if {$arrival ne ""} {
                dict set spine $name $arrival
            }
        }
        if {![dict size $spine]} {
            result 0 reference $clock "no spine register with an arrival of the clock"
            continue
        }

        set mean [expr {[tcl::mathop::+ {*}[dict values $spine]] / [dict size $spine]}]
        set ranked [lsort -real -index 0 [lsort -index 1 [lmap {name arrival} $spine {list [expr {abs($arrival - $mean)}] $name $arrival}]]]
        lassign [lindex $ranked 0] gap name arrival
        dict set reference $clock $name
        result 1 reference $clock [format "%s at %.1f ps, spine mean %.1f ps over %d registers, %d slice registers left out" \
            $name $arrival $mean [dict size $spine] $slice_count]
    }

    # The top's hand-off constraints of this mode and corner, written by
    # the sign-off timer with the slices as macros, name the register that
    # its mean arrival gave. Several registers lie about as near the mean
    # with early and late arrivals a few ps apart, so flat timing takes that
    # register wherever the hand-off file names one for a clock.
    set source [expr {[info exists ::env(TIMING_REFERENCE_SDC)] ? $::env(TIMING_REFERENCE_SDC) : ""}]
    if {$source ne ""} {
        if {![file readable $source]} {
            result 0 reference sdc "no hand-off constraints $source"
        } else {
            set named {}
            set channel [open $source]
            set number 0
            while {[gets $channel line] >= 0} {
                incr number
                if {[string first -reference_pin $line] < 0} {
                    continue
                }
                if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
                    || ![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
                    result 0 reference sdc "line $number of $source not read: [string range $line 0 80]"
                    continue
                }
                dict lappend named $clock $pin
            }
            close $channel
            dict for {clock pins} $named {
                set pins [lsort -unique $pins]
                if {[llength $pins] != 1} {
                    result 0 reference $clock "[llength $pins] registers named in [file tail $source]: [join $pins {, }]"
                    continue
                }
                set pin [lindex $pins 0]
                if {![dict exists $reference $clock]} {
                    result 0 reference $clock "[file tail $source] names $pin for a clock with no spine register"
                    continue
                }
                if {[llength [get_pins -quiet $pin]] != 1} {
                    result 0 reference $clock "[file tail $source] names $pin, which is not in the design"
                    continue
                }
                set arrival [rise_arrival $clock $pin]
                result 1 reference $clock [format "%s at %s ps from %s, in place of %s" \
                    $pin [expr {$arrival eq "" ? "no arrival" : [format %.1f $arrival]}] [file tail $source] [dict get $reference $clock]]
                dict set reference $clock $pin
            }
        }
    }

    set channel [open $::reports/reference.tcl w]
    puts $channel "set ::port_reference [list $reference]"
    close $channel
}
