# Flat timing across the levels

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_libraries $flow_home/platforms/asap7/lib/NLDM
set memories {fakeram_256x128 fakeregfile_64x64 fakeram_256x64}
set threads 4
if {![info exists tool]} {
  set tool flat_timing
}

proc say {text} {
  puts "$::tool: $text"
  flush stdout
}

proc finish {verdict text} {
  say "$verdict $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# List the Liberty of one corner
proc corner_libraries {corner} {
  global kit_libraries memories
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set path $kit_libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib
      lappend files [expr {[file exists $path] ? $path : "$path.gz"}]
    }
  }
  foreach memory $memories {
    lappend files $kit_libraries/$memory.lib
  }
  return $files
}

# Read parasitics onto the design or under an instance
# A file that does not parse, or leaves more than 1 % of the drivers unannotated, stops the check.
proc read_parasitics {files} {
  set before [unannotated_drivers]
  foreach {path instance} $files {
    set options [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {[catch {read_spef {*}$options $path} message]} {
      error "unreadable SPEF $path: $message"
    }
  }
  set after [unannotated_drivers]
  say [format "parasitics annotate %d of %d drivers" [expr {$before - $after}] $before]
  if {$before == 0 || $after > 0.01 * $before} {
    error "the SPEF leaves $after of $before drivers unannotated"
  }
}

# Count the drivers without parasitics, leaving out the spare cells' open outputs, which have
# no net (2,100 of them at both levels together), whatever the SPEF's path divider
proc unannotated_drivers {} {
  set report [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "report_parasitic_annotation gave no count"
  }
  set spares [regexp -all -line {^\s*(\S+[/.|:])?spare_i\d+_[a-z0-9]+[/.|:][A-Z0-9]+\s*$} $report]
  return [expr {$count - $spares}]
}

# Read the node alone, or the top flat with its nodes
proc read_levels {corner node_out top_out} {
  set top_files {}
  if {$top_out ne ""} {
    set top_files [list $top_out/layout/final.v $top_out/parasitics/$corner.spef]
  }
  return [read_flat $corner [list $node_out/layout/final.v $node_out/parasitics/$corner.spef] $top_files]
}

# Read one corner's libraries, the node's netlist and parasitics, and the top's with a node under
# each of its sic_node instances; top is empty for the node alone
proc read_flat {corner node top} {
  lassign $node node_netlist node_spef
  set files [list $node_netlist]
  set spefs [list $node_spef]
  if {[llength $top]} {
    lassign $top top_netlist top_spef
    lappend files $top_netlist
    set spefs [list $top_spef]
  }
  foreach path [concat [corner_libraries $corner] $files $spefs] {
    if {![file isfile $path]} {
      error "missing $path"
    }
  }

  say "reading the $corner libraries"
  foreach path [corner_libraries $corner] {
    read_liberty $path
  }
  foreach path $files {
    say "reading $path"
    read_verilog $path
  }
  set level [expr {[llength $top] ? "sic_top" : "sic_node"}]
  if {![link_design $level]} {
    error "$level does not link"
  }

  set parasitics [list [lindex $spefs 0] ""]
  set nodes {}
  if {[llength $top]} {
    set nodes [get_cells -quiet -filter "ref_name==sic_node" *]
    if {[llength $nodes] == 0} {
      error "$top_netlist holds no sic_node instance"
    }
    foreach node $nodes {
      lappend parasitics $node_spef [get_full_name $node]
    }
  }
  say "reading the parasitics of $level[expr {[llength $nodes] ? " and its [llength $nodes] nodes" : ""}]"
  read_parasitics $parasitics
  return $level
}

# Run each session in a child process
proc run_sessions {script sessions} {
  global threads
  set program [expr {[info commands read_db] eq "" ? "sta" : "openroad"}]
  set failed {}
  foreach session $sessions {
    dict for {name value} $session {
      set ::env($name) $value
    }
    set verdict ""
    set pipe [open "|[list $program -no_init -no_splash -threads $threads -exit $script] 2>@1" r]
    while {[gets $pipe line] >= 0} {
      puts $line
      flush stdout
      regexp "^$::tool: (PASS|FAIL) " $line -> verdict
    }
    catch {close $pipe}
    if {$verdict ne "PASS"} {
      lappend failed [join [dict values $session] /]
    }
  }
  return $failed
}

# Constrain the flat design as sign-off constrains the top, with the nodes' own bounds
proc constrain_flat {mode sdc} {
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    error "$sdc: $message"
  }
  set_propagated_clock [all_clocks]

  # Require scan_en free in shift
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so holding scan_en would
  # leave every gated register untimed and no capture path timed.
  if {$mode eq "shift" && [llength [get_ports -quiet scan_en]]} {
    set enable [sta::get_port_pin_error port [get_ports scan_en]]
    if {[sta::pin_sim_logic_value $enable] ne "X"} {
      error "$sdc holds scan_en, so shift mode would leave capture paths and gated registers untimed"
    }
    say "scan_en is free in shift, so shift and capture paths are both timed"
  }

  # Leave the scan inputs out of the functional mode where scan_en is held low
  # A scan flop whose SE the case analysis holds at 0 never captures SI, so its SI checks are no
  # functional paths: the chain crossings between nodes (a lockup latch opening on the falling
  # edge into the next node's first flop) read as half-cycle paths otherwise (scratch top s3:
  # -61.5 ps at SS). Only flops whose SE is held at 0 here are taken out, each by name; shift
  # mode times SI in full.
  if {$mode eq "func"} {
    sta::worst_slack_cmd max
    set held 0
    set free 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
      set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
      if {[sta::pin_sim_logic_value $enable] eq "0"} {
        set_disable_timing -from CLK -to SI $cell
        incr held
      } else {
        incr free
      }
    }
    say "func: SI checks left out on $held scan flops whose SE is held at 0, kept on $free others"
  }

  # Refer the raw resets to the clocks that the node constraints refer them to
  # The top's SDC only bounds the resets, since at the top they reach node pins alone, and a bound
  # from a port with no input delay times nothing. Inside the nodes each sample FIFO half takes a
  # raw reset at a sync_cell's D pin, which rel-15's first flat run left unconstrained (8
  # endpoints). The bound of one core period still applies, as in the node.
  if {$mode eq "func"} {
    set references {rst_core_n clk_core rst_ring_n clk_ring}
    foreach index {0 1 2 3} {
      lappend references rst_fe${index}_n clk_fe$index
    }
  } else {
    set references {}
    foreach port {rst_core_n rst_ring_n rst_fe0_n rst_fe1_n rst_fe2_n rst_fe3_n} {
      lappend references $port clk_scan
    }
  }
  foreach {port clock} $references {
    if {[llength [get_ports -quiet $port]] && [llength [get_clocks -quiet $clock]]} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }

  # Derate the node memories as the node constraints do
  # The top's SDC names only its own memory, and the nodes' SDC is not read here.
  set node_memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $node_memories
  set_timing_derate -late 1.10 -cell_delay $node_memories
  set_timing_derate -early 1.10 -cell_check $node_memories
  set_timing_derate -late 1.10 -cell_check $node_memories

  # Bound the nodes' own crossings as the node constraints do
  # Inside a node, clk_fe meets clk_core in the sample FIFO and clk_ring in the scan lockup latches.
  # The top's SDC has no such paths of its own, so the node's bounds are restated between the top's clocks.
  set core_period 888.9
  foreach front_end [get_clocks -quiet clk_fe*] {
    set front_end [get_name $front_end]
    foreach {from to} [list $front_end clk_core clk_core $front_end clk_ring $front_end] {
      if {[llength [get_clocks -quiet [list $from $to]]] == 2} {
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

if {[info exists ::flat_timing_procs_only]} {
  return
}

# ---------------------------------------------------------------- one mode and corner per session

set node_out [setting NODE_OUT]
set top_out [setting TOP_OUT]
set reports [setting REPORTS build/checks/flat_timing]
if {$node_out eq "" || $top_out eq ""} {
  finish FAIL "set NODE_OUT and TOP_OUT to the signoff output folders of the node and the top"
}

set mode [setting MODE]
set corner [setting CORNER]
if {$mode eq "" || $corner eq ""} {
  set sessions {}
  foreach each_mode {func shift} {
    foreach each_corner {SS FF} {
      if {($mode eq "" || $mode eq $each_mode) && ($corner eq "" || $corner eq $each_corner)} {
        lappend sessions [dict create MODE $each_mode CORNER $each_corner]
      }
    }
  }
  set failed [run_sessions [info script] $sessions]
  if {[llength $failed]} {
    finish FAIL "sic_top flat, [join $failed {, }] failed"
  }
  finish PASS "sic_top flat, [llength $sessions] sessions met"
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
  finish FAIL "MODE must be func or shift and CORNER SS or FF"
}
set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
set sdc [setting CONSTRAINTS constraints]/sic_top.$mode.sdc
if {![file isfile $sdc]} {
  finish FAIL "missing $sdc"
}

suppress_msg 1212 1652
say "$mode mode at $corner, $kind"
if {[catch {read_levels $corner $node_out $top_out} message]} {
  finish FAIL $message
}

# Read the constraints with the clocks propagated
if {[catch {constrain_flat $mode $sdc} message]} {
  finish FAIL $message
}

# Report slack, worst paths and unconstrained endpoints
file mkdir $reports
set paths $reports/${mode}_$corner.txt
report_checks -path_delay $check -group_path_count 20 -fields {slew cap input_pins} -digits 1 > $paths
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set endpoints {}
foreach line [split [captured { report_checks -path_delay $check -group_path_count 5 -format end -digits 1 }] \n] {
  if {[regexp {^(\S+).*\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
    lappend endpoints [list $endpoint $slack]
  }
}
foreach endpoint [lrange [lsort -real -index 1 $endpoints] 0 4] {
  say [format "  worst %-60s %8.1f ps" {*}$endpoint]
}
set unconstrained [captured { check_setup -unconstrained_endpoints -verbose }]
set missing [llength [lsearch -all -regexp [split $unconstrained \n] {^\s+\S+$}]]
say [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d unconstrained endpoints, paths in %s" \
       $mode $kind $worst $total $missing $paths]
if {$missing} {
  foreach line [lrange [lsearch -all -inline -regexp [split $unconstrained \n] {^\s+\S+$}] 0 9] {
    say "  unconstrained [string trim $line]"
  }
}

# Judge
if {$worst < 0 || $missing} {
  finish FAIL [format "%s at %s: %s WNS %.1f ps, %d unconstrained endpoints" $mode $corner $kind $worst $missing]
}
finish PASS [format "%s at %s: %s WNS %.1f ps" $mode $corner $kind $worst]
