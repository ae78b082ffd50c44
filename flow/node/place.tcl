# Node global placement

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sic_node"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set reports $build_dir/reports
set_thread_count $threads
file mkdir $reports
set start [clock seconds]

# ---------------------------------------------------------------- design and kit

read_db $build_dir/2_pdn.odb

# Silence the kit's known Liberty remarks
suppress_message STA 1212
suppress_message STA 1111

define_corners ss ff
foreach corner {ss ff} {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

read_sdc constraints/sic_node.func.sdc

# Estimate wires with the platform's layer values, clocks on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Keep repair to whole-drive LVT and RVT cells
# Fractional drives crowd the pins; SLVT is left for timing repair where a path needs it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* *_ASAP7_75t_SL}

# ---------------------------------------------------------------- fanout trees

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

# ---------------------------------------------------------------- placement

# Place for timing
# The placer's own trial repairs are not kept: they chain high-fanout nets.
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Stitch the scan chains by location
source [file dirname [info script]]/scan.tcl
scan_stitch 8 $build_dir/scan_chains.txt

# Insert the spare-cell islands on a 7 by 7 grid over the core, and where a register is left
# more than 22 um from one
source flow/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  core_x0 core_y0 core_x1 core_y1
set islands [insert_spares [spare_grid $core_x0 $core_y0 $core_x1 $core_y1 7 7] flow/spare_mix.tsv 22.0]
set handle [open $reports/spares.txt w]
puts $handle "# generated by flow/node/place.tcl: island, x and y of its first cell in um"
puts $handle [join $islands "\n"]
close $handle

# Buffer the ports and the high-fanout nets
# scan_mode is held by case analysis in every mode, so buffer_ports and repair_design
# leave it alone: it gets a tree of its own.
buffer_ports
buffer_tree [[ord::get_db_block] findNet scan_mode] 4
buffer_high_fanout 48 16

# Repair slew, capacitance and fanout, then setup
# SLVT is allowed from here on, only where a path needs it.
estimate_parasitics -placement
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
repair_timing -setup -repair_tns 100 -max_utilization 75

# Legalize
detailed_placement

# Join the supply pins of the buffers added since the grid was built
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------- reports

estimate_parasitics -placement

proc report_to {file script} {
  global reports
  set handle [open $reports/$file w]
  puts $handle "# generated by flow/node/place.tcl"
  close $handle
  tee -append -quiet -file $reports/$file [list uplevel #0 $script]
}

report_to place_timing.txt {
  puts "setup, worst of the ss and ff corners, ideal clocks"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "hold, worst of the ss and ff corners, ideal clocks"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_to place_paths.txt {
  report_checks -path_delay max -corner ss -group_path_count 5 \
    -fields {fanout cap slew input_pins} -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 \
    -fields {fanout cap slew input_pins} -digits 1
}
report_to place_checks.txt {
  check_setup -verbose
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_to place_area.txt {
  report_design_area
  report_cell_usage
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
      dict incr counts $vt
    }
  }
  puts "cells by threshold voltage: $counts"
}
# Draw the placed cells and pins as a palette PNG
# One pixel covers scale um. Colours: macros green, flops blue, clock gates and latches
# yellow, buffers and inverters teal, other logic grey, taps and ties brown, pins white.
proc write_layout_png {file scale} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {$scale * $dbu}]
  set width [expr {int(ceil([$die dx] / $step))}]
  set height [expr {int(ceil([$die dy] / $step))}]
  set rows [lrepeat $height [lrepeat $width 0]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^fake}            { set colour 1 }
      {^(SDF|DFF)}       { set colour 2 }
      {^(ICG|DLL|DHL)}   { set colour 3 }
      {^(BUF|INV|HB)}    { set colour 4 }
      {^(TAP|TIE)}       { set colour 6 }
      default            { set colour 5 }
    }
    set box [$inst getBBox]
    set x0 [expr {int(([$box xMin] - [$die xMin]) / $step)}]
    set x1 [expr {max($x0, int(([$box xMax] - [$die xMin]) / $step) - 1)}]
    set y0 [expr {int(([$box yMin] - [$die yMin]) / $step)}]
    set y1 [expr {max($y0, int(([$box yMax] - [$die yMin]) / $step) - 1)}]
    for {set y $y0} {$y <= $y1 && $y < $height} {incr y} {
      set row [expr {$height - 1 - $y}]
      for {set x $x0} {$x <= $x1 && $x < $width} {incr x} {
        lset rows $row $x $colour
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($width - 1, int(([$box xMin] - [$die xMin]) / $step))}]
    set y0 [expr {min($height - 1, int(([$box yMin] - [$die yMin]) / $step))}]
    lset rows [expr {$height - 1 - $y0}] $x0 7
  }
  set pixels ""
  foreach row $rows {
    append pixels [binary format cc* 0 $row]
  }
  set palette [binary format c* {0 0 0  120 200 120  70 110 230  240 210 40  60 180 170  170 170 170  140 90 60  255 255 255}]
  set handle [open $file wb]
  puts -nonewline $handle [binary format c8 {137 80 78 71 13 10 26 10}]
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 3 0 0 0] \
                            PLTE $palette IDAT [zlib compress $pixels 9] IEND ""] {
    puts -nonewline $handle [binary format I [string length $data]]
    puts -nonewline $handle $type$data
    puts -nonewline $handle [binary format I [zlib crc32 $type$data]]
  }
  close $handle
}
write_layout_png $reports/3_place.png 0.25
puts [format "place: %d s" [expr {[clock seconds] - $start}]]

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
