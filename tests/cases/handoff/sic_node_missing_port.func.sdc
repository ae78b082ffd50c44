# Small node, functional mode, naming a port that the netlist does not have
create_clock -name clk_core -period 888.9 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_input_delay 400.000 -clock [get_clocks {clk_core}] -max [get_ports {d_in}]
set_input_delay 30.000 -clock [get_clocks {clk_core}] -min [get_ports {d_in}]
set_output_delay 400.000 -clock [get_clocks {clk_core}] -max [get_ports {d_out}]
set_output_delay -30.000 -clock [get_clocks {clk_core}] -min [get_ports {d_out d_gone}]
