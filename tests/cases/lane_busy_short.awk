# ===========================================================================
# lane_busy_short.awk  Lane busy without its last four stages
# ===========================================================================

# file: rtl/ann_lane.sv
# check: BENCH FAIL lane list insert and pop

# The merge can then pop a list while codes still enter it
/^    for \(int stage = 1; stage <= DEPTH; stage\+\+\) begin$/ && !edits {
    sub(/DEPTH/, "DEPTH - 4")
    edits++
}

{ print }

END { if (edits != 1) { print "lane_busy_short.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
