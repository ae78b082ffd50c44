# Top-level timing ECO
source flow/top/settings.tcl
source flow/backend.tcl
source flow/eco_procs.tcl
begin_top_stage flow/top/eco.tcl
# TT is loaded for the clock-pin slew, which sign-off reads at TT
set flow_corners {SS FF TT}
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# ---------------------------------------------------------------- design and kit

# Start from the filled database and the parasitics that finish.tcl extracted from it
# The parasitics come before the constraints, so that the port budgets' reference registers are
# chosen on the extracted clock tree, as in sign-off.
read_top_database $top_dir/6_final.odb
foreach corner $flow_corners {
  read_spef -corner $corner $top_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
set_dont_use $dont_use

report_to eco_timing_before.txt {
  puts "6_final, extracted parasitics, before the ECO"
  report_slack_table
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ---------------------------------------------------------------- repair

set block [ord::get_db_block]
remove_fillers
lassign [snapshot] cells_before nets_before
set shift_misses [read_shift_misses $reports/shift_hold_6_final.txt]
foreach mode {func shift} {
  set shift_misses [merge_misses $shift_misses [read_shift_misses $reports/flat_hold_6_final_$mode.txt]]
}
puts "eco: [dict size $shift_misses] pins under the hold margin in shift or flat"

global_route -start_incremental

# Repair slew on the routed wires with a margin, setup where it fails, then hold at both corners
# Buffer removal and gate cloning stay off because both rewire nets far from the failing
# paths. The test ports' case analysis is lifted for slew repair, as in the other stages.
repair_design_with_test_ports -slew_margin 10 -max_utilization 80

# Give the register clock pins margin under sign-off's 60 ps at TT, as the node's ECO does
# rel-8's top read 59.3 ps at TT on ring_in_data_q's clock pin. This comes ahead of the timing
# repair, which then sees the moved clock edges.
# The lists were made before this moves any clock: each listed pin follows its register's
# clock where it moves later, and the functional slack that counts later repairs as gain is
# read after the move. rel-9's repair put a buffer ahead of the ring input registers, whose flat
# shift hold fell from -0.5 to -6.6 ps with no chain: their functional hold slack had risen
# between the list and the chains by more than the 6.5 ps that they lacked (cause not traced),
# and counted as gain. On rel-9's database this ECO now puts a chain stage on each (probe e10).
set clocks_before [listed_clock_arrivals $shift_misses]
repair_clock_pin_slew TT 50.0 1
set shift_misses [follow_clock_moves $shift_misses $clocks_before]
if {[worst_slack max SS] < 0} {
  repair_timing -setup -repair_tns 100 -max_utilization 80 -skip_buffer_removal -skip_gate_cloning
}
hold_rounds 3.0 {SS FF}
repair_timing -hold -hold_margin 6 -max_utilization 80
hold_rounds 0.0 {SS FF}
# Chain the listed pins to 8 ps, 2 ps over the flow's margin, for the change from these
# estimated wires to the routed ones
shift_chains $shift_misses hold_shift 8.0

# ---------------------------------------------------------------- legalize and reroute

puts "eco: [join_region_groups] new cells join the strip's fences"
legalize_changed $cells_before
strip_changed $cells_before $nets_before
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt -allow_congestion

set_thread_count $route_threads
route_eco $reports 6_eco
set_thread_count $threads
puts [format "eco: detailed route done at %d s" [expr {[clock seconds] - $stage_start}]]

# ---------------------------------------------------------------- fill, write and extract

write_routed_layout 6_eco

# ---------------------------------------------------------------- reports

report_to eco_timing.txt {
  puts "after the ECO, routed, extracted parasitics, propagated clocks"
  report_slack_table
}
report_to eco_paths.txt {
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew} -digits 1
}
lassign [worst_clock_pin_slew TT] worst_clock_slew worst_clock_pin
puts [format "eco: worst clock-pin slew at TT %.2f ps at %s" $worst_clock_slew $worst_clock_pin]
report_to eco_checks.txt {
  check_setup -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts [format "worst clock-pin slew at TT: %.2f ps at %s" $worst_clock_slew $worst_clock_pin]
}
report_to eco_area.txt {
  report_design_area
  report_cell_usage
}
puts [format "eco: %d s" [expr {[clock seconds] - $stage_start}]]
