# ===========================================================================
# extract.tcl  Parasitics of a filled level from the kit's rules
# ===========================================================================

set level     $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)

source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach file $macro_lefs {
    read_lef $file
}
# The final DEF by default, or a routed stage's DEF during its repair
set def_file $build_dir/final.def
set spef_file $build_dir/extract.spef
if {[info exists ::env(FLOW_EXTRACT_STAGE)]} {
    set def_file $build_dir/$::env(FLOW_EXTRACT_STAGE).def
    set spef_file $build_dir/$::env(FLOW_EXTRACT_STAGE).spef
}
read_def $def_file

# Via resistance
# The technology LEF gives the cuts no resistance, so they take the
# platform's values per cut, which are in kilohms.
set channel [open $platform/setRC.tcl]
set via_count 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        if {$layer eq "NULL"} {
            error "no cut layer $cut in the technology"
        }
        $layer setResistance [expr {1000.0 * $kilohms}]
        incr via_count
    }
}
close $channel
if {$via_count == 0} {
    error "no via resistance in $platform/setRC.tcl"
}

# Extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
