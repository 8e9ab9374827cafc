# ===========================================================================
# cts.tcl  Top clock trees, timing and hold repair
# ===========================================================================

set corners {ss ff}
source flow/common/read.tcl
source flow/ann_top/modes.tcl

read_db $build_dir/place.odb
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, which carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# The core tree starts at the mux beside the PLL, at the die centre. The
# slices' timing views give the insertion delay of their own trees, so the
# tree builder reaches their clock pins that much before the spine's
# registers, and the registers on both sides of each boundary see the
# clock together. With the shift mode loaded, scan_clk gets a tree of its
# own up to the three clock muxes, which delays the short reference and
# APB trees to the core tree's latency.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$clock_tree_options

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------

# The tree builder takes each forwarded clock buffer for a register and
# hangs it on a leaf, so its pin sees the edge one buffer and the port
# buffer after the port registers. It is moved up the branch of its own
# port registers to the net whose arrival at the pin comes nearest their
# mean, judged at SS with the functional constraints.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc port_register_clocks {ports} {
    set pins {}
    foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
        lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    }
    foreach pin [get_fanin -to [get_ports $ports] -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return [get_pins [lsort -unique [lmap pin $pins {get_full_name $pin}]]]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set block [ord::get_db_block]
set channel [open $build_dir/reports/cts.forwarded.rpt w]
puts $channel [format "%-16s %-40s %10s %10s %10s" buffer tap pin_ps registers_ps offset_ps]
foreach {buffer port ports} {
    u_clk_south_buf clk_south {south_valid south_kind* south_last south_data* south_ready req_valid req_data* req_ready}
    u_clk_north_buf clk_north {north_valid north_last north_data* north_ready}
} {
    set registers [port_register_clocks $ports]
    set target [mean_arrival $registers]

    # Leaf nets of the port registers, by count, and their branch upwards
    set leaves {}
    foreach pin $registers {
        set net [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
        dict incr leaves [$net getName]
    }
    set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
    set taps [list [$block findNet $leaf]]
    for {set level 0} {$level < 3} {incr level} {
        set driver [net_driver [lindex $taps end]]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        lappend taps [[$driver findITerm A] getNet]
    }

    set input [[$block findInst $buffer] findITerm A]
    set best {}
    foreach tap $taps {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set offset [expr {[get_property [get_ports $port] arrival_max_rise] - $target}]
        puts $channel [format "%-16s %-40s %10.1f %10.1f %10.1f" $buffer [$tap getName] \
            [expr {$offset + $target}] $target $offset]
        if {![llength $best] || abs($offset) < abs([lindex $best 1])} {
            set best [list $tap $offset]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    puts $channel [format "%-16s %-40s chosen, offset %.1f ps" $buffer [[lindex $best 0] getName] [lindex $best 1]]
}
close $channel
estimate_parasitics -placement

# Scan chains again, in the order of the clock leaves
set scan_order_by_clock 1
source flow/ann_top/scan_stitch.tcl
detailed_placement

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again now
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage tree
report_scenes tree

# Register latency of each tree and scene, and the paths across the slice
# boundaries. Reports that load both corners pair the fast early arrival
# with the slow late one, so each scene is reported alone.
report_clock_latency -scenes ss -include_internal_latency -digits 1 > $build_dir/reports/cts.latency.rpt
report_clock_latency -scenes ff -include_internal_latency -digits 1 >> $build_dir/reports/cts.latency.rpt
set_mode shift
report_clock_latency -scenes shift_ss -include_internal_latency -digits 1 >> $build_dir/reports/cts.latency.rpt
report_clock_latency -scenes shift_ff -include_internal_latency -digits 1 >> $build_dir/reports/cts.latency.rpt
set_mode func
report_checks -path_delay min_max -scenes {ss ff} -through [get_pins u_slice*/*] \
    -group_path_count 8 -digits 1 > $build_dir/reports/cts.slices.rpt

repair_timing -setup

# The kit's delay cells are barred for their thin drive, but pad a hold
# path with one cell where buffers take three or four
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 20 -digits 1 > $build_dir/reports/cts.hold.rpt
report_stage cts
report_scenes cts
save_stage cts
