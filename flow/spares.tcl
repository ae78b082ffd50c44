# Spare-cell islands

# Read the mix of one island as {kind master} pairs
proc spare_mix {file} {
  set handle [open $file]
  set mix {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line kind master
    lappend mix [list $kind $master]
  }
  close $handle
  if {![llength $mix]} {
    error "spares: no cells in $file"
  }
  return $mix
}

# Sum the area of placed movable cells in square bins
proc spare_density {bin} {
  set density [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {int(([$box xMin] + [$box xMax]) / 2 / $bin)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]
    dict incr density $key [expr {[$box getDX] * [$box getDY]}]
  }
  return $density
}

# List each row's spans that no fixed cell, macro halo or hard blockage covers
# A span is {y x0 x1 orient origin site_width row_height}, in database units.
proc spare_row_spans {ymin ymax halo} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $ymin || [$box yMax] > $ymax} {
      continue
    }
    set cuts {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      lappend cuts [list $x0 $x1]
    }
    set start [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $start} {
        lappend spans [list [$box yMin] $start $x0 [$row getOrient] [lindex [$row getOrigin] 0] \
          [$row getSpacing] [$box dy]]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} {
      lappend spans [list [$box yMin] $start [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] \
        [$row getSpacing] [$box dy]]
    }
  }
  return $spans
}

# Find the free span position nearest a point, where the placed cells leave the most room
# Returns {span_index x} in database units, or nothing within the window.
proc spare_site {spans density bin width tx ty window} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_score 1e18
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans $index] y x0 x1 orient origin site height
    if {$x1 - $x0 < $width || abs($y + $height / 2 - $ty) > $window || $x1 < $tx - $window || $x0 > $tx + $window} {
      continue
    }
    set lowest [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
    set highest [expr {$origin + (($x1 - $width - $origin) / $site) * $site}]
    if {$highest < $lowest} {
      continue
    }
    for {set step -$window} {$step <= $window} {incr step $dbu} {
      set x [expr {$origin + round(($tx - $width / 2 + $step - $origin) / double($site)) * $site}]
      set x [expr {max($lowest, min($highest, $x))}]
      set dx [expr {$x + $width / 2 - $tx}]
      set dy [expr {$y + $height / 2 - $ty}]
      set crowding 0
      set bins 0
      for {set bx [expr {$x / $bin}]} {$bx <= ($x + $width) / $bin} {incr bx} {
        set key $bx,[expr {($y + $height / 2) / $bin}]
        if {[dict exists $density $key]} {
          incr crowding [dict get $density $key]
        }
        incr bins
      }
      set score [expr {hypot($dx, $dy) / $dbu + 6.0 * $crowding / double($bins * $bin * $bin)}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $index $x]
      }
    }
  }
  return $best
}

# List the centres of the standard-cell registers in database units
proc spare_registers {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  }
  return $points
}

# Insert an island at each target {x y} in microns, then at every register left too far from one
# Each island is one row of cells in mix order, at the free span nearest its target where the
# placed cells leave the most room. A target on a macro or its halo gets no island. The gaps are
# then filled: while a register lies more than fill_um from every island, an island goes to the
# free span nearest the register furthest out. Every input is tied to the island's own tie-low
# cell, so that a metal change can lift it, and every output is left open. The gates and tie
# cells are dont_touch; the flip-flops stay free, since a dont_touch flop stops the tree builder.
# All are FIRM, so no later legalisation moves them.
proc insert_spares {targets mix_file fill_um {halo_um 2.0} {window_um 8.0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mix [spare_mix $mix_file]

  # Size the island
  set width 0
  foreach entry $mix {
    lassign $entry kind name
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
  }

  # Join the supplies by hand, since global_connect skips dont_touch cells
  set supplies [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![dict exists $supplies [$net getSigType]]} {
      dict set supplies [$net getSigType] $net
    }
  }
  if {[dict size $supplies] != 2} {
    error "spares: no power or ground net"
  }

  set bin [expr {2 * $dbu}]
  set density [spare_density $bin]
  set core [$block getCoreArea]
  set spans [spare_row_spans [$core yMin] [$core yMax] [expr {round($halo_um * $dbu)}]]
  set window [expr {round($window_um * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Pick the grid's sites
  set sites {}
  set dropped 0
  set crowded 0
  foreach target $targets {
    lassign $target tx ty
    set tx [expr {round($tx * $dbu)}]
    set ty [expr {round($ty * $dbu)}]
    if {[spare_on_macro $macros $tx $ty [expr {round($halo_um * $dbu)}]]} {
      incr dropped
      continue
    }
    set best [spare_site $spans $density $bin $width $tx $ty $window]
    if {$best eq ""} {
      incr crowded
      continue
    }
    lassign $best index x
    lassign [lindex $spans $index] y x0 x1 orient origin site height
    set spans [lreplace $spans $index $index \
      [list $y $x0 $x $orient $origin $site $height] [list $y [expr {$x + $width}] $x1 $orient $origin $site $height]]
    lappend sites [list $x $y $orient]
  }
  set grid [llength $sites]

  # Fill the gaps, furthest register first
  set registers [spare_registers]
  set fill [expr {$fill_um * $dbu}]
  while {1} {
    set worst ""
    set worst_distance $fill
    foreach register $registers {
      lassign $register rx ry
      set nearest 1e18
      foreach site $sites {
        lassign $site x y
        set nearest [expr {min($nearest, hypot($x + $width / 2 - $rx, $y - $ry))}]
      }
      if {$nearest > $worst_distance} {
        set worst $register
        set worst_distance $nearest
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst rx ry name
    set best ""
    for {set reach $window} {$best eq "" && $reach <= 8 * $window} {set reach [expr {2 * $reach}]} {
      set best [spare_site $spans $density $bin $width $rx $ry $reach]
    }
    if {$best eq ""} {
      error "spares: no free site within [expr {8 * $window_um}] um of $name"
    }
    lassign $best index x
    lassign [lindex $spans $index] y x0 x1 orient origin site height
    set spans [lreplace $spans $index $index \
      [list $y $x0 $x $orient $origin $site $height] [list $y [expr {$x + $width}] $x1 $orient $origin $site $height]]
    lappend sites [list $x $y $orient]
  }

  # Build the islands
  set island 0
  set report {}
  foreach site $sites {
    lassign $site x y orient
    set prefix [format spare_i%02d $island]
    set tie [odb::dbNet_create $block ${prefix}_tie]
    set cells {}
    foreach entry $mix {
      lassign $entry kind name
      set master [dict get $masters $kind]
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend cells $kind $inst
    }
    foreach {kind inst} $cells {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          $iterm connect [dict get $supplies $type]
          continue
        }
        if {$kind eq "tielo" && [$iterm isOutputSignal]} {
          $iterm connect $tie
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      if {$kind ne "sdff"} {
        $inst setDoNotTouch 1
      }
    }
    $tie setDoNotTouch 1
    lappend report [format "%s %.2f %.2f" $prefix [expr {([lindex [[dict get $cells tielo] getLocation] 0]) / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    incr island
  }
  puts "spares: $island islands of [llength $mix] cells, [format %.3f [expr {$width * [[dict get $masters tielo] getHeight] / double($dbu * $dbu)}]] um2 each, [expr {$island - $grid}] filling gaps, $dropped targets on macros dropped, $crowded without room"
  return $report
}

# Tell whether a point lies on a macro or its halo
proc spare_on_macro {macros x y halo} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $halo && $x <= $x1 + $halo && $y >= $y0 - $halo && $y <= $y1 + $halo} {
      return 1
    }
  }
  return 0
}

# Lay targets on a grid of columns by rows over a box in microns
proc spare_grid {x0 y0 x1 y1 columns rows} {
  set targets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $targets
}
