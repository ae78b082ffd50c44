# Node scan insertion

# Swap every functional flop for its scan twin
# SDFHx* has the same drive, pins CLK, D, QN plus SE and SI, and no asynchronous reset.
# Synchroniser stages stay plain flops, so no chain runs through them.
# Until the chains are stitched, SI takes the flop's own QN to keep the nets local.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {stage[12]_q} $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
      [$scan_inst findITerm SI] connect [dict get $nets QN]
    }
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped, $kept synchroniser flops kept"
  return $swapped
}

# Find the root of a clock net
# The trace passes clock gates, buffers and inverters and stops at the first other cell
# (the clock mux of a tree) or at a port.
proc scan_clock_root {net} {
  global scan_root_of
  set start $net
  while {1} {
    if {[info exists scan_root_of($net)]} {
      set root $scan_root_of($net)
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  set scan_root_of($start) $root
  return $root
}

# Reconnect an input pin
proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Insert a lockup latch behind a flop
# The latch is clocked by the flop's own clock net and passes QN while that clock is low,
# so the next element captures half a cycle later.
proc scan_lockup {flop chain index} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set name scan_lockup_${chain}_$index
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $name]
  scan_connect $latch CLK [[$flop findITerm CLK] getNet]
  scan_connect $latch D [[$flop findITerm QN] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Remove the tie and buffer cells that drove a scan output before stitching
# The walk starts at the port's old net and follows drivers while their output has no load.
# Cells go through the timer's own delete so that its graph stays in step.
proc scan_sweep {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      break
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    delete_instance [sta::find_instance [$inst getName]]
    incr removed
  }
  return $removed
}

# Stitch the chains by location
# Flops are grouped by clock tree (smallest tree first), ordered within each tree along
# horizontal bands of eight rows in a serpentine, and cut into equal chains, chain 0 lowest.
# Eight-row bands gave a third of the wiring of one band per chain (12 mm against 38 mm).
# A lockup latch follows every change of tree and ends every chain.
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # collect the scan flops by tree
  set trees {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend trees $root [list $band $along $inst]
  }
  set order {}
  dict for {root flops} $trees {
    lappend order [list [llength $flops] $root]
  }
  set sequence {}
  foreach entry [lsort -integer -index 0 $order] {
    set root [lindex $entry 1]
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees $root]]] {
      lappend sequence [list [lindex $flop 2] $root]
    }
  }

  # Start chain 0 on the core tree
  # A head on another tree makes the path from scan_in, whose budget counts from clk_core, a
  # crossing that must meet one core period; node-r2 missed it by 15.5 ps on the ring tree's
  # head. The first eight core flops now lead, ahead of the smaller trees.
  set core_start [expr {[llength $sequence] - [llength [dict get $trees [lindex [lsort -integer -index 0 $order] end 1]]]}]
  set sequence [concat [lrange $sequence $core_start [expr {$core_start + 7}]] \
    [lrange $sequence 0 [expr {$core_start - 1}]] [lrange $sequence [expr {$core_start + 8}] end]]

  # stitch each chain
  set total [llength $sequence]
  set latches 0
  set removed 0
  set handle [open $report w]
  puts $handle "# Scan chain order, generated by flow/node/scan.tcl"
  puts $handle "# chain position instance clock_root"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    set previous ""
    set previous_root ""
    set position 0
    foreach element [lrange $sequence $first $last] {
      lassign $element flop root
      if {$previous ne "" && $root ne $previous_root} {
        set net [scan_lockup $previous $chain $position]
        puts $handle "$chain $position [[$block findInst scan_lockup_${chain}_$position] getName] $previous_root"
        incr position
        incr latches
      }
      scan_connect $flop SI $net
      puts $handle "$chain $position [$flop getName] $root"
      incr position
      set net [[$flop findITerm QN] getNet]
      set previous $flop
      set previous_root $root
    }
    set net [scan_lockup $previous $chain $position]
    puts $handle "$chain $position scan_lockup_${chain}_$position $previous_root"
    incr latches
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    if {$tie_net ne "NULL" && [$tie_net getName] eq [$port getName]} {
      $tie_net rename "[$port getName]_tie"
    }
    $net rename [$port getName]
    $port connect $net
    incr removed [scan_sweep $tie_net]
  }
  close $handle
  puts "scan_stitch: $total flops in $chains chains, $latches lockup latches, $removed tie cells removed"
}
