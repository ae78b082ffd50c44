# REALIGN-after-launch and top ID ECO, logic edit on spare cells
source flow/top/settings.tcl
source flow/backend.tcl
begin_top_stage eco/realign_eco.tcl

set start_dir $::env(START_DIR)
set stage 7_edit

# ---------------------------------------------------------------- released layout

# The 1.3 top's routed database and its extracted parasitics
read_top_database $start_dir/6_eco.odb
foreach corner $flow_corners {
  read_spef -corner $corner $start_dir/6_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ---------------------------------------------------------------- queries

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

proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

proc db_net {name} {
  return [sta::sta_to_db_net [get_nets $name]]
}

# Return the instance and master that drive a net
proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
    set inst [get_cells -of_objects $pin]
    return [list [get_full_name $inst] [get_property $inst ref_name] [get_property $pin lib_pin_name]]
  }
  error "eco: $net has no driving cell"
}

proc centre {inst} {
  set box [[db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- logic that changes

# REALIGN: status_realign takes rst & (status | set). The OR-AND gate at its D input shows the
# sticky term on A1 (the register's own QN, inverted), the set term on A2 and the reset on B.
set status_reg [register "u_launch/status_realign\$*"]
set event_reg [register "u_launch/event_valid\$*"]
lassign [driver_of [pin_net $status_reg D]] status_gate status_master
if {![string match OA21x* $status_master]} {
  error "eco: $status_reg/D comes from $status_master, not an OA21"
}
lassign [driver_of [pin_net $status_gate A1]] sticky_inv sticky_master
if {![string match INVx* $sticky_master] || [pin_net $sticky_inv A] ne [pin_net $status_reg QN]} {
  error "eco: $status_gate/A1 is not the inverted state of $status_reg"
}
set realign_set [pin_net $status_gate A2]
set core_reset [pin_net $status_gate B]
set launch_next [pin_net $event_reg D]
puts "eco: REALIGN set term $realign_set, core reset $core_reset, launch (event_valid D) $launch_next"

# The launch unit's clock leaves
set launch_leaves {}
foreach pin [get_pins -quiet u_launch/*/CLK] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[string match clknet_leaf_*core_clock $net]} {
    dict set launch_leaves $net 1
  }
}
if {![dict size $launch_leaves]} {
  error "eco: no clk_core leaf drives u_launch"
}

# ID: the read shifter's first load at frame bit 8 takes read_word[1:0] from data_next and
# shift_q[0]. 0x5C11 to 0x5C12 clears bit 0 and sets bit 1 of the top ring node's ID.
set shift_reg [register "u_ring_node/shift_q\[0\]\$*"]
set data_reg [register "u_ring_node/data_out_q\$*"]
set address_qn {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend address_qn [pin_net [register "u_ring_node/address_q\[$bit\]\$*"] QN]
}
set count_qn {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend count_qn [pin_net [register "u_ring_node/bit_q\[$bit\]\$*"] QN]
}
set write_qn [pin_net [register "u_ring_node/write_q\$*"] QN]
set borrow_qn [pin_net [register "u_ring_node/borrow_q\$*"] QN]
set frame_qn [pin_net [register "ring_in_frame_q\$*"] QN]
set shift_next [pin_net $shift_reg D]
set data_next [pin_net $data_reg D]

set endpoints [list $status_reg $event_reg $shift_reg $data_reg]

# ---------------------------------------------------------------- paths before

proc report_endpoint_paths {title registers} {
  puts $title
  foreach reg $registers {
    foreach {corner delay} {SS max FF min} {
      set path [find_timing_paths -to [get_pins $reg/D] -path_delay $delay -corner $corner]
      puts [format "%-45s %s %s slack %8.1f ps" $reg $corner $delay [get_property $path slack]]
    }
  }
}

report_to realign_eco_paths_before.txt {
  report_endpoint_paths "1.3 layout, extracted parasitics" $endpoints
  foreach reg $endpoints {
    report_checks -to [get_pins $reg/D] -path_delay max -scenes SS -fields {fanout cap slew} -digits 1
    report_checks -to [get_pins $reg/D] -path_delay min -scenes FF -fields {fanout cap slew} -digits 1
  }
}

# ---------------------------------------------------------------- spare cells

# Spares by kind, each {name x y} at its centre, with the island's tie-low net
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_i(\d+)_([a-z0-9]+)$} [$inst getName] -> island kind]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spares $kind [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the unused spare of a kind nearest a point
set used {}
proc take_spare {kind x y} {
  global spares used
  set best ""
  set best_distance 1e18
  foreach entry [dict get $spares $kind] {
    lassign $entry name sx sy
    if {[dict exists $used $name]} {
      continue
    }
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare of kind $kind"
  }
  dict set used $best 1
  return $best
}

proc midpoint {args} {
  set sx 0
  set sy 0
  foreach inst $args {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]]
}

# Nets whose pins change, routed again later
set touched {}
proc touch {net} {
  global touched
  dict set touched $net 1
}

# Connect a spare's input to a net, taking it off its tie net
proc drive_input {inst pin net} {
  set iterm [[db_inst $inst] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match spare_i*_tie [$old getName]]} {
    error "eco: $inst/$pin is not on its island's tie net"
  }
  touch [$old getName]

  # The tie net keeps its dont_touch for the spares still on it
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch 1
  $iterm connect [db_net $net]
  touch $net
}

# Give a spare's output a new net
proc new_output {inst pin name} {
  global block
  set iterm [[db_inst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $inst/$pin already drives [[$iterm getNet] getName]"
  }
  set net [odb::dbNet_create $block $name]
  $iterm connect $net
  touch $name
  return $name
}

# Move a pin from one net to another
proc move_pin {inst pin net} {
  set iterm [[db_inst $inst] findITerm $pin]
  touch [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [db_net $net]
  touch $net
}

# Log a used spare
set gates {}
proc use_spare {kind x y role} {
  global gates
  set name [take_spare $kind $x $y]
  set inst [db_inst $name]
  $inst setDoNotTouch 0
  lappend gates [list $name $kind $role]
  return $name
}

# ---------------------------------------------------------------- REALIGN after the first launch

# launched = rst & (launched | fire), from event_valid's next state (rst & fire). The flag's
# flip-flop gives QN only, so one inverter serves both its own hold term and the set term.
lassign [midpoint $status_reg $event_reg] x y
set flag [use_spare sdff $x $y "launched flag"]
set flag_qn [new_output $flag QN eco_launched_qn]
set flag_inv [use_spare inv $x $y "launched, true polarity"]
drive_input $flag_inv A $flag_qn
set launched [new_output $flag_inv Y eco_launched]

lassign [centre [lindex [driver_of $launch_next] 0]] x y
set flag_hold [use_spare ao21 $x $y "launched next state"]
drive_input $flag_hold A1 $core_reset
drive_input $flag_hold A2 $launched
drive_input $flag_hold B $launch_next
set flag_next [new_output $flag_hold Y eco_launched_next]
drive_input $flag D $flag_next

# The flag's clock: the launch unit's leaf whose driver lies nearest the flag. SE and SI stay
# on the tie net, so the flag is on no chain and never shifts.
lassign [centre $flag] fx fy
set best_leaf ""
set best_distance 1e18
dict for {leaf unused} $launch_leaves {
  lassign [centre [lindex [driver_of $leaf] 0]] x y
  set distance [expr {hypot($x - $fx, $y - $fy)}]
  if {$distance < $best_distance} {
    set best_leaf $leaf
    set best_distance $distance
  }
}
drive_input $flag CLK $best_leaf
puts [format "eco: %s clocked from %s, driver %.1f um away" $flag $best_leaf [expr {$best_distance / $dbu}]]

# REALIGN's set term gated by the flag; B stays tied low, so the AO21 is a plain AND
lassign [centre $status_gate] x y
set set_gate [use_spare ao21 $x $y "REALIGN set after a launch"]
drive_input $set_gate A1 $realign_set
drive_input $set_gate A2 $launched
set gated_set [new_output $set_gate Y eco_realign_set]
move_pin $status_gate A2 $gated_set

# ---------------------------------------------------------------- ID 0x5C12

# Frame bit 8 of a read of address 0: bit_q = 01000 and address_q = 0000, from the QN outputs
lassign [midpoint {*}[lmap bit {0 1 2 3 4} {register "u_ring_node/bit_q\[$bit\]\$*"}]] x y
set count_gate [use_spare and4 $x $y "bit_q bits 0, 1, 2, 4 low"]
foreach pin {A B C D} net [lmap bit {0 1 2 4} {lindex $count_qn $bit}] {
  drive_input $count_gate $pin $net
}
set count_low [new_output $count_gate Y eco_id_count_low]
set bit3_gate [use_spare inv $x $y "bit_q bit 3 high"]
drive_input $bit3_gate A [lindex $count_qn 3]
set count_bit3 [new_output $bit3_gate Y eco_id_count_bit3]

lassign [midpoint {*}[lmap bit {0 1 2 3} {register "u_ring_node/address_q\[$bit\]\$*"}]] x y
set address_gate [use_spare and4 $x $y "address_q zero"]
foreach pin {A B C D} net $address_qn {
  drive_input $address_gate $pin $net
}
set address_zero [new_output $address_gate Y eco_id_address_zero]

# shift_q[0] loads ID bit 1, now 1: D | (bit 8 & address 0)
lassign [centre $shift_reg] x y
set shift_gate [use_spare ao31 $x $y "ID bit 1 set"]
drive_input $shift_gate A1 $count_low
drive_input $shift_gate A2 $address_zero
drive_input $shift_gate A3 $count_bit3
drive_input $shift_gate B $shift_next
move_pin $shift_reg D [new_output $shift_gate Y eco_id_bit1]

# data_next carries ID bit 0, now 0, in an addressed read: frame & borrow_q & ~write_q at bit 8
lassign [midpoint [lindex [driver_of $write_qn] 0] [lindex [driver_of $borrow_qn] 0]] x y
set write_gate [use_spare inv $x $y "write_q high"]
drive_input $write_gate A $write_qn
set write_high [new_output $write_gate Y eco_id_write]
set read_gate [use_spare nor3 $x $y "addressed read"]
drive_input $read_gate A $frame_qn
drive_input $read_gate B $borrow_qn
drive_input $read_gate C $write_high
set addressed_read [new_output $read_gate Y eco_id_read]
set clear_gate [use_spare and4 $x $y "ID bit 0 read"]
drive_input $clear_gate A $count_low
drive_input $clear_gate B $address_zero
drive_input $clear_gate C $count_bit3
drive_input $clear_gate D $addressed_read
set clear_bit0 [new_output $clear_gate Y eco_id_clear]

# data_next is 1 whenever the clear term is, so XOR clears it
lassign [centre $data_reg] x y
set data_gate [use_spare xor2 $x $y "ID bit 0 clear"]
drive_input $data_gate A $data_next
drive_input $data_gate B $clear_bit0
move_pin $data_reg D [new_output $data_gate Y eco_id_bit0]

# ---------------------------------------------------------------- record

foreach gate $gates {
  lassign $gate name kind role
  lassign [centre $name] x y
  puts [format "eco: %-18s %-6s at (%7.2f, %6.2f) um  %s" $name $kind [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $role]
}

# Strip the wires of every net whose pins changed
set stripped 0
set handle [open $top_dir/${stage}_nets.txt w]
puts $handle "# generated by eco/realign_eco.tcl: nets whose pins the ECO changes"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  puts $handle $name
}
close $handle
puts "eco: [llength $gates] spares used, [dict size $touched] nets to route, $stripped wires stripped"

set handle [open $top_dir/${stage}_spares.txt w]
puts $handle "# generated by eco/realign_eco.tcl: spare cells the ECO uses"
foreach gate $gates {
  puts $handle [join $gate "\t"]
}
close $handle

write_db $top_dir/$stage.odb
write_def $top_dir/$stage.def
puts [format "eco: edit done in %d s" [expr {[clock seconds] - $stage_start}]]
