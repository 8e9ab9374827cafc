# ===========================================================================
# result_budget_tight.sdc  Result outputs with 80 ps more outside
# ===========================================================================

set_output_delay -clock clk_north -max 400 [get_ports {north_valid north_last north_data[*]}]
