# Top-level routing
source flow/top/settings.tcl
source flow/backend.tcl
source flow/top/swaps.tcl
begin_top_stage flow/top/route.tcl
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set route_start [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "global"}]

# ---------------------------------------------------------------- design and kit

# Start from the tree after the shift-mode hold repair, or from a saved step: the global route
# (detail) or the first detailed route (eco)
read_top_database $top_dir/[dict get {global 4_shift detail 5_1_grt eco 5_2_droute} $route_start].odb

set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# ---------------------------------------------------------------- global route

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply mesh. M2 carries the follow-pin rails and the pin access of
# every cell, so it gets the largest reduction.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
if {$route_start eq "global"} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$signal_layer_max 0.2

  pin_access
  # A few overflows may be left to the detailed router, which has every track: scratch run t8
  # ended with 6, all in gcells beside the order table's pin channel. Whatever the router leaves
  # stands in the sign-off run's routing and drc checks.
  global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose \
    -allow_congestion

  estimate_parasitics -global_routing
  report_to grt_timing_before.txt {
    puts "global route, before repair"
    report_slack_table
  }

  # Repair at global route
  # Placement parasitics understate the long nets between the strip and the nodes, so setup and
  # hold are repaired again on the routed estimate.
  # The slew margin leaves room for the detours of detailed routing: rel-7 routed ten pins of
  # the order unit over the 320 ps limit at SS (up to 328.9 ps) after they had passed here.
  repair_design_with_test_ports -slew_margin 15
  # No buffer removal: it took the wire buffers off launch_valid[3], whose 300 um to node3
  # then read 911 ps of slew at the block pin (which has no slew limit for repair_design to
  # see) and set the worst path after the tree (-113.7 ps on the first scratch top).
  # The setup margin covers what detailed routing takes: rel-7 read -3.6 ps at sign-off from
  # soft_tready into the soft-bit buffer's skid register, which had passed here.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75 -skip_buffer_removal
  repair_timing -hold -hold_margin 10 -max_utilization 75

  # Legalize the repaired cells and route the nets that moved
  global_route -start_incremental
  puts "route: [join_region_groups] repair cells join the strip's fences"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt -allow_congestion
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  report_to grt_timing.txt {
    puts "global route, after repair"
    report_slack_table
    report_check_types -max_slew -max_capacitance -max_fanout
  }
  report_to grt_paths.txt {
    report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew} -digits 1
  }
  check_antennas -report_file $reports/grt_antennas.txt

  write_db $top_dir/5_1_grt.odb
  puts [format "route: global route done at %d s" [expr {[clock seconds] - $stage_start}]]

  # Stop ahead of detailed routing unless timing is nearly met, in development runs
  # The global route's estimate reads setup about 35 ps and hold about 23 ps worse than the
  # routed extraction and the hold swaps below (top-r1: setup -66.9 against -31.7 ps, hold
  # -25.6 against -2.6 ps), so setup may stand up to 40 ps and hold up to 25 ps short.
  # A development run sets ROUTE_GUARD to stop here. make signoff routes in full whatever the
  # estimate, so that sign-off judges the result.
  set setup [worst_slack max SS]
  set hold [expr {min([worst_slack min SS], [worst_slack min FF])}]
  puts [format "route: setup %.1f ps, hold %.1f ps at global route" $setup $hold]
  if {($setup < -40.0 || $hold < -25.0) && [info exists ::env(ROUTE_GUARD)]} {
    error [format "route: setup %.1f ps, hold %.1f ps at global route; not worth a detailed route" $setup $hold]
  }
}

# ---------------------------------------------------------------- detailed route

if {$route_start ne "eco"} {
  # The router stops after 20 iterations, or DROUTE_END_ITER: rel-5's top, unconverged, still
  # had 639 markers after nine. What is left then stands in the sign-off run's routing and drc
  # checks.
  set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 20}]
  set_thread_count $route_threads
  detailed_route -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iter -verbose 1
  set_thread_count $threads
  write_db $top_dir/5_2_droute.odb
  puts [format "route: detailed route done at %d s" [expr {[clock seconds] - $stage_start}]]
}

# ---------------------------------------------------------------- hold on the routed wires

puts "route: renamed [rename_instance_nets] nets"

define_process_corner -ext_model_index 0 X
read_extracted $top_dir/5_route.spef
report_to route_timing_before.txt {
  puts "detailed route, extracted, before the hold round"
  report_slack_table
}

# Repair the setup, then the hold misses that extraction shows by other threshold voltages
# Buffers would need the wires routed again, so cells move one threshold voltage faster or
# slower in place: faster on paths within 5 ps of setup, where a cell keeps 20 ps of hold
# slack, then slower on hold misses where a cell keeps 40 ps of setup slack.
puts "route: [vt_swaps_for_setup 6 {SL L R} 5.0] threshold voltage swaps for setup"
puts "route: [vt_swaps_for_hold 12 {SL L R}] threshold voltage swaps for hold"

report_to route_timing.txt {
  puts "detailed route, extracted"
  report_slack_table
}

check_antennas -report_file $reports/route_antennas.txt
write_db $top_dir/5_route.odb
puts [format "route: %d s" [expr {[clock seconds] - $stage_start}]]
