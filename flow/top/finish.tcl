# Top-level finishing
source flow/top/settings.tcl
source flow/backend.tcl
begin_top_stage flow/top/finish.tcl

# ---------------------------------------------------------------- design and kit

# Start from the detailed route's database, which holds the router's patches, and take over the
# threshold-voltage swaps that the route stage made on it
# The route stage swaps on extracted wires and writes 5_route.odb after extraction, which drops
# the patches: a scratch top signed off on it read 19,050 M2 and 2,300 other minimum-area
# violations on wires that the router had left clean (rel-6's 19,335 M2 minimum-area markers
# are the same loss). The swaps keep every cell's outline and pins, so no wire changes.
set masters_file $reports/route_masters.txt
exec env SOURCE_DB=$top_dir/5_route.odb MASTERS_OUT=$masters_file \
  openroad -no_init -exit flow/top/dump_masters.tcl >@ stdout 2>@ stderr
read_top_database $top_dir/5_2_droute.odb
puts "finish: renamed [rename_instance_nets] nets"
set block [ord::get_db_block]
set swapped 0
set handle [open $masters_file]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "finish: $name of 5_route.odb is not in 5_2_droute.odb"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr swapped
  }
}
close $handle
puts "finish: $swapped threshold-voltage swaps of the route stage taken over"

set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc

# ---------------------------------------------------------------- fill, write and extract

write_routed_layout 6_final

# ---------------------------------------------------------------- reports

report_to final_timing.txt {
  puts "routed, extracted parasitics, propagated clocks"
  report_slack_table
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
report_to final_clocks.txt {
  report_clock_arrivals
}
report_to final_paths.txt {
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew} -digits 1
}
report_to final_checks.txt {
  check_setup -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to final_area.txt {
  report_design_area
  report_cell_usage
}

# Estimate the static drop on the supply mesh
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so they get
# the extraction rules' values. The grid is fed over all its M9 straps here, which reads low.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_to final_ir.txt {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner SS
  }
}
puts [format "finish: %d s" [expr {[clock seconds] - $stage_start}]]
