# ===========================================================================
# route.tcl  Top global and detailed routing
# ===========================================================================

set corners {ss ff}
source flow/common/read.tcl
source flow/ann_top/modes.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------

# Global routing stops on overflow, so no congested layout reaches the
# detailed router
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
report_scenes global_route

# The global routes' estimate and the extraction differ by some ps either
# way, so setup is repaired with the margin of the extracted rounds
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells

# A delay cell that drives a long wire can break the slew limit
repair_design
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage repaired
report_scenes repaired

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/route.drc.rpt
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage route

# ---------------------------------------------------------------------------
# Extracted timing and repair
# ---------------------------------------------------------------------------

# Hold padding that was sized on estimated wires comes out long on the
# south input paths, whose window between hold at the fast corner and
# setup at the slow one is narrow. Each round repairs on the extracted
# parasitics and routes the changed nets again.
for {set round 0} {1} {incr round} {
    read_kit_parasitics route
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    set slew_violations [sta::max_slew_violation_count]
    puts [format "Extracted, round %d: setup %.1f ps, hold %.1f ps, %d slew violations" \
        $round $setup_slack $hold_slack $slew_violations]
    if {$round == $route_repair_rounds ||
        ($setup_slack >= $route_setup_margin && $hold_slack >= $hold_margin && $slew_violations == 0)} {
        break
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    set_dont_use $hold_delay_cells

    # Delay cells on long wires can break the slew limit
    repair_design
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/route.drc.rpt
    check_placement -verbose
    save_stage route
}

report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 20 -digits 1 > $build_dir/reports/route.hold.rpt
report_stage route
report_scenes route
