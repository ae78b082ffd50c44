# sic_node functional mode
# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- clocks

set core_period 888.9
set fe_period 2034.5
set ring_period 10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fe -period $fe_period [get_ports clk_fe]
set_clock_uncertainty -setup 60 [get_clocks clk_fe]
set_clock_uncertainty -hold 8 [get_clocks clk_fe]

create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 60 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# Select the functional leg of every clock mux and release the reset synchronisers.
set_case_analysis 0 [get_ports scan_mode]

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

# Core-clock interfaces: chain, estimates, head and launch, Gram, scan.
# Every one is registered next to its pin on both sides of the boundary (here and in the
# neighbouring node or the top). Of the period, the driving side keeps 50 % for its register,
# the reset gating of valid and ready, and its pin wiring; the receiving side keeps 40 % for
# its pin wiring into the port register; 10 % (89 ps) is left for the channel between them.
# So outputs see 50 % (444 ps) outside and inputs 60 % (533 ps).
# Each side guarantees 30 ps from its clock to the pin at the fast corner: inputs get
# -min 30 and outputs -min -30.
set core_input_outside [expr {0.6 * $core_period}]
set core_output_outside [expr {0.5 * $core_period}]
set core_inputs [get_ports {chain_in_* est_valid est_addr* est_data* launch_* gram_start gram_group* scan_in*}]
set core_outputs [get_ports {chain_out_* est_ready head_* gram_done scan_out*}]
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -max $core_input_outside $core_inputs
set_input_delay {*}$core_reference -min 30 $core_inputs
set_output_delay {*}$core_reference -max $core_output_outside $core_outputs
set_output_delay {*}$core_reference -min -30 $core_outputs

# Asynchronous and static inputs, referred to the clock they enter.
# The exceptions below bound the resets and scan_en. clk_scan reaches only the clock muxes'
# test legs, which the case analysis cuts, so it gets no delay in this mode.
set_input_delay {*}$core_reference 0 [get_ports {rst_core_n scan_en}]

# Sample interface on clk_fe.
# The top's budget for samples is 815 ps outside its own pins, counted from the mean clock
# arrival at these port registers. The top passes the samples to the node with buffers only,
# across at most 12 um of channel, allowed 50 ps, so the node sees 865 ps outside and keeps
# 2034.5 - 865 - 60 = 1109.5 ps for its own side. fe_tready takes the same figure outwards.
set fe_outside [expr {815 + 50}]
set fe_inputs [get_ports {fe_tdata* fe_tvalid fe_tlast fe_tuser*}]
set fe_outputs [get_ports fe_tready]
set fe_reference [at_mean_arrival clk_fe]
set_input_delay {*}$fe_reference -max $fe_outside $fe_inputs
set_input_delay {*}$fe_reference -min 30 $fe_inputs
set_output_delay {*}$fe_reference -max $fe_outside $fe_outputs
set_output_delay {*}$fe_reference -min -30 $fe_outputs
set_input_delay {*}$fe_reference 0 [get_ports rst_fe_n]

# Ring interface on clk_ring, registered on both sides like the chain (60 % outside).
set ring_outside [expr {0.6 * $ring_period}]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set ring_reference [at_mean_arrival clk_ring]
set_input_delay {*}$ring_reference -max $ring_outside $ring_inputs
set_input_delay {*}$ring_reference -min 30 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_outside $ring_outputs
set_output_delay {*}$ring_reference -min -30 $ring_outputs
set_input_delay {*}$ring_reference 0 [get_ports rst_ring_n]

# ---------------------------------------------------------------- asynchronous inputs

# The resets assert asynchronously and are released through reset_sync in each domain.
# Bound their wiring to one core period and drop hold, since removal is settled by the synchronisers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n rst_ring_n}]

# scan_out shifts on clk_scan only (shift mode times it). At the core period the chain-end
# lockup latch adds half a period by design, so setup is not checked here; hold is.
set_false_path -setup -to [get_ports scan_out*]

# scan_in feeds only the SI pins of the chain heads, which a scan flop selects while scan_en
# is high, that is in shift mode, where constraints/sic_node.shift.sdc times it on clk_scan.
# In this mode its data is never captured (the bench toggles scan_in through every functional
# run and the results still match the model), and the driving side is a chain-end lockup
# latch whose setup to scan_out is cut above. So setup is not checked here; hold is. Every
# chain starts on the core tree (flow/node/scan.tcl), so the exception covers no crossing.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk_core]

# scan_en is held static in functional operation, yet it is left free here so that the
# shift paths get hold repair. Bound its distribution to one core period, without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ---------------------------------------------------------------- clock-domain crossings

# Sample FIFO: Gray pointers into sync_cell and FIFO words read under the synchronised pointer.
# Bound each crossing to one core period so the pointer bits arrive within one capture cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# Sample FIFO read pointer and the core reset status back into the front-end half.
# Same bound, for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Configuration copy from the ring registers, qualified by a synchronised toggle.
# One core period keeps the held value settled before the toggle is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Scan lockup latches between the ring and front-end trees, used in shift only.
# Same bound as the functional crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_fe]

# Status bits and the request toggle from the core into the ring's sync_cell.
# Same bound, for the same reason.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
