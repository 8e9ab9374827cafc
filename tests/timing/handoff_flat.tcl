# ===========================================================================
# handoff_flat.tcl  The block timed flat from its hand-off files
# ===========================================================================

source tests/timing/handoff_read.tcl

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Worst setup and hold of flat timing at one mode and corner, in ps, from
# the summary line that flat_timing.tcl writes
proc flat_figures {folder mode corner} {
    set path $folder/ann_top-$mode-$corner/summary.tsv
    if {![file exists $path]} {
        error "no flat timing summary $path"
    }
    set channel [open $path]
    set lines [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
    close $channel
    if {[llength $lines] != 1} {
        error "[llength $lines] lines in $path, one expected"
    }
    set fields [split [lindex $lines 0] \t]
    if {[llength $fields] != 6} {
        error "[llength $fields] fields in $path, six expected"
    }
    lassign $fields found_mode found_corner setup setup_total hold hold_total
    if {$found_mode ne $mode || $found_corner ne $corner} {
        error "$path is of $found_mode $found_corner, not $mode $corner"
    }
    foreach name {setup hold} {
        if {![string is double -strict [set $name]]} {
            error "no $name figure in $path: '[set $name]'"
        }
    }
    return [list $setup $hold]
}

# The chip reads each SDC of the set in a plain timer, so no command in it
# may read, source or run another file, or name one by its path
proc check_sdc_alone {path} {
    set channel [open $path]
    set number 0
    set found {}
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^\s*(source|read_[a-z_]+|exec|open|load|package|cd)\M} $line -> command]} {
            lappend found "line $number runs $command"
        } elseif {[regexp {(?:^|[\s\{\["])(/[A-Za-z_.][^\s\}\]"]*)} $line -> file]} {
            lappend found "line $number names $file"
        } elseif {[regexp {\$(?:::)?env\M} $line]} {
            lappend found "line $number reads the environment"
        }
    }
    close $channel
    set name [file tail $path]
    if {[llength $found]} {
        result 0 sdc $name "needs another file in [llength $found] of $number lines, first: [lindex $found 0]"
    } else {
        result 1 sdc $name "$number lines, none reads another file"
    }
}

# The SRAMs have a typical view only, and the slice's constraints give
# them their own derate at every corner. The top's constraints hold the
# slice as a macro and leave that derate out, so it is taken from the
# slice's file.
proc slice_derates {path} {
    set channel [open $path]
    set lines [regexp -all -inline -line {^set_timing_derate .*\[get_lib_cells .*$} [read $channel]]
    close $channel
    set cells {}
    foreach line $lines {
        uplevel #0 $line
        regexp {\[get_lib_cells \{?([^\}\]]+)\}?\]} $line -> cell
        lappend cells [lindex [split $cell /] end]
    }
    set cells [lsort -unique $cells]
    set name [file tail $path]
    result [expr {[llength $cells] > 0}] derate $name \
        [expr {[llength $cells] ? "[llength $lines] lines on [join $cells {, }]" : "no derate on a library cell"}]
}

proc worst_figure {side} {
    set text [captured [list report_worst_slack -$side -digits 2]]
    if {![regexp {worst slack (?:max |min )?(\S+)} $text -> value] || ![string is double -strict $value]} {
        error "no worst $side slack in '[string trim $text]'"
    }
    return $value
}

# A worst path from an input port to an output port counts both budgets
# from the reference pin that the SDC names, where flat timing takes the
# spine register nearest the mean arrival at its own corner. The two pins
# can differ in their spread of late and early arrival, which such a path
# keeps in full.
proc note_port_path {side item} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    if {[$start is_top_level_port] && [[$end pin] is_top_level_port]} {
        note ${item}_ports "$::mode $::corner" "worst path from [get_full_name $start] to [get_full_name [$end pin]], both budgets from the SDC's reference pin"
    }
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

run_check handoff_flat "$::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)" {
    set ::level    ann_top
    set ::mode     [setting HANDOFF_MODE]
    set ::corner   [setting HANDOFF_CORNER]
    set ::reports  [setting HANDOFF_REPORTS]
    set platform   [setting TIMING_PLATFORM]
    set tolerance  [setting HANDOFF_TOLERANCE]
    file mkdir $::reports
    file delete {*}[glob -nocomplain $::reports/*.rpt $::reports/*.tsv]

    # Files and their headers
    set top_sdc ann_top_${::mode}_$::corner.sdc
    set slice_sdc ann_slice_${::mode}_$::corner.sdc
    set files [handoff_files [list ann_top.v ann_top.spef ann_slice.v ann_slice.spef \
                                   $top_sdc $slice_sdc ann_pll_$::corner.lib]]
    check_header [dict get $files ann_top.v] {view netlist}
    check_header [dict get $files ann_top.spef] {view spef}
    check_header [dict get $files ann_slice.v] {view netlist}
    check_header [dict get $files ann_slice.spef] {view spef}
    check_header [dict get $files $top_sdc] [list view sdc mode $::mode corner $::corner]
    check_header [dict get $files $slice_sdc] [list view sdc mode $::mode corner $::corner]
    check_sdc_alone [dict get $files $top_sdc]
    check_sdc_alone [dict get $files $slice_sdc]

    # The kit at the corner with the PLL's view, and both netlists. The
    # slice's Liberty view is left out, so that each instance links to the
    # slice's netlist.
    read_corner $platform $::corner [list [dict get $files ann_pll_$::corner.lib]]
    read_verilog [dict get $files ann_slice.v]
    read_verilog [dict get $files ann_top.v]
    link_design ann_top

    set unknown {}
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
            lappend unknown [get_property $cell ref_name]
        }
    }
    set unknown [lsort -unique $unknown]
    result [expr {![llength $unknown]}] cells ann_top \
        [expr {[llength $unknown] ? "no library holds [join [lrange $unknown 0 4] {, }]" : "every leaf cell has a timing view"}]
    foreach slice $::slices {
        set cell [get_cells -quiet $slice]
        set linked [expr {[llength $cell] == 1 && [get_property $cell ref_name] eq "ann_slice" && [get_property $cell is_hierarchical]}]
        result $linked link $slice [expr {$linked ? "ann_slice netlist" : "not linked to the ann_slice netlist"}]
    }

    # Parasitics of the top, then the slice's under each instance
    read_spef [dict get $files ann_top.spef]
    foreach slice $::slices {
        read_spef -path $slice [dict get $files ann_slice.spef]
    }
    annotation

    # Constraints of the mode, then the port drivers that the set leaves to
    # the chip and flat timing takes from the project's constraints
    read_sdc [dict get $files $top_sdc]
    slice_derates [dict get $files $slice_sdc]
    lassign [setting HANDOFF_DRIVER] driver_cell driver_pin
    set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
    set_propagated_clock [all_clocks]

    # Worst slack against flat timing's
    lassign [flat_figures [setting HANDOFF_FLAT] $::mode $::corner] flat_setup flat_hold
    set figures {}
    foreach side {max min} item {setup hold} flat [list $flat_setup $flat_hold] {
        set slack [worst_figure $side]
        note_port_path $side $item
        set difference [expr {$slack - $flat}]
        result [expr {abs($difference) <= $tolerance}] $item "$::mode $::corner" \
            [format "%.1f ps, flat timing %.1f ps, %+.1f ps apart (at most %s)" $slack $flat $difference $tolerance]
        set channel [open $::reports/$item.rpt w]
        puts $channel [captured [list report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1]]
        close $channel
        lappend figures $slack $flat
    }

    set channel [open $::reports/summary.tsv w]
    puts $channel [join [list $::mode $::corner {*}$figures] \t]
    close $channel
}
