# ===========================================================================
# scan_in_free.sdc  Bad input: one scan input left free in functional mode
# ===========================================================================

unset_case_analysis [get_ports {scan_in[0]}]
