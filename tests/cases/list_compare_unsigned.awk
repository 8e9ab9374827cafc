# ===========================================================================
# list_compare_unsigned.awk  Lane list compare without the score's sign
# ===========================================================================

# file: rtl/ann_lane_list.sv
# check: BENCH FAIL lane list out of order

# The top group is compared unsigned, so negative scores rank first
/^    group_greater\[5\] = signed'\(left\[23:20\]\) > signed'\(right\[23:20\]\);$/ {
    edits++
    next
}

{ print }

END { if (edits != 1) { print "list_compare_unsigned.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
