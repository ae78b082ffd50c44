# Threshold-voltage swaps on routed wires, for the top's route stage
# A cell of another threshold voltage has the same outline and pins, so the wires stay as they
# are. These trace the failing paths through the netlist by pin slack: the earlier swaps, which
# expanded path ends (get_property startpoint), and path ends themselves (Path::vertex) crashed
# OpenSTA with signal 11 on rel-7's routed top.

# Return the cells on the worst path into a pin, endpoint first, as {instance output_pin}
# The path is traced back through the netlist by the pins' slack (slack_min for hold, slack_max
# for setup), from each cell's input with the least slack to its driver, until a register or a
# port. Path expansion
# (get_property startpoint or the path's pins) crashed OpenSTA with signal 11 on rel-7's routed
# top, so no path is expanded.
proc path_cells {pin depth property} {
  set cells {}
  for {set level 0} {$level < $depth} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [$driver instance]
    set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
    if {[lsearch -glob [lmap input $inputs {get_property $input lib_pin_name}] CLK] >= 0} {
      break
    }
    lappend cells [list $inst $driver]
    set next ""
    set least 1e9
    foreach input $inputs {
      set slack [get_property $input $property]
      if {[string is double -strict $slack] && $slack < $least} {
        set next $input
        set least $slack
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  return $cells
}

# Return the data pins of registers and blocks whose slack (slack_min or slack_max, the worst
# of the corners) is under a margin
# Pins are read one by one: the path ends of find_timing_paths crashed OpenSTA (signal 11 in
# Path::vertex) on rel-7's routed top.
proc short_endpoints {property margin} {
  set ends {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![info exists ::endpoint_master([$master getName])]} {
      set ::endpoint_master([$master getName]) [expr {[$master isBlock]
        || [$master findMTerm CLK] ne "NULL" || [$master findMTerm clk] ne "NULL"}]
    }
    if {$::endpoint_master([$master getName]) && [get_property $pin lib_pin_name] ni {CLK clk}} {
      lappend ends $pin
    }
  }
  return $ends
}

# On each hold miss, the cell of its worst path with the most setup slack (at least 40 ps)
# moves one step slower.
proc vt_swaps_for_hold {rounds vts} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set chosen {}
    foreach end [short_endpoints slack_min 0.0] {
      set best ""
      set best_slack 40.0
      foreach cell [path_cells $end 12 slack_min] {
        lassign $cell sta_inst output
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[[$inst getMaster] isBlock] || [slower_master [[$inst getMaster] getName] $vts] eq ""} {
          continue
        }
        set slack [get_property $output slack_max]
        if {[string is double -strict $slack] && $slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne "" && [lsearch -exact $chosen $best] < 0} {
        lappend chosen $best
      }
    }
    if {![llength $chosen]} {
      break
    }
    foreach inst $chosen {
      $inst swapMaster [slower_master [[$inst getMaster] getName] $vts]
    }
    incr swaps [llength $chosen]
    puts "hold round $round, [llength $chosen] cells one threshold voltage slower"
  }
  return $swaps
}

# On each endpoint within the margin of setup (the worst of the corners), every cell of its
# worst path that has a faster flavour and at least 20 ps of hold slack moves one step faster.
proc vt_swaps_for_setup {rounds vts margin} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set chosen {}
    foreach end [short_endpoints slack_max $margin] {
      foreach cell [path_cells $end 40 slack_max] {
        lassign $cell sta_inst output
        set inst [sta::sta_to_db_inst $sta_inst]
        if {[[$inst getMaster] isBlock] || [faster_master [[$inst getMaster] getName] $vts] eq ""} {
          continue
        }
        set hold [get_property $output slack_min]
        if {![string is double -strict $hold] || $hold < 20.0 || [lsearch -exact $chosen $inst] >= 0} {
          continue
        }
        lappend chosen $inst
      }
    }
    if {![llength $chosen]} {
      break
    }
    foreach inst $chosen {
      $inst swapMaster [faster_master [[$inst getMaster] getName] $vts]
    }
    incr swaps [llength $chosen]
    puts "setup round $round, [llength $chosen] cells one threshold voltage faster"
  }
  return $swaps
}
