# ===========================================================================
# handoff_read.tcl  Hand-off files, their headers and port lists
# ===========================================================================

source tests/timing/read_design.tcl

set corner_voltage(tt)     0.70
set corner_temperature(tt) 25

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# Paths of the named files in the hand-off folder. Every missing one is
# named before the session stops.
proc handoff_files {names} {
    set folder [setting HANDOFF_INPUTS]
    set missing {}
    set paths {}
    foreach name $names {
        set path $folder/$name
        if {![file exists $path]} {
            lappend missing $name
        }
        dict set paths $name $path
    }
    foreach name $missing {
        result 0 input $name "missing from $folder"
    }
    if {[llength $missing]} {
        error "hand-off files missing, nothing was timed"
    }
    result 1 input [file tail $folder] "[llength $names] files"
    return $paths
}

# The first line of a view holds its own words (view=KIND corner=... and so
# on). Each expected word must stand there.
proc check_header {path expected} {
    set channel [open $path rb]
    set line [gets $channel]
    close $channel
    set words {}
    foreach word [regexp -all -inline {[a-z_]+=\S+} $line] {
        lassign [split $word =] key value
        dict set words $key [string trimright $value {*/}]
    }
    set wrong {}
    foreach {key value} $expected {
        set found [expr {[dict exists $words $key] ? [dict get $words $key] : "none"}]
        if {$found ne $value} {
            lappend wrong "$key=$found, not $value"
        }
    }
    foreach key {stage made_by commit} {
        if {![dict exists $words $key]} {
            lappend wrong "no $key"
        }
    }
    set name [file tail $path]
    if {[llength $wrong]} {
        result 0 header $name [join $wrong {, }]
    } else {
        result 1 header $name [join [lmap {key value} $words {string cat $key = $value}] { }]
    }
}

# Supply and temperature of a Liberty view against its corner
proc check_liberty_corner {path corner} {
    set header [liberty_header $path]
    set voltage [expr {[dict exists $header nom_voltage] ? [dict get $header nom_voltage] : "none"}]
    set temperature [expr {[dict exists $header nom_temperature] ? [dict get $header nom_temperature] : "none"}]
    set right [expr {[string is double -strict $voltage] && abs($voltage - $::corner_voltage($corner)) < 1e-6 &&
                     [string is double -strict $temperature] && abs($temperature - $::corner_temperature($corner)) < 1e-6}]
    result $right liberty $corner "[file tail $path] at $voltage V $temperature C, corner $::corner_voltage($corner) V $::corner_temperature($corner) C"
}

# The kit's and the blocks' abstracts, which a timer that links into a
# layout database needs before the netlist. A plain timer has no use for
# them.
proc read_abstracts {platform lefs} {
    if {![llength [info commands read_lef]]} {
        return
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor $::cell_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach file $lefs {
        read_lef $file
    }
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Signal pins of a macro in a LEF abstract, as {name direction}
proc lef_pins {path macro} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set inside 0
    set pins {}
    set name ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "MACRO $macro"} {
            set inside 1
        } elseif {!$inside} {
            continue
        } elseif {$line eq "END $macro"} {
            break
        } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
            set direction ""
            set use SIGNAL
        } elseif {$name ne ""} {
            regexp {^DIRECTION (\S+) ;} $line -> direction
            regexp {^USE (\S+) ;} $line -> use
            if {$line eq "END $name"} {
                if {$direction eq ""} {
                    error "pin $name of $macro has no direction in $path"
                }
                if {$use ni {POWER GROUND}} {
                    lappend pins [list $name [string tolower $direction]]
                }
                set name ""
            }
        }
    }
    if {!$inside} {
        error "no MACRO $macro in $path"
    }
    return $pins
}

# Ports of the linked design against the abstract's pins, by name and
# direction
proc check_lef_ports {pins} {
    set wrong {}
    foreach pin $pins {
        lassign $pin name direction
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            lappend wrong "$name not in the design"
        } elseif {[get_property $port direction] ne $direction} {
            lappend wrong "$name is [get_property $port direction] in the design, $direction in the abstract"
        }
    }
    set names [lmap pin $pins {lindex $pin 0}]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] in {input output inout} && $name ni $names} {
            lappend wrong "$name not in the abstract"
        }
    }
    set value "[llength $pins] signal pins"
    if {[llength $wrong]} {
        append value ", [llength $wrong] differ, first: [join [lrange $wrong 0 2] {; }]"
    }
    result [expr {![llength $wrong]}] lef ports $value
}
