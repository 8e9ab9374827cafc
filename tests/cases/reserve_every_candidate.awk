# ===========================================================================
# reserve_every_candidate.awk  Result buffer reserved by every candidate
# ===========================================================================

# file: rtl/ann_exact_scorer.sv
# check: BENCH FAIL scorer counts

# The count of free buffers drops on the last beat of each candidate, so it
# leaves 0 to 4 within a query of more than four candidates
/^      buffers_free <= buffers_free - FREE_BITS'\(query_end\) \+ FREE_BITS'\(buffer_release\);$/ {
    sub(/query_end/, "candidate_end")
    edits++
}

{ print }

END { if (edits != 1) { print "reserve_every_candidate.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
