# ===========================================================================
# config.tcl  Settings of the top after the release 1.2 ECO
# ===========================================================================

source flow/ann_top/config.tcl

# The OR with test_mode leaves lock no path in shift, and these
# constraints drop its bound
set shift_sdc constraints/ann_top_eco_shift.sdc
