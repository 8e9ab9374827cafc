# ===========================================================================
# wire_over_pll.awk  One net routed on M3 across the PLL
# ===========================================================================

# The first pass finds the PLL, the second gives the pclk net a vertical
# M3 wire through the middle of the PLL and its ring. A routed net gets it
# as one more segment after its first.
FNR == NR {
    if ($2 == "u_pll") {
        match($0, /\( [0-9]+ [0-9]+ \)/)
        split(substr($0, RSTART + 2, RLENGTH - 4), pll, " ")
    }
    next
}

/^NETS / { nets = 1 }
nets && !done && /^    - pclk \(/ {
    x = pll[1] + 15012
    wire = "M3 ( " x " " (pll[2] - 10000) " ) ( " x " " (pll[2] + 34000) " )"
    if (sub(/ ;$/, "\n      + ROUTED " wire " ;")) {
        done = 1
    } else {
        routed = 1
    }
    print
    next
}
routed && !done && /^      \+ ROUTED / {
    print
    print "      NEW " wire
    done = 1
    next
}
{ print }
