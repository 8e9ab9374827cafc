# ===========================================================================
# slvt_over_cap.awk  Just enough LVT logic cells swapped to SLVT
# ===========================================================================

# Logic cells as the check counts them, leaving out taps, fill and decaps
function logic_cell() {
    return components && $1 == "-" && $3 ~ /_ASAP7_75t_(L|R|SL)$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/
}

/^COMPONENTS / { components = 1 }
/^END COMPONENTS/ { components = 0 }

# First pass, counts
FNR == NR {
    if (logic_cell()) {
        cells++
        if ($3 ~ /_SL$/) slvt++
        if ($3 ~ /_L$/) lvt++
    }
    next
}

# The swaps are spread over the LVT cells and bring the share to 26%,
# just over the cap of 25%
FNR == 1 {
    wanted = int(0.26 * cells + 0.999) - slvt
    step = wanted > 0 && lvt > wanted ? int(lvt / wanted) : 1
}
logic_cell() && $3 ~ /_L$/ && swapped < wanted {
    seen++
    if (seen % step == 0) {
        sub(/_ASAP7_75t_L \+/, "_ASAP7_75t_SL +")
        swapped++
    }
}
{ print }
