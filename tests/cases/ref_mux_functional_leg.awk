# ===========================================================================
# ref_mux_functional_leg.awk  Reference mux keeps ref_clk in test mode
# ===========================================================================

# file: rtl/ann_clock_mux.sv
# check: BENCH FAIL clock mux in test mode

# Top mutant 31: test_mode held at 0 on the select inverter of the
# reference mux alone. The mux finds its own name in %m.
BEGIN { mux = "u_ref_clk_mux" }

/^  logic functional_select;$/ {
    print
    print "  string case_path = $sformatf(\"%m\");"
    print "  bit    case_mux;"
    print "  initial case_mux = case_path.substr(case_path.len() - " length(mux) ", case_path.len() - 1) == \"" mux "\";"
    edits++
    next
}

/^    \.A \(test_mode\),$/ {
    print "    .A (case_mux ? 1'b0 : test_mode),"
    edits++
    next
}

{ print }

END { if (edits != 2) { print "ref_mux_functional_leg.awk: " edits " of 2 edits" > "/dev/stderr"; exit 1 } }
