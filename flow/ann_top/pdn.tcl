# ===========================================================================
# pdn.tcl  Top power grid, bump mesh and PLL supply
# ===========================================================================

# The top's grid replaces the common one: a bump-fed mesh on M8 and M9, the
# slices joined from M7, and the PLL pair on straps of its own.

source flow/common/read.tcl

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($edge) / $dbu}}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set pll [$block findInst u_pll]
lassign [box_um [$pll getBBox]] pll_x0 pll_y0 pll_x1 pll_y1

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

# Every site of both arrays whose pad lies on the die, in um. The PLL pair
# takes the VSS sites nearest the PLL to its south and north, whose pads
# then lie just beside its ring.
proc bump_sites {origin} {
    lassign $origin x0 y0
    set half [expr {$::bump_size / 2}]
    set sites {}
    for {set x $x0} {$x + $half <= $::die_x1} {set x [expr {$x + $::bump_pitch}]} {
        for {set y $y0} {$y + $half <= $::die_y1} {set y [expr {$y + $::bump_pitch}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}

proc nearest_site {sites x y side} {
    set best {}
    set best_distance Inf
    foreach site $sites {
        lassign $site site_x site_y
        if {($side eq "south") != ($site_y < $y)} {
            continue
        }
        set distance [expr {hypot($site_x - $x, $site_y - $y)}]
        if {$distance < $best_distance} {
            set best $site
            set best_distance $distance
        }
    }
    return $best
}

set pll_center_x [expr {($pll_x0 + $pll_x1) / 2}]
set pll_center_y [expr {($pll_y0 + $pll_y1) / 2}]
set half_pitch [expr {$bump_pitch / 2}]
set vss_origin [list [expr {fmod($pll_center_x, $bump_pitch)}] [expr {fmod($pll_center_y + $half_pitch, $bump_pitch)}]]
set vdd_origin [list [expr {fmod($pll_center_x, $bump_pitch)}] [expr {fmod($pll_center_y, $bump_pitch)}]]
set vdd_sites [bump_sites $vdd_origin]
set vss_sites [bump_sites $vss_origin]
set vddpll_bump [nearest_site $vss_sites $pll_center_x $pll_center_y south]
set vsspll_bump [nearest_site $vss_sites $pll_center_x $pll_center_y north]
set vss_sites [lsearch -all -inline -exact -not [lsearch -all -inline -exact -not $vss_sites $vddpll_bump] $vsspll_bump]

# ---------------------------------------------------------------------------
# PLL supply straps
# ---------------------------------------------------------------------------

# VDDPLL runs north on M9 from its pad over the PLL's south bars, VSSPLL
# south from its pad over the north bars. The core mesh on M8 and M9 is cut
# out around the pads and the keep-out, with the clearance below.
set half_pad [expr {$bump_size / 2}]
set cutout_x0 [expr {min($pll_x0 - $pll_ring, [lindex $vddpll_bump 0] - $half_pad) - $pll_mesh_clearance}]
set cutout_x1 [expr {max($pll_x1 + $pll_ring, [lindex $vddpll_bump 0] + $half_pad) + $pll_mesh_clearance}]
set cutout_y0 [expr {[lindex $vddpll_bump 1] - $half_pad - $pll_mesh_clearance}]
set cutout_y1 [expr {[lindex $vsspll_bump 1] + $half_pad + $pll_mesh_clearance}]

# No VDD bump over the PLL and its supply pads
set vdd_sites [lmap site $vdd_sites {
    lassign $site x y
    if {$x + $half_pad > $cutout_x0 && $x - $half_pad < $cutout_x1 &&
        $y + $half_pad > $cutout_y0 && $y - $half_pad < $cutout_y1} {
        continue
    }
    set site
}]

set bump_file [open $build_dir/bumps.tsv w]
puts $bump_file "net\tx_um\ty_um\tsize_um"
foreach {net sites} [list VDD $vdd_sites VSS $vss_sites VDDPLL [list $vddpll_bump] VSSPLL [list $vsspll_bump]] {
    foreach site $sites {
        puts $bump_file [format "%s\t%.3f\t%.3f\t%.1f" $net {*}$site $bump_size]
    }
}
close $bump_file
puts [format "Bumps: %d VDD, %d VSS, VDDPLL at %.1f %.1f, VSSPLL at %.1f %.1f" \
    [llength $vdd_sites] [llength $vss_sites] {*}$vddpll_bump {*}$vsspll_bump]

proc pin_bars {inst pin_name layer_name} {
    set bars {}
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] ne $pin_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $layer_name} {
                    continue
                }
                set box [odb::Rect]
                $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $box
                lappend bars [box_um $box]
            }
        }
    }
    return $bars
}

# Single-cut vias on a grid over the overlap of two shapes
proc via_field {swire via x0 y0 x1 y1 pitch} {
    set margin 0.1
    set count 0
    for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {set y [expr {$y + $pitch}]} {
            odb::dbSBox_create $swire $via [um $x] [um $y] STRIPE
            incr count
        }
    }
    return $count
}

set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
foreach {net_name bump bar_y_from bar_y_to} [list \
    VDDPLL $vddpll_bump south north \
    VSSPLL $vsspll_bump north south] {
    set net [$block findNet $net_name]
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    set bars [pin_bars $pll $net_name M8]
    lassign [lindex $bars 0] bar_x0 bar_y0 bar_x1 bar_y1
    set bar_low  [tcl::mathfunc::min {*}[lmap bar $bars {lindex $bar 1}]]
    set bar_high [tcl::mathfunc::max {*}[lmap bar $bars {lindex $bar 3}]]
    lassign $bump bump_x bump_y
    if {$bump_y < $pll_y0} {
        set strap_y0 [expr {$bump_y - $half_pad}]
        set strap_y1 $bar_high
    } else {
        set strap_y0 $bar_low
        set strap_y1 [expr {$bump_y + $half_pad}]
    }
    set straps 0
    set vias 0
    for {set x [expr {$bump_x - $half_pad}]} {$x + $pll_strap_width <= $bump_x + $half_pad + 0.001} {set x [expr {$x + $pll_strap_pitch}]} {
        odb::dbSBox_create $swire $m9 [um $x] [um $strap_y0] [um [expr {$x + $pll_strap_width}]] [um $strap_y1] STRIPE
        incr straps
        foreach bar $bars {
            lassign $bar b_x0 b_y0 b_x1 b_y1
            incr vias [via_field $swire $via89 $x $b_y0 [expr {$x + $pll_strap_width}] $b_y1 0.2]
        }
    }
    puts [format "%s: %d M9 straps of %.2f um from y %.2f to %.2f, %d vias to the PLL bars" \
        $net_name $straps $pll_strap_width $strap_y0 $strap_y1 $vias]
}

# The core mesh may not enter the cut-out. These obstructions keep it out
# while the grid is built and are removed afterwards.
set cutout_obstructions {}
foreach layer {M8 M9} {
    lappend cutout_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [um $cutout_x0] [um $cutout_y0] [um $cutout_x1] [um $cutout_y1]]
}
puts [format "Core mesh cut-out: %.2f %.2f %.2f %.2f" $cutout_x0 $cutout_y0 $cutout_x1 $cutout_y1]

# The spine's M6 straps stop short of the slices' pin edges. Where an M7
# strap of the mesh falls next to a slice, the M6 strap would otherwise
# run up to its via at the slice's edge and cover the M6 pins on that
# track.
set pin_edge_gap 1.0
foreach slice [instances_of ann_slice] {
    lassign [box_um [$slice getBBox]] slice_x0 slice_y0 slice_x1 slice_y1
    if {[$slice getOrient] eq "R0"} {
        set gap_x0 $slice_x1
        set gap_x1 [expr {$slice_x1 + $pin_edge_gap}]
    } else {
        set gap_x0 [expr {$slice_x0 - $pin_edge_gap}]
        set gap_x1 $slice_x0
    }
    lappend cutout_obstructions [odb::dbObstruction_create $block [$tech findLayer M6] \
        [um $gap_x0] [um $slice_y0] [um $gap_x1] [um $slice_y1]]
}

# The PLL's own nets climb to its pins on M5 tracks, and an M5 strap that
# ended at the ring on one of those tracks would stand in their way. The
# M5 straps therefore stop short of the ring's south side.
lappend cutout_obstructions [odb::dbObstruction_create $block [$tech findLayer M5] \
    [um [expr {$pll_x0 - $pll_ring}]] [um [expr {$pll_y0 - $pll_ring - $pll_crossing_gap}]] \
    [um [expr {$pll_x1 + $pll_ring}]] [um [expr {$pll_y0 - $pll_ring}]]]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Spine rows get M1 and M2 followpins and M5 and M6 straps, stacked through
# M7 to the mesh. M7 also crosses the slices, whose M6 supply straps it
# reaches by vias.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
proc mesh_offset {vdd_center core_edge width pitch} {
    return [expr {fmod($vdd_center - $core_edge - $width / 2 + 10 * $pitch, $pitch)}]
}
set slices [instances_of ann_slice]
set slice_columns [lsort -real -unique [lmap slice $slices {
    lassign [box_um [$slice getBBox]] x0 y0 x1 y1
    expr {($x0 + $x1) / 2}
}]]
set column_gap [expr {[lindex $slice_columns end] - [lindex $slice_columns 0]}]
set m7_pitch [expr {round($column_gap / round($column_gap / $mesh_pitch) * 1000) / 1000.0}]
set m7_offset [expr {fmod([lindex $slice_columns 0] - $m7_pair_gap / 2 - $m7_width - $core_x0 + 100 * $m7_pitch, $m7_pitch)}]
puts [format "M7 pairs every %.3f um, on the slice columns at %s" $m7_pitch $slice_columns]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_pair_gap -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$upper_mesh_pitch / 2 - $mesh_width}] -pitch $upper_mesh_pitch \
    -offset [mesh_offset [lindex $vdd_origin 1] $core_y0 $mesh_width $upper_mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$upper_mesh_pitch / 2 - $mesh_width}] -pitch $upper_mesh_pitch \
    -offset [mesh_offset [lindex $vdd_origin 0] $core_x0 $mesh_width $upper_mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins take vias from the M7 straps above them
define_pdn_grid -name slices -macro -cells ann_slice -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach obstruction $cutout_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# ---------------------------------------------------------------------------
# Bump pins
# ---------------------------------------------------------------------------

# Each bump becomes a pin of its net on the M9 straps under its pad. The
# grid is fed there, and the abstract shows the bump pattern.
proc add_bump_pins {net_name sites} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set half [expr {$::bump_size / 2}]
    set pins 0
    foreach site $sites {
        lassign $site x y
        set pad_x0 [expr {$x - $half}]
        set pad_y0 [expr {$y - $half}]
        set pad_x1 [expr {$x + $half}]
        set pad_y1 [expr {$y + $half}]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
                    continue
                }
                lassign [box_um $sbox] x0 y0 x1 y1
                set x0 [expr {max($x0, $pad_x0)}]
                set y0 [expr {max($y0, $pad_y0)}]
                set x1 [expr {min($x1, $pad_x1)}]
                set y1 [expr {min($y1, $pad_y1)}]
                if {$x0 >= $x1 || $y0 >= $y1} {
                    continue
                }
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] [um $x0] [um $y0] [um $x1] [um $y1]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {$pins < [llength $sites]} {
        error "pdn: $net_name has $pins pin shapes for [llength $sites] bumps"
    }
    puts "Bump pins: $net_name, [llength $sites] bumps, $pins shapes"
}

add_bump_pins VDD $vdd_sites
add_bump_pins VSS $vss_sites
add_bump_pins VDDPLL [list $vddpll_bump]
add_bump_pins VSSPLL [list $vsspll_bump]

foreach net {VDD VSS VDDPLL VSSPLL} {
    check_power_grid -net $net
}

save_stage pdn
