# Sandhill-SIC top level
include = ["signoff/sic_top.limits.toml", "signoff/sic_top_common.toml"]
design = "designs/sic_top.json"
patience = 3

# Node views; CI points them at the placed node with -D node_views=...
# A run on another build folder names it with -D top_build=... and the node layout with -D node_gds=...
[vars]
node_views = "build/sic_node"
node_gds = "build/sic_node/6_final.gds"
top_build = "build/sic_top"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/6_eco.odb"
gds = "$top_build/6_eco.gds"

