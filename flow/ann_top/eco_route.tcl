# ===========================================================================
# eco_route.tcl  Routing of the ECO's nets, other wires held
# ===========================================================================

source flow/common/read.tcl

# A scratch session on the edited DEF. The detailed router moves the wires
# of neighbouring nets and clock trunks when it routes a few nets in a
# routed block, whatever their wire type. Every other net is made special
# here, with its wires as special wires, so that the router sees them as
# fixed shapes and routes only the changed nets. The caller splices those
# nets' wires into the edited DEF.
read_def $build_dir/eco_edit.def
set block [ord::get_db_block]

set channel [open $build_dir/eco_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# ---------------------------------------------------------------------------
# Area that the changed nets can reach
# ---------------------------------------------------------------------------

set margin 20000
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
}
set x_min [expr {int($x_min) - $margin}]
set y_min [expr {int($y_min) - $margin}]
set x_max [expr {int($x_max) + $margin}]
set y_max [expr {int($y_max) + $margin}]
puts [format "changed nets reach (%.2f %.2f) to (%.2f %.2f) um with the margin" \
    [expr {$x_min / 1000.0}] [expr {$y_min / 1000.0}] [expr {$x_max / 1000.0}] [expr {$y_max / 1000.0}]]

# ---------------------------------------------------------------------------
# Other nets held as special wires
# ---------------------------------------------------------------------------

# Wires outside that area cannot meet the new routes and are dropped from
# this session only
proc via_origin {shape via} {
    set box_x [expr {1 << 30}]
    set box_y [expr {1 << 30}]
    foreach box [$via getBoxes] {
        set box_x [expr {min($box_x, [$box xMin])}]
        set box_y [expr {min($box_y, [$box yMin])}]
    }
    return [list [expr {[$shape xMin] - $box_x}] [expr {[$shape yMin] - $box_y}]]
}

set held 0
set dropped 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
            set special [odb::dbSWire_create $net ROUTED]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                incr shapes
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [via_origin $shape $via] x y
                    odb::dbSBox_create $special $via $x $y NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
            incr held
        } else {
            incr dropped
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "nets held as special wires: $held ($shapes shapes), dropped outside the area: $dropped"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/eco_route.drc.rpt

write_def $build_dir/eco_route.def
