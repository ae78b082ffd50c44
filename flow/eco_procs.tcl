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

# Return the late clock arrivals (ps) at SS and FF at the register of each listed endpoint pin
# A hold check takes the capture clock's late arrival at its corner. Ports and pins of hardened
# blocks, which have no single clock pin, are left out.
proc listed_clock_arrivals {misses} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name slacks} $misses {
    set target [lindex [endpoint $name] 0]
    if {[catch {get_cells -of_objects $target} inst] || ![llength $inst]} {
      continue
    }
    set clock [get_pins -quiet -of_objects $inst -filter "is_clock == 1 && direction == input"]
    if {[llength $clock] != 1} {
      continue
    }
    set late {SS {} FF {}}
    dict for {key time} [::clock_arrival::edges [lindex [$clock vertices] 0] rise max] {
      set corner [lindex $key 1]
      if {[dict exists $late $corner]} {
        dict lappend late $corner $time
      }
    }
    if {[llength [dict get $late SS]] && [llength [dict get $late FF]]} {
      dict set arrivals $name [lmap corner {SS FF} {
        expr {[tcl::mathfunc::max {*}[dict get $late $corner]] * 1e12}
      }]
    }
  }
  return $arrivals
}

# Move each listed pin's slacks by its register's clock move since the arrivals in before
# The lists were timed on the database before the ECO. A capture clock that a clock buffer
# moved later by d takes d off the pin's hold slack at that corner. Only later moves count:
# the new clock nets have no parasitics in this session, and on rel-9's database the ring
# input registers read 3.4 to 4.3 ps earlier at FF after their new buffer, where the routed
# layout put them about 6 ps later (flat hold -0.5 to -6.6 ps). The functional slack that shift_chains counts the repairs' gain from is read again
# here, so that the moved clock and the moved port references are not counted as a gain.
# A launch register's move is not followed: a later launch only adds hold slack.
proc follow_clock_moves {misses before} {
  set after [listed_clock_arrivals $misses]
  set moved 0
  set followed {}
  dict for {name slacks} $misses {
    lassign $slacks ss ff
    if {[dict exists $before $name] && [dict exists $after $name]} {
      lassign [dict get $before $name] ss_before ff_before
      lassign [dict get $after $name] ss_after ff_after
      set ss_move [expr {$ss_after - $ss_before}]
      set ff_move [expr {$ff_after - $ff_before}]
      if {abs($ss_move) > 0.5 || abs($ff_move) > 0.5} {
        set ss [expr {$ss - max($ss_move, 0.0)}]
        set ff [expr {$ff - max($ff_move, 0.0)}]
        puts [format "eco: %s clock moved %.1f ps at SS, %.1f ps at FF: hold slack now %.1f (SS) %.1f (FF)" \
          $name $ss_move $ff_move $ss $ff]
        incr moved
      }
    }
    set target [lindex [endpoint $name] 0]
    dict set followed $name [list $ss $ff [endpoint_slack $target slack_min]]
  }
  puts "eco: $moved listed pins' clocks moved by the clock-pin slew repair"
  return $followed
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
proc shift_chains {misses prefix {margin 0}} {
  if {$margin > 0} {
    return [measured_chains $misses $prefix $margin]
  }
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

# Return the input pin nearest the endpoint on its functional hold path, the endpoint itself
# left out, whose setup slack at SS is at least floor ps, with its location in dbu and that
# slack; empty where there is none. A delay at that pin reaches only the paths through it.
proc side_pin {target floor} {
  set ends [find_timing_paths -path_delay min -to $target -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  # The path's pins come from the endpoint back; the order is checked, not assumed
  set pins [[[lindex $ends 0] path] pins]
  if {[get_full_name [lindex $pins 0]] ne [get_full_name $target]} {
    set pins [lreverse $pins]
  }
  foreach pin [lrange $pins 1 end] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"
        || (![catch {get_property $pin is_clock} clock] && $clock)} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup >= $floor} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      return [list $pin $x $y $setup]
    }
  }
  return {}
}

# Chain buffers ahead of each listed pin one at a time until its hold slack clears the margin
# Each stage's gain is read from the functional hold slack at the pin after it goes in, since a
# BUFx2 stage gave 3.8 to 11 ps at FF in rel-11's top against the 12 ps that shift_chains counts
# (ring_in_data_q's one stage left it at +5.4 ps flat). Where the functional timing does not see
# the pin's path (a synchroniser's first stage, a scan input) a stage counts 12 ps at FF and
# 25 ps at SS, as in shift_chains. A stage goes in only while the pin's functional setup slack
# keeps 10 ps over the stage's 25 ps at SS. Clock pins are never delayed.
# Where the pin itself lacks that setup slack, the chain goes ahead of an input pin further back
# on the pin's functional hold path (side_pin), through which the setup slack is 35 ps or more,
# so that only the short paths through that pin are delayed. On b13's top the flat shift hold
# at u_softbuf/out_payload[0] read -3.3 ps from soft_tready, whose path enters the register's
# AO21 at A2 with 114 ps of setup slack at SS, while the register's setup path (26.0 ps) comes
# from u_softbuf/beat[1] through the AO21's other input (probe p14).
proc measured_chains {misses prefix margin} {
  set chains 0
  set chain_buffers 0
  set short_chains 0
  dict for {name slacks} $misses {
    lassign $slacks ss ff func_before
    lassign [endpoint $name] target x y
    # A node's merged view marks clk_scan as no clock, so the node's clock ports go by name
    if {(![catch {get_property $target is_clock} clock] && $clock) || [string match clk_* [lindex [split $name /] end]]} {
      puts "eco: $name is a clock pin, left"
      continue
    }
    set measured [expr {abs($func_before) < 1e6}]
    set gained [expr {$measured ? [endpoint_slack $target slack_min] - $func_before : 0.0}]
    set stages 0
    set stage_pin $target
    set stage_x $x
    set stage_y $y
    while {1} {
      if {$measured} {
        set ff_now [expr {$ff + $gained}]
        set ss_now [expr {$ss + $gained}]
      } else {
        set ff_now [expr {$ff + 12.0 * $stages}]
        set ss_now [expr {$ss + 25.0 * $stages}]
      }
      if {$ff_now >= $margin && $ss_now >= $margin} {
        break
      }
      set setup [endpoint_slack $stage_pin slack_max]
      if {$setup < 1e6 && $setup < 35.0 && $stage_pin eq $target} {
        set side [side_pin $target 35.0]
        if {[llength $side]} {
          lassign $side stage_pin stage_x stage_y setup
          puts [format "eco: %s functional setup %.1f ps, chain goes ahead of %s (setup through it %.1f ps)" \
            $name [endpoint_slack $target slack_max] [get_full_name $stage_pin] $setup]
        }
      }
      if {$setup < 1e6 && $setup < 35.0} {
        puts [format "eco: %s chain stops at %d stages, %.1f ps short of the %.1f ps margin, functional setup %.1f ps" \
          $name $stages [expr {$margin - min($ff_now, $ss_now)}] $margin $setup]
        incr short_chains
        break
      }
      if {$stages == 24} {
        puts "eco: $name chain stops at 24 stages"
        incr short_chains
        break
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $stage_pin \
        -location [list [expr {$stage_x / 1000.0}] [expr {$stage_y / 1000.0}]] \
        -buffer_name ${prefix}_${chains}_$stages -net_name ${prefix}_${chains}_${stages}_net
      incr stages
      incr chain_buffers
      if {$measured} {
        set last $gained
        set gained [expr {[endpoint_slack $target slack_min] - $func_before}]
        if {$gained - $last < 1.0} {
          puts [format "eco: %s stage %d gained %.1f ps in functional timing, counted at 12 ps from here" \
            $name $stages [expr {$gained - $last}]]
          set measured 0
        }
      }
    }
    if {$stages} {
      puts [format "eco: %s %d stages, hold now %.1f ps at FF, %s" $name $stages $ff_now \
        [expr {$measured ? "measured" : "counted"}]]
      incr chains
    }
  }
  puts "eco: $chains hold chains to $margin ps, $chain_buffers buffers, $short_chains cut short"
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
