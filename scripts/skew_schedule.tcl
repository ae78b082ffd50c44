# Skew schedule of both levels

set tool skew_schedule
set ::flat_timing_procs_only 1
source [file dirname [info script]]/flat_timing.tcl

# Groups of the plan's skew schedule: name, level, title, the plan's row, the clock pins, the
# endpoints of the read that the offset is for and their description, and, for a group that the
# tree does not offset, why it needs none. A memory group names its macros by instance pattern and
# clock pin, a register group its registers.
set schedule {
  channel_store node "Channel store" "Channel-store clock pins" {memory *channel_store* clk}
    {u_mf.*} "read into the matched filter"
    "The read meets setup with the pin level with the registers."
  gram_store node "Gram store" "Gram-store clock pins" {memory *gram_store* clk}
    {*u_lane.* *hop_operand_*} "read into the lanes and the hop"
    "The row read meets setup with the pin level with the registers."
  residual_read node "Residual read clocks" "Residual read clocks (rclk)" {memory *residual* rclk}
    {*hop_operand_*} "read into the hop operand"
    "The tree does not offset these pins in this build."
  lane_loop node "Lane loop registers" "Lane loop and hop sum registers" {registers *u_lane.loop_i* *u_lane.loop_q*}
    {} ""
    "A register that feeds itself gains nothing from an offset."
  hop_sum node "Hop operand and sum registers" "Lane loop and hop sum registers" {registers *hop_operand_* chain_out_sum_*}
    {} ""
    "The early residual read clocks give the hop its margin, so its registers stay on the mean."
  order_soft top "Order table and soft-bit buffer" "Order-table and soft-buffer clocks" {memory * clk}
    {u_slicer/*} "read into the slicer"
    "The tree does not offset these pins in this build."
}

proc ps {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %.1f $value]
}

proc signed {value} {
  if {$value eq ""} {
    return ""
  }
  return [format %+.1f $value]
}

# ================================================================ timing sessions

# Return the memories whose names match, under one node instance or outside every node instance
proc memories {pattern under nodes} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name=~fake*" *] {
    set name [get_full_name $cell]
    if {$under ne ""} {
      if {![string match $under/* $name]} {
        continue
      }
      set name [string range $name [string length $under/] end]
    } elseif {[llength [lsearch -all -inline [lmap node $nodes {string match $node/* $name}] 1]]} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend found $cell
    }
  }
  return $found
}

# Return a group's clock pins, under one node instance in the flat session or at the session's level
proc group_pins {selection under nodes} {
  set kind [lindex $selection 0]
  set pins {}
  if {$kind eq "memory"} {
    lassign $selection kind pattern pin
    foreach cell [memories $pattern $under $nodes] {
      lappend pins {*}[cell_pin $cell $pin]
    }
  } else {
    set prefix [expr {$under eq "" ? "" : "$under/"}]
    foreach pattern [lrange $selection 1 end] {
      foreach cell [get_cells -quiet $prefix$pattern] {
        lappend pins {*}[cell_pin $cell CLK]
      }
    }
  }
  return $pins
}

# Return the other pins of a memory that its clock pin captures
# The kit's register file names the inputs of its read port r* and of its write port w*.
proc captured_pins {clock_pin} {
  set cell [get_cells -of_objects $clock_pin]
  set clock_name [get_name $clock_pin]
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set name [get_name $pin]
    if {$name in {clk rclk wclk}} {
      continue
    }
    if {$clock_name eq "clk" || [string index $name 0] eq [string index $clock_name 0]} {
      lappend found $pin
    }
  }
  return $found
}

# Return a cell's pin of a given name
# Instance names hold brackets, which a get_pins pattern would read as a character class.
proc cell_pin {cell name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  return ""
}

proc is_buffer {cell} {
  return [regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]
}

# Return the depth of every net of the clk_core tree, in cells from the port, and the median
# depth of the nets that drive register clock pins
# The walk passes buffers, inverters and the clock mux and stops at clock gates, whose registers
# hang one gate and a few buffers lower by design.
proc tree_depths {} {
  set depths {}
  set leaves {}
  set root [get_nets -quiet clk_core]
  if {![llength $root]} {
    error "no net clk_core at the port"
  }
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $depths $name]} {
      continue
    }
    dict set depths $name $depth
    set leaf 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -quiet -of_objects $load]
      if {![llength $cell]} {
        continue
      }
      set ref [get_property $cell ref_name]
      if {[is_buffer $cell] || ([string match AO22* $ref] && [string match *clock_mux* [get_full_name $cell]])} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
          lappend queue [list [get_nets -of_objects $output] [expr {$depth + 1}]]
        }
      } elseif {[get_name $load] eq "CLK" && ![string match ICG* $ref]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $depth
    }
  }
  if {![llength $leaves]} {
    error "clk_core drives no register through buffers alone"
  }
  set leaves [lsort -integer $leaves]
  return [list $depths [lindex $leaves [expr {[llength $leaves] / 2}]]]
}

# Measure the early and late clk_core latency of every sink, in ps
# Clock gates and hardened blocks are no sinks. The SDC's derates apply, and the edge time is taken off.
proc sink_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || $ref eq "sic_node"} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    foreach {side index} {min 0 max 1} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
          continue
        }
        if {$clock ne "clk_core" || $mark ne "^"} {
          continue
        }
        if {$kind eq "ideal"} {
          error "$name has an ideal clock arrival: the clocks are not propagated"
        }
        set latency [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
        if {![dict exists $found $name]} {
          dict set found $name {{} {}}
        }
        set pair [dict get $found $name]
        set old [lindex $pair $index]
        if {$old eq "" || ($side eq "max" && $latency > $old) || ($side eq "min" && $latency < $old)} {
          dict set found $name [lreplace $pair $index $index $latency]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : ""}]
}

# Return the worst path of a selection as {slack startpoint endpoint memory}, or {} when there is none
# Targets, when given, are patterns of the endpoints to keep. The last field tells whether the path
# starts or ends at a memory.
proc worst_path {check targets args} {
  set count [expr {[llength $targets] ? 100000 : 1}]
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 {*}$args] {
    if {[llength $targets]} {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![llength [lsearch -all -inline [lmap target $targets {string match $target $endpoint}] 1]]} {
        continue
      }
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set ends {}
  set memory 0
  foreach side {startpoint endpoint} {
    set pin [get_property $worst $side]
    lappend ends [get_full_name $pin]
    if {![$pin is_top_level_port] && [string match fake* [get_property [$pin instance] ref_name]]} {
      set memory 1
    }
  }
  return [list [get_property $worst slack] {*}$ends $memory]
}

# Time one group's paths, and again with its clock pins moved to the reference mean
# A memory's clock pin launches its read, timed into the endpoints that the offset is for and into
# any, and captures its other inputs. A register group is timed as a whole, into its registers and
# out of them. For an offset group the pins are first held at
# their own arrival by set_clock_latency and then moved to the mean, and the change is added to the
# slack as built, so that both figures keep the common-path credit that an ideal latency drops.
proc group_checks {name kind pins offset reference targets} {
  set check [expr {$::corner eq "SS" ? "max" : "min"}]
  set type [expr {$::corner eq "SS" ? "setup" : "hold"}]
  set cases {}
  if {$kind eq "registers"} {
    set data [lmap pin $pins {cell_pin [get_cells -of_objects $pin] D}]
    lappend cases "[llength $pins] registers" into {} [list -to $data] $pins
    lappend cases "[llength $pins] registers" out {} [list -from $pins] $pins
  } else {
    foreach pin $pins {
      if {[llength $targets]} {
        lappend cases [get_full_name $pin] target $targets [list -from $pin] [list $pin]
      }
      lappend cases [get_full_name $pin] read {} [list -from $pin] [list $pin]
      set inputs [captured_pins $pin]
      if {[llength $inputs]} {
        lappend cases [get_full_name $pin] capture {} [list -to $inputs] [list $pin]
      }
    }
  }
  set results {}
  foreach {label direction endpoints selection moved_pins} $cases {
    set built [worst_path $check $endpoints {*}$selection]
    set without ""
    if {[llength $built] && $offset} {
      foreach pin $moved_pins {
        lassign [dict get $::latencies [get_full_name $pin]] early late
        set_clock_latency -min $early $pin
        set_clock_latency -max $late $pin
      }
      set held [lindex [worst_path $check $endpoints {*}$selection] 0]
      foreach pin $moved_pins {
        set_clock_latency -min [lindex $reference 0] $pin
        set_clock_latency -max [lindex $reference 1] $pin
      }
      set moved [lindex [worst_path $check $endpoints {*}$selection] 0]
      foreach pin $moved_pins {
        unset_clock_latency $pin
      }
      set without [expr {[lindex $built 0] + $moved - $held}]
    }
    if {![llength $built]} {
      set built {{} {} {} 0}
    }
    lappend results [list $name $label $direction $type {*}$built $without]
  }
  return $results
}

# Write one session's results as a Tcl dictionary
proc write_results {path results} {
  file mkdir [file dirname $path]
  set handle [open $path.[pid] w]
  puts $handle $results
  close $handle
  file rename -force $path.[pid] $path
}

set work [setting WORK build/checks/skew_schedule]
set session [setting SESSION]

if {$session ne ""} {
  set corner [setting CORNER]
  set node_out [setting NODE_OUT]
  set top_out [setting TOP_OUT]
  set node_views [setting NODE_VIEWS]
  set constraints [setting CONSTRAINTS constraints]
  if {$session ni {node top flat} || $corner ni {SS FF}} {
    finish FAIL "SESSION must be node, top or flat and CORNER SS or FF"
  }
  suppress_msg 1212 1111 1140 1652 1010
  say "$session session at $corner"

  # Read the routed database with its parasitics, or the flat netlists
  # The node's and the top's own databases are those that sign-off timed, the top with the
  # node's Liberty views; the flat session reads the node netlist and SPEF under each instance.
  if {$session eq "flat"} {
    if {[catch {read_levels $corner $node_out $top_out} message]} {
      finish FAIL $message
    }
    set level sic_top
  } else {
    if {[info commands read_db] eq ""} {
      finish FAIL "the $session session needs openroad"
    }
    set out [expr {$session eq "node" ? $node_out : $top_out}]
    set level sic_$session
    set inputs [list $out/layout/final.odb $out/parasitics/$corner.spef]
    if {$session eq "top"} {
      lappend inputs $node_views/sic_node_$corner.lib
    }
    foreach path [concat [corner_libraries $corner] $inputs] {
      if {![file isfile $path]} {
        finish FAIL "missing $path"
      }
    }
    foreach path [corner_libraries $corner] {
      read_liberty $path
    }
    if {$session eq "top"} {
      read_liberty $node_views/sic_node_$corner.lib
    }
    say "reading $out/layout/final.odb"
    if {[catch {read_db $out/layout/final.odb} message]} {
      finish FAIL "cannot read $out/layout/final.odb: $message"
    }
    set spef $out/parasitics/$corner.spef
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      if {[regexp {^\*(D_NET|NAME_MAP)} $line]} {
        break
      }
    }
    close $handle
    sta::set_path_divider $divider
    set failed [catch {read_parasitics [list $spef ""]} message]
    sta::set_path_divider /
    if {$failed} {
      finish FAIL $message
    }
  }

  # Read the functional constraints as sign-off does, clocks propagated
  set sdc $constraints/$level.func.sdc
  set ::clock_tree_built 1
  if {![file isfile $sdc] || [catch {read_sdc $sdc} message]} {
    finish FAIL "cannot read $sdc"
  }
  set_propagated_clock [all_clocks]

  # Measure every sink
  if {[catch {sink_latencies} latencies]} {
    finish FAIL $latencies
  }
  if {![dict size $latencies]} {
    finish FAIL "clk_core reaches no sink"
  }

  # Find each group's pins and whether the tree offsets them
  # A memory group is offset when its pins' nets stand higher in the tree than the register
  # leaves' median, that is when the flow hung them more than one level above their leaf. The
  # flat session takes the groups that the level sessions found offset.
  if {$session ne "flat" && [catch {tree_depths} tree]} {
    finish FAIL $tree
  }
  if {$session ne "flat"} {
    lassign $tree net_depths leaf_depth
    say "clk_core tree: [dict size $net_depths] nets, register leaves at depth $leaf_depth (median)"
  }
  set nodes {}
  if {$session eq "flat"} {
    set nodes [lmap cell [get_cells -filter "ref_name==sic_node" *] {get_full_name $cell}]
  }
  set groups {}
  foreach {name group_level title plan selection targets target_text reason} $::schedule {
    if {$session eq "node" && $group_level ne "node" || $session eq "top" && $group_level ne "top"} {
      continue
    }
    set owners [expr {$session eq "flat" && $group_level eq "node" ? $nodes : {""}}]
    set pins {}
    foreach owner $owners {
      lappend pins {*}[group_pins $selection $owner $nodes]
    }
    if {![llength $pins]} {
      finish FAIL "group $name has no clock pin in $level"
    }
    foreach pin $pins {
      if {![dict exists $latencies [get_full_name $pin]]} {
        finish FAIL "[get_full_name $pin] has no clk_core arrival"
      }
    }
    set levels {}
    if {[lindex $selection 0] eq "memory" && $session ne "flat"} {
      foreach pin $pins {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $net_depths $net]} {
          finish FAIL "[get_full_name $pin] is not on the clk_core tree"
        }
        lappend levels [expr {$leaf_depth - [dict get $net_depths $net]}]
      }
    }
    if {$session eq "flat"} {
      set offset [expr {$name in [setting OFFSET_GROUPS]}]
    } else {
      set offset [expr {[llength $levels] && [tcl::mathfunc::max {*}$levels] > 0}]
    }
    dict set groups $name [dict create kind [lindex $selection 0] pins $pins levels $levels offset $offset \
      targets $targets]
    set text [expr {$offset ? "offset" : "not offset"}]
    if {[llength $levels]} {
      append text ", [join $levels {, }] tree levels above the register leaves"
    }
    say "group $name: [llength $pins] clock pins, $text"
  }

  # Take the mean of the sinks that are not deliberately offset
  # The top's own session takes its own registers only, the flat session every register of both levels.
  set offset_pins {}
  dict for {name group} $groups {
    if {[dict get $group offset]} {
      foreach pin [dict get $group pins] {
        dict set offset_pins [get_full_name $pin] $name
      }
    }
  }
  set early {}
  set late {}
  dict for {pin pair} $latencies {
    if {![dict exists $offset_pins $pin]} {
      lappend early [lindex $pair 0]
      lappend late [lindex $pair 1]
    }
  }
  set reference [list [mean $early] [mean $late]]
  say [format "clk_core at %d sinks not offset: mean %.1f ps early, %.1f ps late" [llength $late] {*}$reference]

  # Tabulate each group's arrivals, and time its paths in the level's own sessions
  set results [dict create session $session corner $corner sinks [llength $late] reference $reference groups {} checks {}]
  dict for {name group} $groups {
    set arrivals {}
    foreach pin [dict get $group pins] {
      lappend arrivals [list [get_full_name $pin] {*}[dict get $latencies [get_full_name $pin]]]
    }
    dict set results groups $name [dict create offset [dict get $group offset] levels [dict get $group levels] \
      arrivals $arrivals]
    if {$session ne "flat"} {
      set checks [group_checks $name [dict get $group kind] [dict get $group pins] [dict get $group offset] \
        $reference [dict get $group targets]]
      dict set results checks [concat [dict get $results checks] $checks]
      foreach row $checks {
        lassign $row group pin direction kind slack startpoint endpoint memory without
        if {$slack eq ""} {
          say "  $group $pin $direction $kind: no path"
          continue
        }
        say [format "  %s %s %s %s: %s ps%s, %s to %s" $group $pin $direction $kind [ps $slack] \
          [expr {$without eq "" ? "" : ", [ps $without] ps without the offset"}] $startpoint $endpoint]
      }
    }
  }
  write_results $work/${session}_$corner.tcl $results
  finish PASS "$session at $corner, [dict size $groups] groups"
}

# ================================================================ the schedule

# Read the plan's skew schedule table as {group {offset path}}
# A simple table under the section's heading: its ruler gives the columns.
proc plan_rows {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines "Skew schedule"]
  if {$start < 0 || ![regexp {^~+$} [lindex $lines [expr {$start + 1}]]]} {
    error "$path has no section Skew schedule"
  }
  set rulers {}
  for {set index $start} {$index < [llength $lines] && [llength $rulers] < 3} {incr index} {
    if {[regexp {^=+(\s+=+)+\s*$} [lindex $lines $index]]} {
      lappend rulers $index
    }
  }
  if {[llength $rulers] < 3} {
    error "$path: the Skew schedule section holds no table"
  }
  set spans {}
  foreach match [regexp -all -inline -indices {=+} [lindex $lines [lindex $rulers 0]]] {
    lappend spans $match
  }
  set rows {}
  foreach line [lrange $lines [expr {[lindex $rulers 1] + 1}] [expr {[lindex $rulers 2] - 1}]] {
    set cells {}
    foreach span $spans next [lrange $spans 1 end] {
      set last [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
      lappend cells [string trim [string range $line [lindex $span 0] $last]]
    }
    dict set rows [lindex $cells 0] [lrange $cells 1 end]
  }
  return $rows
}

# Run one session in a child process and return its verdict
proc run_session {program environment} {
  dict for {name value} $environment {
    set ::env($name) $value
  }
  set verdict ""
  set pipe [open "|[list $program -no_init -no_splash -threads 4 -exit $::script] 2>@1" r]
  while {[gets $pipe line] >= 0} {
    if {[string match "$::tool: *" $line]} {
      puts $line
      flush stdout
    }
    regexp "^$::tool: (PASS|FAIL) " $line -> verdict
  }
  catch {close $pipe}
  return $verdict
}

proc read_results {path} {
  set handle [open $path]
  set results [read $handle]
  close $handle
  return $results
}

# Summarize latest arrivals as "mean (least to most)"
proc arrival_text {arrivals} {
  set late [lmap row $arrivals {lindex $row 2}]
  set text [ps [mean $late]]
  if {[ps [tcl::mathfunc::min {*}$late]] ne [ps [tcl::mathfunc::max {*}$late]]} {
    append text " ([ps [tcl::mathfunc::min {*}$late]] to [ps [tcl::mathfunc::max {*}$late]])"
  }
  return $text
}

proc pins_text {selection arrivals} {
  if {[lindex $selection 0] eq "registers"} {
    return "[llength $arrivals] registers ([join [lmap pattern [lrange $selection 1 end] {string cat ``$pattern``}] {, }])"
  }
  return [join [lmap row $arrivals {string cat ``[lindex $row 0]``}] ", "]
}

# Write a list-table
proc list_table {title widths header rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" "   :widths: $widths" ""]
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      lappend lines "   [expr {$first ? "*" : " "}] - $cell"
      set first 0
    }
  }
  lappend lines ""
  return $lines
}

set script [info script]
set output [setting OUTPUT $work/skew_schedule.rst]
set doc [setting DOC]
set run [setting RUN]
set requested [setting LEVEL all]
if {$requested ni {node top all}} {
  finish FAIL "LEVEL must be node, top or all"
}
set tabulated [expr {$requested eq "all" ? {node top} : [list $requested]}]
if {[setting NODE_OUT] eq "" || ([setting TOP_OUT] eq "" && $requested ne "node")} {
  finish FAIL "set NODE_OUT and TOP_OUT to the signoff output folders of the node and the top"
}
if {[catch {plan_rows [setting PLAN doc/plan.rst]} plan]} {
  finish FAIL $plan
}
foreach {name level title label selection targets target_text reason} $schedule {
  if {![dict exists $plan $label]} {
    finish FAIL "the plan's skew schedule has no row $label"
  }
}
file mkdir $work
foreach old [glob -nocomplain $work/*_SS.tcl $work/*_FF.tcl] {
  file delete $old
}

# Time the levels, then the top flat with the groups that they found offset
# The flat session takes the node's offset groups out of the mean too, so the top needs the node's sessions.
set results {}
set sessions [expr {$requested eq "node" ? {node openroad} : {node openroad top openroad flat sta}}]
foreach {session program} $sessions {
  foreach corner {SS FF} {
    set environment [dict create SESSION $session CORNER $corner WORK $work]
    if {$session eq "flat"} {
      dict set environment OFFSET_GROUPS $offset_groups
    }
    if {[run_session $program $environment] ne "PASS" || [catch {read_results $work/${session}_$corner.tcl} result]} {
      finish FAIL "the $session session at $corner failed"
    }
    dict set results $session $corner $result
  }
  if {$session eq "top"} {
    set offset_groups {}
    foreach each {node top} {
      foreach corner {SS FF} {
        dict for {name group} [dict get $results $each $corner groups] {
          if {[dict get $group offset] && $name ni $offset_groups} {
            lappend offset_groups $name
          }
        }
      }
    }
  }
}

# Tabulate the groups
set commit [expr {[catch {exec git rev-parse --short HEAD} text] ? "unknown" : $text}]
set offset_rows {}
set plain_rows {}
set path_rows {}
set directions {read "read, any endpoint" capture "captured inputs" into "into the registers" out "out of the registers"}
foreach {name level title label selection targets target_text reason} $schedule {
  if {$level ni $tabulated} {
    continue
  }
  lassign [dict get $plan $label] planned needed
  dict set directions target $target_text
  set source [expr {$level eq "node" ? "node" : "flat"}]
  set offset [dict get $results $level SS groups $name offset]
  set cells {}
  foreach corner {SS FF} {
    set group [dict get $results $source $corner groups $name]
    set reference [lindex [dict get $results $source $corner reference] 1]
    set arrival [mean [lmap row [dict get $group arrivals] {lindex $row 2}]]
    set text "[signed [expr {$arrival - $reference}]] (mean [ps $reference])"
    if {$level eq "top"} {
      set own [lindex [dict get $results top $corner reference] 1]
      append text ", [signed [expr {$arrival - $own}]] against the top's own registers ([ps $own])"
    }
    lappend cells [arrival_text [dict get $group arrivals]] $text
  }
  set pins [pins_text $selection [dict get $results $source SS groups $name arrivals]]

  # List the group's paths at both corners
  set misses 0
  foreach corner {SS FF} {
    foreach row [dict get $results $level $corner checks] {
      lassign $row group pin direction kind slack startpoint endpoint memory without
      if {$group ne $name} {
        continue
      }
      if {$slack eq ""} {
        lappend path_rows [list $title "``$pin``" [dict get $directions $direction] "$kind, $corner" "no path" "" ""]
        continue
      }
      if {$corner eq "SS" && $slack < 0 && $direction in {target into}} {
        set misses 1
      }
      lappend path_rows [list $title [expr {[string match *registers $pin] ? $pin : "``$pin``"}] \
        [dict get $directions $direction] "$kind, $corner[expr {$memory ? ", estimate" : ""}]" \
        "``$startpoint`` to ``$endpoint``" [ps $slack] [expr {$offset ? [ps $without] : "not offset"}]]
    }
  }

  if {$offset} {
    set built [lsort -unique [dict get $results $level SS groups $name levels]]
    set built "hung [join $built { and }] level[expr {$built eq "1" ? "" : "s"}] above the register leaves"
    lappend offset_rows [list $title $pins $planned $built $needed {*}$cells]
  } else {
    if {$misses} {
      append reason " The path misses setup at SS here, as the paths below show."
    }
    lappend plain_rows [list $title $pins $planned {*}$cells $reason]
  }
}

# Write the tables
set lines [list ".. Generated by scripts/skew_schedule.tcl (LEVEL=$requested, commit $commit) from the routed databases" \
  ".. of run [expr {$run eq "" ? "(not named)" : $run}]. Edits are lost when it runs again." ""]
lappend lines "Arrivals are the latest clk_core arrivals in ps with the SDC's derates, counted from the" \
  "block pin: the node's from its own pin, the top's flat across the hierarchy with every node's" \
  "netlist and parasitics. An offset is taken from the mean of the sinks that are not offset at" \
  "the same level. Slack is in ps, setup at SS and hold at FF. A figure marked estimate rests on" \
  "a memory's typical-only Liberty." ""
if {[llength $offset_rows]} {
  lappend lines {*}[list_table "Offset groups as built" "14 18 8 10 14 9 9 9 9" \
    {Group "Clock pins" Planned Built "Path that needs it (plan)" "Arrival, SS" "Offset, SS" "Arrival, FF" "Offset, FF"} $offset_rows]
}
if {[llength $plain_rows]} {
  lappend lines {*}[list_table "Groups of the plan that the tree does not offset" "14 20 8 10 10 10 10 18" \
    {Group "Clock pins" Planned "Arrival, SS" "Offset, SS" "Arrival, FF" "Offset, FF" Reason} $plain_rows]
}
lappend lines {*}[list_table "Worst paths of each group" "14 16 10 10 30 8 12" \
  {Group "Clock pins" Paths Check "Worst path" Slack "Without the offset"} $path_rows]

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle [join $lines \n]
close $handle
say "wrote $output"

# Replace the generated block of the document
if {$doc ne ""} {
  set begin ".. begin generated by scripts/skew_schedule.tcl"
  set end ".. end generated by scripts/skew_schedule.tcl"
  if {![file isfile $doc]} {
    finish FAIL "missing $doc"
  }
  set handle [open $doc]
  set text [read $handle]
  close $handle
  set first [string first $begin $text]
  set last [string first $end $text]
  if {$first < 0 || $last < $first} {
    finish FAIL "$doc has no block between '$begin' and '$end'"
  }
  set text "[string range $text 0 [expr {$first + [string length $begin]}]]\n[join $lines \n][string range $text $last end]"
  set handle [open $doc w]
  puts -nonewline $handle $text
  close $handle
  say "wrote the tables into $doc"
}
finish PASS "[llength $offset_rows] offset groups, [llength $plain_rows] groups not offset"
