# ===========================================================================
# lane_busy_late.awk  Lane 1 not busy while it prepares a scan
# ===========================================================================

# file: rtl/ann_lane.sv
# check: BENCH FAIL lane not busy

# Slice mutant 102, in each slice. The lane finds its own name in %m.
BEGIN { lane = "g_lane[1].u_lane" }

/^  logic             lane_clk;$/ {
    print
    print "  string case_path = $sformatf(\"%m\");"
    print "  bit    case_lane;"
    print "  initial case_lane = case_path.substr(case_path.len() - " length(lane) ", case_path.len() - 1) == \"" lane "\";"
    edits++
    next
}

/^    busy = prepare_select \|\| prepare_start \|\| queue_ready \|\| issuing;$/ {
    print "    busy = (!case_lane && (prepare_select || prepare_start)) || queue_ready || issuing;"
    edits++
    next
}

{ print }

END { if (edits != 2) { print "lane_busy_late.awk: " edits " of 2 edits" > "/dev/stderr"; exit 1 } }
