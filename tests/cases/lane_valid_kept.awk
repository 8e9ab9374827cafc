# ===========================================================================
# lane_valid_kept.awk  Stage 7 of lane 4 keeps its valid bit in reset
# ===========================================================================

# file: rtl/ann_lane.sv
# check: BENCH FAIL lane after a reset edge

# Slice mutant 103, in each slice. The lane finds its own name in %m.
BEGIN { lane = "g_lane[4].u_lane"; stage = 7 }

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

END { if (edits != 2) { print "lane_valid_kept.awk: " edits " of 2 edits" > "/dev/stderr"; exit 1 } }
