# ===========================================================================
# cts.tcl  Clock tree, timing and hold repair of a level
# ===========================================================================

set corners {ss ff}
source flow/common/read.tcl

read_db $build_dir/place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, which carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Macro clock buffers
# ---------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# apart from the registers that they talk to. Each SRAM gets a buffer next
# to its clock pin instead, whose input the tree balances like a register.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal] || [$net getName] ni $clock_root_nets} {
            continue
        }
        set name "[$inst getName]_clock_buffer"
        set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
        set leaf [odb::dbNet_create $block "[$inst getName]_clock"]
        $term disconnect
        $term connect $leaf
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        lassign [$term getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr macro_clock_buffers
    }
}
puts "Clock: $macro_clock_buffers macro clock pins behind their own buffer"
detailed_placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$clock_tree_options

# Scan chains again, in the order of the clock leaves
set scan_order_by_clock 1
source flow/common/scan_stitch.tcl
detailed_placement

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again now
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts.skew.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build_dir/reports/tree.hold.rpt
report_stage tree

repair_timing -setup

# The kit's delay cells are barred for their thin drive, but pad a hold
# path with one cell where buffers take three or four
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells

# A delay cell that drives a long wire can break the slew limit
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $build_dir/reports/cts.hold.rpt
report_stage cts
save_stage cts
