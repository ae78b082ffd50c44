# Hand-off constraints and read-back

set tool handoff_check
set ::flat_timing_procs_only 1
source [file dirname [info script]]/flat_timing.tcl

set corners {SS TT FF}
set modes {func shift}

# Copy a sequential Liberty of the kit with the clock gates' enable condition removed
# The kit conditions each clock gate's CLK to GCLK arc on "(ENA) + (!ENA * SE)", and OpenSTA then
# passes no clock through a gate whose SE is held at 1, so shift mode would leave every gated
# register untimed. Sign-off reads the kit with the condition removed, and so does this check.
proc ungated_copy {path} {
  set copy $::work/liberty/[file tail $path]
  if {[file isfile $copy]} {
    return $copy
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set removed 0
  set previous ""
  foreach line $lines {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [string trim $previous] eq "timing_type : combinational_fall;"} {
      incr removed
    } else {
      lappend kept $line
    }
    set previous $line
  }
  set gates [llength [lsearch -all -regexp $lines {^\s*cell \(ICG}]]
  if {$removed != $gates} {
    error "$path: $removed clock gate conditions found for $gates clock gates"
  }
  file mkdir [file dirname $copy]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

# List the Liberty of one corner for a level
# The top takes its nodes as the node's Liberty view of that corner.
proc level_libraries {level corner node_views} {
  set files {}
  foreach path [corner_libraries $corner] {
    lappend files [expr {[string match *_SEQ_* [file tail $path]] ? [ungated_copy $path] : $path}]
  }
  if {$level eq "top"} {
    lappend files $node_views/sic_node_$corner.lib
  }
  return $files
}

# Return a register clock pin's early and late arrival of a clock at a corner, in ps
proc pin_arrivals {pin clock corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach side {min max} {
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> path_corner path_clock]
          && $path_corner eq $corner && $path_clock eq $clock} {
        lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      }
    }
    $paths finish
    if {![llength $times]} {
      error "[get_full_name $pin] has no $clock arrival at $corner"
    }
    lappend arrivals [tcl::mathfunc::$side {*}$times]
  }
  return $arrivals
}

# Return the {clock pin} pairs of an SDC's reference pins
proc reference_pins {text} {
  set pairs {}
  foreach line [split $text \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]
        && [lsearch -exact $pairs [list $clock $name]] < 0} {
      lappend pairs [list $clock $name]
    }
  }
  return $pairs
}

proc require_files {paths} {
  foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
      error "missing $path"
    }
  }
}

# Run a script and return the warnings and errors that it printed
proc complaints {script} {
  set text [captured [list uplevel 1 $script]]
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error|\[WARNING|\[ERROR)}]
}

set step [setting STEP]
set level [setting LEVEL]
if {$level ni {node top}} {
  finish FAIL "LEVEL must be node or top"
}
set design sic_$level
set work [setting WORK build/checks/handoff]
suppress_msg 1212 1111 1140

# ================================================================ write the hand-off SDC

# The project SDC places its port budgets at the register nearest the clock's mean arrival, which
# it measures on the layout. Read on the routed database with its parasitics and every corner,
# write_sdc turns that into a plain reference pin, so the file loads in any OpenSTA session.
if {$step eq "sdc"} {
  if {[info commands read_db] eq ""} {
    finish FAIL "STEP=sdc needs openroad"
  }
  set odb [setting ODB]
  set parasitics [setting PARASITICS]
  set node_views [setting NODE_VIEWS]
  set mode [setting MODE]
  set output [setting OUTPUT]
  set signoff_timing [setting SIGNOFF_TIMING]
  set source [setting CONSTRAINTS constraints]/$design.$mode.sdc
  if {$mode ni $modes || $output eq "" || $signoff_timing eq ""} {
    finish FAIL "set MODE to func or shift, OUTPUT to the SDC to write and SIGNOFF_TIMING to sign-off's timing folder"
  }
  set inputs [list $odb $source]
  foreach corner $corners {
    lappend inputs $parasitics/$corner.spef {*}[corner_libraries $corner]
    if {$level eq "top"} {
      lappend inputs $node_views/sic_node_$corner.lib
    }
  }
  if {[catch {require_files $inputs} message] || [catch {level_libraries $level SS $node_views} message]} {
    finish FAIL $message
  }

  # Read every corner
  say "reading $odb at [join $corners {, }]"
  define_corners {*}$corners
  foreach corner $corners {
    foreach path [level_libraries $level $corner $node_views] {
      read_liberty -corner $corner $path
    }
  }
  if {[catch {read_db $odb} message]} {
    finish FAIL "cannot read $odb: $message"
  }

  # Read the parasitics with the file's own divider
  # The routed database keeps '/' inside flat instance names, which the top's SPEF writes with
  # '|' as its divider, so the reader must not split at '/'.
  foreach corner $corners {
    set spef $parasitics/$corner.spef
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      if {[regexp {^\*(D_NET|NAME_MAP)} $line]} {
        break
      }
    }
    close $handle
    sta::set_path_divider $divider
    set failed [catch {read_spef -corner $corner $spef} message]
    sta::set_path_divider /
    if {$failed} {
      finish FAIL "unreadable SPEF $spef: $message"
    }
  }
  if {[catch {unannotated_drivers} left] || $left > 0.01 * [llength [get_nets -hierarchical *]]} {
    finish FAIL "the SPEF leaves $left drivers unannotated"
  }

  # Read the project SDC as sign-off does, clocks propagated
  set ::clock_tree_built 1
  set problems [complaints { read_sdc $source }]
  if {[llength $problems]} {
    finish FAIL "$source: [join $problems {; }]"
  }
  set_propagated_clock [all_clocks]

  # Write it with the measured reference pins
  # A title line goes first, ahead of write_sdc's own header.
  set written $output.raw
  write_sdc -no_timestamp -digits 3 $written
  set handle [open $written]
  set text [read $handle]
  close $handle
  file delete $written
  if {[regexp {(/opt/|/var/|/home/|/tmp/|\ysource\y)} $text match]} {
    finish FAIL "$output would name '$match', which a plain session cannot resolve"
  }
  set handle [open $output w]
  puts $handle "# $design $mode mode, generated by scripts/handoff_check.tcl with OpenSTA's write_sdc from $design.$mode.sdc on the routed layout"
  puts $handle "# Times in ps and capacitances in fF, as in the ASAP7 Liberty. Port delays refer to the register nearest the mean clock arrival."
  puts -nonewline $handle $text
  close $handle

  # Compare each reference register with the one that sign-off took
  # Sign-off takes the register nearest the mean at each corner, and this file one register for all
  # corners, so a port path may read apart from sign-off's figure by as much as the two registers'
  # early or late arrivals differ. Sign-off's choice is read from the constraints that it timed.
  set largest 0.0
  foreach corner $corners {
    set timed $signoff_timing/$mode/$corner/effective.sdc
    if {![file isfile $timed]} {
      finish FAIL "missing $timed, the constraints that sign-off timed"
    }
    set handle [open $timed]
    set theirs [reference_pins [read $handle]]
    close $handle
    foreach pair [reference_pins $text] {
      lassign $pair clock name
      set index [lsearch -index 0 -exact $theirs $clock]
      if {$index < 0} {
        finish FAIL "$timed refers no port to $clock"
      }
      set other [lindex $theirs $index 1]
      lassign [pin_arrivals [get_pins $name] $clock $corner] early late
      lassign [pin_arrivals [get_pins $other] $clock $corner] other_early other_late
      set apart [expr {max(abs($early - $other_early), abs($late - $other_late))}]
      set largest [expr {max($largest, $apart)}]
      say [format "reference %s at %s: %s, sign-off's %s, %.1f ps apart" $clock $corner $name $other $apart]
    }
  }
  say [format "PASS wrote %s (%d lines), references up to %.1f ps from sign-off's" $output \
    [llength [split $text \n]] $largest]
  exit 0
}

if {$step ne "check"} {
  finish FAIL "STEP must be sdc or check"
}

# ================================================================ read the hand-off back

# One plain session per level and mode reads the kit's cell Liberty and, for the top, the node's
# Liberty view at every corner, then the level's netlist, SPEF and SDC from the hand-off folder.
# The modes take a session each because OpenSTA's own modes (read_sdc -mode, define_scene) drop
# set_driving_cell and set_load on the ports: the node's worst port hold read -2.4 ps there
# against 23.9 ps at sign-off.
set folder [setting FOLDER]
set node_views [setting NODE_VIEWS $folder]
set expected {}
foreach {figure_mode figure_corner figure_kind figure} [setting EXPECTED] {
  dict set expected "$figure_mode $figure_corner $figure_kind" $figure
}
# The hand-off SDC refers every corner's port budgets to one register, where sign-off takes the
# nearest at each corner, so a port path may read apart from sign-off's figure by as much as the
# two registers' arrivals differ. scripts/handoff.sh sets the tolerance from the SDC step's report.
set tolerance [setting TOLERANCE 1.0]
if {$folder eq ""} {
  finish FAIL "set FOLDER to the level's hand-off folder"
}

set mode [setting MODE]
if {$mode eq ""} {
  set failed [run_sessions [info script] [lmap each $modes {dict create MODE $each}]]
  if {[llength $failed]} {
    finish FAIL "$design, [join $failed {, }] failed"
  }
  finish PASS "$design read back in [join $modes { and }]"
}
if {$mode ni $modes} {
  finish FAIL "MODE must be func or shift"
}

set netlist $folder/$design.v
set sdc $folder/$design.$mode.sdc
set inputs [list $netlist $sdc]
foreach corner $corners {
  lappend inputs $folder/${design}_$corner.spef $folder/${design}_$corner.lib {*}[corner_libraries $corner]
  if {$level eq "top"} {
    lappend inputs $node_views/sic_node_$corner.lib
  }
}
if {[catch {require_files $inputs} message] || [catch {level_libraries $level SS $node_views} message]} {
  finish FAIL $message
}

# Read the libraries and the netlist
define_corners {*}$corners
foreach corner $corners {
  say "reading the $corner libraries"
  foreach path [level_libraries $level $corner $node_views] {
    read_liberty -corner $corner $path
  }
}
say "reading $netlist"
set problems [complaints { read_verilog $netlist }]
if {[llength $problems] || ![link_design $design]} {
  finish FAIL "$netlist does not link: [join [lrange $problems 0 4] {; }]"
}

# Read the parasitics of each corner
foreach corner $corners {
  set spef $folder/${design}_$corner.spef
  say "reading [file tail $spef]"
  if {[catch {complaints { read_spef -corner $corner $spef }} problems]} {
    finish FAIL "unreadable SPEF $spef: $problems"
  }
  set errors [lsearch -all -inline -regexp $problems {^(Error|\[ERROR)}]
  if {[llength $errors]} {
    finish FAIL "unreadable SPEF $spef: [join [lrange $errors 0 4] {; }]"
  }
}
set left [unannotated_drivers]
if {$left > 0.01 * [llength [get_nets *]]} {
  finish FAIL "the SPEF leaves $left drivers unannotated"
}
say "parasitics read, $left drivers without"

# Read the SDC
# Any warning fails, because OpenSTA only warns when a constraint names an object that is not there.
say "reading $sdc"
if {[catch {complaints { read_sdc $sdc }} problems]} {
  finish FAIL "$sdc: $problems"
}
if {[llength $problems]} {
  finish FAIL "$sdc: [join [lrange $problems 0 4] {; }]"
}

# Report the worst setup and hold path at each corner
# Each figure is held to sign-off's own where given, and the worst paths go to the reports folder.
# A path that starts or ends at a memory rests on the memory's typical-only Liberty.
set reports $work/reports
file mkdir $reports
set memories [get_cells -quiet -filter "ref_name=~fake*" *]
set misses {}
foreach corner $corners {
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      finish FAIL "$mode at $corner has no $kind path"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    set ends {}
    set on_memory 0
    foreach side {startpoint endpoint} {
      set pin [get_property $worst $side]
      lappend ends [get_full_name $pin]
      if {![$pin is_top_level_port] && [string match fake* [get_property [$pin instance] ref_name]]} {
        set on_memory 1
      }
    }
    set line [format "%-5s %-2s %-5s %8.1f ps  %s to %s" $mode $corner $kind $slack {*}$ends]
    if {$on_memory} {
      append line ", estimate (memory)"
    }
    set key "$mode $corner $kind"
    if {[dict exists $expected $key]} {
      set signed [dict get $expected $key]
      append line [format ", sign-off %.1f" $signed]
      if {abs($slack - $signed) > $tolerance} {
        lappend misses [format "%s %s %s %.1f ps against sign-off's %.1f" $mode $corner $kind $slack $signed]
      }
    }
    say "worst $line"
    report_checks -path_delay $check -corner $corner -group_path_count 5 -fields {slew cap input_pins} \
      -digits 1 > $reports/${design}_${mode}_${corner}_$kind.txt
  }
}

# Count the unconstrained endpoints
set unconstrained [captured { check_setup -unconstrained_endpoints -verbose }]
set count [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S+$}]]
say "$mode: $count unconstrained endpoints"

# Count the port paths that start or end at a memory
# The level's Liberty views rest on the memories' typical-only Liberty only through such paths.
# Memory clock pins are left out, since the clock ports reach every register.
set reached 0
if {[llength $memories]} {
  set data_inputs {}
  foreach pin [get_pins -of_objects $memories -filter "direction==input"] {
    if {[get_name $pin] ni {clk rclk wclk}} {
      lappend data_inputs $pin
    }
  }
  set starts [get_fanin -to $data_inputs -startpoints_only -flat]
  set ends [get_fanout -from [get_pins -of_objects $memories -filter "direction==output"] -endpoints_only -flat]
  set reached [llength [get_ports -quiet [lmap pin [concat $starts $ends] {get_full_name $pin}]]]
}
say [format "memories: %d instances, %d ports reach them" [llength $memories] $reached]

# Read the level's own Liberty views and match their signal pins to the netlist's ports
if {$mode eq "func"} {
  set ports [lsort -unique [lmap port [get_ports *] {regsub {\[\d+\]$} [get_full_name $port] ""}]]
  foreach corner $corners {
    set view $folder/${design}_$corner.lib
    set problems [complaints { read_liberty -corner $corner $view }]
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {[llength [lsearch -all -inline -regexp $problems {^(Error|\[ERROR)}]] || ![llength $cell]} {
      finish FAIL "$view holds no cell $design: [join [lrange $problems 0 2] {; }]"
    }
    set pins {}
    foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
      if {[get_name $pin] ni {VDD VSS}} {
        lappend pins [regsub {\[\d+\]$} [get_name $pin] ""]
      }
    }
    set pins [lsort -unique $pins]
    if {$pins ne $ports} {
      finish FAIL "$view has pins other than the netlist's ports"
    }
  }
  say "Liberty views: $design at [join $corners {, }], [llength $ports] ports as in the netlist"
}

# Judge
if {[llength $misses]} {
  finish FAIL "$design $mode: [join $misses {, }]"
}
finish PASS "$design $mode read back"
