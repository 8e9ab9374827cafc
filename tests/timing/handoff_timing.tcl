# ===========================================================================
# handoff_timing.tcl  The top timed from its hand-off files alone
# ===========================================================================

source tests/timing/handoff_read.tcl

# Sign-off's worst slack of a mode and corner, in ps
proc signoff_figure {path side mode corner} {
    if {![file exists $path]} {
        error "no sign-off report $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set key ${side}_slack_${mode}_[string toupper $corner]_ns
    if {![regexp "\"$key\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value] || ![string is double -strict $value]} {
        error "no figure $key in $path"
    }
    return [expr {1000.0 * $value}]
}

# Worst slack over every path, in ps. The slacks are read before any other
# command, since a new search frees the path ends.
proc worst_slack_ps {side} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        lappend slacks [sta::time_sta_ui [$end slack]]
    }
    if {![llength $slacks]} {
        error "no timed $side path"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

run_check handoff_timing "$::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)" {
    set ::level    ann_top
    set ::mode     [setting HANDOFF_MODE]
    set ::corner   [setting HANDOFF_CORNER]
    set ::reports  [setting HANDOFF_REPORTS]
    set platform   [setting TIMING_PLATFORM]
    set tolerance  [setting HANDOFF_TOLERANCE]
    file mkdir $::reports
    file delete {*}[glob -nocomplain $::reports/*.rpt $::reports/*.tsv]

    # Files and their headers
    set files [handoff_files [list ann_top.v ann_top.spef ann_top_${::mode}_$::corner.sdc ann_top.lef ann_slice.lef ann_pll.lef \
                                   ann_top_$::corner.lib ann_slice_$::corner.lib ann_pll_$::corner.lib]]
    check_header [dict get $files ann_top.v] {view netlist}
    check_header [dict get $files ann_top.spef] {view spef}
    check_header [dict get $files ann_top_${::mode}_$::corner.sdc] [list view sdc mode $::mode corner $::corner]
    check_header [dict get $files ann_top.lef] {view lef}
    check_header [dict get $files ann_slice.lef] {view lef}
    check_header [dict get $files ann_top_$::corner.lib] [list view liberty corner $::corner]
    check_header [dict get $files ann_slice_$::corner.lib] [list view liberty corner $::corner]
    check_liberty_corner [dict get $files ann_top_$::corner.lib] $::corner

    # The kit at the corner, with the slice and PLL views
    read_corner $platform $::corner [list [dict get $files ann_slice_$::corner.lib] [dict get $files ann_pll_$::corner.lib]]
    read_abstracts $platform [list [dict get $files ann_slice.lef] [dict get $files ann_pll.lef]]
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
    check_lef_ports [lef_pins [dict get $files ann_top.lef] ann_top]

    # Constraints, then the port drivers that sign-off's environment puts
    # on every input and the hand-off SDC leaves to the chip, then the
    # parasitics, which a load set after them would leave stale
    read_sdc [dict get $files ann_top_${::mode}_$::corner.sdc]
    lassign [setting HANDOFF_DRIVER] driver_cell driver_pin
    set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
    set_propagated_clock [all_clocks]
    read_spef [dict get $files ann_top.spef]
    annotation

    # Worst slack against sign-off's
    set signoff_file [setting HANDOFF_SIGNOFF]
    set figures {}
    foreach side {max min} item {setup hold} {
        set slack [worst_slack_ps $side]
        set signoff [signoff_figure $signoff_file $item $::mode $::corner]
        set difference [expr {$slack - $signoff}]
        result [expr {abs($difference) <= $tolerance}] $item "$::mode $::corner" \
            [format "%.1f ps, sign-off %.1f ps, %+.1f ps apart (at most %s)" $slack $signoff $difference $tolerance]
        set channel [open $::reports/$item.rpt w]
        puts $channel [captured [list report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1]]
        close $channel
        lappend figures $slack $signoff
    }

    set channel [open $::reports/summary.tsv w]
    puts $channel [join [list $::mode $::corner {*}$figures] \t]
    close $channel
}
