# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository. The RTL is frozen at commit f301df6.

![Top of run rel-7 with the four node partitions, M4 blue, M5 red, M6 green](runs/sic_top_route.png)

The routed top of run rel-7: the four nodes in a row along the north, the strip with the ring
node, launch, estimation, order unit and slicer along the south, the order table and the
soft-bit buffer at its south edge. The routed node alone (run rel-6, whose layout rel-7
repeats up to its ECO) is in `runs/sic_node_route.png`.

## Targets and results

The node is **signed off**; the top is **not**. Run rel-7 ran `make signoff` from a clean
clone on a new machine (`runs/signoff_rel7.rst` gives each invocation and commit). The node
was built from synthesis through its timing ECO to GDS and views, and its sign-off reads
SIGNOFF PASS with 26 checks passed; all seven own checks on the node pass. The top was built
by `make signoff` to GDS on the routed node's views (the GDS written again by `make top-gds`
after a fix to the merge), its detailed routing converged to no markers, and its sign-off reads
SIGNOFF OPEN with 25 checks passed (routing, drc, lvs, ir, crossings, clocks and levels among
them); open are slack (hold -27.7 ps at FF on the ring node's outputs into node0, setup
-3.6 ps at SS on three endpoints, shift hold -3.0 ps on five), electrical (10 pins up to 328.9 ps of slew against 320 ps)
and constrained (the functional SDC does not hold clk_scan, whose arcs the node views now
carry). Every miss stands in `signoff/pending` with its figure and cause, and runs are
recorded in `runs/runs.rst`. Slack is at SS for setup and FF for hold. Figures that rest on
the memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-7 (bench) | 8f7867b |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the top | rel-7 | 8f7867b, 43616b4 |
| CI from a clean clone | passes, about 20 minutes | passes in 19 min 45 s | ci-9 | b9cea14 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | node 93.3% / 75%; top 86.7% / 95% | rel-7 | 8f7867b, 43616b4 |
| Coverage, lines and branches | 90% | node 99.8% / 99.7%; top 99.0% / 98.6% | rel-7 | 8f7867b, 43616b4 |
| Node sign-off | SIGNOFF PASS | **PASS**, 26 passed | rel-7 node | 8f7867b (node inputs of 1f09626) |
| Node setup / hold, func and shift (estimate) | 0 / 0 | +10.0 ps SS / +6.0 ps FF | rel-7 node | 1f09626 |
| Node clock slew | 60 ps at TT | 59.96 ps on the worst of 7,807 pins (ECO's extraction) | rel-7 node | 1f09626 |
| Node router markers, drc, lvs | 0, 0, pass | 0, 0, pass | rel-7 node | 1f09626 |
| Node static IR drop | 1.0% | pass (0.76% in rel-6, same grid) | rel-7 node | 1f09626 |
| Node power, workload (estimate) | | 44.6 mW | rel-7 node | 1f09626 |
| Node cells, utilization | limit 72,000 placed cells | 46,416, 57.6% | rel-7 node | 1f09626 |
| Node clk_core insertion, skew; clk_fe insertion | 590, 100, 350 ps | pass at SS and FF (own clock_tree) | rel-7 node | 1f09626 |
| Node SLVT share, hold-buffer area | 32%, under 10% | 3.53%, 6.00% | rel-7 node, own checks | 1f09626 |
| Node scan shift, four-state reset | pass | pass, all 8 chains | rel-7 node, own checks | 1f09626 |
| Top sign-off | SIGNOFF PASS | OPEN: 25 passed, slack, electrical and constrained open | rel-7 top | 43616b4 |
| Top setup / hold, func | 0 / 0 | -3.6 ps SS (3 endpoints) / -27.7 ps FF (10 endpoints) | rel-7 top | 6c6493c |
| Top hold, shift | 0 | -3.0 ps FF (5 endpoints, scan paths in the slicer) | rel-7 top | 6c6493c |
| Top detailed routing, router violations, drc | 0, 0, 0 | 0 markers after seven iterations; 0; 0 | rel-7 top | 6c6493c |
| Top slew (electrical) | 320 ps at SS | 328.9 ps worst, 10 pins over | rel-7 top | 6c6493c |
| Top static IR drop | 1.9% | pass | rel-7 top | 6c6493c |
| Top clocks (port skew, clock slew at TT) | sign-off's | pass | rel-7 top | 6c6493c |
| Top power, workload (estimate) | | 199.9 mW with the four nodes | rel-7 top | 6c6493c |
| Top cells, utilization | | 33,415 cells (25,288 synthesised), 65% of the core | rel-7 top | 6c6493c |
| Top after the tree, placement parasitics | 0 / 0 | setup +0.1 ps SS, hold -0.1 ps FF; clk_core spread 140.2 ps SS | rel-7 top | 6c6493c |
| Top global route, after repair (estimate) | 0 overflow, near 0 | 0 overflow; setup -12.3 ps SS, hold +7.7 ps FF | rel-7 top | 6c6493c |
| Flat timing across the hierarchy, func / shift | 0 / 0 | func setup -112.6 ps, hold -55.1 ps; shift hold -126.8 ps (fails) | rel-7, own flat_timing | 6c6493c |
| Top clk_core insertion, skew (flat) | 590 ps, 100 ps | 492.1 ps; skew 198.0 ps SS, 149.1 ps FF (fails) | rel-7, own clock_tree | 6c6493c |
| Top SLVT share, hold-buffer area | 32%, under 10% | 3.38% of 33,415 cells, 6.23% | rel-7, own checks | 6c6493c |
| Top four-state reset, scan shift, placement, floorplan | pass | reset, scan shift (all 8 chains), floorplan pass; placement fails in func (33 items) | rel-7, own checks | 6c6493c |

## Status

Closed: the specification, the reference model, the whole RTL at full size with MACS = 4
(frozen at f301df6), the twelve-run testbench with coverage and mutants above their bars at
both levels and in CI, both levels placed with scan chains and routed to GDS by `make
signoff`, the node signed off (SIGNOFF PASS), and the own checks (scan shift, four-state reset,
clock tree, flat timing, SLVT share, hold-buffer area, floorplan, placement), each seen to fail
on a bad input. `make handoff` wrote the hand-off of both levels from rel-7 (GDS, LEF,
Liberty and SPEF for three corners, netlist and both SDCs, with a checksum manifest).

Open, each with its figure in `signoff/pending`:

- Top slack: hold -27.7 ps at FF from `u_ring_node/data_out_q` into node0's `ring_in_data`
  and nine more endpoints on the ring node's outputs into node0 (the ring node's clk_ring
  registers are clocked about 150 ps before the nodes' clk_ring pins at FF); setup -3.6 ps at
  SS from `soft_tready` into the soft-bit buffer's skid register; hold -3.0 ps at FF in shift
  on five scan paths in the slicer. After detailed routing the
  top can only swap threshold voltages; it has no ECO stage that adds delay cells on routed
  wires, as the node has.
- Top electrical: 10 pins over the 320 ps slew limit at SS (worst 328.9 ps), with no slew
  repair on the routed wires.
- Top constrained: in the functional mode clk_scan has no input delay and the nodes' clk_scan
  pins no clock, since the node views now carry the scan pins' clk_scan arcs. Holding clk_scan
  at 0 in the functional SDC cures it on rel-7's layout (`--only constrained`,
  `runs/signoff_rel7.rst`); the layout was built before that change.
- Own checks on the top: flat timing fails (func setup -112.6 ps at the soft-bit buffer's
  skid register from `soft_tready`, func hold -55.1 ps and shift hold -126.8 ps at node1's
  registers on the launch and Gram inputs from the top), and flat clk_core skew is 198.0 ps
  against 100 ps: the nodes' registers arrive about 130 ps after the top's at SS in flat
  timing, while the tree balanced the top against the node views' insertion to 12.9 ps. The
  node's SS view gives clk_core a clock-tree path of 144.8 to 207.7 ps, where the node's own
  clock_tree check measures 243.0 to 300.8 ps from the block pin: the view's path lies 30 to
  55 ps under the timer's latency, the tree stage balances against the mean of its least and
  greatest value, and the view assumes an ideal edge at the pin (`runs/signoff_rel7.rst`). The node views
  carry clk_scan arcs on the scan pins only, so the nodes' data inputs are not timed in shift
  at the top. `check_place` fails in func on the nodes' `scan_in` and `clk_scan` pins for the
  same merged arcs.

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
