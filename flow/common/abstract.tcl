# ===========================================================================
# abstract.tcl  Abstract, timing views and constraints for the level above
# ===========================================================================

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, and each port budget's reference pin would be
# the register nearest the mean arrival at both corners, where sign-off
# takes the nearest at each.
set view_mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : ""}]
set corners [list $::env(FLOW_VIEW_CORNER)]
set corner [lindex $corners 0]

# The constraint sessions run in the viewer on the DEF, whose timer is
# sign-off's, so that each budget's reference register is the one that
# sign-off finds nearest the mean arrival
set read_from_def [expr {$view_mode ne ""}]
source flow/common/read.tcl

set source_stage $::env(FLOW_VIEW_SOURCE)
if {$read_from_def} {
    read_def $build_dir/$source_stage.def
} else {
    read_db $build_dir/$source_stage.odb
}
file mkdir $build_dir/views

# A routed level is timed on the kit's extraction of its final layout,
# which is what sign-off extracts
set spef_file $build_dir/extract.spef

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# Written as the timer holds them, one corner a file, with the port
# budgets resolved to numbers on the built tree, so that no helper is
# needed to read them.
# The functional mode is written as sign-off reads it, with scan_en held
# at 0. The port drivers are left to the level above.
if {$view_mode ne ""} {
    set sdc_files [dict create func $::env(FLOW_SDC) shift [string map {.sdc _shift.sdc} $::env(FLOW_SDC)]]
    set ::omit_port_drivers 1
    set ::scan_enable_timed 0
    set ::clock_tree_built 1
    read_spef $spef_file
    read_sdc [dict get $sdc_files $view_mode]
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $build_dir/views/${top}_${view_mode}_$corner.sdc
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

if {$view_mode eq ""} {
    # Timed without the port drivers, which the level above adds as its own
    # cells, and without the on-chip variation derate, which the level
    # above puts on the view's arcs itself. The SRAMs keep their own.
    set ::omit_port_drivers 1
    if {$source_stage eq "place"} {
        read_constraints
        estimate_parasitics -placement
    } else {
        # Parasitics ahead of the constraints too, because the port
        # budgets look for the mean clock arrival when they are read
        set ::clock_tree_built 1
        read_spef $spef_file
        read_constraints
        set_propagated_clock [all_clocks]
        read_spef $spef_file
    }
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay

    write_timing_model -library_name ${top}_$corner $build_dir/views/${top}_$corner.lib
}

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

# Every layer that the level uses is closed over its whole area, so the
# level above routes only above it. The abstract states that it may be
# mirrored, because one view serves the placements R0 and MY.
if {$view_mode eq "" && $corner eq "ss"} {
    set lef_file $build_dir/views/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
    set channel [open $lef_file w]
    puts -nonewline $channel $text
    close $channel

    # Fill and tap cells have no timing view and carry no signal
    if {$source_stage ne "place"} {
        set physical_only {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                    lappend physical_only [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical_only $build_dir/views/$top.v
    }
}
