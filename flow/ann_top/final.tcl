# ===========================================================================
# final.tcl  Fill of the routed top
# ===========================================================================

source flow/common/read.tcl

read_db $build_dir/route.odb

# Plain fillers only. They carry nothing but the rails, so they can go in
# after routing; the decap cells have M1 inside that the routed wires do
# not keep clear of.
filler_placement $final_fill_cells
check_placement -verbose
write_verilog $build_dir/final.v
save_stage final
