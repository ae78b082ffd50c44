# Constraints as sign-off timed the small node in the functional mode, port delays only
set_input_delay 30.000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {chain_out_sum_i_0_reg/CLK}] [get_ports {d_in}]
set_input_delay 400.000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {chain_out_sum_i_0_reg/CLK}] [get_ports {d_in}]
