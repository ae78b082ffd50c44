# ECO procedures on a routed database

# ---------------------------------------------------------------- snapshot

# Record every cell's master and place and every net's pins
# The cells that are left alike are locked during legalization, and only the nets whose pins
# changed or moved lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# ---------------------------------------------------------------- endpoints

# Return a pin or port and its location in dbu
# The instance is looked up through the timer, because the database keeps the escapes in
# names such as cfg_value\[8\]_reg, which the timer's names drop.
proc endpoint {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [get_ports $name] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [[$inst findITerm [lindex [split $name /] end]] getAvgXY] found x y
  return [list $pin $x $y]
}

# Return the functional slack at an endpoint, from its driver for a port
proc endpoint_slack {target property} {
  if {[catch {get_property $target $property} slack]} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $target] -filter "direction == output"] 0]
    set slack [get_property $driver $property]
  }
  return $slack
}

# Read a hold list with the functional hold slack at each endpoint
# The ECO session times the functional mode on the views only, so shift_hold.tcl lists the shift
# misses and the top's flat_hold.tcl the flat ones beforehand. What the functional hold repair
# adds at an endpoint counts for them too. A pin that the database does not hold is reported
# and left.
proc read_shift_misses {path} {
  set misses {}
  if {![file exists $path]} {
    error "eco: no hold list ($path)"
  }
  set handle [open $path]
  set unknown 0
  foreach line [split [read $handle] "\n"] {
    if {![string match "#*" $line] && [llength $line] == 3} {
      lassign $line name ss ff
      if {[catch {endpoint $name} found]} {
        puts "eco: $name of [file tail $path] is not in the database, left"
        incr unknown
        continue
      }
      dict set misses $name [list $ss $ff [endpoint_slack [lindex $found 0] slack_min]]
    }
  }
  close $handle
  puts "eco: [dict size $misses] endpoints under the hold margin in [file tail $path], $unknown not found"
  return $misses
}

# Join two hold lists, keeping each pin's lower slack at each corner
proc merge_misses {first second} {
  dict for {name slacks} $second {
    if {[dict exists $first $name]} {
      lassign [dict get $first $name] ss ff func_before
      lassign $slacks other_ss other_ff
      set slacks [list [expr {min($ss, $other_ss)}] [expr {min($ff, $other_ff)}] $func_before]
    }
    dict set first $name $slacks
  }
  return $first
}

# ---------------------------------------------------------------- hold

proc hold_buffer_for {slack} {
  if {$slack > -5.0} {
    return BUFx2_ASAP7_75t_R
  }
  if {$slack > -16.0} {
    return BUFx2_ASAP7_75t_L
  }
  return BUFx4_ASAP7_75t_R
}

# Put a delay buffer at every endpoint pin under the hold floor at the given corners
# Each round puts one buffer, sized to the miss, in front of every short endpoint pin.
set ::hold_inserted 0
proc hold_rounds {floor corners} {
  for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach corner $corners {
      foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000 \
                     -endpoint_path_count 1 -slack_max $floor] {
        set pin [[$end vertex] pin]
        set slack [get_property $end slack]
        set name [get_full_name $pin]
        if {![dict exists $short $name] || [dict get $short $name] > $slack} {
          dict set short $name $slack
        }
      }
    }
    if {![dict size $short]} {
      break
    }
    dict for {name slack} $short {
      lassign [endpoint $name] target x y
      set tag "hold_eco_$::hold_inserted"
      insert_buffer -buffer_cell [hold_buffer_for [expr {$slack - $floor}]] -load_pins $target \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $tag -net_name ${tag}_net
      incr ::hold_inserted
    }
    puts "eco: hold round $round, [dict size $short] endpoints under $floor ps, $::hold_inserted delay buffers so far"
  }
}

# Delay the endpoints that still miss hold in scan shift
# Each endpoint gets a chain of buffers sized to its remaining miss at both corners, at about
# 12 ps a BUFx2 at FF and 25 ps at SS, as far as the functional setup slack at the pin allows.
proc shift_chains {misses prefix} {
  set chains 0
  set chain_buffers 0
  set short_chains 0
  dict for {name slacks} $misses {
    lassign $slacks ss ff func_before
    lassign [endpoint $name] target x y
    set func_after [endpoint_slack $target slack_min]
    set gained 0.0
    if {abs($func_before) < 1e6 && abs($func_after) < 1e6} {
      set gained [expr {$func_after - $func_before}]
    }
    set stages [expr {int(ceil(max((6.0 - $ff - $gained) / 12.0, (6.0 - $ss - $gained) / 25.0)))}]
    if {$stages <= 0} {
      continue
    }
    # An output port timed only for hold reads an unbounded setup slack
    set setup [endpoint_slack $target slack_max]
    set allowed [expr {$setup > 1e6 ? $stages : int(floor(($setup - 20.0) / 30.0))}]
    if {$allowed < $stages} {
      puts [format "eco: %s needs %d stages for shift hold, functional setup (%.1f ps) allows %d" \
        $name $stages $setup $allowed]
      set stages [expr {max($allowed, 0)}]
      incr short_chains
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $target \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${prefix}_${chains}_$stage -net_name ${prefix}_${chains}_${stage}_net
      incr chain_buffers
    }
    incr chains
  }
  puts "eco: $chains shift hold chains, $chain_buffers buffers, $short_chains cut short by setup"
}

# ---------------------------------------------------------------- clock-pin slew

# Return the worst slew at a pin in ps at one corner, rising or falling
proc tt_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
    error "eco: cannot read the slew of [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# Return the worst clock-pin slew at one corner and its pin
proc worst_clock_pin_slew {corner} {
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [tt_slew $pin $corner]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst_slew $worst_pin]
}

# Drive the clock pins whose TT slew is near sign-off's 60 ps limit harder
# rel-6's node sign-off read 61.78 ps at TT on one register clock pin, which the flow, timing SS
# and FF only, had not seen. Where the slow pins lie over 20 um from their driver the wire sets
# the slew, so a BUFx8 goes halfway along it: rel-7 upsized the driver of the node's ring reset
# synchroniser's first stage to the largest buffer and still read 59.96 ps there. A nearer clock
# buffer or gate moves up one size, and any other driver (a clock mux) gets a BUFx8 in front of
# the slow pins.
# With registers_only, only register clock pins are taken, which is what sign-off's clock slew
# check reads: the clock pins of hardened blocks stay on their trunks, whose slew the blocks'
# views assume, and clock gates keep their place in the tree's balance.
proc repair_clock_pin_slew {corner clock_slew_target {registers_only 0}} {
  set upsize {
    BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL
    ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
    ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
  }
  set slow_pins {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    if {$registers_only && ([[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
                            || [string match ICG* [get_property [$pin instance] ref_name]])} {
      continue
    }
    set slew [tt_slew $pin $corner]
    if {$slew > $clock_slew_target} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      dict lappend slow_pins [get_full_name $driver] [list $pin $slew]
    }
  }
  set resized 0
  set buffered 0
  dict for {driver loads} $slow_pins {
    set sta_inst [[get_pins $driver] instance]
    set db_inst [sta::sta_to_db_inst $sta_inst]
    set master [[$db_inst getMaster] getName]
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [[sta::sta_to_db_inst [[lindex $load 0] instance]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$db_inst getLocation] driver_x driver_y
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 1000.0}]
    puts [format "eco: %s (%s) drives %d clock pins over %.0f ps at TT, worst %.1f ps, %.0f um away" \
      $driver $master [llength $loads] $clock_slew_target $worst $distance]
    if {$distance <= 20.0 && [dict exists $upsize $master]} {
      replace_cell $sta_inst [dict get $upsize $master]
      incr resized
      continue
    }
    if {$distance > 20.0} {
      set load_x [expr {($load_x + $driver_x) / 2}]
      set load_y [expr {($load_y + $driver_y) / 2}]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins [lmap load $loads {lindex $load 0}] \
      -location [list [expr {$load_x / 1000.0}] [expr {$load_y / 1000.0}]] -buffer_name clock_slew_$buffered \
      -net_name clock_slew_${buffered}_net
    incr buffered
  }
  puts "eco: clock-pin slew at TT, $resized drivers upsized, $buffered buffers inserted"
}

# ---------------------------------------------------------------- legalize

# Legalize with every unchanged cell locked
# Only new and resized cells may move, so the wires of all other cells stay valid.
proc legalize_changed {cells_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ---------------------------------------------------------------- reroute

# Strip the signal nets of one cell, and return how many lost their wires
proc strip_cell_nets {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Strip the wires of every net whose pins changed, moved or were resized, and of the signal
# nets of the cells that abut a changed cell in its row
# The resizer already drops the wires of the nets that it rewires, so this catches the nets of
# resized and moved cells. The router chooses pin access for a row of cells together, so a new
# neighbour can leave an old wire ending where its pin no longer has an access point, and
# detailed_route then stops with DRT-1231. Clock nets of the neighbours keep their wires.
proc strip_changed {cells_before nets_before} {
  set block [ord::get_db_block]
  lassign [snapshot] cells_after nets_after
  set changed_cells {}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set touched_nets 0
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {!$touched} {
      continue
    }
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "eco: [dict size $changed_cells] cells new, resized or moved, $touched_nets nets to route, $stripped wires stripped here"

  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set neighbours 0
  set stripped 0
  dict for {name flag} $changed_cells {
    set box [[$block findInst $name] getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 inst
      if {$x1 >= [$box xMin] - 1000 && $x0 <= [$box xMax] + 1000 && ![dict exists $changed_cells [$inst getName]]} {
        incr stripped [strip_cell_nets $inst]
        incr neighbours
      }
    }
  }
  puts "eco: $neighbours neighbouring cells, $stripped more wires stripped"
}

# Route, and route again where a pin lost its access point
# DRT-1231 names one pin at a time. That cell's nets lose their wires before the next try.
proc route_eco {reports prefix} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/${prefix}_route_$attempt.log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1]} message]} {
      break
    }
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route failed: $message"
    }
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
    }
    puts "eco: $pin has no access point, [strip_cell_nets $inst] nets of [$inst getName] stripped, routing again"
  }
}

# ---------------------------------------------------------------- hold lists

# List every endpoint under the hold margin with its slack at each corner, in ps
# Only the path end's slack and pin are read, because properties that expand a path crashed
# OpenSTA on this design.
proc write_hold_misses {corners margin path header} {
  set misses {}
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [[$end vertex] pin]]
      if {![dict exists $misses $name]} {
        dict set misses $name [dict create {*}[concat {*}[lmap item $corners {list $item $margin}]]]
      }
      dict set misses $name $corner [get_property $end slack]
    }
  }
  set handle [open $path w]
  puts $handle $header
  puts $handle "# endpoint, hold slack in shift at [join $corners { and }] (ps), margin $margin"
  set worst $margin
  dict for {name slacks} $misses {
    set values [lmap corner $corners {dict get $slacks $corner}]
    puts $handle [format "%s %s" $name [join [lmap value $values {format %.1f $value}] " "]]
    set worst [tcl::mathfunc::min $worst {*}$values]
  }
  close $handle
  return [list [dict size $misses] $worst]
}
