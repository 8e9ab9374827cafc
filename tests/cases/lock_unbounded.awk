# ===========================================================================
# lock_unbounded.awk  Top netlist with lock no longer bounded by test_mode
# ===========================================================================

# The first pass follows the PLL's lock output through its buffers, and the
# second ties the other input of the OR gate that lock drives to 0, so that
# lock reaches the core reset event and the lock synchronizer in test mode.
# A statement of the netlist runs from its cell name to its semicolon.

function statement_pins(text, pins,    rest, count) {
    delete pins
    rest = text
    while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
        pin = substr(rest, RSTART + 1, RLENGTH - 2)
        split(pin, parts, "(")
        net = parts[2]
        gsub(/^ +| +$/, "", net)
        pins[parts[1]] = net
        rest = substr(rest, RSTART + RLENGTH)
        count++
    }
    return count
}

FNR == 1 { open = 0 }

{
    text = (open ? text "\n" : "") $0
    open = ($0 !~ /;[ \t]*$/ && $0 !~ /^[ \t]*($|endmodule|\/\/|`)/)
    if (open) next
}

FNR == NR {
    split(text, words, " ")
    statement_pins(text, pins)
    if (text ~ /ann_pll +u_pll /) lock[pins["lock"]] = 1
    if (words[1] ~ /^(BUF|HB)/) buffer[pins["A"]] = pins["Y"]
    next
}

FNR == 1 && !followed {
    for (round = 0; round < 20; round++)
        for (net in lock)
            if (net in buffer) lock[buffer[net]] = 1
    followed = 1
}

!edits && text ~ /^ *OR2x[0-9]+_ASAP7_75t_[A-Z]+ / {
    statement_pins(text, pins)
    if (pins["A"] in lock && !(pins["B"] in lock)) { other = "B" }
    else if (pins["B"] in lock && !(pins["A"] in lock)) { other = "A" }
    else { print text; next }
    sub("\\." other "\\([^()]*\\)", "." other "(1'b0)", text)
    edits++
}

{ print text }

END {
    if (edits != 1) { print "lock_unbounded.awk: " edits + 0 " of 1 edit" > "/dev/stderr"; exit 1 }
}
