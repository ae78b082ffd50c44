# Sandhill-SIC top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

foreach node {0 1 2 3} {
  create_clock -name clk_fe$node -period 2034.5 [get_ports clk_fe$node]
  set_clock_uncertainty -setup 60 [get_clocks clk_fe$node]
  set_clock_uncertainty -hold 8 [get_clocks clk_fe$node]
}

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 60 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Scan clock
# The node views carry clk_scan arcs on every port (from the shift-mode view), so that the shift
# mode times capture paths across the nodes, and clk_scan is clocked here too, which keeps the
# nodes' scan pins clocked. With scan_mode low no register runs on clk_scan, so the paths between
# it and the functional clocks (the lockup latches at the chain ends into the nodes' scan_in) are
# never captured.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 60 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]
set functional_clocks [get_clocks {clk_core clk_ring clk_fe*}]

# Split the nodes' ports into scan pins and the rest
set node_inputs {}
set node_outputs {}
foreach pin [get_pins {u_node0/* u_node1/* u_node2/* u_node3/*}] {
  set name [lindex [split [get_full_name $pin] /] end]
  if {[string match scan_* $name] || [string match clk_* $name]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend node_inputs $pin
  } elseif {[get_property $pin direction] eq "output"} {
    lappend node_outputs $pin
  }
}
# Leave out the clk_scan arcs of the nodes' functional ports
# The node views merge the shift-mode view's clk_scan arcs into every port, for the shift mode's
# capture paths. With scan_mode low every node register runs on its functional clock (the node's
# clock muxes select the functional leg), so these arcs stand for no path in this mode. They are
# disabled on the node instances, one port at a time; the scan pins keep their clk_scan arcs and
# the bounds below. The flat netlist (scripts/flat_timing.tcl) has no such arcs, since the
# nodes are hierarchical there, so nothing is disabled when no node view is loaded.
if {[llength [get_lib_cells -quiet */sic_node]]} {
  foreach pin [concat $node_inputs $node_outputs] {
    set instance [get_cells -of_objects $pin]
    set port [lindex [split [get_full_name $pin] /] end]
    # No node register runs on clk_scan with scan_mode low: the shift view's arc is not a path here
    set_disable_timing -from clk_scan -to $port $instance
  }
}
# Bound the chain ends into the nodes' scan pins by one core period, as no edge of clk_scan captures them here
set_max_delay -ignore_clock_latency 888.9 -from $functional_clocks -to [get_clocks clk_scan]
# Bound the nodes' scan outputs into the top's chains by one core period for the same reason
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk_scan] -to $functional_clocks
# Skip hold into clk_scan, whose edges never capture in this mode
set_false_path -hold -from $functional_clocks -to [get_clocks clk_scan]
# Skip hold out of clk_scan, whose edges never launch in this mode
set_false_path -hold -from [get_clocks clk_scan] -to $functional_clocks

# Test mode off
# Holding scan_mode low selects the functional leg of every clock mux and lets the reset synchronisers act.
set_case_analysis 0 [get_ports scan_mode]
# Holding scan_en low takes every scan flop's functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Estimate stream
set core [at_mean_arrival clk_core]
set est_inputs [get_ports {est_tdata[*] est_tvalid est_tlast est_tuser[*]}]
set_input_delay {*}$core -max 400 $est_inputs
set_input_delay {*}$core -min 0 $est_inputs
set_output_delay {*}$core -max 400 [get_ports est_tready]
set_output_delay {*}$core -min 0 [get_ports est_tready]

# Soft-bit stream
set soft_outputs [get_ports {soft_tdata[*] soft_tvalid soft_tlast soft_tuser[*]}]
set_output_delay {*}$core -max 445 $soft_outputs
set_output_delay {*}$core -min 0 $soft_outputs
set_input_delay {*}$core -max 445 [get_ports soft_tready]
set_input_delay {*}$core -min 0 [get_ports soft_tready]

# Sample streams
foreach node {0 1 2 3} {
  set front_end [at_mean_arrival clk_fe$node]
  set sample_inputs [get_ports "fe${node}_tdata[*] fe${node}_tvalid fe${node}_tlast fe${node}_tuser[*]"]
  set_input_delay {*}$front_end -max 815 $sample_inputs
  set_input_delay {*}$front_end -min 0 $sample_inputs
  set_output_delay {*}$front_end -max 815 [get_ports fe${node}_tready]
  set_output_delay {*}$front_end -min 0 [get_ports fe${node}_tready]
}

# Configuration ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data ring_out_frame}]

# Scan ports
# They carry no data in this mode. Half a core period outside gives them a budget like any
# other port; the exceptions below leave hold checked on both.
set_input_delay {*}$core -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_out leaves node3's chain-end lockup latch, which opens at the falling edge, so setup
# is checked in shift mode only, as in the node's own constraints; hold stays.
set_false_path -setup -to [get_ports {scan_out[*]}]
# scan_in reaches only the SI pins of the chain heads, which capture while scan_en is high,
# that is in shift mode (constraints/sic_top.shift.sdc). In this mode its data is never
# captured: the bench toggles scan_in through every functional run and the results still
# match the model. So setup is not checked here either; hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Resets
# The resets assert asynchronously and are released through reset_sync in every domain, so bound their delay
# to one core period and leave out hold, which the synchronisers make irrelevant.
set resets [get_ports {rst_core_n rst_ring_n rst_fe0_n rst_fe1_n rst_fe2_n rst_fe3_n}]
set_max_delay 888.9 -ignore_clock_latency -from $resets
# Hold on the asynchronous resets is covered by the synchronisers.
set_false_path -hold -from $resets

# Ring and core crossings
# Toggles, status bits and held configuration pass between clk_ring and clk_core through sync_cell or
# under a synchronised toggle, so bound the wire and logic delay to one core period and drop hold.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Status bits and the core's request toggle cross back the same way.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The receiving synchroniser samples at an arbitrary phase, so a hold check between the clocks means nothing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same crossing in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
