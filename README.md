# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository. Release 1.1 (tag `v1.1`) was built and signed off in run rel-10, one
`make signoff` from a clean clone of ee98ce9; both levels are **signed off**.

![Top of run rel-10 with the four node partitions, M4 blue, M5 red, M6 green](runs/sic_top_route.png)

The routed top of run rel-10: the four nodes in a row along the north, the strip with the ring
node, launch, estimation, order unit and slicer along the south, the order table and the
soft-bit buffer at its south edge. The routed node alone is in `runs/sic_node_route.png`
(run rel-10).

## Targets and results

Both levels are **signed off**. Run rel-10 ran `make signoff` in a clean clone of ee98ce9 with
an empty build folder, in one piece and with no commit pulled in, and `make handoff RUN=rel-10`
on the same build (`runs/signoff_rel10.rst`). The node reads SIGNOFF PASS with 27 checks passed
and the top SIGNOFF PASS with 28, and `scripts/own_checks.sh all` passes at both levels. The
commits after ee98ce9 change only records, documents and the pending list. Slack is at SS for
setup and FF for hold. Figures that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-10 (bench) | ee98ce9 |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the top | rel-10 | ee98ce9 |
| Mutants caught, all modules / control | 85% / 70% | node 93.3% / 90%; top 86.7% (26 of 30) / 100% | rel-10 | ee98ce9 |
| Coverage, lines and branches | 90% | node 100% / 100%; top 99.0% / 98.6% | rel-10 | ee98ce9 |
| Node sign-off | SIGNOFF PASS | **PASS**, 27 passed | rel-10 node | ee98ce9 |
| Node setup / hold, func and shift | 0 / 0 | +5.7 ps SS / +7.0 ps FF | rel-10 node | ee98ce9 |
| Node clock slew at TT | 60 ps | 48.8 ps | rel-10 node | ee98ce9 |
| Node outline | at most 18,000 um2 | 17,934.6 um2 (133.92 um square) | rel-10 node | ee98ce9 |
| Node cells, utilization | at most 72,000 logic cells | 46,757 placed, 57.8% | rel-10 node | ee98ce9 |
| Node router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-10 node | ee98ce9 |
| Node static IR drop | 1.0% | 0.755% | rel-10 node | ee98ce9 |
| Node power, workload (estimate) | | 44.6 mW | rel-10 node | ee98ce9 |
| Node clock tree, SLVT share, hold-buffer area | pass, 32%, under 10% | pass, 3.17%, 6.28% | rel-10 node, own checks | ee98ce9 |
| Node scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-10 node, own checks | ee98ce9 |
| Top sign-off | SIGNOFF PASS | **PASS**, 28 passed | rel-10 top | ee98ce9 |
| Top setup / hold, func | 0 / 0 | +18.0 ps SS / +6.1 ps FF | rel-10 top | ee98ce9 |
| Top setup / hold, shift | 0 / 0 | +668.2 ps SS / +6.1 ps FF | rel-10 top | ee98ce9 |
| Top clock slew at TT; clk_scan port skew, SS | 60 ps; 500 ps | 31.9 ps; 56.7 ps | rel-10 top | ee98ce9 |
| Top outline | at most 123,000 um2 | 122,614.7 um2 | rel-10 top | ee98ce9 |
| Top router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-10 top | ee98ce9 |
| Top static IR drop; both levels together | 1.9%; 3% per rail | 1.17%; 1.93% | rel-10 | ee98ce9 |
| Top power, workload (estimate) | | 200.8 mW with the four nodes | rel-10 top | ee98ce9 |
| Top cells, utilization | | 33,610 placed (25,288 synthesised), 64.9% | rel-10 top | ee98ce9 |
| Flat clk_core skew, not offset, SS / FF | 100 ps | 72.3 ps / 61.7 ps | rel-10, own clock_tree | ee98ce9 |
| Flat clk_core insertion from the block pin | 590 ps | 534.0 ps SS, 360.9 ps FF | rel-10, own clock_tree | ee98ce9 |
| Flat timing, func setup | 0 | +5.7 ps SS | rel-10, own flat_timing | ee98ce9 |
| Flat timing, func hold | 0 | +6.3 ps FF | rel-10, own flat_timing | ee98ce9 |
| Flat timing, shift setup / hold | 0 / 0 | +474.1 ps SS / +3.3 ps FF | rel-10, own flat_timing | ee98ce9 |
| Top SLVT share, hold-buffer area | 32%, under 10% | 4.69%, 6.21% | rel-10, own checks | ee98ce9 |
| Top scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-10, own checks | ee98ce9 |
| CI from a clean clone | passes, about 20 minutes | passes in 24 min | ci-15 | 2608d3b |

## Status

Closed: the specification, the reference model, the RTL at full size with MACS = 4, the
testbench with coverage and mutants at both levels, both levels built to GDS and signed off by
one `make signoff`, the flat clock tree and flat timing across the hierarchy in both modes, and
the hand-off of both levels. Since release 1.0 the top's shift mode leaves scan_en free as the
node's does, the node views carry clk_scan arcs on every port, so the top times scan capture
into and out of the nodes, and the functional mode disables those arcs on the nodes'
functional ports, where no node register runs on clk_scan. The top's ECO lists and mends the
flat design's hold misses and follows its own clock moves, the trunks to the node pins are
symmetric by construction (the four clk_core pins within 2.8 ps, from 33 ps), the ring tree
meets the core tree in shift, and the top's register clock pins have margin at TT
(`runs/scan_capture.rst`, `runs/clock_trunks.rst`, `runs/top_eco.rst`,
`runs/bench_and_mutants.rst`).

Open: `signoff/pending` keeps one row, for the early run of CI on the synthesised top, where 5
of the functional SDC's 19 exceptions match no path, since the clk_scan arcs they concern
exist only in the routed node's merged views and the scan_out false path only once the chains
are stitched (run ci-14). It does not apply to a run on the layout.

Left as it is:

- The ring input registers end at +3.3 and +3.8 ps of flat shift hold at FF, under the flow's
  6 ps margin. They were just above it before the ECO, whose clock-pin repair then moved their
  clock, and the ECO follows clock moves only on the pins that it lists.
- The top trunk puts clk_core about 244 ps after the block pin at the node pins at SS, over the
  plan's 180 ps trunk budget; the flat insertion stays within its limit.
- Top mutant 14 (node 3's `gram_done` stuck at 1) survives a third attempt at traffic that pulls
  node 3 apart from the others (`runs/bench_and_mutants.rst`).
- With every estimate 22 dB below full scale, the model, and the RTL bit for bit, decide 14.6%
  of symbols wrongly, against 0.5% without rounding the cancellation terms to the residual's
  LSB; at 18 dB below none are lost (design review U3, case `weak`). The design is unchanged.

### Release 1.1 before rel-10

Run rel-9 (bcf57aa) ran `make signoff` from a clean clone but was restarted twice in the same
clone, after a stray kill of the top's make and after an ECO fault. Its node signed off; its top
read SIGNOFF FAIL on crossings and constrained, both from the clk_scan arcs of the node views,
and its flat shift hold missed by 6.6 ps at the ring input registers (`runs/signoff_rel9.rst`).
ee98ce9 mends both, and rel-10 is the release run.

### Release 1.0

Release 1.0 (tag `v1.0`, 0e40fdd) came from run rel-8, whose steps ran at five commits
(d7135e1 to 0e40fdd), and whose top was built through its ECO with the functional SDC of
e15bba9 (clk_scan crossings as logically exclusive groups) and signed off with that of 0e40fdd.
A clean build of dc3106e, `make signoff` from an empty build folder, did not give rel-8's
figures:

| Item | rel-8 | Clean build of dc3106e |
|---|---|---|
| `sic_node` sign-off | PASS, 27 passed | PASS |
| `sic_top` sign-off | OPEN, 27 passed, mutants open | FAIL, 27 passed; failed: slack; open: mutants |
| Top shift hold, FF | +2.9 ps | -8.6 ps at `u_est/node_est_data[34]` |
| Top func setup SS / hold FF | +12.2 / +6.2 ps | +6.9 / +6.0 ps |
| Flat func setup SS / hold FF | +5.7 / +1.1 ps | +5.7 / -2.1 ps |
| Flat shift hold, FF | -24.7 ps | -11.5 ps |
| Flat clk_core skew SS / FF | 83.7 / 74.5 ps | 97.8 / 68.3 ps |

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
