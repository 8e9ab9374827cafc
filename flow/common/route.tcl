# ===========================================================================
# route.tcl  Global and detailed routing of a level
# ===========================================================================

set corners {ss ff}
source flow/common/read.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells

# A delay cell that drives a long wire can break the slew limit
repair_design

# The slew repair may size a port's delay cell up to a buffer and undo its
# hold fix (lut_shift[0] went from +29 to -8 ps at FF), so hold is repaired
# once more on what it left
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/route.drc.rpt
check_placement -verbose
save_stage route

# ---------------------------------------------------------------------------
# Extracted timing and repair
# ---------------------------------------------------------------------------

# Detailed routing takes 5 to 10 ps of the hold padding sized on global
# routes. Each round repairs on the kit's extraction and routes the
# changed nets again.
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

# Fill goes in last, since the repair rounds place cells
filler_placement $fill_cells
check_placement -verbose
save_stage route

report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build_dir/reports/route.hold.rpt
report_stage route
