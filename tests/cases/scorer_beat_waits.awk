# ===========================================================================
# scorer_beat_waits.awk  Every candidate beat waits for a result buffer
# ===========================================================================

# file: rtl/ann_exact_scorer.sv
# check: BENCH FAIL scorer held beat

# The beats before a query's last one are held while both buffers are full
/^  assign consume = available && \(query_active \|\| !empty_next\) && \(!last_beat \|\| buffer_ok\);$/ {
    sub(/\(!last_beat \|\| buffer_ok\)/, "buffer_ok")
    edits++
}

{ print }

END { if (edits != 1) { print "scorer_beat_waits.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
