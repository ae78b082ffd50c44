# Top-level hold repair in scan shift, ahead of routing
#
# The other stages time the functional mode only. In shift every register runs on clk_scan
# through its own tree's mux, so paths between the core and ring trees (the ring node's toggle
# synchroniser, the ring outputs) and along the scan chains gain a hold check that the
# functional mode never makes: rel-6's top, with no such repair, missed hold in shift by up to
# 229.8 ps at SS (u_ring_node's toggle register into its synchroniser, 17 endpoints). This
# stage repairs hold with the shift constraints on the tree's placement, as the node's
# shift_repair.tcl does, so the router lays the delay cells with everything else.
source flow/top/settings.tcl
source flow/backend.tcl
begin_top_stage flow/top/shift_repair.tcl

# ---------------------------------------------------------------- design and kit

# Estimate the wires before reading the constraints, so that the port budgets' reference
# registers are chosen on the tree with its wires
read_top_database $top_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
set_dont_use $dont_use
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc constraints/sic_top.shift.sdc
report_to shift_repair_before.txt {
  puts "shift mode after the tree, placement parasitics, before repair"
  report_slack_table
  report_checks -path_delay min -scenes SS -group_path_count 5 -digits 1
}

# ---------------------------------------------------------------- repair

# The margin is the functional stages' 10 ps, as at the tree.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 10 -max_utilization 75
puts "shift_repair: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells added"

# Legalize and join the new cells' supplies
puts "shift_repair: [join_region_groups] repair cells join the strip's fences"
detailed_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $top_dir/4_shift.odb

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_to shift_repair.txt {
  puts "shift mode after hold repair, placement parasitics"
  report_slack_table
}

puts [format "shift_repair: %d s" [expr {[clock seconds] - $stage_start}]]
