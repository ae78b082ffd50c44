# Top-level clock trees
source flow/top/settings.tcl
source flow/backend.tcl
begin_top_stage flow/top/cts.tcl

# ---------------------------------------------------------------- design and kit

read_top_database $top_dir/3_place.odb
read_sdc constraints/sic_top.func.sdc

# Estimate wires with the platform's layer values, clocks on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer BUFx12f_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set port_buffer BUFx4f_ASAP7_75t_SL

# ---------------------------------------------------------------- trunk helpers

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Remove the buffers that repair put on a net and return its loads, disconnected
proc collapse_buffers {net} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [list $loads [llength $buffers]]
}

# Drive one input from a buffer position, with repeaters every segment um along the way
# Returns the input that the driver's net must reach.
proc repeated_branch {name from to input segment} {
  lassign $from x0 y0
  lassign $to x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {max(0, int(ceil($distance / $segment)) - 1)}]
  for {set index $repeaters} {$index > 0} {incr index -1} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set repeater [place_buffer ${name}_repeat$index $::trunk_buffer \
      [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    clock_net ${name}_repeat${index}_net [$repeater findITerm Y] [list $input]
    set input [$repeater findITerm A]
  }
  return $input
}

# Build a balanced buffer tree from a net to block clock pins
# Neighbouring pins are paired at their midpoint on the trunk line, pairs are paired again,
# and the last pair point is driven from a buffer at the given root position. The pins stand at
# one pitch, so every branch of a level has the same length and the same number of repeaters.
# Each branch starts at a head buffer of its own beside the pair point, so that every trunk net
# has one load. A pair point that drove both its branches on one net had them routed on
# different layers (rel-8: M4 west, M6 east), which put nodes 0 and 1 33 ps after nodes 2 and 3
# on clk_core and 45 ps on clk_scan; short segments keep what a layer choice can cost small.
proc build_trunk {name root_net root_xy sinks trunk_y segment} {
  set level {}
  foreach sink $sinks {
    lassign [pin_xy $sink] x y
    lappend level [list $x $y $sink]
  }
  set level [lsort -real -index 0 $level]

  set stage 0
  while {[llength $level] > 1} {
    set next {}
    for {set index 0} {$index < [llength $level]} {incr index 2} {
      set children [lrange $level $index [expr {$index + 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 0}]] / [llength $children]}]
      set point ${name}_join${stage}_[expr {$index / 2}]
      set buffer [place_buffer $point $::trunk_buffer $x $trunk_y]
      set inputs {}
      set branch 0
      foreach child $children {
        lassign $child child_x child_y input
        set input [repeated_branch ${point}_branch$branch [list $x $trunk_y] [list $child_x $child_y] $input $segment]
        set head [place_buffer ${point}_head$branch $::trunk_buffer $x $trunk_y]
        clock_net ${point}_head${branch}_net [$head findITerm Y] [list $input]
        lappend inputs [$head findITerm A]
        incr branch
      }
      clock_net ${point}_net [$buffer findITerm Y] $inputs
      lappend next [list $x $trunk_y [$buffer findITerm A]]
    }
    set level $next
    incr stage
  }

  lassign [lindex $level 0] x y input
  lassign $root_xy root_x root_y
  set root [place_buffer ${name}_root $::trunk_buffer $root_x $root_y]
  set top_input [repeated_branch ${name}_root_branch $root_xy [list $x $y] $input $segment]
  clock_net ${name}_root_net [$root findITerm Y] [list $top_input]
  [$root findITerm A] connect $root_net
  return $root
}

# Put a delay buffer in front of a clock input, offset from it by dx and dy um
proc delay_input {input name dx dy} {
  set source [$input getNet]
  lassign [pin_xy $input] x y
  set buffer [place_buffer $name BUFx4f_ASAP7_75t_SL [expr {$x + $dx}] [expr {$y + $dy}]]
  $input disconnect
  [$buffer findITerm A] connect $source
  clock_net ${name}_net [$buffer findITerm Y] [list $input]
}

# Put delay buffers in front of a clock input until the gap that gap_command measures falls under stop
# Each step puts in four fifths of the buffers that the gap still asks for, at least one, and
# times again: the first step takes 15 ps a buffer at SS (a BUFx4f gives less), later ones the
# delay that the last step's buffers gave. The loop then ends where one buffer a step ended, in
# a few timings instead of one a buffer (rel-9's ring mux took 36 steps, about 35 minutes).
proc delay_until {input prefix gap_command stop limit dx dy label} {
  set inserted 0
  set per_buffer 15.0
  set gap [{*}$gap_command]
  puts [format "balance: %s %.1f ps, no buffers" $label $gap]
  while {$gap >= $stop && $inserted < $limit} {
    set count [expr {min(max(1, int(0.8 * ($gap - $stop) / $per_buffer)), $limit - $inserted)}]
    for {set i 0} {$i < $count} {incr i} {
      delay_input $input $prefix$inserted $dx $dy
      incr inserted
    }
    estimate_parasitics -placement
    set before $gap
    set gap [{*}$gap_command]
    puts [format "balance: %s %.1f ps, %d buffers" $label $gap $inserted]
    if {$before - $gap > 1.0} {
      set per_buffer [expr {($before - $gap) / $count}]
    }
  }
  return $inserted
}

# Put a small buffer beside a port, ahead of all its loads, and return its output net
# The port's driver then sees one input, so the clock edge stays sharp.
proc buffer_port {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  lassign [$port getFirstPinLocation] found x y
  set die [$::block getDieArea]
  set x [expr {min(max($x / double($::dbu), 1.5), [$die dx] / double($::dbu) - 1.5)}]
  set y [expr {min(max($y / double($::dbu), 1.5), [$die dy] / double($::dbu) - 1.5)}]
  set buffer [place_buffer ${name}_port $::port_buffer $x $y]
  set loads [lsearch -all -inline -not -exact [$net getITerms] ""]
  foreach iterm $loads {
    $iterm disconnect
  }
  set output [clock_net ${name}_port_net [$buffer findITerm Y] $loads]
  [$buffer findITerm A] connect $net
  return [list $output [list $x $y]]
}

# ---------------------------------------------------------------- clock sources

# Strip the repair buffers from the clock ports' nets
set node_clock_pins {clk_core clk_ring clk_scan clk_fe}
set port_loads {}
foreach port {clk_core clk_ring clk_scan clk_fe0 clk_fe1 clk_fe2 clk_fe3} {
  set net [[$block findBTerm $port] getNet]
  lassign [collapse_buffers $net] loads removed
  set node_loads {}
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "sic_node"} {
      lappend node_loads $iterm
    } else {
      $iterm connect $net
    }
  }
  dict set port_loads $port $node_loads
  puts "clock port $port: [llength $node_loads] node pins, [expr {[llength $loads] - [llength $node_loads]}] own loads, $removed buffers removed"
}

# Move the core clock mux beside the clk_core pin
# The mux was placed among the order unit's cells, a third of the die away from the pin.
set port [$block findBTerm clk_core]
lassign [$port getFirstPinLocation] found port_x port_y
foreach {name dx dy} {u_core_clock_mux/u_mux 4.0 6.0 u_core_clock_mux/u_select_inv 4.0 7.0} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$port_x + [um $dx]}] [expr {$port_y + [um $dy]}]
}

# Move the clock muxes and clock gates to SLVT
# Their RVT delay sets the gated branches' latency, which the tree builder then matches on
# every register.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx1|AO22x2)_ASAP7_75t_[RL]$} $master -> cell]
      && ($cell eq "ICGx1" || [string match *clock_mux* [$inst getName]])} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "clock port: $swapped clock cells moved to SLVT"

# Move each lockup latch on a gated clock to the centre of that clock's registers
# Scan places the latch at the start of the next chain segment, often across the die from its
# clock gate, and the gated tree then runs a repeater chain out to it (290 ps late at SS).
set moved 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [set gate [net_driver $clock]] eq ""
      || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$clock getITerms] {
    if {![$iterm isOutputSignal] && ![string match DLL* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  incr moved
}
puts "clock port: $moved lockup latches moved to their gated registers"

# Move each clock gate to the centre of its registers
# Placed among their enable logic, some gates stood far from their registers, so the gated
# trees came out deep.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
}
puts "clock port: $moved clock gates moved to their registers"

# Buffer the clock ports at their pins
foreach port {clk_core clk_ring clk_scan} {
  dict set port_nets $port [buffer_port $port]
}

# Take the memories' clock pins off their nets
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers. They are hung on the register tree once it is built.
set memory_clocks [detach_memory_clocks]

# ---------------------------------------------------------------- own trees

# Build the trees of clk_core and clk_ring from the clock muxes
# The node pins are off their nets here, so the tree builder sees only the top's own sinks.
# Non-default rules stay off because repair_timing on such trees stops with ODB-0445.
# The builder counts the clock gates as macros and, with their insertion delay, padded the
# ungated registers with 17 delay buffers (250 ps), which put the top's registers 170 ps after
# the nodes'. Without it the mean meets the nodes' and only the gated registers run late.
clock_tree_synthesis -root_buf $clock_buffer \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -no_insertion_delay

# Hang each memory clock pin two levels above its nearest register leaf
# The order-table and soft-buffer reads feed the slicer, so their clocks run early.
attach_memory_clocks $memory_clocks {clk 2} $clock_buffer

# ---------------------------------------------------------------- trunks to the nodes

# Build a balanced trunk from each clock port to the four node pins
# The trunk line runs in the band under the nodes, and repeaters stand at most 50 um apart.
set node_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sic_node"} {
    set node_bottom [expr {min($node_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set trunk_y [expr {$node_bottom - 6.0}]
foreach {port name} {clk_core trunk_core clk_ring trunk_ring clk_scan trunk_scan} {
  lassign [dict get $port_nets $port] net xy
  build_trunk $name $net $xy [dict get $port_loads $port] $trunk_y 50.0
}

# Give the core clock mux's scan leg its own repeated branch from the west pin
lassign [dict get $port_nets clk_scan] net xy
set scan_leg [[$block findInst u_core_clock_mux/u_mux] findITerm B1]
$scan_leg disconnect
set input [repeated_branch trunk_scan_mux $xy [pin_xy $scan_leg] $scan_leg 80.0]
set scan_root [place_buffer trunk_scan_mux $trunk_buffer {*}$xy]
clock_net trunk_scan_mux_net [$scan_root findITerm Y] [list $input]
[$scan_root findITerm A] connect $net

# Drive each clk_fe pin from one buffer beside its node
# The front-end clocks have 55 ps at the top, so one buffer serves.
foreach index {0 1 2 3} {
  set port [$block findBTerm clk_fe$index]
  set sink [dict get $port_loads clk_fe$index]
  lassign [pin_xy $sink] x y
  set buffer [place_buffer trunk_fe${index}_root $clock_buffer $x [expr {$y + 3.0}]]
  clock_net trunk_fe${index}_net [$buffer findITerm Y] $sink
  [$buffer findITerm A] connect [$port getNet]
}

# Legalize the trunks, the tree and the moved mux
puts "cts: [join_region_groups] new cells join the strip's fences"
detailed_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $top_dir/4_1_tree.odb

# Time the ports against the built trees
set ::clock_tree_built 1
read_sdc constraints/sic_top.func.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------- late branches

# Arrival of clk_core at a pin at SS, in ps
proc core_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core SS] * 1e12}]
}

# Return the register clock pins below a clock input, through buffers and clock gates
proc branch_sinks {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(BUF|INV)} [$master getName]]} {
    set output [[$iterm getInst] findITerm Y]
  } elseif {[string match ICG* [$master getName]]} {
    set output [[$iterm getInst] findITerm GCLK]
  } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
    return [list $iterm]
  } else {
    return {}
  }
  set sinks {}
  if {[$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend sinks {*}[branch_sinks $load]
      }
    }
  }
  return $sinks
}

# Collect the highest buffer and clock gate inputs below a net whose registers run late
# A branch is late when none of its registers is early and their mean is over the threshold.
# Returns {input lateness limit} triples: the lateness is the registers' mean less the target,
# and the limit is the most the branch may be advanced, so that none of them ends up more than
# the threshold early.
proc late_branches {net arrivals target threshold} {
  set branches {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set sinks [branch_sinks $load]
    if {![llength $sinks] || [lindex $sinks 0] eq $load} {
      continue
    }
    set times [lmap sink $sinks {dict get $arrivals $sink}]
    set first [expr {[tcl::mathfunc::min {*}$times] - $target}]
    set lateness [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {$first > 0.0 && $lateness > $threshold} {
      lappend branches [list $load $lateness [expr {$first + $threshold}]]
      continue
    }
    set output [[$load getInst] findITerm [expr {[[$load getMTerm] getName] eq "A" ? "Y" : "GCLK"}]]
    if {[$output getNet] ne "NULL"} {
      lappend branches {*}[late_branches [$output getNet] $arrivals $target $threshold]
    }
  }
  return $branches
}

# Move a clock input up the tree to the net whose arrival best takes up its lateness
# Each ancestor net is judged by the arrival at its driver's output, and the advance never
# exceeds the limit. Only drivers within reach (um) are taken, because a long wire on a net
# near the root slows the whole tree. Returns the levels moved.
proc hang_higher {load lateness limit reach} {
  lassign [pin_xy $load] x y
  set driver [net_driver [$load getNet]]
  set start [core_arrival $driver]
  set best ""
  set best_levels 0
  set best_error $lateness
  set levels 0
  while {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    incr levels
    lassign [pin_xy $driver] driver_x driver_y
    set advance [expr {$start - [core_arrival $driver]}]
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach || $advance > $limit} {
      continue
    }
    set error [expr {abs($lateness - $advance)}]
    if {$error < $best_error} {
      set best $net
      set best_levels $levels
      set best_error $error
    }
  }
  if {$best ne ""} {
    $load disconnect
    $load connect $best
  }
  return $best_levels
}

# Hang the late branches of the core tree higher, in rounds
# The tree builder takes a clock gate's input for a register, so each gated branch ends one gate
# and two buffer levels behind its neighbours. Repeater chains out to the ring node's registers
# run late too. The target is the median register arrival at SS, and every round measures again,
# since the moved inputs load the nets they join.
# rel-5 still moved branches in its fourth and last round (registers up to 397 ps against a
# 330 ps median), so up to eight rounds run.
set core_root [[[$block findInst u_core_clock_mux/u_mux] findITerm Y] getNet]
for {set round 0} {$round < 8} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  set times {}
  foreach load [$core_root getITerms] {
    if {![$load isOutputSignal]} {
      foreach sink [branch_sinks $load] {
        set time [core_arrival $sink]
        dict set arrivals $sink $time
        lappend times $time
      }
    }
  }
  set times [lsort -real $times]
  set target [lindex $times [expr {[llength $times] / 2}]]
  set branches [late_branches $core_root $arrivals $target 20.0]
  set moved 0
  foreach branch $branches {
    lassign $branch load lateness limit
    set levels [hang_higher $load $lateness $limit 130.0]
    if {$levels} {
      incr moved
    }
    puts [format "late branch: round %d, %s/%s %.1f ps late, %d levels up" $round \
      [[$load getInst] getName] [[$load getMTerm] getName] $lateness $levels]
  }
  puts [format "late branch: round %d, registers %.1f to %.1f ps at SS (median %.1f), %d of %d branches moved" \
    $round [lindex $times 0] [lindex $times end] $target $moved [llength $branches]]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Return the buffer and clock gate inputs of a clock net's subtree that drive register clock pins
proc leaf_buffers {net} {
  set leaves {}
  set registers 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lassign [leaf_buffers $output] below direct
        lappend leaves {*}$below
        if {$direct} {
          lappend leaves $load
        }
      }
    } elseif {[[$load getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      incr registers
    }
  }
  return [list $leaves $registers]
}

# Delay the early leaves of the core tree, in rounds
# A leaf buffer whose registers' mean arrival at SS is more than the threshold ahead of the
# median gets a delay buffer in front of its input, one a round. In rel-7 the slicer's and the
# soft-bit buffer's leaves ran 30 to 40 ps ahead of the median, which the late branches alone
# could not close (flat skew of the top's own registers 106 ps at SS).
proc delay_early_leaves {root threshold rounds} {
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    lassign [leaf_buffers $root] leaves
    set means {}
    set all {}
    foreach leaf $leaves {
      set master [[[$leaf getInst] getMaster] getName]
      set output [[$leaf getInst] findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set times {}
      foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal] && [[$load getMTerm] getName] eq "CLK"} {
          lappend times [core_arrival $load]
        }
      }
      if {[llength $times]} {
        lappend means [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        lappend all {*}$times
      }
    }
    set all [lsort -real $all]
    set target [lindex $all [expr {[llength $all] / 2}]]
    set moved 0
    foreach entry $means {
      lassign $entry leaf mean
      if {$mean < $target - $threshold} {
        delay_input $leaf clock_early_[expr {$added + $moved}] 0.0 0.0
        incr moved
      }
    }
    incr added $moved
    puts [format "early leaf: round %d, registers %.1f to %.1f ps at SS (median %.1f), %d of %d leaves delayed" \
      $round [lindex $all 0] [lindex $all end] $target $moved [llength $means]]
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }
  return $added
}

puts "early leaf: [delay_early_leaves $core_root 15.0 3] delay buffers"

# ---------------------------------------------------------------- balance to the nodes

# Read the centre of the nodes' clk_core register arrivals from the pin, in ps
# The routed node's views come with its earliest and latest register arrival
# (sic_node_CORNER.arrivals). A placed node view has none, so the routed node's figures of
# run rel-7 stand in.
set node_latency_default {SS 225.0 FF 146.1}
proc node_latency {corner} {
  set path $::node_dir/sic_node_$corner.arrivals
  if {![file isfile $path]} {
    return [list [dict get $::node_latency_default $corner] default]
  }
  set handle [open $path]
  set arrivals [regsub -all -line {^#.*$} [read $handle] ""]
  close $handle
  set core [dict get $arrivals clk_core]
  return [list [expr {([dict get $core min] + [dict get $core max]) / 2.0}] measured]
}

# Centre of the top's own clk_core register arrivals, between the 1st and 99th percentiles, in ps
# The flat skew is the spread of the top's and the nodes' registers together, which is least
# when the centres of the two spreads meet.
proc top_register_centre {corner {clock clk_core}} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times [lsort -real [lmap {pin corners} [dict get $all $clock] {dict get $corners $corner}]]
  set count [llength $times]
  set low [lindex $times [expr {int(0.01 * $count)}]]
  set high [lindex $times [expr {int(0.99 * $count)}]]
  return [expr {($low + $high) / 2.0 * 1e12}]
}
proc node_pin_arrivals {corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach node {u_node0 u_node1 u_node2 u_node3} {
    set vertex [lindex [[get_pins $node/clk_core] vertices] 0]
    lappend times [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner] * 1e12}]
  }
  return $times
}
proc balance_gap {corner} {
  lassign [node_latency $corner] latency
  set pins [node_pin_arrivals $corner]
  set node_centre [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $latency}]
  return [expr {$node_centre - [top_register_centre $corner]}]
}

# Delay the top's own tree until its registers' centre meets the node registers' centre at SS
# Buffers go on the functional leg of the core clock mux, so the trunk and clk_scan keep their
# delay. Each buffer gives about 14 ps at SS; the loop stops within half a buffer.
# Routing lengthens the trunks to the node pins more than placement parasitics show: scratch top
# s3, balanced here to 6 ps, read its registers' centre 18 ps (SS) and 35 ps (FF) ahead of the
# nodes' flat after routing, and in shift 57 ps (SS) and 37 ps (FF) ahead, where this stage
# had 7 ps. The top's registers are set that much later here; the scan leg, which trails the
# functional leg, takes the difference of the two.
set routed_drift_core 20.0
set routed_drift_scan 50.0
set mux_input [[$block findInst u_core_clock_mux/u_mux] findITerm A1]
set delay_buffers [delay_until $mux_input trunk_core_delay {balance_gap SS} [expr {7.0 - $routed_drift_core}] 24 -2.0 0.0 \
  "node registers' centre after the top's own at SS"]
puts "balance: $delay_buffers delay buffers ahead of the core clock mux"

# Delay the scan leg of the core clock mux until the top's registers meet the nodes' in shift
# In shift and capture the top's registers take clk_scan through the mux's scan leg and the
# nodes' registers through their clk_scan pins, whose tree inside the node is about 155 ps
# longer than clk_core's at SS (mean 389 ps against 232 ps). Without this the top's registers
# ran about 240 ps ahead of the nodes' on clk_scan in rel-7 (flat shift hold -126.8 ps at node
# input registers). The scan leg must trail the functional leg by as much as the nodes' shift
# registers trail their functional ones; the nodes' shift mean stands for their registers,
# since the few front-end and ring registers on clk_scan run far earlier.
set node_shift_default {SS 388.7 FF 233.2}
proc node_shift_latency {corner} {
  set path $::node_dir/sic_node_${corner}_shift.arrivals
  if {![file isfile $path]} {
    return [dict get $::node_shift_default $corner]
  }
  set handle [open $path]
  set arrivals [regsub -all -line {^#.*$} [read $handle] ""]
  close $handle
  return [dict get $arrivals clk_scan mean]
}
proc pin_arrival {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner] * 1e12}]
}
proc node_pin_mean {pin clock corner} {
  set times [lmap node {u_node0 u_node1 u_node2 u_node3} {pin_arrival $node/$pin $clock $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc scan_gap {corner} {
  sta::worst_slack_cmd max
  lassign [node_latency $corner] functional_latency
  set node_functional [expr {[node_pin_mean clk_core clk_core $corner] + $functional_latency}]
  set node_shift [expr {[node_pin_mean clk_scan clk_scan $corner] + [node_shift_latency $corner]}]
  set legs [expr {[pin_arrival u_core_clock_mux/u_mux/B1 clk_scan $corner] - [pin_arrival u_core_clock_mux/u_mux/A1 clk_core $corner]}]
  return [expr {$node_shift - $node_functional - $legs}]
}
set scan_input [[$block findInst u_core_clock_mux/u_mux] findITerm B1]
set scan_buffers [delay_until $scan_input trunk_scan_delay {scan_gap SS} \
  [expr {7.0 - ($routed_drift_scan - $routed_drift_core)}] 32 -2.0 1.0 \
  "the nodes' shift registers after the top's at SS"]
puts "balance: $scan_buffers delay buffers ahead of the mux's scan leg"

# Delay the ring clock mux's scan leg until the top's ring registers meet its core registers in shift
# In shift both trees take clk_scan through their muxes' scan legs, and the ring tree is some
# 350 ps shorter than the core tree with its delayed scan leg. The ring registers then clocked
# that far ahead of the core registers, and the shift hold repair padded the ring-to-core
# crossings (u_ring_node/rw_q into cfg_value_q) with chains of 25 buffers, which broke their
# functional bound of one core period (scratch top s8: -24.4 ps at global route).
proc ring_scan_gap {corner} {
  sta::worst_slack_cmd max
  set core [expr {[top_register_centre $corner] - [pin_arrival u_core_clock_mux/u_mux/A1 clk_core $corner]
                  + [pin_arrival u_core_clock_mux/u_mux/B1 clk_scan $corner]}]
  set ring [expr {[top_register_centre $corner clk_ring] - [pin_arrival u_ring_clock_mux/u_mux/A1 clk_ring $corner]
                  + [pin_arrival u_ring_clock_mux/u_mux/B1 clk_scan $corner]}]
  return [expr {$core - $ring}]
}
set ring_scan_input [[$block findInst u_ring_clock_mux/u_mux] findITerm B1]
set ring_buffers [delay_until $ring_scan_input trunk_ring_scan_delay {ring_scan_gap SS} 7.0 40 -2.0 1.0 \
  "the core registers after the ring registers in shift at SS"]
puts "balance: $ring_buffers delay buffers ahead of the ring mux's scan leg"

# Legalize the delay buffers and time the ports again
join_region_groups
detailed_placement
global_connect
read_sdc constraints/sic_top.func.sdc
estimate_parasitics -placement

proc report_balance {} {
  puts "clk_core at the node pins and the registers' centres, ps (node registers = pin + node insertion)"
  puts "corner  node pins (min..max)  node insertion  node registers  top registers  gap"
  foreach corner $::flow_corners {
    set pins [node_pin_arrivals $corner]
    lassign [node_latency $corner] latency source
    set top [top_register_centre $corner]
    set node_centre [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $latency}]
    puts [format "%-7s %7.1f..%-7.1f       %7.1f %-7s %12.1f %14.1f %6.1f" $corner \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $latency $source $node_centre $top \
      [expr {$node_centre - $top}]]
  }
  foreach port {clk_fe0 clk_fe1 clk_fe2 clk_fe3} node {u_node0 u_node1 u_node2 u_node3} {
    set vertex [lindex [[get_pins $node/clk_fe] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    puts [format "%s at %s/clk_fe: SS %.1f ps, FF %.1f ps" $port $node \
      [expr {[dict get $arrivals $port SS] * 1e12}] [expr {[dict get $arrivals $port FF] * 1e12}]]
  }
}

report_to cts_tree.txt {
  puts "after the tree and trunks, before repair"
  report_clock_arrivals
  report_balance
  report_slack_table
}

# ---------------------------------------------------------------- repair

# Repair slew and capacitance, setup, then hold at both corners
repair_design_with_test_ports -max_wire_length 100 -slew_margin 15
# No buffer removal: it took the wire buffers off launch_valid[3], whose 300 um to node3
# then read 911 ps of slew at the block pin (which has no slew limit for repair_design to
# see) and set the worst path after the tree (-113.7 ps on the first scratch top).
# The setup margin covers what detailed routing takes: rel-7 read -3.6 ps at sign-off from
# soft_tready into the soft-bit buffer's skid register, which had passed here.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -max_utilization 75

# Legalize and join the new cells' supplies
puts "cts: [join_region_groups] repair cells join the strip's fences"
detailed_placement
global_connect
check_placement -verbose
write_db $top_dir/4_cts.odb

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_to cts_timing.txt {
  puts "after the tree and repair, propagated clocks, placement parasitics"
  report_clock_arrivals
  report_balance
  report_slack_table
}
report_to cts_paths.txt {
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1
}
report_to cts_area.txt {
  report_design_area
  report_cell_usage
}
puts [format "cts: %d s" [expr {[clock seconds] - $stage_start}]]
