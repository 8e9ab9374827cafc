# ===========================================================================
# issue_valid_kept.awk  Tree issue valid bit kept through a reset
# ===========================================================================

# file: rtl/ann_slice_sequencer.sv

# The tree can go on issuing after a reset, which the sequencer's
# equivalence proof must refuse
/^      issue_valid <= 1'b0;$/ {
    sub(/1'b0/, "issue_valid_next")
    edits++
}

{ print }

END { if (edits != 1) { print "issue_valid_kept.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
