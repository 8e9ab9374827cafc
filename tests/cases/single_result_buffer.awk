# ===========================================================================
# single_result_buffer.awk  Results unit writes and reads buffer 0 alone
# ===========================================================================

# file: rtl/ann_results.sv
# check: BENCH FAIL list written into full result buffer

# Both selects stay at buffer 0, so a list written while north still holds
# an earlier one overwrites it, as with a single result buffer
/^        (write|read)_select <= (write|read)_select \+ BUFFER_BITS'\(1\);$/ {
    sub(/(write|read)_select \+ BUFFER_BITS'\(1\)/, "'0")
    edits++
}

{ print }

END { if (edits != 2) { print "single_result_buffer.awk: " edits " of 2 edits" > "/dev/stderr"; exit 1 } }
