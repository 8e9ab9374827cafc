# ===========================================================================
# handoff_model.tcl  Port timing of the top's Liberty against its netlist
# ===========================================================================

source tests/timing/handoff_read.tcl

# ---------------------------------------------------------------------------
# Port constraints
# ---------------------------------------------------------------------------

# Both sides take the clocks and case analysis of the hand-off SDC that
# are set on ports alone, since the Liberty view has no inner pins, and
# time every data port at 0 ps outside against each clock. The view was
# written without port drivers and derates, so neither side has them. The
# clock ports, and the ports that the SDC frees of a hold check, are
# returned as {clocks PORTS no_hold PORTS}.
proc port_constraints {sdc_file} {
    set channel [open $sdc_file]
    set text [string map [list \\\n { }] [read $channel]]
    close $channel
    set clock_ports {}
    set no_hold {}
    foreach line [split $text \n] {
        if {[regexp {^set_false_path -hold } $line]} {
            foreach {match name} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $line] {
                lappend no_hold $name
            }
            continue
        }
        if {![regexp {^(create_clock|create_generated_clock|set_case_analysis) .*\[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]$} $line -> command braced bare]} {
            continue
        }
        if {$command ne "set_case_analysis"} {
            lappend clock_ports $braced$bare
        }
        # A clock generated from an inner pin has no source in the view
        if {![regexp {\[get_pins } $line]} {
            uplevel #0 $line
        }
    }
    if {![llength [all_clocks]]} {
        error "no clock on a port in $sdc_file"
    }
    set_propagated_clock [all_clocks]
    set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    set data_outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock -add_delay $data_inputs
        set_output_delay 0 -clock $clock -add_delay $data_outputs
    }
    set_load 10 [all_outputs]
    return [dict create clocks $clock_ports no_hold $no_hold]
}

# Worst setup and hold slack of the paths from each data input and to each
# output, as {port side} slack; ports without a path, and hold where the
# SDC has none, are left out
proc port_slacks {pins ports} {
    set slacks {}
    foreach pin $pins {
        lassign $pin name direction
        if {$name in [dict get $ports clocks]} {
            continue
        }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            if {$side eq "min" && $name in [dict get $ports no_hold]} {
                continue
            }
            set ends [find_timing_paths -path_delay $side $option [get_ports $name] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                continue
            }
            set worst [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]
            dict set slacks [list $name $side] $worst
        }
    }
    return $slacks
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

run_check handoff_model "$::env(HANDOFF_SIDE) $::env(HANDOFF_CORNER)" {
    set ::level    ann_top
    set ::corner   [setting HANDOFF_CORNER]
    set ::reports  [setting HANDOFF_REPORTS]
    set side       [setting HANDOFF_SIDE]
    set platform   [setting TIMING_PLATFORM]
    file mkdir $::reports

    set files [handoff_files [list ann_top.v ann_top.spef ann_top_func_$::corner.sdc ann_top.lef ann_slice.lef ann_pll.lef \
                                   ann_top_$::corner.lib ann_slice_$::corner.lib ann_pll_$::corner.lib]]
    set pins [lef_pins [dict get $files ann_top.lef] ann_top]
    set table $::reports/netlist_ports.tsv

    if {$side eq "netlist"} {
        file delete $table
        read_corner $platform $::corner [list [dict get $files ann_slice_$::corner.lib] [dict get $files ann_pll_$::corner.lib]]
        read_abstracts $platform [list [dict get $files ann_slice.lef] [dict get $files ann_pll.lef]]
        read_verilog [dict get $files ann_top.v]
        link_design ann_top
        set ports [port_constraints [dict get $files ann_top_func_$::corner.sdc]]
        read_spef [dict get $files ann_top.spef]
        annotation
        set slacks [port_slacks $pins $ports]
        set channel [open $table w]
        dict for {key slack} $slacks {
            puts $channel [join [list {*}$key $slack] \t]
        }
        close $channel
        result [expr {[dict size $slacks] > 0}] ports netlist \
            "[dict size $slacks] port checks with a path, clock ports [join [dict get $ports clocks] {, }], [llength [dict get $ports no_hold]] ports without hold"
    } else {
        # The Liberty view alone, as one cell in a wrapper with the
        # abstract's pins
        check_header [dict get $files ann_top_$::corner.lib] [list view liberty corner $::corner]
        check_liberty_corner [dict get $files ann_top_$::corner.lib] $::corner
        read_liberty [dict get $files ann_top_$::corner.lib]

        set buses {}
        foreach pin $pins {
            lassign $pin name direction
            if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
                set top [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
                dict set buses $bus [list $direction $top]
            } else {
                dict set buses $name [list $direction ""]
            }
        }
        set wrapper $::reports/model_$::corner.v
        set channel [open $wrapper w]
        puts $channel "module handoff_model ([join [dict keys $buses] {, }]);"
        dict for {name entry} $buses {
            lassign $entry direction top
            puts $channel "  $direction [expr {$top eq "" ? "" : "\[$top:0\] "}]$name;"
        }
        puts $channel "  ann_top u_top ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_abstracts $platform [list [dict get $files ann_top.lef]]
        read_verilog $wrapper
        link_design handoff_model
        set ports [port_constraints [dict get $files ann_top_func_$::corner.sdc]]
        set slacks [port_slacks $pins $ports]

        # Every port check of either side against the other's
        if {![file exists $table]} {
            error "no netlist figures in $table"
        }
        set netlist {}
        set channel [open $table]
        foreach line [split [string trim [read $channel]] \n] {
            lassign [split $line \t] name check slack
            dict set netlist [list $name $check] $slack
        }
        close $channel
        set tolerance [setting HANDOFF_MODEL_TOLERANCE]
        set worst 0.0
        set worst_key {}
        set one_sided {}
        foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $slacks]]] {
            if {![dict exists $netlist $key] || ![dict exists $slacks $key]} {
                lappend one_sided "[join $key { }] in the [expr {[dict exists $netlist $key] ? "netlist" : "view"}] only"
                continue
            }
            set difference [expr {[dict get $slacks $key] - [dict get $netlist $key]}]
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_key $key
            }
        }
        set channel [open $::reports/model_$::corner.rpt w]
        dict for {key slack} $slacks {
            set other [expr {[dict exists $netlist $key] ? [dict get $netlist $key] : "none"}]
            puts $channel [join [list {*}$key $slack $other] \t]
        }
        close $channel
        set value [format "%d port checks, largest difference %+.1f ps" [dict size $slacks] $worst]
        if {[llength $worst_key]} {
            append value " at [join $worst_key { }]"
        }
        append value " (at most $tolerance)"
        result [expr {abs($worst) <= $tolerance}] model $::corner $value
        result [expr {![llength $one_sided]}] model_paths $::corner \
            [expr {[llength $one_sided] ? "[llength $one_sided] checks on one side only, first: [join [lrange $one_sided 0 2] {; }]" : "same port checks on both sides"}]
    }
}
