# ===========================================================================
# eco_finish.tcl  Fill and final database of the ECO'd top
# ===========================================================================

source flow/common/read.tcl

read_def $build_dir/eco_spliced.def
set block [ord::get_db_block]

# Fill goes back only into sites that the new cells left empty
set before [llength [$block getInsts]]
filler_placement $final_fill_cells
set added [expr {[llength [$block getInsts]] - $before}]
check_placement -verbose

set report [open $build_dir/reports/eco.rpt a]
puts $report "fill added: $added cells"
close $report

write_verilog $build_dir/final.v
save_stage final
