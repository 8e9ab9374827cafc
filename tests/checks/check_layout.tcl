# ===========================================================================
# check_layout.tcl  Floorplan, pin, layer and scan targets of a level
# ===========================================================================

source tests/checks/load.tcl

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

set utilization_min         60.0
set utilization_max         64.0
set chain_limit             2000
set channel_max             10.0
set pll_width               30.0
set pll_height              24.0
set pll_ring                5.0
set layer_limit(ann_slice)  M6
set layer_limit(ann_top)    M7
set slice_pin_layers        {M4 M6}

# A die of 500 x 450 um is 1.11 to 1, and a little more than that still
# counts as near-square
set aspect_max 1.15

# A code bank counts as part of the north or south row when its outer edge
# lies this close to the core's edge (um)
set row_tolerance 1.0

# The PLL stands on the die's track and row grid, so its centre may lie
# off the die's centre by less than a row
set centre_tolerance 0.27

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

proc centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Edge of a box that a set of pin boxes lies nearest to, by majority
proc pin_edge {box pin_boxes} {
    lassign $box x0 y0 x1 y1
    set votes [dict create W 0 E 0 S 0 N 0]
    foreach pin $pin_boxes {
        lassign [centre $pin] x y
        set distance [dict create W [expr {$x - $x0}] E [expr {$x1 - $x}] S [expr {$y - $y0}] N [expr {$y1 - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
        dict incr votes $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

proc signal_pin_boxes {inst} {
    set boxes {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        lappend boxes [box_um [$term getBBox]]
    }
    return $boxes
}

# Die edges that a port's pins touch
proc port_edges {bterm die} {
    lassign $die dx0 dy0 dx1 dy1
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 <= $dx0} { lappend edges W }
            if {$x1 >= $dx1} { lappend edges E }
            if {$y0 <= $dy0} { lappend edges S }
            if {$y1 >= $dy1} { lappend edges N }
        }
    }
    return [lsort -unique $edges]
}

proc port_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

# Master obstruction boxes in the placed frame, in um
proc placed_box {inst box} {
    set master [$inst getMaster]
    set w [um [$master getWidth]]
    set h [um [$master getHeight]]
    lassign [box_um [$inst getBBox]] ox oy
    set corners {}
    foreach {x y} [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] {
        switch [$inst getOrient] {
            R0     { lappend corners [expr {$ox + $x}]      [expr {$oy + $y}] }
            MY     { lappend corners [expr {$ox + $w - $x}] [expr {$oy + $y}] }
            MX     { lappend corners [expr {$ox + $x}]      [expr {$oy + $h - $y}] }
            R180   { lappend corners [expr {$ox + $w - $x}] [expr {$oy + $h - $y}] }
            R90    { lappend corners [expr {$ox + $h - $y}] [expr {$oy + $x}] }
            R270   { lappend corners [expr {$ox + $y}]      [expr {$oy + $w - $x}] }
            MXR90  { lappend corners [expr {$ox + $y}]      [expr {$oy + $x}] }
            MYR90  { lappend corners [expr {$ox + $h - $y}] [expr {$oy + $w - $x}] }
        }
    }
    lassign $corners ax ay bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Parts of an area that no box covers, as boxes, found strip by strip
# between the boxes' x edges
proc uncovered {area boxes} {
    lassign $area ax0 ay0 ax1 ay1
    set xs [list $ax0 $ax1]
    foreach box $boxes {
        foreach x [list [lindex $box 0] [lindex $box 2]] {
            if {$x > $ax0 && $x < $ax1} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -real -unique $xs]

    set gaps {}
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $xa && $x1 >= $xb && $y1 > $ay0 && $y0 < $ay1} {
                lappend spans [list [expr {max($y0, $ay0)}] [expr {min($y1, $ay1)}]]
            }
        }
        set y $ay0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $y + 1e-6} {
                lappend gaps [list $xa $y $xb $y0]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $ay1 - 1e-6} {
            lappend gaps [list $xa $y $xb $ay1]
        }
    }

    # Strips with the same opening merge into one box
    set merged {}
    foreach gap [lsort -real -index 0 [lsort -real -index 1 $gaps]] {
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            lassign [lindex $merged $i] x0 y0 x1 y1
            lassign $gap gx0 gy0 gx1 gy1
            if {abs($x1 - $gx0) < 1e-6 && abs($y0 - $gy0) < 1e-6 && abs($y1 - $gy1) < 1e-6} {
                lset merged $i [list $x0 $y0 $gx1 $y1]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend merged $gap
        }
    }
    return $merged
}

# ---------------------------------------------------------------------------
# Scan tracing
# ---------------------------------------------------------------------------

proc is_scan_flop {master} {
    return [expr {[$master isSequential] && [$master findMTerm SI] ne "NULL"}]
}

proc is_repeater {master} {
    return [expr {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

# Where scan data on some nets goes next, through buffers and inverters:
# scan flops by their SI pin, block scan inputs and scan output ports.
# Functional loads on the same nets are passed over.
proc scan_sinks {nets} {
    set sinks {}
    set seen [dict create]
    set queue $nets
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            set pin [[$term getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match "$::scan_in_port\\\[*" $pin]} {
                    lappend sinks [list block $inst $pin]
                }
            } elseif {[is_scan_flop $master]} {
                if {$pin eq "SI"} {
                    lappend sinks [list flop $inst $pin]
                }
            } elseif {[is_repeater $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] {}]
            }
        }
    }
    return $sinks
}

proc describe_sink {sink} {
    lassign $sink kind object pin
    switch $kind {
        port    { return "port $object" }
        default { return "[$object getName]/$pin" }
    }
}

proc output_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
        }
    }
    return $nets
}

# Flop that drives an output port, found back through the port buffers,
# or an empty string. A chain that is broken elsewhere still has its end
# judged this way, also on a flop without a scan input.
proc port_flop {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    set net [$bterm getNet]
    for {set hops 0} {$hops < 16} {incr hops} {
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers [$term getInst]
            }
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [lindex $drivers 0]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return $inst
        }
        if {![is_repeater $master]} {
            return ""
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

# Follows one chain from its input port. Gives the flops in order and an
# empty string, or the flops so far and what went wrong.
proc trace_chain {block in_port out_port} {
    set bterm [$block findBTerm $in_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "no net on $in_port"]
    }
    set nets [list [$bterm getNet]]
    set flops {}
    while {1} {
        set sinks [scan_sinks $nets]
        set after [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at $in_port"}]
        if {[llength $sinks] == 0} {
            return [list $flops "broken $after"]
        }
        if {[llength $sinks] > 1} {
            return [list $flops "forks $after to [join [lmap sink [lrange $sinks 0 2] {describe_sink $sink}] {, }]"]
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port" && $object eq $out_port} {
            return [list $flops ""]
        }
        if {$kind ne "flop"} {
            return [list $flops "reaches [describe_sink [lindex $sinks 0]] $after"]
        }
        if {[dict exists $::chain_of $object]} {
            return [list $flops "meets [$object getName] again, from chain [dict get $::chain_of $object]"]
        }
        dict set ::chain_of $object $in_port
        lappend flops $object
        set nets [output_nets $object]
    }
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

run_check check_layout {
    load_settings
    set block [load_design $def_file]
    set dbu [$block getDbUnitsPerMicron]
    set die [box_um [$block getDieArea]]
    set core [box_um [$block getCoreArea]]
    lassign $die die_x0 die_y0 die_x1 die_y1
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]

    # -----------------------------------------------------------------------
    # Outline
    # -----------------------------------------------------------------------

    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    result [expr {$aspect <= $aspect_max}] die_aspect \
        [format "%.3f x %.3f um" $die_width $die_height] \
        [format "%.3f, at most %.2f" $aspect $aspect_max]

    if {$level eq "ann_slice"} {

        # -------------------------------------------------------------------
        # Slice utilization
        # -------------------------------------------------------------------

        set setting [expr {100.0 * $core_utilization}]
        result [expr {$setting >= $utilization_min && $setting <= $utilization_max}] utilization_set \
            "flow setting core_utilization" \
            [format "%.1f%%, %.0f to %.0f%%" $setting $utilization_min $utilization_max]

        # Measured on the floorplan, before placement adds buffers
        set floorplan_block [load_design [required_env CHECK_FLOORPLAN_DEF]]
        set area 0.0
        foreach inst [$floorplan_block getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
        lassign [box_um [$floorplan_block getCoreArea]] x0 y0 x1 y1
        set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set utilization [expr {100.0 * $area / $core_area}]
        result [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization \
            [format "%.0f um2 cells and macros in %.0f um2" $area $core_area] \
            [format "%.1f%%, %.0f to %.0f%%" $utilization $utilization_min $utilization_max]

        # -------------------------------------------------------------------
        # Slice macros
        # -------------------------------------------------------------------

        set package_file [open rtl/ann_pkg.sv]
        set package [read $package_file]
        close $package_file
        if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} $package -> lanes]} {
            error "no LANES in the package"
        }

        set banks {}
        set wide_rams {}
        set macros {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            lappend macros $inst
            switch [[$inst getMaster] getName] {
                fakeram_256x128 { lappend banks $inst }
                fakeram7_64x256 { lappend wide_rams $inst }
            }
        }
        result [expr {[llength $banks] == 2 * $lanes && [llength $wide_rams] == 2 && [llength $macros] == 2 * $lanes + 2}] \
            macro_count "LANES $lanes" \
            [format "%d code banks, %d wide SRAMs, %d macros" [llength $banks] [llength $wide_rams] [llength $macros]]

        foreach inst $macros {
            set box [box_um [$inst getBBox]]
            result [inside $box $core] macro_in_core [$inst getName] [format_box $box]
        }

        # Rows and lanes of the code banks
        lassign $core core_x0 core_y0 core_x1 core_y1
        set row_count [dict create south 0 north 0]
        set lane_banks [dict create]
        foreach inst $banks {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$y0 - $core_y0 <= $row_tolerance} {
                set row south
            } elseif {$core_y1 - $y1 <= $row_tolerance} {
                set row north
            } else {
                set row middle
            }
            if {$row ne "middle"} {
                dict incr row_count $row
            }
            result [expr {$row ne "middle"}] bank_row [$inst getName] \
                [format "%s, %.3f um from the south and %.3f um from the north core edge" $row [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]]
            if {[regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
                dict lappend lane_banks $lane $inst
            } else {
                result 0 bank_lane [$inst getName] "no lane in the instance name"
            }
        }
        set south [dict get $row_count south]
        set north [dict get $row_count north]
        result [expr {$south > 0 && $north > 0 && abs($south - $north) <= 2}] bank_rows \
            "$lanes lanes" "$south banks south, $north north"

        # The two banks of a lane face each other, or open onto the same channel
        foreach lane [lsort -integer [dict keys $lane_banks]] {
            set pair [dict get $lane_banks $lane]
            if {[llength $pair] != 2} {
                result 0 lane_banks "lane $lane" "[llength $pair] banks"
                continue
            }
            lassign $pair first second
            set first_box [box_um [$first getBBox]]
            set second_box [box_um [$second getBBox]]
            set first_edge [pin_edge $first_box [signal_pin_boxes $first]]
            set second_edge [pin_edge $second_box [signal_pin_boxes $second]]
            lassign [centre $first_box] fx fy
            lassign [centre $second_box] sx sy
            if {abs($sx - $fx) >= abs($sy - $fy)} {
                set toward_second [expr {$sx > $fx ? "E" : "W"}]
                set toward_first [expr {$sx > $fx ? "W" : "E"}]
            } else {
                set toward_second [expr {$sy > $fy ? "N" : "S"}]
                set toward_first [expr {$sy > $fy ? "S" : "N"}]
            }
            set facing [expr {$first_edge eq $toward_second && $second_edge eq $toward_first}]
            set index [dict create W 0 S 1 E 2 N 3]
            set shared [expr {$first_edge eq $second_edge && \
                abs([lindex $first_box [dict get $index $first_edge]] - [lindex $second_box [dict get $index $second_edge]]) <= $row_tolerance}]
            result [expr {$facing || $shared}] lane_banks "lane $lane" \
                "pins $first_edge and $second_edge, [expr {$facing ? "facing" : ($shared ? "on one channel" : "not facing")}]"
        }

        # -------------------------------------------------------------------
        # Slice pins
        # -------------------------------------------------------------------

        set pins 0
        set misplaced 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            set edges [port_edges $bterm $die]
            set layers [port_layers $bterm]
            set wrong_layers {}
            foreach layer $layers {
                if {$layer ni $slice_pin_layers} {
                    lappend wrong_layers $layer
                }
            }
            if {$edges ne "E" || [llength $layers] == 0 || [llength $wrong_layers]} {
                incr misplaced
                result 0 pin_side [$bterm getName] "edge [join $edges /], layer [join $layers /]"
            }
        }
        result [expr {$pins > 0 && $misplaced == 0}] pin_sides "$pins signal pins" \
            "$misplaced not on the east edge on [join $slice_pin_layers { or }]"

    } else {

        # -------------------------------------------------------------------
        # Top slices
        # -------------------------------------------------------------------

        lassign [centre $die] die_cx die_cy
        set slice_box [dict create]
        foreach {name west south orient} {
            u_slice0 1 1 R0
            u_slice1 0 1 MY
            u_slice2 1 0 R0
            u_slice3 0 0 MY
        } {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                result 0 slice_place $name "not in the design"
                continue
            }
            set box [box_um [$inst getBBox]]
            dict set slice_box $name $box
            lassign $box x0 y0 x1 y1
            set in_quadrant [expr {($west ? $x1 <= $die_cx : $x0 >= $die_cx) && ($south ? $y1 <= $die_cy : $y0 >= $die_cy)}]
            set quadrant "[expr {$south ? "south" : "north"}][expr {$west ? "west" : "east"}]"
            result [expr {$in_quadrant && [$inst getOrient] eq $orient}] slice_place $name \
                "[$inst getOrient] at [format_box $box], [expr {$in_quadrant ? "in" : "not in"}] the $quadrant quadrant, $orient expected"
        }

        foreach {side lower upper} {west u_slice0 u_slice2 east u_slice1 u_slice3} {
            if {![dict exists $slice_box $lower] || ![dict exists $slice_box $upper]} {
                result 0 slice_channel $side "slices missing"
                continue
            }
            set gap [expr {[lindex [dict get $slice_box $upper] 1] - [lindex [dict get $slice_box $lower] 3]}]
            result [expr {$gap >= 0 && $gap <= $channel_max}] slice_channel "$side, $lower to $upper" \
                [format "%.3f um, at most %.1f" $gap $channel_max]
        }

        # -------------------------------------------------------------------
        # PLL and keep-out
        # -------------------------------------------------------------------

        set pll [$block findInst u_pll]
        if {$pll eq "NULL"} {
            error "no instance u_pll"
        }
        set pll_box [box_um [$pll getBBox]]
        lassign $pll_box pll_x0 pll_y0 pll_x1 pll_y1
        result [expr {abs($pll_x1 - $pll_x0 - $pll_width) < 1e-3 && abs($pll_y1 - $pll_y0 - $pll_height) < 1e-3}] pll_size \
            u_pll [format "%.3f x %.3f um" [expr {$pll_x1 - $pll_x0}] [expr {$pll_y1 - $pll_y0}]]

        lassign [centre $pll_box] pll_cx pll_cy
        set offset [expr {max(abs($pll_cx - $die_cx), abs($pll_cy - $die_cy))}]
        result [expr {$offset <= $centre_tolerance}] pll_centre u_pll \
            [format "centre %.3f %.3f, die centre %.3f %.3f" $pll_cx $pll_cy $die_cx $die_cy]

        set keepout [list [expr {$pll_x0 - $pll_ring}] [expr {$pll_y0 - $pll_ring}] \
                          [expr {$pll_x1 + $pll_ring}] [expr {$pll_y1 + $pll_ring}]]
        set intruders {}
        foreach inst [$block getInsts] {
            if {$inst ne $pll && [overlaps [box_um [$inst getBBox]] $keepout]} {
                lappend intruders [$inst getName]
            }
        }
        result [expr {[llength $intruders] == 0}] keepout_cells "keep-out [format_box $keepout]" \
            "[llength $intruders] cells[expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]"

        # Routing blockage over the PLL and its ring, from the design's
        # obstructions and the PLL's own
        set pll_pins {}
        foreach term [$pll getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
            lappend pll_pins [list [[$shape getTechLayer] getName] [box_um [$term getBBox]] [[$term getMTerm] getName]]
        }
        set tech [[$block getDataBase] getTech]
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            set boxes {}
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [box_um $box]
                }
            }
            foreach box [[$pll getMaster] getObstructions] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [placed_box $pll $box]
                }
            }

            # An opening is allowed only as a straight corridor across the
            # ring to one of the PLL's own pins, at most two tracks either
            # side of the pin. The router spaces an obstruction as wide
            # metal, so a narrower corridor cannot be entered. The wiring
            # check after routing holds every other net off the keep-out.
            set opening_max [expr {4.0 * [um [[$tech findLayer $layer] getPitch]] + 1e-6}]
            set crossings 0
            set open {}
            foreach gap [uncovered $keepout $boxes] {
                lassign $gap gx0 gy0 gx1 gy1
                set allowed 0
                foreach pin $pll_pins {
                    lassign $pin pin_layer pin_box
                    if {$pin_layer ne $layer} {
                        continue
                    }
                    lassign [centre $pin_box] px py
                    lassign $pin_box bx0 by0 bx1 by1
                    # The corridor may run into the abstract's pin channel,
                    # up to one spacing past the pin's inner end
                    if {$by0 <= $pll_y0 && $gy1 <= $by1 + $opening_max || $by1 >= $pll_y1 && $gy0 >= $by0 - $opening_max} {
                        set allowed [expr {$gx0 <= $px && $px <= $gx1 && $gx1 - $gx0 <= $opening_max}]
                    } elseif {$bx0 <= $pll_x0 && $gx1 <= $bx1 + $opening_max || $bx1 >= $pll_x1 && $gx0 >= $bx0 - $opening_max} {
                        set allowed [expr {$gy0 <= $py && $py <= $gy1 && $gy1 - $gy0 <= $opening_max}]
                    }
                    if {$allowed} {
                        break
                    }
                }
                if {$allowed} {
                    incr crossings
                } else {
                    lappend open $gap
                }
            }
            result [expr {[llength $open] == 0}] keepout_blockage $layer \
                "[llength $open] openings[expr {[llength $open] ? " from [format_box [lindex $open 0]]" : ""}], $crossings crossings to PLL pins"
        }

        # -------------------------------------------------------------------
        # Top pins
        # -------------------------------------------------------------------

        set south_ports {south_* req_* apb_* pclk presetn ref_clk ref_rst_n rst_n scan_clk clk_south test_mode scan_en scan_in* scan_out*}
        set north_ports {north_* clk_north}
        set count [dict create S 0 N 0]
        set misplaced 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$bterm getName]
            set edges [port_edges $bterm $die]
            if {[match_any $south_ports $name]} {
                set edge S
            } elseif {[match_any $north_ports $name]} {
                set edge N
            } else {
                set edge none
            }
            if {$edges eq $edge} {
                dict incr count $edge
            } else {
                incr misplaced
                result 0 pin_side $name "edge [join $edges /], [expr {$edge eq "none" ? "in no group" : "$edge expected"}]"
            }
        }
        result [expr {$misplaced == 0 && [dict get $count S] > 0 && [dict get $count N] > 0}] pin_sides \
            "[dict get $count S] south, [dict get $count N] north" "$misplaced off their edge"
    }

    # -----------------------------------------------------------------------
    # Routing layers
    # -----------------------------------------------------------------------

    set tech [[$block getDataBase] getTech]
    set limit [$tech findLayer $layer_limit($level)]
    foreach {name setting} [list signal_layers $signal_layers clock_layers $clock_layers] {
        if {![regexp {^(\w+)-(\w+)$} $setting -> bottom top_layer] || [$tech findLayer $top_layer] eq "NULL"} {
            result 0 routing_layers "flow setting $name" "cannot read $setting"
            continue
        }
        set level_ok [expr {[[$tech findLayer $top_layer] getRoutingLevel] <= [$limit getRoutingLevel]}]
        if {$name eq "signal_layers"} {
            set level_ok [expr {$top_layer eq $layer_limit($level)}]
        }
        result $level_ok routing_layers "flow setting $name" "$setting, up to $layer_limit($level)"
    }

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------

    if {![info exists scan_no_chain_end] || [llength $scan_no_chain_end] == 0} {
        error "no synchronizer first-stage patterns in the flow settings"
    }
    set chain_of [dict create]
    set first_chain [expr {$level eq "ann_top" ? 40 : 0}]
    set chains 10
    set flops_on_chains 0
    for {set bit $first_chain} {$bit < $first_chain + $chains} {incr bit} {
        set in_port "$scan_in_port\[$bit\]"
        set out_port "$scan_out_port\[$bit\]"
        lassign [trace_chain $block $in_port $out_port] flops problem
        set length [llength $flops]
        incr flops_on_chains $length
        set problems [expr {$problem eq "" ? {} : [list $problem]}]
        if {$problem eq "" && $length == 0} {
            lappend problems "no flops"
        }
        if {$length >= $chain_limit} {
            lappend problems "$length flops, limit $chain_limit"
        }
        set last [port_flop $block $out_port]
        if {$last ne "" && ([match_any $scan_no_chain_end [$last getName]] || [string match DFFASRHQN* [[$last getMaster] getName]])} {
            lappend problems "ends on synchronizer stage [$last getName]"
        }
        result [expr {[llength $problems] == 0}] scan_chain "$in_port to $out_port" \
            [expr {[llength $problems] ? [join $problems {, }] : "$length flops, ends on [[lindex $flops end] getName]"}]
    }

    set scan_flops 0
    set missing {}
    set plain {}
    set synchronizers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[string match DFFASRHQNx1_* [$master getName]]} {
            lappend synchronizers $inst
        } elseif {[is_scan_flop $master]} {
            incr scan_flops
            if {![dict exists $chain_of $inst]} {
                lappend missing [$inst getName]
            }
        } else {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
    result [expr {$scan_flops > 0 && [llength $missing] == 0 && $flops_on_chains == $scan_flops}] scan_flops \
        "$scan_flops scan flops" \
        "$flops_on_chains on chains, [llength $missing] on none[expr {[llength $missing] ? ": [join [lrange $missing 0 2] {, }]" : ""}]"
    result [expr {[llength $plain] == 0}] plain_flops "flops without scan" \
        "[llength $plain][expr {[llength $plain] ? ": [join [lrange $plain 0 2] {, }]" : ""}]"

    set chained {}
    foreach inst $synchronizers {
        if {[dict exists $chain_of $inst]} {
            lappend chained [$inst getName]
        }
    }
    result [expr {[llength $chained] == 0 && ($level eq "ann_slice" || [llength $synchronizers] > 0)}] synchronizers \
        "[llength $synchronizers] DFFASRHQNx1" "[llength $chained] on a chain"

    # -----------------------------------------------------------------------
    # Slice chains at the top
    # -----------------------------------------------------------------------

    if {$level eq "ann_top"} {
        for {set slice 0} {$slice < 4} {incr slice} {
            set inst [$block findInst u_slice$slice]
            set problems {}
            for {set chain 0} {$chain < 10} {incr chain} {
                set bit [expr {10 * $slice + $chain}]
                set in_term [$block findBTerm "$scan_in_port\[$bit\]"]
                set sinks [expr {$in_term ne "NULL" && [$in_term getNet] ne "NULL" ? [scan_sinks [list [$in_term getNet]]] : {}}]
                set want [list block $inst "$scan_in_port\[$chain\]"]
                if {$inst eq "NULL" || $sinks ne [list $want]} {
                    lappend problems "$scan_in_port\[$bit\] reaches [join [lmap sink $sinks {describe_sink $sink}] {, }]"
                    continue
                }
                set out_term [$inst findITerm "$scan_out_port\[$chain\]"]
                set sinks [expr {$out_term ne "NULL" && [$out_term getNet] ne "NULL" ? [scan_sinks [list [$out_term getNet]]] : {}}]
                if {$sinks ne [list [list port "$scan_out_port\[$bit\]" {}]]} {
                    lappend problems "u_slice$slice/$scan_out_port\[$chain\] reaches [join [lmap sink $sinks {describe_sink $sink}] {, }]"
                }
            }
            set first [expr {10 * $slice}]
            result [expr {[llength $problems] == 0}] slice_scan "u_slice$slice, bits [expr {$first + 9}] to $first" \
                [expr {[llength $problems] ? "[llength $problems] wrong: [lindex $problems 0]" : "10 chains in order"}]
        }
    }
}
