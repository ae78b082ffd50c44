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
