# ===========================================================================
# worst_paths.tcl  Worst setup paths and where their delay goes
# ===========================================================================

source tests/timing/read_design.tcl

# Unit of a pin: its top-level instance, or the port itself
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {![regexp {^([^/.]+)[/.]} $name -> unit]} {
        return "port [regsub {\[[0-9]+\]$} $name {}]"
    }
    return $unit
}

proc instance_of {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

# Cell delay is time spent from a cell's input to its output, wire delay
# from a driver to the next cell's input. The clock term is the launch
# clock's arrival less the capture clock's and the reconvergence credit,
# so a positive value is skew against the path.
proc path_row {path_end} {
    set points [$path_end points]
    set cell 0.0
    set wire 0.0
    set hold_cells 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous_arrival}]
            if {[instance_of $pin] eq [instance_of $previous]} {
                set cell [expr {$cell + $delay}]
                if {[string match HB* [get_property [get_cells -of_objects $pin] ref_name]]} {
                    incr hold_cells
                }
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set start [[lindex $points 0] pin]
    set end [[lindex $points end] pin]

    # A path from a port has no launch register, and its clock term is left
    # out
    set clock ""
    set clock_pin [get_pins -quiet [instance_of $start]/CLK]
    if {[llength $clock_pin] == 1} {
        set launch [get_property $clock_pin arrival_max_rise]
        set capture [sta::time_sta_ui [$path_end target_clk_delay]]
        set credit [sta::time_sta_ui [$path_end check_crpr]]
        set clock [expr {$launch - $capture - $credit}]
    }
    return [list [sta::time_sta_ui [$path_end slack]] [get_full_name $start] [unit_of $start] \
        [get_full_name $end] [unit_of $end] $cell $wire $clock $hold_cells]
}

run_check worst_paths "$::env(TIMING_MODE) $::env(TIMING_CORNER)" {
    read_design
    set count [expr {[info exists ::env(TIMING_PATH_COUNT)] ? $::env(TIMING_PATH_COUNT) : 20}]
    set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1]
    set path_ends [lrange $path_ends 0 [expr {$count - 1}]]

    set channel [open $::reports/worst_paths.tsv w]
    puts $channel [join {slack start start_unit end end_unit cell_ps wire_ps clock_ps hold_cells} \t]
    foreach path_end $path_ends {
        set row [path_row $path_end]
        lassign $row slack start start_unit end end_unit cell wire clock hold_cells
        set clock_figure [expr {$clock eq "" ? "none" : [format %.1f $clock]}]
        puts $channel [join [list [format %.1f $slack] $start $start_unit $end $end_unit \
            [format %.1f $cell] [format %.1f $wire] $clock_figure $hold_cells] \t]
        set clock [expr {$clock eq "" ? "none" : [format_ps $clock]}]
        note path "$start_unit -> $end_unit" [format "slack %.1f ps, cells %.1f ps, wire %.1f ps, clock %s, %d hold cells, %s to %s" \
            $slack $cell $wire $clock $hold_cells $start $end]
    }
    close $channel
    result [expr {[llength $path_ends] == $count}] paths "$::mode $::corner" "[llength $path_ends] of $count setup paths read"
}
