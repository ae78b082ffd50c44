# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository. The RTL is frozen at commit f301df6.

![Routed top with the four node partitions, M4 blue, M5 red, M6 green](runs/sic_top_route.png)

The routed top (run top-r1): the four nodes in a row along the north, the strip with the ring
node, launch, order unit and slicer along the south. The routed node alone is in
`runs/sic_node_route.png`.

## Targets and results

The design is **not signed off**. Both levels are routed to GDS with no overflow and no router marker, but no whole sign-off run has finished at either level, and timing misses remain. Every miss stands in `signoff/pending` with its
figure and cause, and runs are recorded in `runs/`. Slack is at SS for setup and FF for hold.
Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | so_top_src (bench, workload) | f301df6 |
| Bench runs | all pass | 12 of 12 | so_top_src | f301df6 |
| CI from a clean clone | passes, about 20 minutes | passes in 28 min 11 s | rel-4 | b8121ce |
| Mutants caught, all modules | 26 of 30 | top 26, node 28 | so_top_src, so_node2 | f301df6, 6740aaf |
| Mutants caught, control logic | 14 of 20 | top 19, node 15 | so_top_src, so_node2 | f301df6, 6740aaf |
| Coverage, lines and branches | 90% | top 98.9% / 98.6%, node 99.8% / 99.7% | so_top2, so_node2 | 6740aaf |
| Top setup at placement, SS | no worse than -44 ps | -20.5 ps (estimate) | t4-e | f301df6 |
| Node routed setup, SS | 0 | -15.5 ps, one path from scan_in[0] (clk_core +12 ps) (estimate) | node-r2, so_pre | 81ddaea |
| Node routed hold, FF (func / shift) | 0 | -10.4 ps / -184 ps at SS (estimate) | node-r2, so_pre | 81ddaea |
| Node overflow, router markers | 0, 0 | 0, 0 | node-r2 | 81ddaea |
| Node cells, utilization | 24,000 planned (limit 48,000 x 1.5), 53% start | 43,756 routed, 56% | node-r2 | 81ddaea |
| Node clk_core insertion, skew | 590 ps, 100 ps | 292.6 ps, 37.9 ps at SS | node-r1, own clock_tree | 3a340fc |
| Node SLVT share, hold-buffer area | 32%, 10% | 3.39%, 3.29% | node-r2, own checks | 81ddaea |
| Node static IR drop | 1.0% | 1.43% VDD, 1.30% VSS | node-r1 | 3a340fc |
| Top routed setup / hold | 0 / 0 | -31.7 ps SS / -2.6 ps FF (flow report) | top-r1 | 1368302 placement |
| Top clk_core trunk | at most 180 ps | 194 to 220 ps routed | top-r1 | 1368302 placement |
| Top overflow, router markers | 0, 0 | 0, 0 | top-r1 | 1368302 placement |
| Flat timing across the hierarchy | met | not run on routed databases of both levels | | |
| Scan shift, four-state reset | pass | node pass (node-r2); top fails: scan_out has two drivers | own checks | 81ddaea |

## Status

Closed: the specification, the reference model, the whole RTL at full size with MACS = 4
(frozen at f301df6), the twelve-run testbench with coverage and mutants above their bars at
both levels and in CI, both levels placed with scan chains, the node routed to GDS with its
views for every corner, the top routed to GDS on the routed node's views, and the own checks
(scan shift, four-state reset, clock tree, flat timing, SLVT share, hold-buffer area,
floorplan, placement), each seen to fail on a bad input.

Open, each with its figure in `signoff/pending`:

- No whole `signoff run` has finished at either level. The node's run on node-r2 judged
  timing, layout, lvs, equiv and power before it was stopped; ir, drc and the rest were
  not reached.
- Node timing: one setup path from `scan_in[0]` (-15.5 ps, a constraint matter), hold at
  the memory inputs (-10.4 ps) and in shift mode (-184 ps), and 28 slew pins. The scripted
  ECO stage (`make node-eco`) mends them but its run did not finish.
- Node static IR drop is 1.43% against its 1.0% share.
- The top was routed from a placement older than the frozen RTL (run top-r1). Its trunk is
  over budget after routing, gated registers run late, `scan_out` has two drivers, and the
  scan inputs miss setup across the strip.
- `make signoff` has not yet been run from a clean checkout.

`signoff` is the machine's sign-off command, and this project needs it: only its SIGNOFF
PASS counts as signed off.

## Using the repository

You need the machine's tools on PATH: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy and pytest,
the ASAP7 platform in `$FLOW_HOME`, and `signoff`, the sign-off command that judges every
level. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and script tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the node flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, macro legality, supply connections, floorplan and scan
targets), and `signoff run --early` on the placed node and the synthesised top.

The flow runs stage by stage, each saving a database under `build/` (a link to a folder of
your own, kept out of git). A stage is rebuilt when the content of its inputs changes.

    make node-gds node-views THREADS=4                          # node to GDS and routed views
    make node-eco THREADS=4                                     # hold and slew ECO on the routed node
    make top-gds THREADS=4 NODE_VIEWS=build/sic_node/views      # top on the routed node's views
    make signoff                   # both levels from scratch, signoff and the own checks
    make handoff                   # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels

`make signoff` takes several hours. It runs `signoff run` on the node and then the top, and
`scripts/own_checks.sh all`, which covers what the sign-off command does not measure: scan
shift through every chain, a four-state reset simulation, flat timing across the hierarchy,
clock insertion, skew and offset groups, SLVT share, hold-buffer area, placement and
floorplan targets. The reference cases in `tests/cases/` are regenerated by
`python3 model/gen_cases.py`.

## RTL freeze

The RTL of both levels is frozen at commit f301df6. A later RTL change needs a reason from a
report, the design review or a failing test, named in its commit message.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the memory models for simulation |
| `tb/` | the top-level testbench, selected by `+test=NAME` |
| `model/` | the reference model and the case generator |
| `tests/` | pytest checks and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes of both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the layout pictures |
| `scripts/` | own checks, CI and hand-off drivers |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and a record of each run that decided something |
