# Small node, scan shift mode
source /opt/signoff/sdc.tcl

create_clock -name clk_scan -period 10000 [get_ports clk_core]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports d_out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 2000 [get_ports d_in]
set_input_delay {*}$scan -min 0 [get_ports d_in]
set_output_delay {*}$scan -max 2000 [get_ports d_out]
set_output_delay {*}$scan -min 0 [get_ports d_out]
