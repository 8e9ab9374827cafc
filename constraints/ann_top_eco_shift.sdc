# ===========================================================================
# ann_top_eco_shift.sdc  Top constraints after the ECO, scan shift
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period 10000

# scan_clk reaches every register of both levels through the test legs of
# u_core_clk_mux, u_ref_clk_mux and u_pclk_mux
create_clock -name scan_clk -period $period [get_ports scan_clk]
# The forwarded clock ports carry scan_clk in shift
create_generated_clock -name clk_south -source [get_ports scan_clk] \
    -master_clock scan_clk -divide_by 1 [get_ports clk_south]
create_generated_clock -name clk_north -source [get_ports scan_clk] \
    -master_clock scan_clk -divide_by 1 [get_ports clk_north]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

if {![info exists ::omit_port_drivers] || !$::omit_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift: every clock mux takes scan_clk, the PLL is bypassed and the reset
# synchronizers pass their ports straight through
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held. It is 1 while the chains shift and 0 for each
# capture, and it is the test enable of every clock gate, so it is timed as
# a port below, and the capture paths are timed on the shift clock too.

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tester drives and samples every port on scan_clk. It takes 40% of the
# period outside, the APB interface's share, so 6 ns stay inside for the
# longest path, from a south pin to the far end of an upper slice's edge
# (about 480 um) or back.
set outside_max [expr {0.4 * $period}]
set outside_min 0

# Flat timing of both levels names the spine's own reference register,
# because the slices' registers would move the mean there.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    set outside [list -clock scan_clk -reference_pin [get_pins [dict get $::port_reference scan_clk]]]
} else {
    set outside [at_mean_arrival scan_clk]
}

# Scan chains
set_input_delay {*}$outside -max $outside_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]

# Scan enable
set_input_delay {*}$outside -max $outside_max [get_ports scan_en]
set_input_delay {*}$outside -min $outside_min [get_ports scan_en]

# Functional ports
# Their registers shift too, so they keep a budget on the shift clock. The
# resets reach the registers' synchronous resets through the bypass.
set functional_inputs [get_ports {south_valid south_kind[*] south_last south_data[*] req_ready north_ready
                                  apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]
                                  rst_n presetn ref_rst_n}]
set_input_delay {*}$outside -max $outside_max $functional_inputs
set_input_delay {*}$outside -min $outside_min $functional_inputs

set functional_outputs [get_ports {south_ready req_valid req_data[*] north_valid north_last north_data[*]
                                   apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$outside -max $outside_max $functional_outputs
set_output_delay {*}$outside -min $outside_min $functional_outputs

# Forwarded clocks
# They carry scan_clk in shift, and the tester clocks nothing from them,
# so their ports have no budget in this mode.

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# Lock has no timing arc in the PLL's view, and in test mode the OR with
# test_mode holds the lock synchronizer's input and the reset event at 1.
# No path starts at u_pll/lock in this mode, so it has no bound here.
