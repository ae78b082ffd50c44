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

# Cut the rows around the macros
cut_rows -halo_width_x 2 -halo_width_y 2

# Keep cells out of a channel in front of each memory's pin edge
# All 141 pins of a memory lie on its west edge on M4, 0.29 um apart. In rel-5 the placer
# packed the order unit's cells up to the 2 um halo, and every marker that detailed routing
# left (639 after nine iterations) lay in the 5 um in front of the order table's pins. The
# channel leaves room for the pins' wires to drop to M2 and M3 beside the cells. The rows that
# run into a memory's west edge are shortened to end at the channel (a placement blockage over
# the rows, in scratch run t8, left 1,908 cells that legalisation could not put in rows).
set pin_channel_um 6.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} continue
  set box [$inst getBBox]
  set limit [expr {[$box xMin] - round(($pin_channel_um + 2.0) * $dbu)}]
  set shortened 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]
        || [$row_box xMax] <= $limit || [$row_box xMin] >= [$box xMin]} {
      continue
    }
    set row_site [$row getSite]
    set sites [expr {($limit - [$row_box xMin]) / [$row_site getWidth]}]
    lassign [$row getOrigin] row_x row_y
    set row_name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $row_name $row_site $row_x $row_y $orient HORIZONTAL $sites $spacing
    }
    incr shortened
  }
  puts [format "fence: pin channel of %.1f um west of %s, %d rows shortened" $pin_channel_um [$inst getName] $shortened]
}

# Add taps at the rows' ends
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Swap the flops for scan flops
scan_swap

# Fence the strip's units from west to east, on the site and row grid. Repair buffers join no
# group, so the fences are inclusive: they hold their units and let other cells in.
set fence_top [expr {$core_margin + floor(($strip_top - $strip_band_um - $core_margin) / $row_height) * $row_height}]
# A fence stops short of each memory with its halo and pin channel. The global placer spreads a
# fence's cells over the whole box, the memory and the channel included (it counts no fixed
# area inside a region), and the legaliser then packs the cells that it put there against the
# nearest rows: on the first placement of this session the 5 um column in front of the order
# table's channel held 65 to 105% of its area in cells and 20 to 35 pins per um2, against 35%
# and 9 elsewhere in the fence, where rel-6's detailed routing left its markers.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $memories} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu) - $pin_channel_um - 2.0}] \
    [expr {[$box xMax] / double($dbu) + 2.0}]]
}
foreach {name span patterns} $strip_units {
  lassign $span left right
  set x0 [expr {max($core_margin, round($left * $die_width / $site_width) * $site_width)}]
  set x1 [expr {min($core_right, round($right * $die_width / $site_width) * $site_width)}]
  foreach keepout $keepouts {
    lassign $keepout k0 k1
    if {$k1 <= $x0 || $k0 >= $x1} continue
    if {$k0 - $x0 >= $x1 - $k1} {
      set x1 [expr {floor($k0 / $site_width) * $site_width}]
    } else {
      set x0 [expr {ceil($k1 / $site_width) * $site_width}]
    }
  }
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
