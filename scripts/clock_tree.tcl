# Clock tree of a level, flat across the hierarchy

set tool clock_tree
set ::flat_timing_procs_only 1
source [file dirname [info script]]/flat_timing.tcl

set insertion_limit 590.0
set skew_limit 100.0
set offset_limit 120.0
set front_end_limit 350.0

# Read the offset groups
proc read_groups {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  set groups {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set fields [regexp -inline -all {\S+} [regsub {#.*} $line ""]]
    if {[llength $fields] == 0} {
      continue
    }
    lassign $fields name offset level
    if {[llength $fields] < 4 || $offset ni {early late} || $level ni {node top}} {
      close $handle
      error "$path: cannot read '$line'"
    }
    lappend groups [list $name $offset $level [lrange $fields 3 end]]
  }
  close $handle
  return $groups
}

# Join instance levels by '.'
proc plain_pin {name} {
  set name [string map {\\ ""} $name]
  set cut [string last / $name]
  return "[string map {/ .} [string range $name 0 [expr {$cut - 1}]]][string range $name $cut end]"
}

# Measure the latest arrival at every sink
# Clock gates are no sinks. The late derate of the SDC applies, and the clock's own edge time is taken off.
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  set ideal 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
        continue
      }
      if {$kind eq "ideal"} {
        incr ideal
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      set name [get_full_name $pin]
      if {![dict exists $found $clock $name] || [dict get $found $clock $name] < $latency} {
        dict set found $clock $name $latency
      }
    }
    $paths finish
  }
  if {$ideal} {
    error "$ideal clock arrivals are ideal: the clocks are not propagated"
  }
  return $found
}

# Find the spare flip-flops by connectivity: scan flops whose SE sits on the net of a tie-low
# cell, and every flop named as an island's. Returns {cell clock_pin in_use} for each.
proc spare_flops {} {
  set low {}
  foreach tie [get_cells -quiet -hierarchical -filter "ref_name =~ TIELO*"] {
    foreach pin [get_pins -quiet -of_objects $tie -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set low [get_full_name $net] $net
      }
    }
  }
  set cells {}
  dict for {name net} $low {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_name $pin] eq "SE"} {
        set cell [get_cells -of_objects $pin]
        if {[string match SDF* [get_property $cell ref_name]]} {
          dict set cells [get_full_name $cell] 1
        }
      }
    }
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*" *spare_i*_sdff] {
    dict set cells [get_full_name $cell] 1
  }
  set flops {}
  foreach name [lsort [dict keys $cells]] {
    set clock [get_pins -quiet $name/CLK]
    set net [get_nets -quiet -of_objects $clock]
    set used [expr {$clock ne "" && ($net eq "" || ![dict exists $low [get_full_name $net]])}]
    lappend flops [list $name [expr {$clock eq "" ? "$name/CLK" : [get_full_name $clock]}] $used]
  }
  return $flops
}

# Find the clk_core sinks that share a clock net with a pin, climbing the tree through the
# net's driver until some are found, and passing only buffers, inverters and clock gates on the
# way down. Returns the levels climbed, the net and the sinks.
proc clock_neighbours {pin core skip {levels 16}} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  for {set level 0} {$level <= $levels && $net ne ""} {incr level} {
    set found {}
    set visited {}
    set queue [list $net]
    while {[llength $queue] && [llength $visited] < 2000} {
      set queue [lassign $queue current]
      if {[dict exists $visited [get_full_name $current]]} {
        continue
      }
      dict set visited [get_full_name $current] 1
      foreach load [get_pins -quiet -of_objects $current -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $core $name]} {
          if {$name ni $skip} {
            lappend found $name
          }
          continue
        }
        set cell [get_cells -of_objects $load]
        if {![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend queue {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    if {[llength $found]} {
      return [list $level [get_full_name $net] $found]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    set clock_input [lsearch -inline -regexp [lmap input $inputs {get_name $input}] {^(A|CLK)$}]
    if {$clock_input eq ""} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/$clock_input]]
  }
  return [list -1 "" {}]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc row {item sinks low mean high limit verdict} {
  say [format "%-34s %6s %7s %7s %7s %6s  %s" $item $sinks $low $mean $high $limit $verdict]
}

proc ps {value} {
  return [format %.1f $value]
}

# ---------------------------------------------------------------- one corner per session

set node_out [setting NODE_OUT]
set top_out [setting TOP_OUT]
set node_odb [setting NODE_ODB]
set groups_file [setting CLOCK_GROUPS flow/clock_groups.txt]
set level [expr {$top_out eq "" ? "sic_node" : "sic_top"}]
if {$node_out eq "" && $node_odb eq ""} {
  finish FAIL "set NODE_OUT to the node's signoff output folder, NODE_ODB for its database, TOP_OUT for the top"
}

set corner [setting CORNER]
if {$corner eq ""} {
  set failed [run_sessions [info script] {{CORNER SS} {CORNER FF}}]
  if {[llength $failed]} {
    finish FAIL "$level, [join $failed {, }] failed"
  }
  finish PASS "$level, SS and FF"
}
if {$corner ni {SS FF}} {
  finish FAIL "CORNER must be SS or FF"
}

suppress_msg 1212 1652
if {[catch {read_groups $groups_file} groups]} {
  finish FAIL $groups
}

# Read the design and its parasitics
# A node database is read in OpenROAD, with the parasitics from NODE_OUT.
if {$node_odb ne "" && $top_out eq ""} {
  if {[info commands read_db] eq ""} {
    finish FAIL "NODE_ODB needs openroad"
  }
  set spef $node_out/parasitics/$corner.spef
  foreach path [list $node_odb $spef] {
    if {![file isfile $path]} {
      finish FAIL "missing $path"
    }
  }
  foreach path [corner_libraries $corner] {
    read_liberty $path
  }
  say "reading $node_odb"
  if {[catch {read_db $node_odb} message]} {
    finish FAIL "cannot read $node_odb: $message"
  }
  if {[catch {read_parasitics [list $spef ""]} message]} {
    finish FAIL $message
  }
} elseif {[catch {read_levels $corner $node_out $top_out} message]} {
  finish FAIL $message
}

# Read the functional constraints, then propagate the clocks
# The tree is declared built only afterwards, so the SDC places its port budgets without measuring
# every register first. Only its clocks, case analysis and derates matter here.
set sdc [setting CONSTRAINTS constraints]/$level.func.sdc
if {![file isfile $sdc] || [catch {read_sdc $sdc} message]} {
  finish FAIL "cannot read $sdc"
}
set_propagated_clock [all_clocks]

# Measure every sink
set spare_failures {}
if {[catch {sink_arrivals} arrivals]} {
  finish FAIL $arrivals
}
if {![dict exists $arrivals clk_core]} {
  finish FAIL "clk_core reaches no register"
}
set nodes {}
if {$level eq "sic_top"} {
  foreach node [get_cells -filter "ref_name==sic_node" *] {
    lappend nodes [get_full_name $node]
  }
}

# Find the spare flip-flops put in use, each of which must be a clk_core sink
set spares [spare_flops]
set used_spares {}
set spare_pins {}
foreach spare $spares {
  lassign $spare cell pin used
  if {!$used} {
    continue
  }
  lappend used_spares $spare
  lappend spare_pins $pin
  if {![dict exists $arrivals clk_core $pin]} {
    say "FAIL spare flip-flop $cell is in use, and $pin has no clk_core arrival"
    lappend spare_failures "spare flip-flop $cell not on clk_core"
  }
}
say "[llength $used_spares] of [llength $spares] spare flip-flops in use"

# Sort the clk_core sinks into the offset groups
# A node group holds the pins under every node instance at the top, a top group the top's own.
# A spare flop in use joins the group of the registers beside it on the clock tree, whatever its name.
set members {}
set offset_pins {}
set owners {}
foreach group $groups {
  lassign $group name offset group_level patterns
  if {$level eq "sic_node" && $group_level eq "top"} {
    continue
  }
  dict set members $name {}
}
dict for {pin latency} [dict get $arrivals clk_core] {
  set local [plain_pin $pin]
  set under_node 0
  set owner $level
  foreach node $nodes {
    if {[string first "$node." $local] == 0} {
      set local [string range $local [string length "$node."] end]
      set under_node 1
      set owner $node
    }
  }
  dict set owners $pin $owner
  if {$pin in $spare_pins} {
    continue
  }
  foreach group $groups {
    lassign $group name offset group_level patterns
    if {![dict exists $members $name] || ($group_level eq "node") != ($under_node || $level eq "sic_node")} {
      continue
    }
    foreach pattern $patterns {
      if {[string match [plain_pin $pattern] $local]} {
        dict lappend members $name $latency
        dict set offset_pins $pin $name
        break
      }
    }
  }
}

set spare_rows {}
foreach spare $used_spares {
  lassign $spare cell pin
  if {![dict exists $arrivals clk_core $pin]} {
    continue
  }
  set latency [dict get $arrivals clk_core $pin]
  lassign [clock_neighbours $pin [dict get $arrivals clk_core] $spare_pins] climbed net neighbours
  set votes {}
  set units {}
  foreach neighbour $neighbours {
    dict incr votes [expr {[dict exists $offset_pins $neighbour] ? [dict get $offset_pins $neighbour] : ""}]
    dict incr units [lindex [split [plain_pin $neighbour] ./] 0]
  }
  set group ""
  set unit -
  if {[dict size $votes]} {
    set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  }
  if {$group ne ""} {
    dict lappend members $group $latency
    dict set offset_pins $pin $group
  }
  set beside [expr {$climbed < 0 ? "no clk_core register on its tree" : "[llength $neighbours] registers under $net,\
 most of $unit, [expr {$climbed ? "$climbed levels up" : "on its leaf"}]"}]
  lappend spare_rows "spare flip-flop $cell in use: $pin at [ps $latency] ps, $beside;\
 [expr {$group eq "" ? "not offset" : "group $group"}]"
}

# Tabulate insertion, skew and offsets
set failures $spare_failures
set core [dict get $arrivals clk_core]
say "$level at $corner, clk_core and clk_fe arrivals in ps, latest with the SDC's derates"
row item sinks min mean max limit result

lassign [statistics [dict values $core]] low mean high
set verdict [expr {$high <= $insertion_limit ? "ok" : "FAIL"}]
if {$verdict eq "FAIL"} {
  lappend failures "clk_core insertion [ps $high] ps"
}
row "clk_core insertion" [dict size $core] [ps $low] [ps $mean] [ps $high] $insertion_limit $verdict
lassign [lsort -real -stride 2 -index 1 -decreasing $core] latest_pin latest
say "  latest sink $latest_pin at [ps $latest] ps"

set plain {}
set by_owner {}
dict for {pin latency} $core {
  if {![dict exists $offset_pins $pin]} {
    lappend plain $latency
    dict lappend by_owner [dict get $owners $pin] $latency
  }
}
if {[llength $plain] == 0} {
  finish FAIL "every clk_core sink is in an offset group"
}
lassign [statistics $plain] low reference high
set skew [expr {$high - $low}]
set verdict [expr {$skew <= $skew_limit ? "ok" : "FAIL"}]
if {$verdict eq "FAIL"} {
  lappend failures "clk_core skew [ps $skew] ps"
}
row "clk_core skew, not offset" [llength $plain] [ps $low] [ps $reference] [ps $high] $skew_limit \
  "$verdict, skew [ps $skew]"
if {[llength $nodes]} {
  dict for {owner values} $by_owner {
    lassign [statistics $values] low mean high
    row "  not offset, $owner" [llength $values] [ps $low] [ps $mean] [ps $high] - \
      "mean [ps [expr {$mean - $reference}]] from all"
  }
}

foreach group $groups {
  lassign $group name offset
  if {![dict exists $members $name]} {
    continue
  }
  set values [dict get $members $name]
  if {[llength $values] == 0} {
    row "group $name ($offset)" 0 - - - $offset_limit FAIL
    lappend failures "group $name is empty"
    continue
  }
  lassign [statistics $values] low mean high
  set shift [expr {$mean - $reference}]
  set verdict [expr {abs($shift) <= $offset_limit ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures "group $name [ps $shift] ps from the mean"
  }
  set direction [expr {$shift < 0 ? "early" : "late"}]
  if {$direction ne $offset} {
    append verdict ", note: $direction"
  }
  row "group $name ($offset)" [llength $values] [ps $low] [ps $mean] [ps $high] $offset_limit \
    "$verdict, offset [ps $shift]"
}

foreach line $spare_rows {
  say "  $line"
}

set front_end_clocks [lsearch -all -inline -glob [dict keys $arrivals] clk_fe*]
if {[llength $front_end_clocks] == 0} {
  lappend failures "clk_fe reaches no register"
}
foreach clock $front_end_clocks {
  set sinks [dict get $arrivals $clock]
  lassign [statistics [dict values $sinks]] low mean high
  set verdict [expr {$high <= $front_end_limit ? "ok" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    lappend failures "$clock insertion [ps $high] ps"
  }
  row "$clock insertion" [dict size $sinks] [ps $low] [ps $mean] [ps $high] $front_end_limit $verdict
}

# Judge
if {[llength $failures]} {
  finish FAIL "$level at $corner: [join $failures {, }]"
}
finish PASS "$level at $corner: insertion, skew, offsets and clk_fe within limits"
