# Sandhill-SIC top, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 60 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Shift
# Holding scan_mode high puts every flop of the top on clk_scan and holds the reset synchronisers released.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the functional clocks low in shift. The node views time their ports against
# these clock pins, so holding them leaves the nodes' functional arcs out of this mode.
set_case_analysis 0 [get_ports {clk_core clk_ring clk_fe0 clk_fe1 clk_fe2 clk_fe3}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Apply 10% to the order table and soft-bit buffer, delays and checks, because the kit ships
# only a typical view of them.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan chains
set scan [at_mean_arrival clk_scan]
# Time scan_en like the data instead of holding it, as the node's shift constraints do, so that
# capture cycles (scan_en low, every flop on clk_scan) are timed across the nodes' ports as well
# as shift. Held at 1, it also stopped OpenSTA's clock edge at every clock gate (SE is scan_en),
# so the flow left the gated registers, u_est's among them, untimed in shift.
set_input_delay {*}$scan -max 2000 [get_ports scan_en]
set_input_delay {*}$scan -min 0 [get_ports scan_en]
set_input_delay {*}$scan -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds them during shift. Timing them against clk_scan keeps every path into the flops bounded.
set functional_inputs [get_ports {fe*_tdata[*] fe*_tvalid fe*_tlast fe*_tuser[*] est_tdata[*] est_tvalid est_tlast est_tuser[*] soft_tready ring_in_data ring_in_frame}]
set functional_outputs [get_ports {fe*_tready est_tready soft_tdata[*] soft_tvalid soft_tlast soft_tuser[*] ring_out_data ring_out_frame}]
set_input_delay {*}$scan -max 2000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 2000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# Resets
# The reset synchronisers are held released by scan_mode, so the raw resets only need a bound to their flops.
set resets [get_ports {rst_core_n rst_ring_n rst_fe0_n rst_fe1_n rst_fe2_n rst_fe3_n}]
set_max_delay 888.9 -ignore_clock_latency -from $resets
# Hold on the asynchronous resets is covered by the synchronisers.
set_false_path -hold -from $resets
