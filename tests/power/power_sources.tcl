# ===========================================================================
# power_sources.tcl  Power of the flat top by source
# ===========================================================================

source tests/timing/read_design.tcl

# The kit's typical corner, which read_design.tcl does not list
set corner_voltage(tt)     0.70
set corner_temperature(tt) 25

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# The sign-off workload's activity file: one line for each pin or port,
# with its transitions per second and its duty, and the file's own loop
# that applies them. Every other line fails the read.
proc read_activity {level file} {
    if {![file exists $file]} {
        error "no activity file $file"
    }
    set channel [open $file r]
    set activity [dict create]
    set block ""
    set blocks 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {$block eq "" && [regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            if {![string is double -strict $density] || ![string is double -strict $duty]} {
                close $channel
                error "$file line $number: no figures in '$line'"
            }
            dict set activity [subst -nocommands -novariables $name] [list $density $duty]
            continue
        }
        append block $line \n
        if {[info complete $block]} {
            if {![regexp {^foreach } $block]} {
                close $channel
                error "$file line $number: unparsed line '[string trim $line]'"
            }
            incr blocks
            set block ""
        }
    }
    close $channel
    if {$block ne ""} {
        error "$file ends inside a block"
    }
    if {![dict size $activity]} {
        error "$file holds no activity"
    }
    note activity $level "[dict size $activity] pins and ports in [file tail $file], $blocks loops of the file skipped"
    return $activity
}

proc activity_name {name} {
    return [string map {\\ {} / .} $name]
}

# The top's file covers the spine's pins and ports. Each slice takes the
# slice's own file, from its instance down, as sign-off counts every slice
# with the power of its own run.
proc apply_activity {top_activity slice_activity minimum} {
    foreach level {ann_top ann_slice} {
        set total($level) 0
        set found($level) 0
    }
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            set name [get_full_name $pin]
            if {[regexp {^u_slice[0-3]/(.*)$} $name -> local]} {
                set level ann_slice
                set key [activity_name $local]
                set source $slice_activity
            } else {
                set level ann_top
                set key [activity_name $name]
                set source $top_activity
            }
            incr total($level)
            if {[dict exists $source $key]} {
                incr found($level)
                lappend pins([dict get $source $key]) $pin
            }
        }
    }
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "input"} {
            continue
        }
        incr total(ann_top)
        set key [activity_name [get_full_name $port]]
        if {[dict exists $top_activity $key]} {
            incr found(ann_top)
            lappend ports([dict get $top_activity $key]) $port
        }
    }

    # The files count transitions per second, the command per time unit.
    # Pins of equal activity are set in one call.
    set scale [sta::time_ui_sta 1.0]
    foreach kind {pins ports} option {-pins -input_ports} {
        foreach figures [array names $kind] {
            lassign $figures density duty
            set_power_activity $option [set ${kind}($figures)] -density [expr {$density * $scale}] -duty $duty
        }
    }
    foreach level {ann_top ann_slice} {
        set share [expr {$total($level) ? double($found($level)) / $total($level) : 0.0}]
        result [expr {$share >= $minimum}] coverage $level \
            [format "%d of %d pins and inputs from the workload (%.2f%%, at least %.2f%%)" \
                $found($level) $total($level) [expr {100.0 * $share}] [expr {100.0 * $minimum}]]
    }
}

# ---------------------------------------------------------------------------
# Power reports
# ---------------------------------------------------------------------------

# The timer's groups, each as {internal switching leakage total} in mW
proc power_groups {} {
    set text [captured {report_power -digits 6}]
    save_text power.rpt $text
    set groups [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group [lmap value [list $internal $switching $leakage $total] {expr {1e3 * $value}}]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            error "no $group line in the power report"
        }
    }
    return $groups
}

# Power of some instances, summed, as {internal switching leakage total}
# in mW
proc instance_power {cells} {
    set text [captured [list report_power -instances $cells -digits 6]]
    save_text instances.rpt $text
    set sums {0.0 0.0 0.0 0.0}
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $line -> internal switching leakage total] &&
            [string is double -strict $internal] && [string is double -strict $total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + 1e3 * $value}}]
            incr count
        }
    }
    if {$count != [llength $cells]} {
        error "the power report lists $count of [llength $cells] instances"
    }
    return $sums
}

proc save_text {name text} {
    set channel [open $::reports/$name a]
    puts $channel $text
    close $channel
}

# Stated power of each macro, in mW, from the sign-off limits
proc stated_power {files} {
    set stated [dict create]
    foreach file $files {
        if {![file exists $file]} {
            error "no limits file $file"
        }
        set channel [open $file r]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> cell value]} {
                dict set stated $cell $value
            }
        }
        close $channel
    }
    return $stated
}

# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------

run_check power_sources "$::env(TIMING_MODE) $::env(TIMING_CORNER)" {
    set top_file   [setting POWER_ACTIVITY_ann_top]
    set slice_file [setting POWER_ACTIVITY_ann_slice]
    set minimum    [setting POWER_COVERAGE]
    set stated     [stated_power [setting POWER_STATED_FILES]]

    # Activity older than the layout belongs to another netlist
    foreach level {ann_top ann_slice} file [list $top_file $slice_file] {
        set layout [setting POWER_LAYOUT_$level]
        if {![file exists $file]} {
            result 0 activity $level "no activity file $file"
        } elseif {![file exists $layout]} {
            result 0 activity $level "no layout $layout"
        } elseif {[file mtime $file] < [file mtime $layout]} {
            result 0 activity $level "$file is older than $layout"
        } else {
            result 1 activity $level "$file is newer than $layout"
        }
    }
    if {$::failed} {
        error "no activity of this layout, nothing was reported"
    }

    read_design
    apply_activity [read_activity ann_top $top_file] [read_activity ann_slice $slice_file] $minimum

    set groups [power_groups]
    set macros {}
    foreach cell {fakeram_256x128 fakeram7_64x256 ann_pll} {
        set instances [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
        if {![llength $instances]} {
            error "no instance of $cell"
        }
        dict set macros $cell $instances
        if {![dict exists $stated $cell]} {
            error "no stated power of $cell in the limits files"
        }
    }

    set rows {}
    foreach {label group} {
        "Standard cells, sequential"    Sequential
        "Standard cells, clock tree"    Clock
        "Standard cells, combinational" Combinational
        "Standard cells, pads"          Pad
    } {
        lappend rows [list $label "" {*}[dict get $groups $group]]
    }

    set macro_sum {0.0 0.0 0.0 0.0}
    set stated_rows {}
    foreach cell {fakeram_256x128 fakeram7_64x256 ann_pll} {
        set cells [dict get $macros $cell]
        set power [instance_power $cells]
        set macro_sum [lmap sum $macro_sum value $power {expr {$sum + $value}}]
        set kind [expr {$cell eq "ann_pll" ? "PLL" : "SRAM"}]
        lappend rows [list "$kind $cell, Liberty" [llength $cells] {*}$power]
        set each [dict get $stated $cell]
        lappend stated_rows [list "$kind $cell, stated [format %.1f $each] mW each" [llength $cells] "" "" "" [expr {$each * [llength $cells]}]]
    }

    # The macros found must be the whole of the timer's macro group
    set macro_total [lindex [dict get $groups Macro] 3]
    set gap [expr {abs($macro_total - [lindex $macro_sum 3])}]
    result [expr {$gap < 0.001}] macros [llength [concat {*}[dict values $macros]]] \
        [format "SRAMs and PLL %.3f mW, macro group %.3f mW" [lindex $macro_sum 3] $macro_total]

    set liberty [dict get $groups Total]
    lappend rows [concat [list "Liberty total" ""] $liberty]
    set rows [concat $rows $stated_rows]
    set stated_sum [tcl::mathop::+ {*}[lmap row $stated_rows {lindex $row end}]]
    lappend rows [list "Liberty and stated power" "" "" "" "" [expr {[lindex $liberty 3] + $stated_sum}]]

    set channel [open $::reports/power.tsv w]
    puts $channel [join {corner source count internal_mw switching_mw leakage_mw total_mw} \t]
    foreach row $rows {
        set figures [lmap value [lrange $row 2 end] {expr {$value eq "" ? "" : [format %.3f $value]}}]
        puts $channel [join [concat $::corner [lrange $row 0 1] $figures] \t]
    }
    close $channel
    result 1 power "$::mode $::corner" [format "Liberty %.1f mW, with stated power %.1f mW, table in %s/power.tsv" \
        [lindex $liberty 3] [expr {[lindex $liberty 3] + $stated_sum}] $::reports]
}
