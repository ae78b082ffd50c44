# Top-level power grid
source flow/top/settings.tcl

read_views SS
read_db $top_dir/2_floorplan.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip and channels: rails, the stock M5 and M6 mesh, M7 straps, and the M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 at half M9's pitch: rel-6's sign-off read 2.04% of static drop on VDD at node0 and 1.98% on
# VSS at node3 against 1.9% with both at 21.6 um, and M8 is the layer that carries the current
# across to the M7 straps over the nodes.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts to the deck's 45 nm, which pdngen's default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# Space the V8 cuts likewise, or the GDS check of the wires fails.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Nodes: M7 straps across their M6 pins, joined to the mesh above
# At 5.4 um, twice as many M7 straps (and V6 cuts) feed the nodes' M6 pins as the strip's
# grid has, since the drop of rel-6 peaked inside the nodes.
define_pdn_grid -name node -voltage_domains CORE -macro -cells sic_node -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid node -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid node -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid node -layers {M7 M8}

# Memories: M4 pins to the M5 straps
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memories -halo {2 2 2 2}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $top_dir/2_pdn.odb
