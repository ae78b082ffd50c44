# Top-level floorplan
source flow/top/settings.tcl
source flow/top/scan.tcl

# Read the netlist
read_views SS
read_verilog $top_dir/synth.v
link_design sic_top
read_sdc constraints/sic_top.func.sdc

# Size the die from the node abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set node_master [[ord::get_db] findMaster sic_node]
set node_width [expr {[$node_master getWidth] / double($dbu)}]
set node_height [expr {[$node_master getHeight] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Keep 0.1 um of each channel for snapping to the site grid, so no channel exceeds the target.
set channel [expr {$channel_um - 0.1}]
set die_width [expr {ceil((4 * $node_width + 5 * $channel) / $site_width) * $site_width}]
set die_height [expr {ceil(($strip_um + $node_height + $channel) / $row_height) * $row_height}]
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, node [format %.3f $node_width] x [format %.3f $node_height] um"

# Inset the core by four rows, so the outer rails and their vias stay inside the die.
set core_margin 1.08
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$core_margin $core_margin $core_right $core_top" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the nodes in a row along the north, node0 west
set node_y [expr {ceil(($die_height - $channel - $node_height) / $row_height) * $row_height}]
set nodes [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sic_node"} continue
  $inst getName
}]]
set index 0
foreach name $nodes {
  set x [expr {round(($channel + $index * ($node_width + $channel)) / $site_width) * $site_width}]
  place_macro -macro_name $name -location "$x $node_y" -orientation R0
  set node_x($index) $x
  incr index
}
set strip_top $node_y

# Place the order table and the soft-bit buffer flush with the core's south edge, pins facing west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} continue
  set memory_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {[string match u_order/* [$inst getName]]} {
    set x [expr {round(0.68 * $die_width / $site_width) * $site_width}]
  } else {
    set x [expr {floor(($core_right - $memory_width) / $site_width) * $site_width}]
  }
  place_macro -macro_name [$inst getName] -location "$x $core_margin" -orientation R0
}

# Cut the rows around the macros and add taps
cut_rows -halo_width_x 2 -halo_width_y 2
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Swap the flops for scan flops
scan_swap

# Fence the strip's units from west to east, on the site and row grid. Repair buffers join no
# group, so the fences are inclusive: they hold their units and let other cells in.
set fence_top [expr {$core_margin + floor(($strip_top - $strip_band_um - $core_margin) / $row_height) * $row_height}]
foreach {name span patterns} $strip_units {
  lassign $span left right
  set x0 [expr {max($core_margin, round($left * $die_width / $site_width) * $site_width)}]
  set x1 [expr {min($core_right, round($right * $die_width / $site_width) * $site_width)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_margin * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($fence_top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "fence $name from [format %.1f $x0] to [format %.1f $x1] um holds $members cells"
}

# Pin sides
foreach index {0 1 2 3} {
  set left [format %.3f $node_x($index)]
  set right [format %.3f [expr {$node_x($index) + $node_width}]]
  set_io_pin_constraint -region top:$left-$right \
    -pin_names "clk_fe$index rst_fe${index}_n fe${index}_tdata* fe${index}_tvalid fe${index}_tready fe${index}_tlast fe${index}_tuser*"
}
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$centre - 45}]-[expr {$centre + 45}] \
  -pin_names {clk_core rst_core_n est_tdata* est_tvalid est_tready est_tlast est_tuser*}
set_io_pin_constraint -region bottom:[expr {0.78 * $die_width}]-[expr {$die_width - 20}] \
  -pin_names {soft_tdata* soft_tvalid soft_tready soft_tlast soft_tuser*}
set_io_pin_constraint -region left:2-[expr {$strip_top - 2}] \
  -pin_names {clk_ring rst_ring_n ring_in_data ring_in_frame ring_out_data ring_out_frame clk_scan scan_mode scan_en scan_in*}
set_io_pin_constraint -region right:2-[expr {$strip_top - 2}] -pin_names {scan_out*}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Save
file mkdir $top_dir/reports
tee -quiet -file $top_dir/reports/floorplan_area.txt {report_design_area}
write_db $top_dir/2_floorplan.odb
