# ===========================================================================
# reserve_every_candidate.awk  Result buffer reserved by every candidate
# ===========================================================================

# file: rtl/ann_exact_scorer.sv
# check: BENCH FAIL scorer free result buffers wrap

# The count of free buffers drops on the last beat of each candidate
/^      buffers_free <= buffers_free - \{1'b0, query_end\} \+ \{1'b0, buffer_release\};$/ {
    sub(/query_end/, "candidate_end")
    edits++
}

{ print }

END { if (edits != 1) { print "reserve_every_candidate.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
