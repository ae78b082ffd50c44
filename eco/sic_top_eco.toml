# Sandhill-SIC top level, release 1.4: metal-only ECO on the release 1.3 top
# Runs from the project root at the release 1.4 commit, where this file lies in signoff/
include = ["signoff/sic_top.limits.toml", "signoff/sic_top_common.toml"]
name = "sic_top-eco"

# The design, bench and synthesis come from the patched copy that make writes under build/eco
design = "$eco_dir/sic_top.json"
patience = 3

# A run on another build folder names it with -D top_build=..., -D eco_dir=... and the node
# layout with -D node_gds=...
[vars]
node_views = "build/sic_node"
node_gds = "build/sic_node/6_eco.gds"
top_build = "build/sic_top"
eco_dir = "build/eco"

[files]
synth = "$eco_dir/synth/synth.v"
odb = "$eco_dir/sic_top/7_realign_eco.odb"
gds = "$eco_dir/sic_top/7_realign_eco.gds"

# Hand-off views and the checksums of the netlist, DEF, SPEF and GDS of the ECO'd top, committed
# from a build of the ECO on another clean build of the 1.3 sources, which every later build must
# give again
[[rebuilt]]
committed = "views/sic_top_eco/manifest.txt"
built = "$eco_dir/sic_top/manifest.txt"

[[rebuilt]]
committed = "views/sic_top_eco/sic_top.lef"
built = "$eco_dir/abstract/views/sic_top.lef"

[[rebuilt]]
committed = "views/sic_top_eco/sic_top_SS.lib"
built = "$eco_dir/abstract/views/sic_top_SS.lib"

[[rebuilt]]
committed = "views/sic_top_eco/sic_top_TT.lib"
built = "$eco_dir/abstract/views/sic_top_TT.lib"

[[rebuilt]]
committed = "views/sic_top_eco/sic_top_FF.lib"
built = "$eco_dir/abstract/views/sic_top_FF.lib"

[[rebuilt]]
committed = "views/sic_top_eco/spares.csv"
built = "$eco_dir/sic_top/spares.csv"

# The 1.3 top's final routed database is the start. Only metal and via layers up to M4 and V3
# may change, and the spare flip-flop that becomes the launched flag joins the clock tree.
[frozen]
start = "$top_build/6_eco.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["spare_i28_sdff"]
reason = "release 1.4 changes REALIGN and the top's ID in metal alone, from the 1.3 top's spare cells; the spare flip-flop spare_i28_sdff becomes the launched flag, whose clock pin joins a clk_core leaf of the launch unit, so the tree gains that one sink"

# No cell comes in or goes: the change is wired from spares already placed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The nets whose pins change: 16 existing nets gain a load, 2 move theirs from a register to a
# spare, 12 are new and 5 island tie nets lose pins (35 in all), with room for a hold fix
[[goal]]
figure = "nets_rerouted"
max = 40
