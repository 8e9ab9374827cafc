# ===========================================================================
# lock_unbounded.awk  Top netlist in which lock reaches a scan flop
# ===========================================================================

# Synthesis folds test_mode into the core reset event's test-mode branch,
# so lock reaches no scan flop there, and tying open the OR of lock and
# test_mode changes no capture. This edit instead gives core_down, the
# register at which the fault of an unbounded lock was seen, the PLL's
# lock net as its data, as that fault would in capture.
# A statement of the netlist runs from its cell name to its semicolon.

FNR == 1 { open = 0 }

{
    text = (open ? text "\n" : "") $0
    open = ($0 !~ /;[ \t]*$/ && $0 !~ /^[ \t]*($|endmodule|\/\/|`)/)
    if (open) next
}

FNR == NR {
    if (text ~ /ann_pll +u_pll / && match(text, /\.lock\([^()]*\)/)) {
        lock = substr(text, RSTART + 6, RLENGTH - 7)
        gsub(/^ +| +$/, "", lock)
    }
    next
}

lock != "" && !edits && text ~ /^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +\\u_apb_regs\.core_down[$ ]/ {
    if (sub(/\.D\([^()]*\)/, ".D(" lock ")", text)) edits++
}

{ print text }

END {
    if (edits != 1) { print "lock_unbounded.awk: " edits + 0 " of 1 edit" > "/dev/stderr"; exit 1 }
}
