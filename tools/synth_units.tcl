# ===========================================================================
# synth_units.tcl  Synthesis of one level keeping its units
# ===========================================================================

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)
set lib_dir   $platform/lib/NLDM

source flow/$level/config.tcl

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

foreach flavor $synth_flavors {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_2*.lib*]] 0]
    }
}
foreach file $macro_libs(ss) {
    read_liberty $file
}
set_dont_use $dont_use_cells

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $synth_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach file $macro_lefs {
    read_lef $file
}

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

# Every module is kept, and logic is still optimized over the borders with
# its cells grouped into the modules, so that the count stays near the flat
# synthesis
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_options [concat {*}[lmap box $synth_blackboxes {list -blackbox $box}]]
read_rtl -top $top {*}$box_options {*}$::env(FLOW_RTL)

read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
set_dont_touch [get_cells -hierarchical u_icg]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -effort $synth_effort

report_results
report_cell_usage
write_netlist $build_dir/synth_units.v
