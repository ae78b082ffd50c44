# Node floorplan

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sic_node"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads
file mkdir $build_dir/reports

# ---------------------------------------------------------------- kit

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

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

# ---------------------------------------------------------------- netlist

read_verilog $build_dir/synth.v
link_design sic_node

# Swap in the scan flops
source [file dirname [info script]]/scan.tcl
scan_swap

# ---------------------------------------------------------------- die and core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core for 53 % starting utilization
# Utilization counts the standard cells (scan flops included) and the four macros:
#   core side = sqrt((cell area + macro area) / 0.53), rounded up to 2.16 um (8 rows of 0.27 um,
#   40 sites of 0.054 um), so the rows come in pairs and the grid repeats across the core.
# The die adds a 1.08 um margin (4 rows) on every side for the pins and the grid's edge.
set utilization 0.53
set core_side [snap_up [expr {sqrt(($cell_area + $macro_area) / $utilization)}] 2.16]
set margin 1.08
set die_side [expr {$core_side + 2 * $margin}]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_side}]
set core_ury [expr {$margin + $core_side}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f um, die %.2f um" \
  $cell_area $macro_area $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Make the routing tracks
# M2 follows the cell library: seven tracks in each 0.27 um row, the first 0.045 um above
# the rail and 0.036 um apart. The other layers use the technology LEF's pitch.
foreach layer {M1 M3} {
  make_tracks $layer -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
}
for {set track 0} {$track < 7} {incr track} {
  set offset [expr {$track < 6 ? 0.045 + 0.036 * $track : 0.27}]
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.27
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# ---------------------------------------------------------------- macros

# Find a macro by the end of its instance path
proc find_macro {suffix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *${suffix} [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro ending in $suffix, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its origin on the M4 pin grid
# Macro pins sit 0.06 um + k * 0.288 um above the origin, so an origin on a multiple of
# 0.048 um puts every pin on an M4 track. x follows the 0.054 um site grid.
proc put_macro {inst x y orientation} {
  set x [snap_down $x 0.054]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set channel_store [find_macro u_channel_store.u_macro]
set gram_store [find_macro u_gram_store.u_macro]
set residual_a [find_macro u_residual_a.u_macro]
set residual_b [find_macro u_residual_b.u_macro]
set store_width [microns [[$channel_store getMaster] getWidth]]
set store_height [microns [[$channel_store getMaster] getHeight]]
set residual_width [microns [[$residual_a getMaster] getWidth]]

# Stores at the north end of the west and east edges, pins (LEF left edge) facing inwards
put_macro $channel_store $core_llx [expr {$core_ury - $store_height}] MY
put_macro $gram_store [expr {$core_urx - $store_width}] [expr {$core_ury - $store_height}] R0

# Residual macros on the south edge, pins facing each other across the cancellation unit
# The gap between them is a fifth of the core width: two pin-access fields and the clock entry.
set centre [expr {$die_side / 2}]
set residual_gap [expr {0.2 * $core_side}]
set residual_y [snap_up $core_lly 0.048]
put_macro $residual_a [expr {$centre - $residual_gap / 2 - $residual_width}] $residual_y MY
put_macro $residual_b [snap_up [expr {$centre + $residual_gap / 2}] 0.054] $residual_y R0

# ---------------------------------------------------------------- rows and taps

# Cut the rows 2 um around each macro and place taps at the kit's 25 um spacing
set macro_halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- pins

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Chain, ring and scan pins on M4 in the south band, paired by height
# The band starts 2 um above the core's lower edge and holds one pin every 0.24 um
# (five M4 tracks). An input on the west and its output on the east share a height.
set pin_pitch 0.24
set pin_y [expr {[snap_up [expr {$core_lly + 2.0 - 0.012}] 0.048] + 0.012}]
set west_only [port_names {scan_en scan_mode clk_scan clk_ring rst_ring_n}]
set paired [port_names {scan_in* ring_in_* chain_in_*}]
foreach name [concat $west_only $paired] {
  place_pin -pin_name $name -layer M4 -location [list 0 $pin_y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
  if {$name in $paired} {
    set partner [string map {scan_in scan_out _in_ _out_} $name]
    place_pin -pin_name $partner -layer M4 -location [list $die_side $pin_y] -pin_size {0.24 0.024} \
      -force_to_die_boundary
  }
  set pin_y [expr {$pin_y + $pin_pitch}]
}
if {$pin_y > $core_lly + 24.0} {
  error "south band pins reach [format %.2f $pin_y] um, above the 24 um band"
}

# Core clock and reset at the south centre on M5
set clock_x [expr {[snap_down $centre 0.048] + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$clock_x + 0.48}] 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# Remaining pins by region on M5
# Samples between the two stores on the north edge; estimates west of residual A and
# head, launch and Gram east of residual B on the south edge.
set north_start [expr {$core_llx + $store_width + 4}]
set north_end [expr {$core_urx - $store_width - 4}]
set_io_pin_constraint -region top:${north_start}-${north_end} \
  -pin_names [port_names {fe_* clk_fe rst_fe_n}]
lassign [$residual_a getLocation] residual_a_x
lassign [$residual_b getLocation] residual_b_x
set est_end [expr {[microns $residual_a_x] - 2}]
set launch_start [expr {[microns $residual_b_x] + $residual_width + 2}]
set_io_pin_constraint -region bottom:[expr {$core_llx + 2}]-$est_end \
  -pin_names [port_names {est_*}]
set_io_pin_constraint -region bottom:${launch_start}-[expr {$core_urx - 2}] \
  -pin_names [port_names {head_* launch_* gram_*}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# ---------------------------------------------------------------- ties and checkpoint

# Give every constant load its own tie cell
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

set handle [open $build_dir/reports/floorplan.txt w]
puts $handle [format "cell area %.1f um2\nmacro area %.1f um2\ncore %.2f x %.2f um\ndie %.2f x %.2f um\nutilization %.1f %%" \
  $cell_area $macro_area $core_side $core_side $die_side $die_side \
  [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
close $handle
write_db $build_dir/2_floorplan.odb
