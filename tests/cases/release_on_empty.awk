# ===========================================================================
# release_on_empty.awk  Buffer released by a result without a list
# ===========================================================================

# file: rtl/ann_results.sv
# check: BENCH FAIL scorer counts

# An empty result returns a buffer that it never took
/^      buffer_release <= push && rank_last && !head_empty;$/ {
    sub(/ && !head_empty/, "")
    edits++
}

{ print }

END { if (edits != 1) { print "release_on_empty.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
