# ===========================================================================
# buffer_wait_dropped.awk  Last candidate beat taken with no buffer free
# ===========================================================================

# file: rtl/ann_exact_scorer.sv
# check: BENCH FAIL list written into full result buffer

# A third list then overwrites a buffer that north has not read out
/^  assign consume = available && \(query_active \|\| !empty_next\) && \(!last_beat \|\| buffer_ok\);$/ {
    sub(/ && \(!last_beat \|\| buffer_ok\)/, "")
    edits++
}

{ print }

END { if (edits != 1) { print "buffer_wait_dropped.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
