# sic_node scan shift mode
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- clocks

set scan_period 10000

create_clock -name clk_scan -period $scan_period [get_ports clk_scan]
set_clock_uncertainty -setup 60 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Select clk_scan on every clock mux and hold the reset synchronisers released.
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------- drivers, loads and derates

set data_inputs {}
foreach port [all_inputs] {
  if {![string match clk_* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}

# Drive the clock ports like the data, from the last buffer of the top's trunk.
# The node's timing views are written with this driver removed (flow/node/abstract.tcl),
# because the view would otherwise count it into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [concat $data_inputs [all_outputs]]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories by 10 %, because the kit ships only their typical view.
# Their setup and hold checks grow by 10 % on both sides, so neither derate helps.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells
set_timing_derate -early 1.10 -cell_check $memory_cells
set_timing_derate -late 1.10 -cell_check $memory_cells

# ---------------------------------------------------------------- port budgets

source /opt/signoff/sdc.tcl

# Scan chains: scan_in and scan_out are registered on both sides (a lockup latch ends every
# chain), so 60 % of the period goes outside, as on the functional interfaces.
# Every other port keeps the same split against clk_scan, because all registers shift on it.
# scan_en is timed like the data, so both shift and capture cycles are covered, and the clock
# gates (SE = scan_en) keep passing the clock in the timer.
set scan_outside [expr {0.6 * $scan_period}]

# The functional clock ports reach only the clock muxes' functional legs, which the case
# analysis cuts; they take the same delay only so that every port has a clock.
set scan_inputs [get_ports {clk_core clk_fe clk_ring}]
foreach port $data_inputs {
  if {[get_full_name $port] ni {scan_mode rst_core_n rst_fe_n rst_ring_n}} {
    lappend scan_inputs $port
  }
}
set scan_reference [at_mean_arrival clk_scan]
set_input_delay {*}$scan_reference -max $scan_outside $scan_inputs
set_input_delay {*}$scan_reference -min 30 $scan_inputs
set_output_delay {*}$scan_reference -max $scan_outside [get_ports {chain_out_* est_ready head_* gram_done fe_tready ring_out_*}]
set_output_delay {*}$scan_reference -min -30 [all_outputs]

# scan_out leaves the chain-end lockup latch, which opens at the falling edge, so the node
# keeps half a period plus its own wiring and 40 % goes outside. The next level's scan_in
# (60 % outside) then still sees the half period that the latch gives away.
set_output_delay {*}$scan_reference -max [expr {0.4 * $scan_period}] [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous inputs

# The resets assert asynchronously and are released through reset_sync in each domain.
# Bound their wiring to 888.9 ps and drop hold, since removal is settled by the synchronisers.
set_input_delay {*}$scan_reference 0 [get_ports {rst_core_n rst_fe_n rst_ring_n}]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_ring_n}]
