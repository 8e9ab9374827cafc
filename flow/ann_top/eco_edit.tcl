# ===========================================================================
# eco_edit.tcl  Release 1.2 netlist edit on the final top
# ===========================================================================

source flow/common/read.tcl

read_db $::env(FLOW_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $build_dir/reports/eco.rpt w]

# ---------------------------------------------------------------------------
# Lock net at its loads
# ---------------------------------------------------------------------------

# The repair buffers of lock are kept: the new gate takes the net that the
# last of them drives
set lock_net [[[$block findInst u_pll] findITerm lock] getNet]
set chain [$lock_net getName]
while {1} {
    set loads [loads_of $lock_net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
    }
    set lock_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    lappend chain [$lock_net getName]
}
set lock_loads [loads_of $lock_net]
puts $report "lock nets from u_pll/lock: [join $chain { -> }]"
puts $report "loads of [$lock_net getName]: [join [lmap iterm $lock_loads {pin_name $iterm}] {, }]"
if {[llength $lock_loads] != 3} {
    error "expected three loads of lock, found [llength $lock_loads]"
}

# ---------------------------------------------------------------------------
# Place of the new gate
# ---------------------------------------------------------------------------

# Beside the gates that it drives, in sites that only fill occupies
set x_sum 0
set y_sum 0
foreach iterm $lock_loads {
    lassign [center_of [$iterm getInst]] x y
    incr x_sum $x
    incr y_sum $y
}
set target_x [expr {$x_sum / 3}]
set target_y [expr {$y_sum / 3}]

set gate_master [$db findMaster OR2x2_ASAP7_75t_L]
set gate_width [$gate_master getWidth]
set window 5000

set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $target_x) > $window || abs([$box yMin] - $target_y) > $window} {
        continue
    }
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# Runs of abutting fill cells that can hold the gate, nearest first
set best {}
dict for {row_y cells} $fill_by_row {
    set cells [lsort -integer -index 0 $cells]
    set run {}
    foreach cell [concat $cells [list {-1 -1 none}]] {
        lassign $cell x_min x_max inst
        if {[llength $run] && $x_min == [lindex $run end 1]} {
            lappend run $cell
            continue
        }
        if {[llength $run]} {
            set run_start [lindex $run 0 0]
            set run_end [lindex $run end 1]
            if {$run_end - $run_start >= $gate_width} {
                set x [expr {max($run_start, min($target_x - $gate_width / 2, $run_end - $gate_width))}]
                set x [expr {$run_start + (($x - $run_start) / 54) * 54}]
                set distance [expr {abs($x + $gate_width / 2 - $target_x) + abs($row_y - $target_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $x $row_y $run]
                }
            }
        }
        set run [list $cell]
    }
}
if {![llength $best]} {
    error "no run of fill cells within $window of the loads holds [$gate_master getName]"
}
lassign $best distance gate_x gate_y run

# Only the fill under the gate is removed, and filler placement closes any
# site it leaves over
set orient [[lindex $run 0 2] getOrient]
set removed {}
foreach cell $run {
    lassign $cell x_min x_max inst
    if {$x_max > $gate_x && $x_min < $gate_x + $gate_width} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts $report "fill removed: [join $removed {, }]"

# ---------------------------------------------------------------------------
# New gate and its nets
# ---------------------------------------------------------------------------

set gate [odb::dbInst_create $block $gate_master u_reset_ctrl.lock_bounded_or]
$gate setOrient $orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
set bounded_net [odb::dbNet_create $block u_reset_ctrl.lock_bounded]
$bounded_net setSigType SIGNAL

# test_mode from the net of its buffer tree nearest to the gate
set port_net [[$block findBTerm test_mode] getNet]
set tree [list $port_net]
set best_net {}
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [center_of $inst] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {![llength $best_net] || $distance < [lindex $best_net 0]} {
            set best_net [list $distance $net]
        }
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend tree [[$inst findITerm Y] getNet]
        }
    }
}
set test_net [lindex $best_net 1]
puts $report "test_mode tree: [join [lmap net $tree {$net getName}] {, }]; the gate takes [$test_net getName]"

foreach iterm $lock_loads {
    $iterm disconnect
    $iterm connect $bounded_net
}
[$gate findITerm A] connect $lock_net
[$gate findITerm B] connect $test_net
[$gate findITerm Y] connect $bounded_net

# The changed nets are routed again while every other wire is held
set changed [list $lock_net $test_net $bounded_net]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lmap net $changed {$net getName}] \n]
close $channel

puts $report "cell added: [$gate getName] ([$gate_master getName]) at ([expr {$gate_x / 1000.0}], [expr {$gate_y / 1000.0}]) um, $orient"
puts $report "nets routed again: [join [lmap net $changed {$net getName}] {, }]"
close $report

global_connect
check_placement -verbose
write_db $build_dir/eco_edit.odb
write_def $build_dir/eco_edit.def
