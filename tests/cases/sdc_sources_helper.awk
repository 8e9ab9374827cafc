# ===========================================================================
# sdc_sources_helper.awk  Bad input: hand-off SDC that sources a helper
# ===========================================================================

# As the project's own constraints do, which a chip without the sign-off
# installation can't read
{ print }
NR == 1 { print "source /opt/signoff/sdc.tcl" }
