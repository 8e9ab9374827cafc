# ===========================================================================
# figure.tcl  Figure of the routed top for the documents
# ===========================================================================

set build_dir $::env(FLOW_BUILD)
set platform  $::env(FLOW_PLATFORM)
set figure    $::env(FLOW_FIGURE)

source flow/ann_top/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach file $macro_lefs {
    read_lef $file
}
read_def $build_dir/final.def

# The power mesh is left out, because on M8 and M9 it would cover the whole
# die. The bumps still show as the supply pins on M9, and the PLL's ring as
# its routing blockages. At 900 pixels the file stays under 300 KB.
proc draw_figure {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 $::figure
}
gui::show draw_figure false
