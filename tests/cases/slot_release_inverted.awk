# ===========================================================================
# slot_release_inverted.awk  Query slot freed without its release
# ===========================================================================

# file: rtl/ann_query_buffer.sv
# check: BENCH FAIL query slots

# Slice mutant 31: a slot is freed in every cycle that releases nothing
/^      end else if \(release_valid && int'\(release_slot\) == slot\) begin$/ {
    sub(/release_valid &&/, "!release_valid \\&\\&")
    edits++
}

{ print }

END { if (edits != 1) { print "slot_release_inverted.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
