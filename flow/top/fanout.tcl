# High-fanout buffer trees

# Split a list of {x y item} into groups of at most size by halving along the longer side
proc split_by_location {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# Give a placed high-fanout net a balanced buffer tree
# repair_design splits such nets into long chains of slew buffers (2 ns on scan_en), so the
# loads are clustered by location, each cluster gets a buffer at its centre, and the buffers
# are clustered again until the driver sees at most one cluster.
proc buffer_tree {net size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set level 0
  set buffers 0
  while {[llength $points] > $size} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
    set next {}
    foreach cluster [split_by_location $points $size] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
      set name "[$net getName]_tree_${level}_$buffers"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set points $next
    incr level
  }

  # Drive a tree that hangs on a port from a strong buffer at the pin
  set port [lindex [$net getBTerms] 0]
  if {$port ne "" && [$port getIoType] eq "INPUT"} {
    lassign [$port getFirstPinLocation] found x y
    set name "[$net getName]_tree_root"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    set branch [odb::dbNet_create $block $name]
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  return $buffers
}

# Build trees for every data net with more than 48 loads
# Clock nets (any load on a clock pin) are left to the clock tree.
proc buffer_high_fanout {limit size} {
  set trees 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $limit} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
        set clock 1
        break
      }
    }
    if {!$clock} {
      set loads [expr {[$net getITermCount] - 1}]
      set added [buffer_tree $net $size]
      puts "buffer_tree: [$net getName] $loads loads, $added buffers"
      incr trees
    }
  }
  return $trees
}

# Remove the buffers that carry a tie cell's constant, so that each load gets its own tie
# Synthesis buffers the constant outputs of a unit (insbuf), and repair_tie_fanout then places
# a tie cell beside the buffer, not beside the load: on the first placement of this session 43
# such buffers in the slicer drove constants over 400 um of wire to node0's chain inputs
# (520 ps of slew at SS, 1.01 ns in rel-6's routed top). The tie cell's net takes the buffer's
# loads and ports. Returns the number of buffers removed.
proc remove_tie_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL" || $output eq "" || $output eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}
