# ===========================================================================
# south_budget_mean.sdc  Bad input: south budget from the mean arrival
# ===========================================================================

set south_inputs [get_ports {south_valid south_kind[*] south_last south_data[*]}]
unset_input_delay $south_inputs
if {[info exists ::port_reference]} {
    set south_reference [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference core_clk]]]
} else {
    set south_reference [at_mean_arrival core_clk]
}
set_input_delay {*}$south_reference -max 360 $south_inputs
set_input_delay {*}$south_reference -min 0 $south_inputs
