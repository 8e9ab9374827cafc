# ===========================================================================
# ann_slice.sdc  Slice constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period 714

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% at every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The timing views are written without the driver, because it would be
# counted into every arc of the view and then again at the top.
if {![info exists ::omit_port_drivers] || !$::omit_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# Held at 0 in functional mode. The layout flow leaves it free instead and
# gives it a budget below, so that the shift paths get hold repair.
set scan_enable_timed [expr {[info exists ::scan_enable_timed] && $::scan_enable_timed}]
if {!$scan_enable_timed} {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every slice port is registered on both sides of the boundary, so each
# side owns half the period less the 5% that its port registers may stand
# off the mean clock arrival: 357 - 36 = 321 ps. The outside therefore
# takes 714 - 321 = 393 ps, which leaves the slice 296 ps after the setup
# uncertainty. The earliest change is the outside register's own clock to
# output, which is not counted.
set port_skew 36
set outside_max [expr {$period - ($period / 2.0 - $port_skew)}]
set outside_min 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Broadcast input
set broadcast_inputs [get_ports {in_valid in_kind[*] in_last in_data[*]}]
set_input_delay {*}$outside -max $outside_max $broadcast_inputs
set_input_delay {*}$outside -min $outside_min $broadcast_inputs

# Control from the spine
# lut_shift changes only while no query is in flight, but nothing in the
# hardware proves that, so it keeps the full budget and no exception.
set control_inputs [get_ports {rst_n lut_shift[*] set_free}]
set_input_delay {*}$outside -max $outside_max $control_inputs
set_input_delay {*}$outside -min $outside_min $control_inputs

# Candidates and status to the spine
set spine_outputs [get_ports {query_credit scan_done cand_*}]
set_output_delay {*}$outside -max $outside_max $spine_outputs
set_output_delay {*}$outside -min $outside_min $spine_outputs

# Scan chain ends
# They carry functional data from the last register of each chain, and
# are timed like any other port.
set_input_delay {*}$outside -max $outside_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]

# Scan enable in the layout flow, with the outside share of shift mode
if {$scan_enable_timed} {
    set shift_period 10000
    set shift_outside_max [expr {$shift_period - ($shift_period / 2.0 - $port_skew)}]
    set_input_delay {*}$outside -max $shift_outside_max [get_ports scan_en]
    set_input_delay {*}$outside -min $outside_min [get_ports scan_en]

    # scan_en changes only on the shift clock, whose 10 ns are 14 core
    # periods, so its paths get that time less the outside share, as they
    # do in shift mode (4 ps tighter here). Hold stays at the launch edge.
    set_multicycle_path -setup 14 -from [get_ports scan_en]
    set_multicycle_path -hold 13 -from [get_ports scan_en]
}
