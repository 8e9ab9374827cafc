# ===========================================================================
# empty_count_kept.awk  Count of a query without candidates never popped
# ===========================================================================

# file: rtl/ann_exact_scorer.sv
# check: BENCH FAIL result order queue written with

# The scorer then starts an empty result in every cycle
/^  assign count_pop = query_end \|\| empty_start;$/ {
    sub(/ \|\| empty_start/, "")
    edits++
}

{ print }

END { if (edits != 1) { print "empty_count_kept.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
