# ===========================================================================
# floorplan.tcl  Top slices, PLL keep-out, spine rows and pins
# ===========================================================================

# Runs inside the common floorplan stage, after the rows exist. Positions
# are in um from the die's lower left corner.

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid {offset 0.0}} {
    return [expr {$offset + round(($value - $offset) / $grid) * $grid}]
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $name in the netlist"
    }
    return $inst
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

# Slices 0 and 2 stand west of the spine in R0, slices 1 and 3 east of it
# mirrored (MY), so that every slice's pin edge faces the spine
set spine_x0 [expr {$core_x0 + $slice_width}]
set spine_x1 [expr {$core_x1 - $slice_width}]

foreach {name x y orient} [list \
    u_slice0 $core_x0  $lower_slice_y R0 \
    u_slice1 $spine_x1 $lower_slice_y MY \
    u_slice2 $core_x0  $upper_slice_y R0 \
    u_slice3 $spine_x1 $upper_slice_y MY] {
    find_instance $name
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "Slice %-9s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# ---------------------------------------------------------------------------
# PLL and keep-out
# ---------------------------------------------------------------------------

# The PLL sits at the die centre. Its pins are on M5 tracks of its own
# frame, so its x origin goes on the die's M5 track grid.
set pll [find_instance u_pll]
set pll_master [$pll getMaster]
set pll_width  [expr {double([$pll_master getWidth]) / $dbu}]
set pll_height [expr {double([$pll_master getHeight]) / $dbu}]
set pll_x [snap [expr {($die_x1 - $pll_width) / 2}] 0.048 0.012]
set pll_y [snap [expr {($die_y1 - $pll_height) / 2}] 0.270 $core_y0]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
lassign [box_um [$pll getBBox]] pll_x0 pll_y0 pll_x1 pll_y1

set keepout_x0 [expr {$pll_x0 - $pll_ring}]
set keepout_y0 [expr {$pll_y0 - $pll_ring}]
set keepout_x1 [expr {$pll_x1 + $pll_ring}]
set keepout_y1 [expr {$pll_y1 + $pll_ring}]
puts [format "PLL at %.3f %.3f, keep-out %.3f %.3f %.3f %.3f" \
    $pll_x0 $pll_y0 $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

odb::dbBlockage_create $block [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]

# No wiring over the ring on M1 to M7, except that each of the PLL's own
# signal nets crosses the south side straight to its pin on M5. Its
# opening is two tracks either side of the pin, because the router spaces
# an obstruction as wide metal, 0.072 um from the wire. The opening ends at
# the PLL, so no other net has a reason to enter it.
set ring_sides [list \
    [list $keepout_x0 $pll_y1     $keepout_x1 $keepout_y1] \
    [list $keepout_x0 $pll_y0     $pll_x0     $pll_y1] \
    [list $pll_x1     $pll_y0     $keepout_x1 $pll_y1]]
foreach layer {M1 M2 M3 M4 M6 M7} {
    set tech_layer [[$db getTech] findLayer $layer]
    foreach side [concat $ring_sides [list [list $keepout_x0 $keepout_y0 $keepout_x1 $pll_y0]]] {
        odb::dbObstruction_create $block $tech_layer {*}[lmap edge $side {um $edge}]
    }
}

set crossing_x {}
foreach mterm [$pll_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin_box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    lappend crossing_x [expr {$pll_x0 + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
}
set crossing_x [lsort -real $crossing_x]
set opening 0.096
set m5 [[$db getTech] findLayer M5]
set edge_x $keepout_x0
foreach x $crossing_x {
    odb::dbObstruction_create $block $m5 [um $edge_x] [um $keepout_y0] [um [expr {$x - $opening}]] [um $pll_y0]
    set edge_x [expr {$x + $opening}]
}
odb::dbObstruction_create $block $m5 [um $edge_x] [um $keepout_y0] [um $keepout_x1] [um $pll_y0]
foreach side $ring_sides {
    odb::dbObstruction_create $block $m5 {*}[lmap edge $side {um $edge}]
}
puts "PLL ring: [llength $crossing_x] crossings on M5 at its south side"

# The wires that the keep-out turns aside pass beside it, in the spine
# between the keep-out and the slices, where global routing found the
# channels over capacity on every layer. Soft blockages keep the global
# placer from filling those channels with logic.
set detour_width 10.0
set detour_y0 [expr {$keepout_y0 - 5.0}]
set detour_y1 [expr {$keepout_y1 + 5.0}]
foreach {x0 x1} [list [expr {$keepout_x0 - $detour_width}] $keepout_x0 $keepout_x1 [expr {$keepout_x1 + $detour_width}]] {
    set blockage [odb::dbBlockage_create $block [um $x0] [um $detour_y0] [um $x1] [um $detour_y1]]
    $blockage setSoft
}

# ---------------------------------------------------------------------------
# Spine rows
# ---------------------------------------------------------------------------

# Standard cells stand only in the spine column, and its rows break around
# the keep-out. The slices' channels get no rows, since no top net needs them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_x0 [expr {ceil(($spine_x0 + $macro_row_halo) / $site_width) * $site_width}]
set row_x1 [expr {floor(($spine_x1 - $macro_row_halo) / $site_width) * $site_width}]

set row_segments 0
foreach row [$block getRows] {
    set name [$row getName]
    set y [expr {double([lindex [$row getOrigin] 1]) / $dbu}]
    set orient [$row getOrient]
    odb::dbRow_destroy $row

    set spans [list [list $row_x0 $row_x1]]
    if {$y + $row_height > $keepout_y0 && $y < $keepout_y1} {
        set west_end [expr {floor($keepout_x0 / $site_width) * $site_width}]
        set east_start [expr {ceil($keepout_x1 / $site_width) * $site_width}]
        set spans [list [list $row_x0 $west_end] [list $east_start $row_x1]]
    }
    set part 0
    foreach span $spans {
        lassign $span x0 x1
        set sites [expr {round(($x1 - $x0) / $site_width)}]
        odb::dbRow_create $block ${name}_$part $site [um $x0] [um $y] $orient HORIZONTAL $sites [$site getWidth]
        incr part
        incr row_segments
    }
}
puts [format "Spine rows: %d segments from x %.3f to %.3f" $row_segments $row_x0 $row_x1]

# The placer spreads cells over the core, which includes the channels
# between the slices. Blockages there keep it to the spine.
set lower_top [expr {$lower_slice_y + $slice_height}]
odb::dbBlockage_create $block [um $core_x0] [um $lower_top] [um $spine_x0] [um $upper_slice_y]
odb::dbBlockage_create $block [um $spine_x1] [um $lower_top] [um $core_x1] [um $upper_slice_y]

# ---------------------------------------------------------------------------
# Core clock mux
# ---------------------------------------------------------------------------

# The mux is the only load of the PLL output, whose net may carry 15 fF. It
# is fixed just outside the ring below the clk_out pin.
foreach mterm [$pll_master getMTerms] {
    if {[$mterm getName] eq "clk_out"} {
        set pin_box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
        set clk_out_x [expr {$pll_x0 + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    }
}
set mux [find_instance $core_clock_mux]
set mux_width [expr {double([[$mux getMaster] getWidth]) / $dbu}]
set mux_x [expr {round(($clk_out_x - $mux_width / 2) / $site_width) * $site_width}]
set mux_row {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$y1 <= $keepout_y0 && $x0 <= $mux_x && $mux_x + $mux_width <= $x1 && ($mux_row eq "" || $y0 > $mux_y)} {
        set mux_row $row
        set mux_y $y0
    }
}
$mux setOrient [$mux_row getOrient]
$mux setLocation [um $mux_x] [um $mux_y]
$mux setPlacementStatus FIRM
puts [format "Core clock mux at %.3f %.3f" $mux_x $mux_y]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus_bits {name} {
    set bits {}
    foreach term [[ord::get_db_block] getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            return [list $name]
        }
        if {[string first "$name\[" $term_name] == 0 && [regexp {\[(\d+)\]$} $term_name -> index]} {
            lappend bits [list $index $term_name]
        }
    }
    if {![llength $bits]} {
        error "floorplan: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set track_offset(M5) 0.012
set track_pitch(M5)  0.048
set track_offset(M7) 0.016
set track_pitch(M7)  0.064
set pin_width(M5)    0.024
set pin_width(M7)    0.032
set pin_depth        0.192

# Even spread over the spine's edge, the layers alternating, each pin on a
# track of its own layer
proc place_edge_pins {pins y layers x0 x1} {
    set pitch [expr {($x1 - $x0) / ([llength $pins] - 1)}]
    set slot 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$slot % [llength $layers]}]]
        set x [snap [expr {$x0 + $slot * $pitch}] $::track_pitch($layer) $::track_offset($layer)]
        place_pin -pin_name $pin -layer $layer -location [list $x $y] \
            -pin_size [list $::pin_width($layer) $::pin_depth] -force_to_die_boundary
        incr slot
    }
    return $pitch
}

# South edge, west to east: APB, the south channel with its low half of
# the beat on the west passage of the keep-out and the high half on the
# east one, the forwarded clock in its middle, requests, then the clocks,
# resets and test ports
set apb_pins {}
foreach name {pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr} {
    lappend apb_pins {*}[bus_bits $name]
}
set south_data [bus_bits south_data]
set half [expr {[llength $south_data] / 2}]
set south_pins [concat \
    [bus_bits south_valid] [bus_bits south_kind] [bus_bits south_last] \
    [lrange $south_data 0 [expr {$half - 1}]] \
    [bus_bits clk_south] \
    [lrange $south_data $half end] \
    [bus_bits south_ready]]
set request_pins {}
foreach name {req_valid req_data req_ready} {
    lappend request_pins {*}[bus_bits $name]
}
set control_pins {}
foreach name {ref_clk ref_rst_n rst_n scan_clk test_mode scan_en} {
    lappend control_pins {*}[bus_bits $name]
}
set scan_pins {}
foreach in_pin [bus_bits $scan_in_port] out_pin [bus_bits $scan_out_port] {
    lappend scan_pins $in_pin $out_pin
}

set edge_x0 [expr {$spine_x0 + $pin_margin}]
set edge_x1 [expr {$spine_x1 - $pin_margin}]
set south_order [concat $apb_pins $south_pins $request_pins $control_pins $scan_pins]
set pitch [place_edge_pins $south_order [expr {$pin_depth / 2}] $south_pin_layers $edge_x0 $edge_x1]
puts [format "South pins: %d, %.3f um apart" [llength $south_order] $pitch]

# North edge: results with the forwarded clock in their middle
set north_data [bus_bits north_data]
set half [expr {[llength $north_data] / 2}]
set north_order [concat \
    [bus_bits north_valid] [bus_bits north_last] \
    [lrange $north_data 0 [expr {$half - 1}]] \
    [bus_bits clk_north] \
    [lrange $north_data $half end] \
    [bus_bits north_ready]]
set pitch [place_edge_pins $north_order [expr {$die_y1 - $pin_depth / 2}] $north_pin_layers $edge_x0 $edge_x1]
puts [format "North pins: %d, %.3f um apart" [llength $north_order] $pitch]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: $unplaced"
}
