# ===========================================================================
# scan_stitch.tcl  Spine scan chains stitched by placement
# ===========================================================================

# The spine's scan pins stand at the south edge, so every chain leaves
# there and returns there. The core domain's flops are cut into two
# columns per chain. Chain c climbs column 2c from south to north and
# comes back down column 2c + 1. Scan data leaves each flop on QN, so
# every chain inverts at each stage.
#
# The few flops of the reference and APB domains open the last chain, in
# that order, so that its only crossings are reference to APB and APB to
# core. Those are the crossings that the functional constraints bound,
# and the scan input pins keep their checks in that mode. The last
# chain's columns are narrower by those flops, so that every chain holds
# the same count.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists scan_order_by_clock]} {
    set scan_order_by_clock 0
}

# Once the tree is built, each leg visits the flops leaf by leaf, so that
# neighbours in a chain share their clock net and need no hold padding
proc leg_order {leg direction} {
    if {!$::scan_order_by_clock} {
        return [lsort -real $direction -index 2 $leg]
    }
    set leaves {}
    foreach flop $leg {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend leaves [$net getName] $flop
    }
    set ranked {}
    dict for {name members} $leaves {
        set heights [lmap member $members {lindex $member 2}]
        lappend ranked [list [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}] $members]
    }
    set order {}
    foreach leaf [lsort -real $direction -index 0 $ranked] {
        lappend order {*}[lsort -real $direction -index 2 [lindex $leaf 1]]
    }
    return $order
}

proc flop_clock {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan stitch: [$inst getName] has [llength $clocks] clocks"
    }
    return [get_name [lindex $clocks 0]]
}

set flops {}
set other_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set flop [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set clock [flop_clock $inst]
        if {$clock eq $scan_main_clock} {
            lappend flops $flop
        } else {
            dict lappend other_flops $clock $flop
        }
    }
}
set flops [lsort -real -index 1 $flops]

# Behind the tree, the columns are cut from the leaves sorted by their mean
# x, so that a leaf lies whole in one column. A leaf split over several
# columns would be entered once from each, and every entry between two
# leaves needs hold padding.
if {$scan_order_by_clock} {
    set leaf_x {}
    foreach flop $flops {
        dict lappend leaf_x [[[lindex $flop 0] findITerm CLK] getNet] [lindex $flop 1]
    }
    set keyed {}
    foreach flop $flops {
        set leaf [[[lindex $flop 0] findITerm CLK] getNet]
        set xs [dict get $leaf_x $leaf]
        lappend keyed [linsert $flop end [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [$leaf getName]]
    }
    set flops [lsort -real -index 3 [lsort -index 4 $keyed]]
}
set chain_head {}
foreach clock $scan_other_clocks {
    if {[dict exists $other_flops $clock]} {
        lappend chain_head {*}[leg_order [dict get $other_flops $clock] -increasing]
        dict unset other_flops $clock
    }
}
if {[dict size $other_flops]} {
    error "scan stitch: flops on clocks with no place in a chain: [dict keys $other_flops]"
}
set chain_size [expr {double([llength $flops] + [llength $chain_head]) / $scan_chains}]

proc net_of_port {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }

    # Behind a port buffer the chain starts on the buffer's output
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# The port buffer that drives a scan output alone, or NULL
proc port_buffer_of {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [$driver getInst]
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set up_first [expr {round($chain * $chain_size)}]
    set down_end [expr {$chain == $scan_chains - 1 ? [llength $flops] : round(($chain + 1) * $chain_size)}]
    set down_first [expr {($up_first + $down_end) / 2}]
    set up [lrange $flops $up_first [expr {$down_first - 1}]]
    set down [lrange $flops $down_first [expr {$down_end - 1}]]
    set order [concat [leg_order $up -increasing] [leg_order $down -decreasing]]
    if {$chain == $scan_chains - 1} {
        set order [concat $chain_head $order]
    }

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [match_any $scan_no_chain_end [[lindex $order $last 0] getName]]} {
        set order [linsert [lreplace $order $last $last] $last-1 [lindex $order $last]]
        incr last -1
    }

    # Scan input, flop to flop, scan output
    set bit [expr {$scan_first_chain + $chain}]
    set previous [net_of_port "${scan_in_port}\[$bit\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out_term [$block findBTerm "${scan_out_port}\[$bit\]"]
    set port_buffer [port_buffer_of $out_term]
    if {$port_buffer ne "NULL"} {
        set input [$port_buffer findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        set tie_net [$out_term getNet]
        if {$tie_net ne "NULL"} {
            $out_term disconnect
        }
        $out_term connect $previous
    }

    # The RTL's constant on the scan output goes with its tie cell once
    # nothing else reads it
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach term [$tie_net getITerms] {
            if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
                lappend ties [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength $ties]} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }

    set first [lindex $order 0]
    set final [lindex $order end]
    puts [format "Scan chain %d: %d flops, x %.1f to %.1f um, in at %.1f %.1f, out at %.1f %.1f" \
        $bit [llength $order] [lindex $up 0 1] [lindex $down end 1] \
        [lindex $first 1] [lindex $first 2] [lindex $final 1] [lindex $final 2]]
}
