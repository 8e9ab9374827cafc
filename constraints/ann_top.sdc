# ===========================================================================
# ann_top.sdc  Top constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 714
set slow_period 10000

# The core clock starts at the PLL's output pin and reaches the spine and
# the slices through the functional leg of u_core_clk_mux
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
create_clock -name ref_clk -period $slow_period [get_ports ref_clk]
create_clock -name pclk -period $slow_period [get_ports pclk]

# The host clocks its side of the south, request and result interfaces from
# these forwarded copies of the core clock
create_generated_clock -name clk_south -source [get_pins u_pll/clk_out] \
    -master_clock core_clk -divide_by 1 [get_ports clk_south]
create_generated_clock -name clk_north -source [get_pins u_pll/clk_out] \
    -master_clock core_clk -divide_by 1 [get_ports clk_north]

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

# The timing views are written without the driver, because it would be
# counted into every arc of the view and then again at the chip.
if {![info exists ::omit_port_drivers] || !$::omit_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: every clock mux takes its functional leg, the reset
# synchronizers release through their two stages, and the clock gates
# follow their enables
set_case_analysis 0 [get_ports test_mode]

# The layout flow leaves scan_en free so that the scan paths get hold
# repair. It is static while the core runs, so it then gets a bound of half
# the shift period instead of a budget, and no hold check.
set scan_enable_timed [expr {[info exists ::scan_enable_timed] && $::scan_enable_timed}]
if {!$scan_enable_timed} {
    # scan_en is 0 in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # With scan_en at 0 every scan flop takes D, so the scan inputs reach
    # only the SI pins of the chain heads and carry nothing that is sampled.
    # Held at 0, so those pins get no unclocked arrival. The shift
    # constraints time the same paths against scan_clk, hold included.
    set_case_analysis 0 [get_ports {scan_in[*]}]
} else {
    # Static in functional operation; bounded as described above
    set_max_delay -ignore_clock_latency [expr {$slow_period / 2}] -from [get_ports scan_en]
    # No register samples a change of scan_en while the core runs
    set_false_path -hold -from [get_ports scan_en]
    # The scan inputs stay free here, so that the port buffers reach them
    # too. They reach the chain heads with no clock of this mode and get
    # the same bound.
    set_max_delay -ignore_clock_latency [expr {$slow_period / 2}] -from [get_ports {scan_in[*]}]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The outside budgets of the integration notes (section 1), in both
# directions of each interface. The host clocks its side of the south,
# request and result interfaces from clk_south and clk_north, so those
# budgets count from the forwarded clock at its pin. The clock tree stage
# hangs each forwarded clock on the tree beside its port registers, so
# that the pin and the registers see the edge together. The earliest
# change is the outside register's own clock to output, which is not
# counted.
set_input_delay -clock clk_south -max 360 [get_ports {south_valid south_kind[*] south_last south_data[*]}]
set_input_delay -clock clk_south -min 0 [get_ports {south_valid south_kind[*] south_last south_data[*]}]
set_output_delay -clock clk_south -max 360 [get_ports south_ready]
set_output_delay -clock clk_south -min 0 [get_ports south_ready]

# Requests
set_output_delay -clock clk_south -max 290 [get_ports {req_valid req_data[*]}]
set_output_delay -clock clk_south -min 0 [get_ports {req_valid req_data[*]}]
set_input_delay -clock clk_south -max 290 [get_ports req_ready]
set_input_delay -clock clk_south -min 0 [get_ports req_ready]

# Results
set_output_delay -clock clk_north -max 320 [get_ports {north_valid north_last north_data[*]}]
set_output_delay -clock clk_north -min 0 [get_ports {north_valid north_last north_data[*]}]
set_input_delay -clock clk_north -max 320 [get_ports north_ready]
set_input_delay -clock clk_north -min 0 [get_ports north_ready]

# APB
# The APB host has no forwarded clock, so its budget counts from the mean
# arrival of pclk at the port registers. Flat timing of both levels names
# the spine's own reference register, because the slices' registers would
# move the mean there.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    set apb_outside [list -clock pclk -reference_pin [get_pins [dict get $::port_reference pclk]]]
} else {
    set apb_outside [at_mean_arrival pclk]
}
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------

# Each reset port is asserted at any time and released through a
# synchronizer in the APB or reference domain, whose period bounds it
set reset_ports [get_ports {rst_n presetn ref_rst_n}]
# Asynchronous resets, bounded by one period of the receiving domain
set_max_delay -ignore_clock_latency $slow_period -from $reset_ports
# Asynchronous resets have no hold relation to any clock
set_false_path -hold -from $reset_ports

# Lock has no timing arc in the PLL's view. It reaches the lock
# synchronizer's first stage and, through the reset event, the asynchronous
# pins of the core and port reset synchronizers.
# Asynchronous PLL output, bounded by one period of the APB domain. The
# timer starts these paths at the pin only because of this bound.
set_max_delay -ignore_clock_latency $slow_period -from [get_pins u_pll/lock]
# No hold exception goes with it. Without an arc no early path starts at
# the pin, so a set_false_path -hold from it would match nothing.

# The scan outputs carry no data in functional mode, where scan_en is 0,
# and no outside clock relates to them
# Unused in functional mode; bounded by half the shift period
set_max_delay -ignore_clock_latency [expr {$slow_period / 2}] -to [get_ports {scan_out[*]}]
# Unused in functional mode, so there is no hold relation
set_false_path -hold -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# Every crossing between the APB domain and the core or the reference
# domain passes a two-stage synchronizer or a bus held stable under a
# synchronized handshake. Each is bounded by the period of the faster
# clock, so that a bus settles before its handshake is seen, and has no
# hold check, because the clocks are asynchronous.

# APB registers to the core: enable, register requests, reset event
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
# Asynchronous clocks, so there is no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Core to the APB registers: answers to register requests, running status
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
# Asynchronous clocks, so there is no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# APB to the reference domain: PLL configuration request and value
set_max_delay -ignore_clock_latency $slow_period -from [get_clocks pclk] -to [get_clocks ref_clk]
# Asynchronous clocks, so there is no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks ref_clk]

# Reference domain to APB: acknowledge and reset status
set_max_delay -ignore_clock_latency $slow_period -from [get_clocks ref_clk] -to [get_clocks pclk]
# Asynchronous clocks, so there is no hold relation
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks pclk]
