# Constraints as sign-off timed the small node in the shift mode, port delays only
set_input_delay 0.000 -clock [get_clocks {clk_scan}] -min -add_delay -reference_pin [get_pins {chain_out_sum_i_0_reg/CLK}] [get_ports {d_in}]
set_input_delay 2000.000 -clock [get_clocks {clk_scan}] -max -add_delay -reference_pin [get_pins {chain_out_sum_i_0_reg/CLK}] [get_ports {d_in}]
