# ===========================================================================
# util.tcl  Procedures that every layout stage shares
# ===========================================================================

# Functional constraints with scan_en timed as data, and the kit's wire values
proc read_constraints {} {
    set ::scan_enable_timed 1
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

# Checkpoint of a stage, as database and as DEF for the viewer and sign-off.
# Cells added by the stage get their supply pins joined first.
proc save_stage {name} {
    global_connect
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Parasitics of a saved stage from the kit's extraction rules, as sign-off
# extracts them. The router's own extraction reads about 8% more
# capacitance, which hides hold misses at the fast corner, so the saved
# DEF is extracted by the viewer's script and read back.
proc read_kit_parasitics {name} {
    exec env FLOW_EXTRACT_STAGE=$name {*}$::env(FLOW_EXTRACTOR) flow/common/extract.tcl \
        > $::build_dir/logs/$name.extract.log 2>@1
    read_spef $::build_dir/$name.spef
}

# Instances of the block whose master name matches a pattern, sorted by name
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# True when a name matches one of the glob patterns
proc match_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Setup, utilization and the worst paths of a stage, into reports/
proc report_stage {name} {
    set report $::build_dir/reports/$name
    report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report.setup.rpt
    report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $report.setup_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set flops 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        # Fill and decap are left out, as sign-off counts utilization
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr flops
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set summary [format "%-10s wns %8.1f ps  tns %10.1f ps  cells %7d  flops %6d  slvt %5.1f%%  cell area %9.1f  macro area %8.1f  core %9.1f  utilization %5.1f%%" \
        $name $wns $tns $cells $flops \
        [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
        $cell_area $macro_area $core_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $summary
    set channel [open $report.summary w]
    puts $channel $summary
    close $channel
}
