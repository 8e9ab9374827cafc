# ===========================================================================
# test_mode_low.sdc  Bad input: test_mode at 0 in shift mode
# ===========================================================================

# With the test-mode hold taken off, lock reaches the reset event and the
# lock synchronizer again, as it did before lock was bounded by test_mode
set_case_analysis 0 [get_ports test_mode]
