# Symmetric LLR and top ID ECO
source flow/top/settings.tcl
source flow/backend.tcl
source flow/eco_procs.tcl
begin_top_stage eco/llr_eco.tcl
set route_threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set start_dir $::env(START_DIR)
set stage 7_llr_eco

# ---------------------------------------------------------------- released layout

# The released top's routed database and its extracted parasitics, as sign-off read them
read_top_database $start_dir/6_eco.odb
foreach corner $flow_corners {
  read_spef -corner $corner $start_dir/6_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
set block [ord::get_db_block]

# ---------------------------------------------------------------- registers whose function changes

# Return the one register whose name matches a pattern, or stop
proc register {pattern} {
  set matches [get_cells -quiet $pattern]
  if {[llength $matches] != 1} {
    error "eco: $pattern matches [llength $matches] cells, not one register"
  }
  if {![string match *DF* [get_property $matches ref_name]]} {
    error "eco: $pattern is not a register"
  }
  return [get_full_name $matches]
}

proc pin_net {inst pin} {
  set net [get_nets -quiet -of_objects [get_pins $inst/$pin]]
  if {[llength $net] != 1} {
    error "eco: $inst/$pin is not connected"
  }
  return [get_full_name $net]
}

# Soft-word fields of s13_word, low bit to sign bit, and the top's ID bit 4 in the read shifter
set fields {
  llr0_i {0 5}
  llr0_q {6 11}
  llr1_i {12 16}
  llr1_q {17 21}
  llr2_i {22 26}
  llr2_q {27 31}
}
set soft_registers {}
dict for {field bits} $fields {
  lassign $bits low high
  set data {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    set reg [register "u_slicer/s13_word\[$bit\]\$*"]
    lappend data [pin_net $reg D]
    if {$bit == $low} {
      dict set soft_registers $field $reg
    }
  }
  dict set soft_data $field $data
}
set id_register [register "u_ring_node/shift_q\[3\]\$*"]
set address_qn {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address_qn [pin_net [register "u_ring_node/address_q\[$bit\]\$*"] QN]
}
set count_qn {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend count_qn [pin_net [register "u_ring_node/bit_q\[$bit\]\$*"] QN]
}
set endpoints [concat [dict values $soft_registers] [list $id_register]]
puts "eco: [llength $endpoints] registers change their next state: [join $endpoints {, }]"

# ---------------------------------------------------------------- paths before

proc report_endpoint_paths {title registers} {
  puts $title
  foreach reg $registers {
    foreach {corner delay} {SS max FF min} {
      set path [find_timing_paths -to [get_pins $reg/D] -path_delay $delay -corner $corner]
      puts [format "%-40s %s %s slack %8.1f ps" $reg $corner $delay [get_property $path slack]]
    }
  }
}

report_to llr_eco_paths_before.txt {
  report_endpoint_paths "released layout, extracted parasitics" $endpoints
  foreach reg $endpoints {
    report_checks -to [get_pins $reg/D] -path_delay max -scenes SS -fields {fanout cap slew} -digits 1
    report_checks -to [get_pins $reg/D] -path_delay min -scenes FF -fields {fanout cap slew} -digits 1
  }
}

# ---------------------------------------------------------------- gates

# The database objects of a timer name
proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

proc db_net {name} {
  return [sta::sta_to_db_net [get_nets $name]]
}


global_route -start_incremental

set new_cells {}

# Add a gate, its inputs taken from nets and its output on a new net
# The database calls are used because the timer's make_net reads a slash in a flat name as a
# level of hierarchy.
proc add_gate {name master inputs} {
  global new_cells block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lappend new_cells $name
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect [db_net $net]
  }
  set output [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $output
  return ${name}_y
}

# Move a register's D pin onto a new net
proc drive_register {reg net} {
  set iterm [[db_inst $reg] findITerm D]
  $iterm disconnect
  $iterm connect [db_net $net]
}

# A field whose bits read 10...0 takes 10...01: the low bit is ORed with the sign bit and the
# NOR of the bits between them
dict for {field data} $soft_data {
  set reg [dict get $soft_registers $field]
  set prefix u_slicer/eco_$field
  set low [lindex $data 0]
  set sign [lindex $data end]
  set middle [lrange $data 1 end-1]
  if {[llength $middle] == 3} {
    set clear [add_gate ${prefix}_clear NOR3x1_ASAP7_75t_R [list A [lindex $middle 0] B [lindex $middle 1] C [lindex $middle 2]]]
    set bit [add_gate ${prefix}_round AO21x1_ASAP7_75t_R [list A1 $sign A2 $clear B $low]]
  } elseif {[llength $middle] == 4} {
    set clear_low [add_gate ${prefix}_clear_low NOR2x1_ASAP7_75t_R [list A [lindex $middle 0] B [lindex $middle 1]]]
    set clear_high [add_gate ${prefix}_clear_high NOR2x1_ASAP7_75t_R [list A [lindex $middle 2] B [lindex $middle 3]]]
    set bit [add_gate ${prefix}_round AO31x2_ASAP7_75t_R [list A1 $sign A2 $clear_low A3 $clear_high B $low]]
  } else {
    error "eco: field $field has [llength $data] bits"
  }
  drive_register $reg $bit
}

# The ID's bit 4 loads as 1 into shift_q[3] when bit_q is 8 and address_q is 0. The registers
# give only QN, so the decode is an AND of the inverted outputs, with bit_q[3]'s QN inverted.
set prefix u_ring_node/eco_id
set address_zero [add_gate ${prefix}_address AND4x1_ASAP7_75t_R [list A [lindex $address_qn 0] B [lindex $address_qn 1] \
  C [lindex $address_qn 2] D [lindex $address_qn 3]]]
set count_low [add_gate ${prefix}_count AND4x1_ASAP7_75t_R [list A [lindex $count_qn 0] B [lindex $count_qn 1] \
  C [lindex $count_qn 2] D [lindex $count_qn 4]]]
set count_bit3 [add_gate ${prefix}_bit3 INVx1_ASAP7_75t_R [list A [lindex $count_qn 3]]]
set bit [add_gate ${prefix}_load AO31x2_ASAP7_75t_R [list A1 $address_zero A2 $count_low A3 $count_bit3 B [pin_net $id_register D]]]
drive_register $id_register $bit
puts "eco: [llength $new_cells] gates added"

# ---------------------------------------------------------------- placement in free sites

# Each gate goes into a run of filler cells near the register that it feeds, with a filler site
# left on either side, so no existing cell moves and no pin of a neighbour loses its access.
# Only the fillers under the gate are removed; fill_holes refills what they leave.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set search_um 15.0

# Index the filler cells by row once
set fillers_by_row {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

# Return the runs of abutting fillers in a window, each as {y x0 x1 instances}
proc filler_runs {x_min x_max y_min y_max} {
  global fillers_by_row
  set runs {}
  dict for {y row} $fillers_by_row {
    if {$y < $y_min || $y > $y_max} {
      continue
    }
    set run {}
    foreach entry [lsort -integer -index 0 $row] {
      lassign $entry x0 x1 inst
      if {$x1 < $x_min || $x0 > $x_max} {
        continue
      }
      if {[llength $run] && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {[llength $run]} {
          lappend runs [list $y {*}$run]
        }
        set run [list $x0 $x1 [list $inst]]
      }
    }
    if {[llength $run]} {
      lappend runs [list $y {*}$run]
    }
  }
  return $runs
}

# Return {x y orient} of the nearest free spot for a cell of a width, and take it
proc free_spot {x y width} {
  global block site_width search_um taken
  set reach [expr {int($search_um * [$block getDefUnits])}]
  set best {}
  set best_distance 1e18
  foreach run [filler_runs [expr {$x - $reach}] [expr {$x + $reach}] [expr {$y - $reach}] [expr {$y + $reach}]] {
    lassign $run row_y x0 x1 insts
    set first [expr {$x0 + $site_width}]
    set last [expr {$x1 - $site_width - $width}]
    if {$last < $first} {
      continue
    }
    set spot [expr {min(max($x - $width / 2, $first), $last)}]
    set spot [expr {$x0 + (($spot - $x0) / $site_width) * $site_width}]
    if {[info exists taken($row_y)]} {
      set clash 0
      foreach span $taken($row_y) {
        lassign $span t0 t1
        if {$spot < $t1 + $site_width && $spot + $width + $site_width > $t0} {
          set clash 1
        }
      }
      if {$clash} {
        continue
      }
    }
    set distance [expr {abs($spot + $width / 2 - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $spot $row_y]
    }
  }
  if {![llength $best]} {
    error "eco: no free run of [expr {$width / $site_width}] sites within $search_um um of ($x, $y)"
  }
  lassign $best spot row_y
  lappend taken($row_y) [list $spot [expr {$spot + $width}]]
  global fillers_by_row
  set kept {}
  foreach entry [dict get $fillers_by_row $row_y] {
    lassign $entry x0 x1 inst
    if {$x1 > $spot && $x0 < $spot + $width} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $entry
    }
  }
  dict set fillers_by_row $row_y $kept
  set orient R0
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] == $row_y} {
      set orient [$row getOrient]
      break
    }
  }
  return [list $spot $row_y $orient]
}

# Place each gate beside its load, the register or the next gate, so the last gate goes first
foreach name [lreverse $new_cells] {
  set inst [db_inst $name]
  set output [$inst findITerm Y]
  set anchor ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set anchor [$iterm getInst]
      break
    }
  }
  lassign [$anchor getLocation] x y
  set width [[$inst getMaster] getWidth]
  lassign [free_spot $x $y $width] spot row_y orient
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  if {[$anchor getGroup] ne "NULL"} {
    [$anchor getGroup] addInst $inst
  }
  puts [format "eco: %s (%s) at (%.3f, %.3f) um %s, beside %s" $name [[$inst getMaster] getName] \
    [expr {$spot / 1000.0}] [expr {$row_y / 1000.0}] $orient [$anchor getName]]
}
check_placement -verbose

# ---------------------------------------------------------------- route

# Strip the wires of every net that gained or lost a pin, and route them again
set touched {}
foreach name $new_cells {
  foreach iterm [[db_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach reg $endpoints {
  dict set touched [pin_net $reg D] [db_net [pin_net $reg D]]
}
set stripped 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco: [dict size $touched] nets to route, $stripped wires stripped"

# ---------------------------------------------------------------- size the new gates

# Time the gates on the global route. A gate on a failing path, or with a slew or load
# violation, is sized up before detailed routing.
proc gate_misses {} {
  global new_cells
  set misses {}
  foreach name $new_cells {
    set pin [get_pins $name/Y]
    foreach {corner delay} {SS max FF min} {
      set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      if {[llength $path] && [get_property $path slack] < 0} {
        lappend misses $name
      }
    }
  }
  sta::with_output_to_variable violators {
    report_check_types -max_slew -max_capacitance -violators
  }
  foreach line [split $violators "\n"] {
    foreach name $new_cells {
      if {[string first $name $line] >= 0} {
        lappend misses $name
      }
    }
  }
  return [lsort -unique $misses]
}

global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
for {set round 1} {$round <= 3} {incr round} {
  set misses [gate_misses]
  if {![llength $misses]} {
    break
  }
  foreach name $misses {
    set master [get_property [get_cells $name] ref_name]
    set larger [regsub {x1_} $master {x2_}]
    if {$larger eq $master} {
      error "eco: $name ($master) fails timing and has no larger size here"
    }
    puts "eco: round $round, $name from $master to $larger"
    replace_cell $name $larger
  }
  estimate_parasitics -global_routing
}
set misses [gate_misses]
if {[llength $misses]} {
  error "eco: new gates still fail timing on the global route: $misses"
}
puts "eco: every new gate meets timing on the global route"

# ---------------------------------------------------------------- detailed route

set_thread_count $route_threads
route_eco $reports $stage
set_thread_count $threads
puts [format "eco: detailed route done at %d s" [expr {[clock seconds] - $stage_start}]]

# ---------------------------------------------------------------- fill, write and extract

# The layout is written before extraction, which drops the router's patches
write_routed_layout $stage
set misses [gate_misses]
if {[llength $misses]} {
  error "eco: new gates fail timing on the extracted layout: $misses"
}

# ---------------------------------------------------------------- reports

report_to llr_eco_paths.txt {
  report_endpoint_paths "after the ECO, routed, extracted parasitics" $endpoints
  foreach reg $endpoints {
    report_checks -to [get_pins $reg/D] -path_delay max -scenes SS -fields {fanout cap slew} -digits 1
    report_checks -to [get_pins $reg/D] -path_delay min -scenes FF -fields {fanout cap slew} -digits 1
  }
}
report_to llr_eco_timing.txt {
  puts "after the ECO, routed, extracted parasitics, propagated clocks"
  report_slack_table
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to llr_eco_cells.txt {
  puts "gate master x_um y_um"
  foreach name $new_cells {
    set inst [db_inst $name]
    lassign [$inst getLocation] x y
    puts [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
puts [format "eco: %d s" [expr {[clock seconds] - $stage_start}]]
