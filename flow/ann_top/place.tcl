# ===========================================================================
# place.tcl  Spine placement, scan stitch and timing repair
# ===========================================================================

source flow/common/read.tcl

read_db $build_dir/pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Rows under the PLL ring
# ---------------------------------------------------------------------------

# The rows under the ring's south side, where the M5 straps stop short of
# it, draw their supply along the rails from straps 20 um away. The clock
# tree's root buffers beside the mux took the VSS drop there to 4.5%, so
# the placer is kept out of those rows, except in the columns of the fixed
# mux and taps, which the blockage leaves open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll_box [[$block findInst u_pll] getBBox]
set band_x0 [expr {[$pll_box xMin] - round($pll_ring * $dbu)}]
set band_x1 [expr {[$pll_box xMax] + round($pll_ring * $dbu)}]
set band_y1 [expr {[$pll_box yMin] - round($pll_ring * $dbu)}]
set band_y0 [expr {$band_y1 - round($pll_crossing_gap * $dbu)}]
set fixed_spans {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $band_x0 && [$box xMin] < $band_x1 && [$box yMax] > $band_y0 && [$box yMin] < $band_y1} {
        lappend fixed_spans [list [$box xMin] [$box xMax]]
    }
}
set edge $band_x0
set band_parts 0
foreach span [lsort -integer -index 0 $fixed_spans] {
    lassign $span x0 x1
    if {$x0 > $edge} {
        odb::dbBlockage_create $block $edge $band_y0 $x0 $band_y1
        incr band_parts
    }
    set edge [expr {max($edge, $x1)}]
}
if {$edge < $band_x1} {
    odb::dbBlockage_create $block $edge $band_y0 $band_x1 $band_y1
    incr band_parts
}
puts "PLL ring rows: [llength $fixed_spans] fixed cells left out of $band_parts blockages"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# A placement by wire length alone gives the flops their places for the
# stitch; the timing-driven placement then starts from it
global_placement -skip_io -density $place_density
source flow/ann_top/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
report_stage global

# Every port that switches gets a buffer of its own next to its pin, once
# the logic has its places. The port command leaves out test_mode, which
# the functional constraints hold at 0, so it gets its buffer by hand and
# keeps it.
buffer_ports
insert_buffer -net test_mode -buffer_cell $port_buffer_cell \
    -buffer_name test_mode_port_buffer -net_name test_mode_buffered
set_dont_touch [get_nets test_mode]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
