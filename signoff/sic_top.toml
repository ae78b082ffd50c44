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

# Hand-off views and the checksums of the netlist, DEF, SPEF and GDS, committed from a clean
# build, which every later build must give again
[[rebuilt]]
committed = "views/sic_top/manifest.txt"
built = "$top_build/manifest.txt"

[[rebuilt]]
committed = "views/sic_top/sic_top.lef"
built = "$top_build/views/sic_top.lef"

[[rebuilt]]
committed = "views/sic_top/sic_top_SS.lib"
built = "$top_build/views/sic_top_SS.lib"

[[rebuilt]]
committed = "views/sic_top/sic_top_TT.lib"
built = "$top_build/views/sic_top_TT.lib"

[[rebuilt]]
committed = "views/sic_top/sic_top_FF.lib"
built = "$top_build/views/sic_top_FF.lib"

[[rebuilt]]
committed = "views/sic_top/spares.csv"
built = "$top_build/spares.csv"
