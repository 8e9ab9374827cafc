# ===========================================================================
# lane_valid_held.awk  Stage 8 of lane 3 keeps its valid bit in reset
# ===========================================================================

# file: rtl/ann_lane.sv
# check: BENCH FAIL lane after a reset edge

# Slice mutant 24, in each slice. The lane finds its own name in %m.
BEGIN { lane = "g_lane[3].u_lane"; stage = 8 }

/^  logic             lane_clk;$/ {
    print
    print "  string case_path = $sformatf(\"%m\");"
    print "  bit    case_lane;"
    print "  initial case_lane = case_path.substr(case_path.len() - " length(lane) ", case_path.len() - 1) == \"" lane "\";"
    edits++
    next
}

/^        stage_valid\[stage\] <= 1'b0;$/ {
    print "        if (!(case_lane && stage == " stage ")) stage_valid[stage] <= 1'b0;"
    edits++
    next
}

{ print }

END { if (edits != 2) { print "lane_valid_held.awk: " edits " of 2 edits" > "/dev/stderr"; exit 1 } }
