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

The design is **not signed off**. Run rel-5 ran `make signoff` from a clean clone: the node
was built to GDS and views and its sign-off run ended OPEN with 23 checks passed (timing,
drc, lvs, ir, power, gatesim and the rest) and three items open. The top's part is recorded
in `runs/signoff_rel5.rst`. Every miss stands in `signoff/pending` with its figure and
cause, and runs are recorded in `runs/`. Slack is at SS for setup and FF for hold. Figures
that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-5 (bench, workload) | d8eb99b |
| Bench runs | all pass | 12 of 12 at both levels | rel-5 | d8eb99b |
| CI from a clean clone | passes, about 20 minutes | passes in 31 min 3 s, beside a routing run | ci-6 | 776744c |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | node 93.3% / 75%, top 86.7% / 95% | rel-5 | d8eb99b |
| Coverage, lines and branches | 90% | node 99.8% / 99.7%, top 99.0% / 98.6% | rel-5 | d8eb99b |
| Top cells of its own after synthesis | size check | 25,624, size passes | rel-5 top (source checks) | d8eb99b |
| Node sign-off | SIGNOFF PASS | OPEN: 23 passed, rtl, electrical, constrained open | rel-5 node | d8eb99b |
| Node routed setup / hold, func (estimate) | 0 / 0 | +9.6 ps SS / +7.9 ps FF | rel-5 node | d8eb99b |
| Node hold in shift (estimate) | 0 | +0.6 ps FF | rel-5 node | d8eb99b |
| Node slew at SS | 320 ps | 21 pins over, worst 394.6 ps | rel-5 node | d8eb99b |
| Node overflow, router markers, drc | 0, 0, 0 | 0, 0, 0 | rel-5 node | d8eb99b |
| Node static IR drop | 1.0% | 0.76% | rel-5 node | d8eb99b |
| Node power, workload (estimate) | | 44.6 mW | rel-5 node | d8eb99b |
| Node cells, utilization | limit 72,000 placed cells | 50,910, 59.5% | rel-5 node | d8eb99b |
| Node clk_core insertion, skew | 590 ps, 100 ps | 306.4 ps, 38.4 ps at SS | rel-5, own clock_tree | d8eb99b |
| Node clk_fe insertion | 350 ps | 188.5 ps at SS | rel-5, own clock_tree | d8eb99b |
| Node SLVT share | 32% | 3.06% | rel-5, own vt_share | d8eb99b |
| Node hold-buffer area | under 10% | 10.47% (fails) | rel-5, own hold_buffers | d8eb99b |
| Node scan shift, four-state reset | pass | pass, all 8 chains | rel-5, own checks | d8eb99b |
| Top placed setup, SS | no worse than -44 ps | -61.4 ps on the routed node's views | rel-5 top | d8eb99b |
| Top clk_core register spread after the tree | 100 ps | 161.8 ps SS, 126.1 ps FF | rel-5 top | d8eb99b |
| Top global route, after repair (estimate) | near 0 | setup -31.6 ps SS, hold -12.8 ps FF | rel-5 top | d8eb99b |
| Top detailed routing | 0 markers | stopped unconverged: 639 after 9 iterations, one spot in the order fence | rel-5 top | 5397f29 |
| Top sign-off, flat timing, own checks on the top | pass | not run: no routed top | rel-5 | |

## Status

Closed: the specification, the reference model, the whole RTL at full size with MACS = 4
(frozen at f301df6), the twelve-run testbench with coverage and mutants above their bars at
both levels and in CI, both levels placed with scan chains and routed, the node's GDS and
views for every corner, and the own checks (scan shift, four-state reset, clock tree, flat
timing, SLVT share, hold-buffer area, floorplan, placement), each seen to fail on a bad input.
`make signoff` has run from a clean clone (rel-5). The node's hand-off
(`scripts/handoff.sh node`, run by `make handoff`) wrote its GDS, LEF, Liberty and SPEF for
three corners, netlist and both SDCs with a checksum manifest from rel-5; the top's needs a
routed top.

Open, each with its figure in `signoff/pending`:

- Node: `constrained` (the `scan_in` exception covered the crossing into chain 0's ring
  head), `rtl` (75 registers renamed by synthesis) and `electrical` (21 slew pins), and the
  hold-buffer area at 10.47%. The fixes for the first three causes and a lower hold margin are
  on main from 776744c; they have not been through a layout run.
- Top: in rel-5 its route stage stopped twice at its own guard, and the third attempt's
  detailed routing was stopped unconverged (one congested spot at the south edge of the order
  unit's fence, whose share of the strip is too narrow for its cells). So no sign-off run, flat timing or own check has judged a
  routed top from this RTL; top-r1, routed from an older placement, is the last routed top.
  The clk_core register spread after the tree is 161.8 ps against the 100 ps target.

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
