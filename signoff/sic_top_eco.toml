# Sandhill-SIC top level, release 1.2 ECO
include = ["signoff/sic_top.limits.toml", "signoff/sic_top_common.toml"]
name = "sic_top-eco"

# The design, bench and synthesis come from the patched copy that make writes under build/eco
design = "$eco_dir/sic_top.json"
patience = 3

# Node views; a run on another build folder names it with -D top_build=..., -D eco_dir=... and the
# node layout with -D node_gds=...
[vars]
node_views = "build/sic_node"
node_gds = "build/sic_node/6_final.gds"
top_build = "build/sic_top"
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/synth.v"
odb = "$eco_dir/sic_top/7_llr_eco.odb"
gds = "$eco_dir/sic_top/7_llr_eco.gds"

# The released top's routed database is the start. Only new cells and their wires may come in.
[frozen]
start = "$top_build/6_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes two functions of the signed-off release 1.1 top by added gates alone"

# ECO size: 14 gates give the six soft fields their symmetric range and 4 give the ID bit, and
# 40 leaves room for sizing and repair buffers
[[goal]]
figure = "cells_added"
max = 40

# ECO wiring: the nets of the new gates and of the register pins and outputs that they tap, about
# 60, with room for the router's repairs nearby, under 1% of the top's 34,400 nets
[[goal]]
figure = "nets_rerouted"
max = 300
