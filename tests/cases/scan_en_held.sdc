# ===========================================================================
# scan_en_held.sdc  Bad input: scan_en held at 1 in shift mode
# ===========================================================================

# The hold that the shift constraints once had, which leaves the enable
# tree untimed
set_case_analysis 1 [get_ports scan_en]
