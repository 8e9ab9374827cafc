# ===========================================================================
# ann_slice_shift.sdc  Slice constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period 10000

create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# Port budgets
# ---------------------------------------------------------------------------

# The same split as in functional mode: half the period to each side, less
# 36 ps of port register skew, so the outside takes 5036 ps.
set port_skew 36
set outside_max [expr {$period - ($period / 2.0 - $port_skew)}]
set outside_min 0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$outside -max $outside_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $outside_min [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]

# Functional ports
# Their registers shift too, so they keep a budget on the shift clock.
set functional_inputs [get_ports {rst_n lut_shift[*] set_free in_valid in_kind[*] in_last in_data[*]}]
set_input_delay {*}$outside -max $outside_max $functional_inputs
set_input_delay {*}$outside -min $outside_min $functional_inputs

set functional_outputs [get_ports {query_credit scan_done cand_*}]
set_output_delay {*}$outside -max $outside_max $functional_outputs
set_output_delay {*}$outside -min $outside_min $functional_outputs

# Scan enable
# It is 1 while the chains shift and 0 for each capture, and it is the test
# enable of every clock gate. Timed as a port and not held, so that its tree
# and the capture paths are checked on the shift clock too.
set_input_delay {*}$outside -max $outside_max [get_ports scan_en]
set_input_delay {*}$outside -min $outside_min [get_ports scan_en]
