# ===========================================================================
# lock_or_open.sdc  Bad input: lock's OR with test_mode held open
# ===========================================================================

# The OR gate that lock drives gets 0 on its other input, so that lock
# reaches the lock synchronizer and the reset event in shift mode again,
# as it did before lock was bounded by test_mode
set lock_pin [get_pins u_pll/lock]
foreach cell [get_fanout -from $lock_pin -only_cells -flat] {
    if {![string match OR2* [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[lsearch -exact [get_full_name [get_fanin -to $pin -startpoints_only -flat]] u_pll/lock] < 0} {
            set_case_analysis 0 $pin
        }
    }
}
