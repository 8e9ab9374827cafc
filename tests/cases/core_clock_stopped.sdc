# ===========================================================================
# core_clock_stopped.sdc  Bad input: core clock held at its mux
# ===========================================================================

set_disable_timing [get_cells u_core_clk_mux.u_mux]
