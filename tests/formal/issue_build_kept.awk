# ===========================================================================
# issue_build_kept.awk  Tree issue build flag kept through a reset
# ===========================================================================

# file: rtl/ann_slice_sequencer.sv

# Top mutant 104: issue_build takes its next value while reset_n is low
/^      issue_build <= 1'b0;$/ {
    sub(/1'b0/, "issue_build_next")
    edits++
}

{ print }

END { if (edits != 1) { print "issue_build_kept.awk: " edits " of 1 edits" > "/dev/stderr"; exit 1 } }
