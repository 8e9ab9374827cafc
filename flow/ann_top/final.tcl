# ===========================================================================
# final.tcl  Fill of the routed top
# ===========================================================================

source flow/common/read.tcl

read_db $build_dir/route.odb

# ---------------------------------------------------------------------------
# Setup ECO by threshold voltage
# ---------------------------------------------------------------------------

# Repair after routing stops a few ps short of its margin on the longest
# output paths. Each cell of a path under the margin at SS is swapped to
# its SLVT twin, which has the same footprint and pins, so every wire stays.
# The parasitics are read again after the constraints, because the port
# budgets ask for arrivals before the ports' loads are set.
read_spef $build_dir/route.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef

set eco_setup_margin 8.0
set eco_rounds 3
set block [ord::get_db_block]
set swapped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        foreach point [$end points] {
            set name [get_full_name [get_cells -of_objects [$point pin]]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem] && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
                dict set candidates $name ${stem}SL
            }
        }
    }
    if {![dict size $candidates]} {
        break
    }
    dict for {name master} $candidates {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        lappend swapped $name
    }
    puts [format "ECO round %d: %d cells to SLVT, worst setup %.1f ps" $round [dict size $candidates] [worst_slack -max]]
}
set channel [open $build_dir/reports/final.eco.rpt w]
puts $channel "[llength $swapped] cells swapped to SLVT, worst setup [format %.1f [worst_slack -max]] ps at SS"
puts $channel [join $swapped \n]
close $channel
report_checks -path_delay max -group_path_count 5 -digits 1 >> $build_dir/reports/final.eco.rpt

# The placement blockages of the rows under the PLL ring's south side
# (place.tcl) go before the fill. Left in, they keep the fill out of those
# rows, and the n-wells of the cells in the open columns reach no tap.
# The band is found as place.tcl finds it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll_box [[$block findInst u_pll] getBBox]
set band_x0 [expr {[$pll_box xMin] - round($pll_ring * $dbu)}]
set band_x1 [expr {[$pll_box xMax] + round($pll_ring * $dbu)}]
set band_y1 [expr {[$pll_box yMin] - round($pll_ring * $dbu)}]
set band_y0 [expr {$band_y1 - round($pll_crossing_gap * $dbu)}]
set band_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == $band_y0 && [$box yMax] == $band_y1 &&
        [$box xMin] >= $band_x0 && [$box xMax] <= $band_x1} {
        lappend band_blockages $blockage
    }
}
if {![llength $band_blockages]} {
    error "no placement blockage of the PLL ring rows found"
}
foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
}
puts "PLL ring rows: [llength $band_blockages] blockages removed for the fill"

# Plain fillers only. They carry nothing but the rails, so they can go in
# after routing; the decap cells have M1 inside that the routed wires do
# not keep clear of.
filler_placement $final_fill_cells
check_placement -verbose
write_verilog $build_dir/final.v
save_stage final

# The swap leaves every wire, so the routed parasitics serve. The copy
# takes the database's date, because the timing checks take parasitics
# older than their database for stale.
file copy -force $build_dir/route.spef $build_dir/final.spef
exec touch -r $build_dir/final.odb $build_dir/final.spef
