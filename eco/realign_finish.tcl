# REALIGN-after-launch and top ID ECO, routed layout and its reports
source flow/top/settings.tcl
source flow/backend.tcl
begin_top_stage eco/realign_finish.tcl

set stage 7_realign_eco

# ---------------------------------------------------------------- routed edit

read_top_database $top_dir/7_routed.odb
set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Every cell stays where 1.3 placed it, so only the placement is checked here
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------- write and extract

# The layout is written before extraction, which drops the router's patches
write_db $top_dir/$stage.odb
write_def $top_dir/$stage.def
write_verilog -remove_cells [physical_masters] $top_dir/$stage.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/$stage.spef
exec sed -i {1,5s/^\*DATE ".*"$/*DATE ""/} $top_dir/$stage.spef
foreach corner $::flow_corners {
  read_spef -corner $corner $top_dir/$stage.spef
}

# ---------------------------------------------------------------- reports

# The spares the edit used, from its record
set gates {}
set handle [open $top_dir/7_edit_spares.txt]
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend gates [lindex [split $line "\t"] 0]
  }
}
close $handle

# Worst setup and hold through each used spare, and slew or load misses on their pins
set misses {}
report_to realign_eco_spares_timing.txt {
  puts "spare                 SS setup ps   FF hold ps"
  foreach name $gates {
    set pin [get_pins $name/[expr {[string match *sdff $name] ? "QN" : "Y"}]]
    set slacks {}
    foreach {corner delay} {SS max FF min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      set slack [expr {[llength $path] ? [get_property $path slack] : "none"}]
      if {$slack ne "none" && $slack < 0} {
        lappend misses $name
      }
      lappend slacks [slack_text $slack]
    }
    puts [format "%-20s %s   %s" $name {*}$slacks]
  }
  foreach name $gates {
    set pin [get_pins $name/[expr {[string match *sdff $name] ? "QN" : "Y"}]]
    report_checks -through $pin -path_delay max -scenes SS -fields {fanout cap slew} -digits 1
    report_checks -through $pin -path_delay min -scenes FF -fields {fanout cap slew} -digits 1
  }
  report_checks -to [get_pins spare_*_sdff/D] -path_delay max -scenes SS -fields {fanout cap slew} -digits 1
  report_checks -to [get_pins spare_*_sdff/D] -path_delay min -scenes FF -fields {fanout cap slew} -digits 1
}

report_to realign_eco_timing.txt {
  puts "after the ECO, routed, extracted parasitics, propagated clocks"
  report_slack_table
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

sta::with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -violators
}
foreach line [split $violators "\n"] {
  foreach name $gates {
    if {[string first $name $line] >= 0} {
      lappend misses $name
    }
  }
}
if {[llength $misses]} {
  error "eco: paths or pins of the used spares fail: [lsort -unique $misses]"
}
puts "eco: every path through the used spares meets timing, with no slew or load miss"
puts [format "eco: finish done in %d s" [expr {[clock seconds] - $stage_start}]]
