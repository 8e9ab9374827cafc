# ===========================================================================
# read_design.tcl  Netlists, parasitics and constraints for own timing
# ===========================================================================

# ---------------------------------------------------------------------------
# Result lines
# ---------------------------------------------------------------------------

set checked 0
set failed  0

proc result {passed item object value} {
    incr ::checked
    if {!$passed} {
        incr ::failed
    }
    puts [format "%-4s  %-16s  %-28s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $object $value]
}

proc note {item object value} {
    puts [format "%-4s  %-16s  %-28s  %s" NOTE $item $object $value]
}

# Every script ends here, so an error anywhere in its body is a failure
proc run_check {name label body} {
    if {[catch {uplevel #0 $body} message]} {
        result 0 error $name $message
    }
    if {$::checked == 0} {
        result 0 error $name "nothing was checked"
    }
    set verdict [expr {$::failed ? "FAIL" : "PASS"}]
    puts [format "%s %s: %s, %d of %d items failed" $name $label $verdict $::failed $::checked]
    exit [expr {$::failed ? 1 : 0}]
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
    return [string trim $::env($name)]
}

proc captured {command} {
    with_output_to_variable text [list uplevel #0 $command]
    return $text
}

# Worst slack of a path report, or an empty string when it holds no path
proc worst_of_report {text} {
    set slacks [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)} $text]
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
}

proc path_count {text} {
    return [llength [regexp -all -inline {slack \((?:MET|VIOLATED)} $text]]
}

proc format_ps {value} {
    return [format "%.1f ps" $value]
}

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Supply and temperature that the kit's Liberty states for each corner
set corner_voltage(ss)     0.63
set corner_temperature(ss) 100
set corner_voltage(ff)     0.77
set corner_temperature(ff) 0

set cell_flavors  {R L SL}
set cell_families {INVBUF SIMPLE AO OA SEQ}

# The SRAMs have a typical view only, which serves every corner with a
# 10% derate, as the slice constraints give it
set typical_views {fakeram_256x128 fakeram7_64x256}
set typical_derate 0.10

proc liberty_header {file} {
    set channel [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set text [read $channel 65536]
    close $channel
    set header {}
    foreach key {nom_voltage nom_temperature} {
        if {[regexp "$key\\s*:\\s*\"?(-?\[0-9.\]+)" $text -> value]} {
            dict set header $key $value
        }
    }
    return $header
}

proc corner_libraries {platform corner} {
    set files {}
    set tag [string toupper $corner]
    foreach flavor $::cell_flavors {
        foreach family $::cell_families {
            set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${tag}_nldm_2*.lib*]]
            if {![llength $found]} {
                error "no $family ${flavor}VT library for corner $corner in $platform/lib/NLDM"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach view $::typical_views {
        lappend files $platform/lib/NLDM/$view.lib
    }
    return $files
}

# Each library must state the corner's supply and temperature, except the
# typical-only SRAM views, which carry the derate instead
proc read_corner {platform corner views} {
    if {![info exists ::corner_voltage($corner)]} {
        error "unknown corner $corner, expected one of [lsort [array names ::corner_voltage]]"
    }
    set wrong {}
    set count 0
    foreach file [concat [corner_libraries $platform $corner] $views] {
        if {![file exists $file]} {
            result 0 liberty $corner "missing $file"
            continue
        }
        set header [liberty_header $file]
        set typical [expr {[file rootname [file tail $file]] in $::typical_views}]
        if {!$typical} {
            set voltage [expr {[dict exists $header nom_voltage] ? [dict get $header nom_voltage] : "none"}]
            set temperature [expr {[dict exists $header nom_temperature] ? [dict get $header nom_temperature] : "none"}]
            if {![string is double -strict $voltage] || abs($voltage - $::corner_voltage($corner)) > 1e-6 ||
                ![string is double -strict $temperature] || abs($temperature - $::corner_temperature($corner)) > 1e-6} {
                lappend wrong "[file tail $file] at $voltage V $temperature C"
            }
        }
        read_liberty $file
        incr count
    }
    set expected "$::corner_voltage($corner) V $::corner_temperature($corner) C"
    if {[llength $wrong]} {
        result 0 liberty $corner "corner needs $expected, read [join $wrong {, }]"
    } else {
        result 1 liberty $corner "$count files at $expected, SRAMs typical with derate"
    }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Reads the netlists, the corner's libraries, the parasitics of every level
# and the mode's constraints. Missing inputs are all named before it stops.
proc read_design {} {
    set ::level    [setting TIMING_LEVEL]
    set ::mode     [setting TIMING_MODE]
    set ::corner   [setting TIMING_CORNER]
    set platform   [setting TIMING_PLATFORM]
    set netlists   [setting TIMING_NETLISTS]
    set constraints [setting TIMING_SDC]
    set views      [expr {[info exists ::env(TIMING_VIEWS)] ? $::env(TIMING_VIEWS) : ""}]
    set ::reports  [setting TIMING_REPORTS]
    file mkdir $::reports
    file delete {*}[glob -nocomplain $::reports/*.rpt $::reports/*.tsv]

    # Parasitics of each level: the level's own file, then the slice's
    # under each of its instances
    set ::parasitics [list [list "" [setting TIMING_SPEF_$::level]]]
    set ::slices {}
    if {$::level eq "ann_top"} {
        set ::slices {u_slice0 u_slice1 u_slice2 u_slice3}
        foreach slice $::slices {
            lappend ::parasitics [list $slice [setting TIMING_SPEF_ann_slice]]
        }
    }

    set missing {}
    foreach file [concat $netlists $constraints [lmap pair $::parasitics {lindex $pair 1}]] {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
    foreach file [lsort -unique $missing] {
        result 0 input $::level "missing $file"
    }
    read_corner $platform $::corner $views
    if {[llength $missing]} {
        error "inputs missing, nothing was timed"
    }
    result 1 input $::level "[llength $netlists] netlists, [llength $::parasitics] parasitics files, [llength $constraints] constraint files"

    foreach file $netlists {
        read_verilog $file
    }
    link_design $::level

    # A cell that no library holds would be linked as an empty box
    set unknown {}
    foreach cell [get_cells -hierarchical *] {
        if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
            lappend unknown [get_property $cell ref_name]
        }
    }
    set unknown [lsort -unique $unknown]
    result [expr {![llength $unknown]}] cells $::level \
        [expr {[llength $unknown] ? "no library holds [join [lrange $unknown 0 4] {, }]" : "every leaf cell has a timing view"}]

    foreach slice $::slices {
        set cell [get_cells -quiet $slice]
        set linked [expr {[llength $cell] == 1 && [get_property $cell ref_name] eq "ann_slice" && [get_property $cell is_hierarchical]}]
        result $linked link $slice [expr {$linked ? "ann_slice netlist" : "not linked to the ann_slice netlist"}]
    }

    foreach pair $::parasitics {
        lassign $pair path file
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
    annotation

    # The port budgets count from the mean arrival of the built trees, or
    # from the reference registers that an earlier session found
    set ::clock_tree_built 1
    if {[info exists ::env(TIMING_REFERENCE)] && $::env(TIMING_REFERENCE) ne ""} {
        if {![file exists $::env(TIMING_REFERENCE)]} {
            error "no reference registers in $::env(TIMING_REFERENCE)"
        }
        source $::env(TIMING_REFERENCE)
        result 1 reference $::level [join [dict values $::port_reference] {, }]
    }
    foreach file $constraints {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]

    if {$::level eq "ann_top"} {
        set sram_cells [get_lib_cells [lmap view $::typical_views {string cat */ $view}]]
        set_timing_derate -early [expr {1.0 - $::typical_derate}] -cell_delay $sram_cells
        set_timing_derate -late [expr {1.0 + $::typical_derate}] -cell_delay $sram_cells
    }
}

# Every driver of a loaded net, on every level, must carry extracted
# parasitics. Outputs left open by synthesis (the unused sum of an adder,
# say) and unused input ports have no net in the SPEF, and are counted apart.
proc annotation {} {
    set text [captured {report_parasitic_annotation -report_unannotated}]
    set channel [open $::reports/annotation.rpt w]
    puts $channel $text
    close $channel
    if {![regexp {Found ([0-9]+) unannotated drivers} $text] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $text]} {
        result 0 parasitics $::level "no annotation counts in the report"
        return
    }
    set section ""
    set bare {}
    set partial {}
    set open_ends 0
    foreach line [split $text \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "bare" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $section eq ""} {
            continue
        }
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            lappend $section $name
            continue
        }
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr open_ends
            continue
        }
        lappend $section $name
    }
    set passed [expr {![llength $bare] && ![llength $partial]}]
    set value "[llength $bare] loaded drivers without parasitics, [llength $partial] in part, $open_ends open outputs left out"
    if {!$passed} {
        append value ", first: [lindex [concat $bare $partial] 0]"
    }
    result $passed parasitics $::level $value
}
