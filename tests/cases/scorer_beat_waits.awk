# ===========================================================================
# scorer_beat_waits.awk  Last candidate beat waits with a result buffer free
# ===========================================================================

# file: rtl/ann_exact_scorer.sv
# check: BENCH FAIL scorer held beat

# A query's last beat then waits while one buffer is still free
/^  assign buffer_ok = buffers_free != '0;$/ {
    sub(/!= '0/, "> FREE_BITS'(1)")
    edits++
}

{ print }

END { if (edits != 1) { print "scorer_beat_waits.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
