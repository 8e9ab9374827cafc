# ===========================================================================
# check_vt.tcl  SLVT share of a level, placed and final
# ===========================================================================

source tests/checks/load.tcl

set slvt_max 25.0

# Logic cells by flavour, and the masters of no known flavour
proc count_flavors {block} {
    set count [dict create L 0 R 0 SL 0]
    set other {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]

        # Taps, end caps, fill and decaps carry no function
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || \
            [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
            dict incr count $flavor
        } else {
            lappend other [$master getName]
        }
    }
    dict set count cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
    dict set count other [lsort -unique $other]
    return $count
}

run_check check_vt {
    load_settings

    # Counts of both layouts
    set counts {}
    foreach {layout file} [list placed $def_file final [required_env CHECK_FINAL_DEF]] {
        set block [load_design $file]
        dict set counts $layout [count_flavors $block]
        odb::dbDatabase_destroy [$block getDataBase]
    }

    # Flavours
    foreach layout {placed final} {
        set other [dict get $counts $layout other]
        result [expr {[llength $other] == 0}] cell_flavors "$layout, cells of no known flavour" \
            "[llength $other] masters[expr {[llength $other] ? ": [join [lrange $other 0 4] {, }]" : ""}]"
    }

    # SLVT shares
    foreach layout {placed final} {
        set count [dict get $counts $layout]
        set cells [dict get $count cells]
        set share [expr {$cells ? 100.0 * [dict get $count SL] / $cells : 0.0}]
        set object [format "%d cells: LVT %d, RVT %d, SLVT %d" $cells [dict get $count L] [dict get $count R] [dict get $count SL]]

        # The cap binds the signed-off layout, and the stages after placement
        # have moved the share both ways (down at the slice, up at the top),
        # so the placed share is reported and never fails on its own.
        if {$layout eq "placed"} {
            set note [expr {$share > $slvt_max ? [format ", over %.0f%%" $slvt_max] : ""}]
            puts [format "%-4s  %-18s  %-44s  %s" INFO slvt_share_placed $object \
                [format "%.1f%%%s, not judged" $share $note]]
            continue
        }
        result [expr {$cells > 0 && $share <= $slvt_max}] slvt_share_final $object \
            [format "%.1f%%, at most %.0f%%" $share $slvt_max]
    }
}
