# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository. Release 1.0 is commit 0e40fdd (tag `v1.0`), built and signed off in run
rel-8; it is **not signed off** at the top, for the two misses listed under Status.

![Top of run rel-8 with the four node partitions, M4 blue, M5 red, M6 green](runs/sic_top_route.png)

The routed top of run rel-8: the four nodes in a row along the north, the strip with the ring
node, launch, estimation, order unit and slicer along the south, the order table and the
soft-bit buffer at its south edge. The routed node alone is in `runs/sic_node_route.png`
(run rel-6).

## Targets and results

The node is **signed off**; the top is **not signed off**. Run rel-8 ran `make signoff` from
a clean clone (`runs/signoff_rel8.rst` gives the commit of every step). The node reads SIGNOFF
PASS with 27 checks passed, and all seven own checks on the node pass. The top reads SIGNOFF
OPEN with 27 checks passed and one open: mutants, 25 of 30 caught against a bar of 26, since the
MISFRAME fix made one mutant unobservable at any port. Of the top's own checks, flat shift hold
at FF fails (-24.7 ps); every other passes, flat clock skew and flat functional timing among
them. Each miss stands in `signoff/pending` with its figure and cause. Slack is at SS for setup
and FF for hold. Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-8 (bench) | 0e40fdd |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the top | rel-8 | 0e40fdd |
| Mutants caught, all modules / control | 85% / 70% | node 93.3% / 90%; top 83.3% (25 of 30) / 100%, **open** | rel-8 | 0e40fdd |
| Coverage, lines and branches | 90% | node 100% / 100%; top 99.0% / 98.6% | rel-8 | 0e40fdd |
| Node sign-off | SIGNOFF PASS | **PASS**, 27 passed | rel-8 node | 0e40fdd |
| Node setup / hold, func and shift | 0 / 0 | +5.7 ps SS / +7.0 ps FF | rel-8 node | d7135e1 |
| Node clock slew at TT | 60 ps | 48.8 ps | rel-8 node | d7135e1 |
| Node outline | at most 18,000 um2 | 17,934.6 um2 (133.92 um square) | rel-8 node | d7135e1 |
| Node cells, utilization | at most 72,000 logic cells | 46,757 placed (35,938 logic), 57.8% | rel-8 node | d7135e1 |
| Node router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-8 node | d7135e1 |
| Node static IR drop | 1.0% | 0.755% | rel-8 node | d7135e1 |
| Node power, workload (estimate) | | 44.6 mW | rel-8 node | d7135e1 |
| Node clk_core insertion, skew; clk_fe insertion | 590, 100, 350 ps | pass at SS and FF (own clock_tree) | rel-8 node | d7135e1 |
| Node SLVT share, hold-buffer area | 32%, under 10% | 3.17%, 6.28% | rel-8 node, own checks | d7135e1 |
| Node scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-8 node, own checks | d7135e1 |
| Top sign-off | SIGNOFF PASS | **OPEN**: 27 passed, mutants open | rel-8 top | 0e40fdd |
| Top setup / hold, func | 0 / 0 | +12.2 ps SS / +6.2 ps FF | rel-8 top | 0e40fdd |
| Top setup / hold, shift | 0 / 0 | +727.5 ps SS / +2.9 ps FF | rel-8 top | 0e40fdd |
| Top slew (electrical), clock slew at TT | 320 ps at SS, 60 ps | pass, 59.3 ps | rel-8 top | 0e40fdd |
| Top outline | at most 123,000 um2 | 122,614.7 um2 | rel-8 top | 0e40fdd |
| Top router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-8 top | 0e40fdd |
| Top static IR drop; both levels together | 1.9%; 3% per rail | 1.17%; 1.93% | rel-8 | 0e40fdd |
| Top power, workload (estimate) | | 200.5 mW with the four nodes | rel-8 top | 0e40fdd |
| Top cells, utilization | | 33,353 placed (25,288 synthesised), 64.8% | rel-8 top | 0e40fdd |
| Flat clk_core skew, not offset, SS / FF | 100 ps | 83.7 ps / 74.5 ps | rel-8, own clock_tree | 0e40fdd |
| Flat clk_core insertion from the block pin | 590 ps | 475.3 ps SS, 336.3 ps FF | rel-8, own clock_tree | 0e40fdd |
| Flat clk_fe insertion | 350 ps | 209.5 ps SS | rel-8, own clock_tree | 0e40fdd |
| Flat timing, func setup / hold | 0 / 0 | +5.7 ps SS / +1.1 ps FF | rel-8, own flat_timing | 0e40fdd |
| Flat timing, shift setup / hold | 0 / 0 | +490.7 ps SS / **-24.7 ps FF** | rel-8, own flat_timing | 0e40fdd |
| Top SLVT share, hold-buffer area | 32%, under 10% | 5.11%, 5.73% | rel-8, own checks | 0e40fdd |
| Top scan shift, four-state reset, placement, floorplan | pass | pass | rel-8, own checks | 0e40fdd |
| CI from a clean clone | passes, about 20 minutes | passes in 20 min 20 s | ci-12 | 9b07d06 |

## Status

Closed: the specification, the reference model, the RTL at full size with MACS = 4, the
testbench with coverage and mutants at the node, both levels built to GDS by `make signoff`,
the node signed off, the flat clock tree across the hierarchy (skew and insertion at SS and
FF), flat functional timing, and the top's slack, slew, constraints, routing, drc, lvs and IR
drop in sign-off. `make handoff` wrote the hand-off of both levels from rel-8 (GDS, abstract LEF, Liberty and SPEF at
SS, TT and FF, netlist, both SDCs resolved for plain OpenSTA, the skew schedule and a checksum
manifest), and read each level back in plain OpenSTA within 1.5 ps of sign-off's worst paths
(`runs/signoff_rel8.rst`, `doc/integration.rst`, `doc/skew_schedule.rst`).

Open, each with its figure in `signoff/pending`:

- Top mutants: 25 of 30 against 26. Survivor 1 (node2's front-end port reset synchroniser
  stuck) was caught before the MISFRAME fix and is no longer observable at any port; survivors
  6, 13, 14 and 30 are not reachable from the top's ports (`runs/bench_and_mutants.rst`).
- Flat shift hold at FF: -24.7 ps into node1's launch and Gram input registers and -23.9 ps in
  the slicer. Both are capture paths on clk_scan, which the flat check times with scan_en free.
  The top's shift repair and ECO hold scan_en at 1, and the node views carry clk_scan arcs on
  the scan pins only, so neither sees them (`runs/clock_hierarchy.rst`).

Found and left as it is: with every estimate 22 dB below full scale, the model, and the RTL bit
for bit, decide 14.6% of symbols wrongly, against 0.5% without rounding the cancellation terms to
the residual's LSB; at 18 dB below none are lost (design review U3, case `weak`). The design is
unchanged.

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
    make top-gds THREADS=4 NODE_VIEWS=build/sic_node/views      # top to its ECO and GDS on the routed node's views
    make signoff                   # both levels from scratch, signoff and the own checks
    make handoff                   # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels

`make signoff` takes several hours. It runs `signoff run` on the node and then the top, and
`scripts/own_checks.sh all`, which covers what the sign-off command does not measure: scan
shift through every chain, a four-state reset simulation, flat timing across the hierarchy,
clock insertion, skew and offset groups, SLVT share, hold-buffer area, placement and
floorplan targets. The reference cases in `tests/cases/` are regenerated by
`python3 model/gen_cases.py`.

## RTL freeze

The RTL of both levels was frozen at commit f301df6. Since then it changed twice, each time
for the reason named in the commit: 4c39568 (node_ingest.sv, a bench case from the interface
specification failed: MISFRAME after a front-end reset) and b9fdb62 (top_launch.sv,
slot-occupancy assertions outside synthesis for design review S2; the netlist is unchanged).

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
| `doc/` | the plan, the interface specification, the design review, the integration notes and the skew schedule |
| `runs/` | the run table and a record of each run that decided something |
