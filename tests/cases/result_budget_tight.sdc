# ===========================================================================
# result_budget_tight.sdc  Result outputs with 280 ps more outside
# ===========================================================================

set_output_delay -clock clk_north -max 600 [get_ports {north_valid north_last north_data[*]}]
