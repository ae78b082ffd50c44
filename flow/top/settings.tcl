# Top-level flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir $platform_dir/lib/NLDM
set threshold_voltages {R L}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN*}

# Hardened node and memories
# NODE_DIR points the top at other node views, such as those of a placed node in CI.
set node_dir build/sic_node
if {[info exists ::env(NODE_DIR)]} {
  set node_dir $::env(NODE_DIR)
}
set node_lef $node_dir/sic_node.lef
set memories {fakeram_256x64}
set node_memories {fakeram_256x128 fakeregfile_64x64}

# Outputs
set top_dir build/sic_top
if {[info exists ::env(TOP_DIR)]} {
  set top_dir $::env(TOP_DIR)
}

# Floorplan targets
set channel_um 12.0
set strip_um 60.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layer_min M2
set signal_layer_max M7

# Strip units from west to east, as fractions of the die width. The band under the nodes stays
# outside the fences, for the top's own cells and the chain's return path.
# The order unit's 8,000 cells take 0.46 to the order table's pin channel, from the sparse
# estimation fence (573 cells, 114 um2): at 0.56 to 0.70, with the order table's pin channel,
# global routing overflowed beside the table (scratch run t8: 6; rel-6's first attempt: 162,
# setup -518.8 ps from the detours), and at 0.52 it ended with none (scratch run t10). Each
# fence stops at the memories' halos and pin channels (floorplan.tcl).
set strip_units {
  ring    {0.00 0.22} {u_ring_node/*}
  launch  {0.22 0.40} {u_launch/*}
  est     {0.40 0.46} {u_est/*}
  order   {0.46 0.70} {u_order/*}
  slicer  {0.70 1.00} {u_slicer/* u_softbuf/*}
}
set strip_band_um 12.0

# Scan
set scan_chains 8

# Standard cells of one corner (SS, TT or FF), unpacked once into build/lib
proc cell_libraries {corner} {
  global lib_dir threshold_voltages
  set libraries {}
  foreach vt $threshold_voltages {
    foreach pattern [list AO_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                       OA_${vt}VT_${corner}_nldm_211120 SIMPLE_${vt}VT_${corner}_nldm_211120 \
                       SEQ_${vt}VT_${corner}_nldm_220123] {
      lappend libraries [unpacked $lib_dir/asap7sc7p5t_$pattern.lib]
    }
  }
  return $libraries
}

proc unpacked {path} {
  if {[file exists $path]} { return $path }
  file mkdir build/lib
  set target build/lib/[file tail $path]
  if {![file exists $target]} {
    exec gzip -dc $path.gz > $target.[pid]
    file rename -force $target.[pid] $target
  }
  return $target
}

proc cell_lefs {} {
  global platform_dir threshold_voltages
  set lefs {}
  foreach vt $threshold_voltages {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

# Physical and timing views of one corner, for OpenROAD
proc read_views {corner} {
  global tech_lef platform_dir lib_dir memories node_lef node_dir
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach memory $memories {
    read_lef $platform_dir/lef/$memory.lef
  }
  read_lef $node_lef
  read_libraries $corner
}

proc read_libraries {corner} {
  global lib_dir memories node_dir
  foreach library [cell_libraries $corner] {
    read_liberty $library
  }
  foreach memory $memories {
    read_liberty $lib_dir/$memory.lib
  }
  read_liberty $node_dir/sic_node_$corner.lib
}
