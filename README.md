# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository. The RTL is frozen at commit f301df6.

![Top of run rel-6 with the four node partitions, M4 blue, M5 red, M6 green](runs/sic_top_route.png)

The top of run rel-6, whose detailed routing was stopped after five iterations with 3,731
markers: the four nodes in a row along the north, the strip with the ring node, launch,
estimation, order unit and slicer along the south, the order table and the soft-bit buffer
at its south edge. The routed node alone (run rel-6) is in
`runs/sic_node_route.png`.

## Targets and results

The design is **not signed off**. Run rel-6 ran `make signoff` from a clean clone: the node
was built from synthesis through its timing ECO to GDS and views, and its sign-off run reads
SIGNOFF OPEN with 24 checks passed and two open (one hold endpoint at -3.8 ps, one clock pin
1.8 ps over its slew limit at the typical corner); every own check on the node passes. The
top was built to GDS on the routed node's views, but its detailed routing did not converge;
it was taken on with the router bounded, and the sign-off command, flat timing and the own
checks then judged it: SIGNOFF FAIL with ten items open, as `runs/signoff_rel6.rst` records. Every miss stands in
`signoff/pending` with its figure and cause, and runs are recorded in `runs/runs.rst`. Slack
is at SS for setup and FF for hold. Figures that rest on the memories' typical-only views are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-6 node (bench) | f75fb8b |
| Bench runs | all pass | 18 of 18 items at the node | rel-6 node | f75fb8b |
| CI from a clean clone | passes, about 20 minutes | passes in 27 min 49 s, beside a sign-off run | ci-7 | 7138e85 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | node 93.3% / 75%; top 86.7% / 95% (rel-5) | rel-6 node, rel-5 top | f75fb8b, d8eb99b |
| Coverage, lines and branches | 90% | node 99.8% / 99.7%; top 99.0% / 98.6% (rel-5) | rel-6 node, rel-5 top | f75fb8b, d8eb99b |
| Node sign-off | SIGNOFF PASS | OPEN: 24 passed, slack and clocks open | rel-6 node | f75fb8b (built on db3fa43) |
| Node setup / hold, func (estimate) | 0 / 0 | +10.3 ps SS / -3.76 ps FF (one endpoint) | rel-6 node | f75fb8b |
| Node setup / hold, shift (estimate) | 0 / 0 | +306.0 ps SS / -3.76 ps FF | rel-6 node | f75fb8b |
| Node clock slew | 60 ps | 61.78 ps at TT on one of 7,807 pins | rel-6 node | f75fb8b |
| Node slew, capacitance (electrical) | within limits | pass | rel-6 node | f75fb8b |
| Node router markers, drc, lvs | 0, 0, pass | 0, 0, pass | rel-6 node | f75fb8b |
| Node static IR drop | 1.0% | 0.76% | rel-6 node | f75fb8b |
| Node power, workload (estimate) | | 44.6 mW | rel-6 node | f75fb8b |
| Node cells, utilization | limit 72,000 placed cells | 46,417, 57.6% | rel-6 node | f75fb8b |
| Node clk_core insertion, skew | 590 ps, 100 ps | 300.8 ps, 42.8 ps at SS; 185.2, 34.1 ps at FF | rel-6, own clock_tree | f75fb8b |
| Node clk_fe insertion | 350 ps | 192.1 ps at SS | rel-6, own clock_tree | f75fb8b |
| Node SLVT share | 32% | 3.53% | rel-6, own vt_share | f75fb8b |
| Node hold-buffer area | under 10% | 6.00% | rel-6, own hold_buffers | f75fb8b |
| Node scan shift, four-state reset | pass | pass, all 8 chains | rel-6, own checks | f75fb8b |
| Top sign-off | SIGNOFF PASS | FAIL: 7 passed, 12 failed only on stale pending rows, 10 open (routing, drc, lvs, slack, clocks, electrical, ir, crossings, constrained, levels) | rel-6 top | 12fd060 (pending at 6bd871f) |
| Top setup / hold, func | 0 / 0 | -124.0 ps SS / -33.8 ps FF | rel-6 top | 12fd060 |
| Top hold, shift | 0 | -229.8 ps SS (a ring-node synchroniser input) | rel-6 top | 12fd060 |
| Top router violations, drc | 0, 0 | 30,458, 29,477 (unconverged route) | rel-6 top | 12fd060 |
| Top static IR drop | 1.9% | 2.04% VDD, 1.98% VSS | rel-6 top | 12fd060 |
| Top power, workload (estimate) | | 200.2 mW with the four nodes | rel-6 top | 12fd060 |
| Top bench, coverage, mutants, rtl | pass | pass (21 of 21 bench items) | rel-6 top | 12fd060 |
| Top synthesis, rtl check | registers match the RTL | pass on scratch placement t8 (rel-5's synthesis: 643 of 5,797 differed) | t8 | 3e4ebf1 |
| Top clk_core register spread after the tree | 100 ps | 198.2 ps SS, 136.9 ps FF (derated) | rel-6 top | f75fb8b |
| Top after the tree, placement parasitics | 0 / 0 | setup -3.7 ps SS, hold +7.4 ps FF | rel-6 top | f75fb8b |
| Top global route, after repair (estimate) | 0 overflow, near 0 | 0 overflow; setup -114.6 ps SS, hold -5.7 ps FF | rel-6 top | f75fb8b |
| Top detailed routing | 0 markers | unconverged: 15,964 to 3,802 in six iterations, 3,660 in front of the order table's pins; taken on bounded to five: 3,731 | rel-6 top | f75fb8b, 12fd060 |
| Top routed, extracted (flow report) | 0 / 0 | setup -124.0 ps SS, hold -33.8 ps FF | rel-6 top | 12fd060 |
| Flat timing across the hierarchy, func | 0 / 0 | setup -124.0 ps SS, hold -76.6 ps FF (fails) | rel-6, own flat_timing | 12fd060 |
| Flat timing, shift | 0 / 0 | setup +487.0 ps SS, hold -196.6 ps FF (fails) | rel-6, own flat_timing | 12fd060 |
| Top clk_core insertion, flat | 590 ps | 477.5 ps SS, 337.8 ps FF | rel-6, own clock_tree | 12fd060 |
| Top clk_core skew, flat, not offset | 100 ps | 197.6 ps SS, 158.5 ps FF (fails) | rel-6, own clock_tree | 12fd060 |
| Top clk_fe insertion | 350 ps | 208.4 ps SS | rel-6, own clock_tree | 12fd060 |
| Top SLVT share, hold-buffer area | 32%, under 10% | 3.45% of 33,723 cells, 7.20% | rel-6, own checks | 12fd060 |
| Top four-state reset, scan shift, placement, floorplan | pass | pass, all 8 chains | rel-6, own checks | 4d2d788 |

## Status

Closed: the specification, the reference model, the whole RTL at full size with MACS = 4
(frozen at f301df6), the twelve-run testbench with coverage and mutants above their bars at
both levels and in CI, both levels placed with scan chains and routed to GDS, the node through
its timing ECO with views for every corner, and the own checks (scan shift, four-state reset,
clock tree, flat timing, SLVT share, hold-buffer area, floorplan, placement), each seen to fail
on a bad input. `make signoff` ran from a clean clone (rel-6): the node's sign-off reads OPEN
with 24 checks passed and all seven own checks on the node pass. The sign-off command, flat
timing and every own check have judged the routed top. `make handoff` wrote the
hand-off of both levels from rel-6 (GDS, LEF, Liberty and SPEF for three corners, netlist and
both SDCs, 11 files a level with a checksum manifest); the top's carries its open routing.

Open, each with its figure in `signoff/pending`:

- Node: `slack` (hold -3.76 ps at one endpoint, in both modes at FF) and `clocks` (61.78 ps
  of clock slew at TT on one pin against 60 ps).
- Top routing: rel-6's detailed routing of the top did not converge (3,802 markers after six
  iterations, nearly all in front of the order table's pins, where each memory has 141 pins on
  its west edge on M4). The route was stopped and the top taken on from its saved global route
  with the router bounded to five iterations; `make signoff` had marked the top's build failed,
  so its sign-off and own checks were run by the same commands by hand. The result carries
  30,458 router violations, 29,477 drc violations and 105 shorts.
- Top timing and clocks: setup -124.0 ps (the order unit's divider: series buffers from
  synthesis, slow cells on long wires, adverse skew), hold -33.8 ps in func and -229.8 ps in
  shift (the top has no shift-mode hold repair), 81 slew pins over the limit at SS, port skew
  70.9 ps against 44.4 ps, flat clk_core skew 197.6 ps against 100 ps (late gated soft-buffer
  branches, the ring node's registers at the west end), static drop 2.04% against 1.9%.
- Top constraints: the shift SDC gives `scan_out` no output delay, and no crossing entry
  covers the nodes' scan outputs into the top's chains.
- Own checks on the top (second, complete run): reset, scan shift through every chain, SLVT
  share, hold-buffer area, placement and floorplan pass; flat timing and clock skew fail. The
  first run printed no summary, since `scripts/own_checks.sh` was replaced on disk while it
  ran (`runs/signoff_rel6.rst`).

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
