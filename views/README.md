# Committed hand-off views

These files are generated. `make signoff` writes them into `build/` from the committed
sources. The top's netlist and Liberty views were copied here from run b14, a clean build of
the release 1.3 sources (see `runs/build_repeat.rst`); the node's files and the top's LEF and
spare table came from run b13 and were rebuilt byte for byte in b14. Each level's sign-off
configuration names them under `[[rebuilt]]`, so every later build must give them again: the
netlists, LEFs and spare tables byte for byte, the Liberty figures within 1% or 0.5 ps.
The top's Liberty views have their timing groups sorted by `flow/sort_liberty.py`, which the
flow runs after write_timing_model, since write_timing_model can give the same groups in
another order from one build to the next.

| File | Generator | Build file |
|---|---|---|
| `sic_node/sic_node.v` | `flow/node/eco.tcl` (write_verilog) | `build/sic_node/6_eco.v` |
| `sic_node/sic_node.lef` | `flow/node/abstract.tcl` | `build/sic_node/views/sic_node.lef` |
| `sic_node/sic_node_{SS,TT,FF}.lib` | `flow/node/abstract.tcl`, `flow/node/merge_views.py` | `build/sic_node/views/` |
| `sic_node/spares.csv` | `scripts/spare_check.py` | `build/sic_node/spares.csv` |
| `sic_top/sic_top.v` | `flow/top/eco.tcl` (write_routed_layout in `flow/backend.tcl`) | `build/sic_top/6_eco.v` |
| `sic_top/sic_top.lef` | `flow/top/abstract.tcl` | `build/sic_top/views/sic_top.lef` |
| `sic_top/sic_top_{SS,TT,FF}.lib` | `flow/top/abstract.tcl`, `flow/sort_liberty.py` | `build/sic_top/views/` |
| `sic_top/spares.csv` | `scripts/spare_check.py` | `build/sic_top/spares.csv` |

The spare tables list every spare cell of the level's final layout (name, kind, cell, island,
location of its lower-left corner in um, orientation, tie net), for planning a metal-only change.
