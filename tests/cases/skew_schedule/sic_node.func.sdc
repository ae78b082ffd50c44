# Small node with the skew schedule's groups, functional mode
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports d_in]
set_output_delay 100 -clock clk_core [get_ports d_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
