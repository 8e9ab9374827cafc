# ===========================================================================
# read.tcl  Kit, macro views and settings of one level
# ===========================================================================

set level     $::env(FLOW_LEVEL)
set stage     $::env(FLOW_STAGE)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)
set lib_dir   $platform/lib/NLDM

source flow/$level/config.tcl
source flow/common/util.tcl

# Options that the layout tool adds to OpenROAD's commands
set clock_tree_options {}
set hold_repair_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach file $macro_lefs {
    read_lef $file
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# Stages before the clock tree time the slow corner only; the stage script
# sets corners to {ss ff} from the tree on
if {![info exists corners]} {
    set corners {ss}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set kit_corner [string toupper $corner]
    foreach flavor $cell_flavors {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${kit_corner}_nldm_2*.lib*]] 0]
            read_liberty {*}$corner_option $file
        }
    }
    foreach file $macro_libs($corner) {
        read_liberty {*}$corner_option $file
    }
}

# A session that reads a DEF in the viewer has no linked design yet, which
# the list needs there, and changes no cell
if {![info exists read_from_def] || !$read_from_def} {
    set_dont_use $dont_use_cells
}
