# ===========================================================================
# sdc_core_clock_fast.awk  Bad input: core clock 10 ps short
# ===========================================================================

/^create_clock -name core_clk / { sub(/-period 714\.0000/, "-period 704.0000") }
{ print }
