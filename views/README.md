# Committed hand-off views

These files are generated. `make signoff` writes them into `build/` from the committed
sources, and each level's sign-off configuration names them under `[[rebuilt]]`, so every later
build must give them again: the manifests, LEFs and spare tables byte for byte, the Liberty
figures within 1% or 0.5 ps. Netlists are not committed. Each level's `manifest.txt` holds the
SHA-256 checksum, size and a content figure of its netlist, DEF, SPEF and GDS instead; the
OpenROAD databases are left out, since they do not always repeat byte for byte.

The node's and the release 1.3 top's files come from run b14, a clean build of the release
1.3 sources, which the locked sources still build (see `runs/build_repeat.rst`; the node's
LEF, Liberty views and spare table were first written by run b13 and rebuilt byte for byte in
b14). The ECO'd top's files in `sic_top_eco/` come from run e16, the release 1.4 ECO applied by
`make eco eco-manifest` in a clean clone on a copy of b14's build (see `runs/eco_realign.rst`).
The top's Liberty views have their timing groups sorted by `flow/sort_liberty.py`, which the
flow runs after write_timing_model, since write_timing_model can give the same groups in
another order from one build to the next.

| File | Generator | Build file |
|---|---|---|
| `sic_node/manifest.txt` | `scripts/build_manifest.py` | `build/sic_node/manifest.txt` |
| `sic_node/sic_node.lef` | `flow/node/abstract.tcl` | `build/sic_node/views/sic_node.lef` |
| `sic_node/sic_node_{SS,TT,FF}.lib` | `flow/node/abstract.tcl`, `flow/node/merge_views.py` | `build/sic_node/views/` |
| `sic_node/spares.csv` | `scripts/spare_check.py` | `build/sic_node/spares.csv` |
| `sic_top/manifest.txt` | `scripts/build_manifest.py` | `build/sic_top/manifest.txt` |
| `sic_top/sic_top.lef` | `flow/top/abstract.tcl` | `build/sic_top/views/sic_top.lef` |
| `sic_top/sic_top_{SS,TT,FF}.lib` | `flow/top/abstract.tcl`, `flow/sort_liberty.py` | `build/sic_top/views/` |
| `sic_top/spares.csv` | `scripts/spare_check.py` | `build/sic_top/spares.csv` |
| `sic_top_eco/manifest.txt` | `scripts/build_manifest.py` | `build/eco/sic_top/manifest.txt` |
| `sic_top_eco/sic_top.lef` | `flow/top/abstract.tcl` | `build/eco/abstract/views/sic_top.lef` |
| `sic_top_eco/sic_top_{SS,TT,FF}.lib` | `flow/top/abstract.tcl`, `flow/sort_liberty.py` | `build/eco/abstract/views/` |
| `sic_top_eco/spares.csv` | `scripts/spare_check.py` (with `--mark-used`) | `build/eco/sic_top/spares.csv` |

The spare tables list every spare cell of the level's final layout (name, kind, cell, island,
location of its lower-left corner in um, orientation, tie net), for planning a metal-only
change. The ECO'd top's table adds a column `used`, which marks the twelve spares that
release 1.4 wired in.
