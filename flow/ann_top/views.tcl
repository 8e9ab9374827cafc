# ===========================================================================
# views.tcl  Hand-off views of the top, one corner or mode a session
# ===========================================================================

# Every session loads its own corner alone. With several loaded, the fast
# Liberty view would get the slow corner's clock to output, and each port
# budget's reference pin would be the register nearest the mean arrival
# at both corners, where sign-off takes the nearest at each.
set view_mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : ""}]
set corners [list $::env(FLOW_VIEW_CORNER)]

# The constraint sessions run in the viewer on the final DEF, whose timer
# is sign-off's, so that each budget's reference register is the one that
# sign-off finds nearest the mean arrival. The layout tool's timer picked
# other registers, 8.7 ps apart in shift setup at SS.
set read_from_def [expr {$view_mode ne ""}]
source flow/common/read.tcl

if {$read_from_def} {
    read_def $build_dir/final.def
} else {
    read_db $build_dir/final.odb
}
set view_dir $build_dir/views
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Headers
# ---------------------------------------------------------------------------

set commit unknown
catch {set commit [exec git rev-parse --short=12 HEAD]}
catch {
    if {[exec git status --porcelain --untracked-files=no] ne ""} {
        append commit +changes
    }
}

# Every view names its kind, corner or mode, source stage, script and
# commit on its first line, in the comment syntax of its format
proc stamp_view {file comment words} {
    lassign $comment open close
    set header "$open [join $words { }] commit=$::commit$close"
    set source [open $file rb]
    set target [open $file.stamped wb]
    puts $target $header
    fcopy $source $target
    close $source
    close $target
    file rename -force $file.stamped $file
}

set from_top {stage=final made_by=flow/ann_top/views.tcl}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# Written as the timer holds them, with the port budgets tied to their
# reference pins in the built tree. The functional SDC is read as sign-off
# reads it, with scan_en held at 0. The port drivers are left to the chip.
if {$view_mode ne ""} {
    set sdc_files [dict create func $::env(FLOW_SDC) shift $shift_sdc]
    set ::omit_port_drivers 1
    set ::scan_enable_timed 0
    set ::clock_tree_built 1

    # Parasitics ahead of the constraints, as sign-off reads them
    read_spef $build_dir/extract.spef
    read_sdc [dict get $sdc_files $view_mode]
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]

    set sdc_file $view_dir/ann_top_${view_mode}_[lindex $corners 0].sdc
    write_sdc -digits 4 $sdc_file
    stamp_view $sdc_file {#} [list ann_top view=sdc mode=$view_mode {*}$from_top \
        source=[dict get $sdc_files $view_mode] corner=[lindex $corners 0]]
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

# Timed without the port drivers, which would be counted into every arc
# and again at the chip, and without the on-chip variation derate, which
# the chip puts on the view's arcs itself
if {$view_mode eq ""} {
    set ::omit_port_drivers 1
    set ::scan_enable_timed 0
    set ::clock_tree_built 1
    read_spef $build_dir/extract.spef
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_propagated_clock [all_clocks]
    read_spef $build_dir/extract.spef
    set_timing_derate -early 1.0 -cell_delay
    set_timing_derate -late 1.0 -cell_delay
    set_timing_derate -early 1.0 -net_delay
    set_timing_derate -late 1.0 -net_delay

    set corner [lindex $corners 0]
    set liberty_file $view_dir/ann_top_$corner.lib
    write_timing_model -library_name ann_top_$corner $liberty_file
    stamp_view $liberty_file {/* { */}} [list ann_top view=liberty corner=$corner mode=func {*}$from_top]
}

# ---------------------------------------------------------------------------
# Abstract, netlist, parasitics and layout
# ---------------------------------------------------------------------------

# Written once, from the SS session
if {$view_mode eq "" && $corner eq "ss"} {
    set lef_file $view_dir/ann_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    stamp_view $lef_file {#} [list ann_top view=lef {*}$from_top]

    # Fill and tap cells have no timing view and carry no signal
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    set netlist_file $view_dir/ann_top.v
    write_verilog -remove_cells $physical_only $netlist_file
    stamp_view $netlist_file {//} [list ann_top view=netlist {*}$from_top fill_and_taps=removed]

    # The router's own extraction reads about 8% more capacitance than the
    # kit's rules, so the views are timed on the filled top's extraction
    set spef_file $view_dir/ann_top.spef
    file copy -force $build_dir/extract.spef $spef_file
    stamp_view $spef_file {//} [list ann_top view=spef {*}$from_top source=extract.spef extracted_by=flow/common/extract.tcl]

    file copy -force $build_dir/final.gds $view_dir/ann_top.gds

    # Views of the blocks inside. The slice's views come from its own flow
    # and get a header of their own. The PLL's views are the project's and
    # carry their generator's.
    set slice_stage $::env(FLOW_SLICE_VIEW_STAGE)
    set slice_words [list ann_slice stage=$slice_stage made_by=flow/common/abstract.tcl]
    file copy -force $slice_view_dir/ann_slice.lef $view_dir/ann_slice.lef
    stamp_view $view_dir/ann_slice.lef {#} [linsert $slice_words 1 view=lef]
    foreach corner {ss tt ff} {
        file copy -force $slice_view_dir/ann_slice_$corner.lib $view_dir/ann_slice_$corner.lib
        stamp_view $view_dir/ann_slice_$corner.lib {/* { */}} [linsert $slice_words 1 view=liberty corner=$corner mode=func]
    }
    foreach file [concat views/ann_pll.lef [glob views/ann_pll_*.lib]] {
        file copy -force $file $view_dir/[file tail $file]
    }

    # The slice's netlist, constraints and extraction, with which the chip
    # can time the block flat
    file copy -force $slice_view_dir/ann_slice.v $view_dir/ann_slice.v
    stamp_view $view_dir/ann_slice.v {//} [concat [linsert $slice_words 1 view=netlist] fill_and_taps=removed]
    foreach mode {func shift} {
        foreach corner {ss tt ff} {
            set sdc_file $view_dir/ann_slice_${mode}_$corner.sdc
            file copy -force $slice_view_dir/ann_slice_${mode}_$corner.sdc $sdc_file
            stamp_view $sdc_file {#} [linsert $slice_words 1 view=sdc mode=$mode corner=$corner]
        }
    }
    set slice_spef [file dirname $slice_view_dir]/extract.spef
    file copy -force $slice_spef $view_dir/ann_slice.spef
    stamp_view $view_dir/ann_slice.spef {//} [list ann_slice view=spef stage=final made_by=flow/common/extract.tcl source=extract.spef]

    # Bump map of the power grid stage
    file copy -force $build_dir/bumps.tsv $view_dir/ann_top_bumps.tsv
    stamp_view $view_dir/ann_top_bumps.tsv {#} [list ann_top view=bumps stage=pdn made_by=flow/ann_top/pdn.tcl]
}
