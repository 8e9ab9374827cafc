# ===========================================================================
# read_select_on_empty.awk  Empty result moves the buffer read select
# ===========================================================================

# file: rtl/ann_results.sv
# check: BENCH FAIL list at the head of the result order finds buffer

# The next list is then read from the buffer that it was not written to
/^      if \(push && rank_last && !head_empty\) begin$/ {
    sub(/ && !head_empty/, "")
    edits++
}

{ print }

END { if (edits != 1) { print "read_select_on_empty.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
