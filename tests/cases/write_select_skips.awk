# ===========================================================================
# write_select_skips.awk  Result buffer write select steps by two
# ===========================================================================

# file: rtl/ann_results.sv
# check: BENCH FAIL list written into full result buffer

# Lists then go to buffers 0 and 2 only, so the third list of three
# outstanding overwrites the first while north reads it out
/^        write_select <= write_select \+ BUFFER_BITS'\(1\);$/ {
    sub(/BUFFER_BITS'\(1\)/, "BUFFER_BITS'(2)")
    edits++
}

{ print }

END { if (edits != 1) { print "write_select_skips.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
