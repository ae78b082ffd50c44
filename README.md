# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository.

Release 1.2 (commit 7a18c34) gives every LLR of the soft word a symmetric range and makes the
top's ID read 0x5C11. It is an ECO on the routed release 1.1 top: a patch to a copy of the
sources (`eco/soft_saturation.patch`) and a script on the released database
(`eco/llr_eco.tcl`) that adds 18 gates and routes their nets again. Run rel-11, one
`make signoff` from a clean clone of 7a18c34, built both levels and the ECO and signed off the
node and the ECO'd top.

![Top of run rel-11 after the release 1.2 ECO, M4 blue, M5 red, M6 green](runs/sic_top_route.png)

The routed top of run rel-11 after the ECO: the four nodes in a row along the north, the strip
with the ring node, launch, estimation, order unit and slicer along the south, the order table
and the soft-bit buffer at its south edge. The 18 new gates stand in the slicer and the ring
node. The routed node alone is in `runs/sic_node_route.png` (run rel-11).

## Releases

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.2 | 7a18c34 | symmetric LLRs and ID 0x5C11, an ECO on the 1.1 top; node, 1.1 top and ECO'd top signed off | rel-11 |
| 1.1 | 11083f4 (build inputs of ee98ce9) | both levels signed off | rel-10 |
| 1.0 | 0e40fdd | node signed off, top open on mutants | rel-8 |

The commits after 7a18c34 change only records, documents and the run table. The sources and
scripts of release 1.1 (`rtl/`, `tb/`, `tests/cases/`, `model/`, `constraints/`, `flow/`,
`designs/`) are frozen at 11083f4, so `make` still builds the 1.1 databases from them, and
release 1.2 lives in `eco/`: the patch that a copy of those sources takes under `build/eco/src`
and the script that changes the routed 1.1 top. To rebuild release 1.1, run
`make top-gds NODE_VIEWS=build/sic_node/views` after the node (or `make signoff`, which builds
it on the way) and sign it off with `make signoff-released-top`, or check out 11083f4 and run
`make signoff` there.

## Targets and results

Run rel-11 ran `make signoff THREADS=8 SIGNOFF_CORES=8` in a clean clone of 7a18c34 with an
empty build folder, in one piece and with no commit pulled in, and `make handoff RUN=rel-11`
on the same build (`runs/signoff_rel11.rst`). The node reads SIGNOFF PASS with 27 checks
passed and the ECO'd top (`signoff/sic_top_eco.toml`) SIGNOFF PASS with 29, and
`scripts/own_checks.sh` passes on the node and on the ECO'd top. In the clone the lock check
has nothing to compare with and reads not applicable; in the checkout it passes for both
configurations. After `make signoff`, `signoff run signoff/sic_top.toml` on the same build
signed off rel-11's released top as well (SIGNOFF PASS, 29 passed, 47 min on 6 cores), and
its own checks pass too (8 of 8).
Slack is at SS for setup and FF for hold. Figures that rest on the memories' typical-only
views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-11 (bench) | 7a18c34 |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the ECO'd top | rel-11 | 7a18c34 |
| Mutants caught, all modules / control | 85% / 70% | node 93.3% / 90%; ECO'd top 86.7% (26 of 30) / 100% | rel-11 | 7a18c34 |
| Coverage, lines and branches | 90% | node 100% / 100%; ECO'd top 99.0% / 98.6% | rel-11 | 7a18c34 |
| Node sign-off | SIGNOFF PASS | **PASS**, 27 passed | rel-11 node | 7a18c34 |
| Node setup / hold, func and shift | 0 / 0 | +5.7 ps SS / +7.0 ps FF | rel-11 node | 7a18c34 |
| Node clock slew at TT | 60 ps | 48.8 ps | rel-11 node | 7a18c34 |
| Node outline | at most 18,000 um2 | 17,934.6 um2 (133.92 um square) | rel-11 node | 7a18c34 |
| Node cells, utilization | at most 72,000 logic cells | 46,757 placed, 57.8% | rel-11 node | 7a18c34 |
| Node router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-11 node | 7a18c34 |
| Node static IR drop | 1.0% | 0.755% | rel-11 node | 7a18c34 |
| Node power, workload (estimate) | | 44.6 mW | rel-11 node | 7a18c34 |
| Node clock tree, SLVT share, hold-buffer area | pass, 32%, under 10% | pass, 3.17%, 6.28% | rel-11 node, own checks | 7a18c34 |
| Node scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-11 node, own checks | 7a18c34 |
| ECO'd top sign-off | SIGNOFF PASS | **PASS**, 29 passed | rel-11 ECO | 7a18c34 |
| ECO: frozen ports, pins, pin order, outline, clock tree, placement | no change | no change (6 of 6) | rel-11 ECO | 7a18c34 |
| ECO: cells added (own target) | at most 40 | 18 | rel-11 ECO | 7a18c34 |
| ECO: nets rerouted (own target) | at most 300 | 67 | rel-11 ECO | 7a18c34 |
| ECO: layout proved against the patched RTL | equiv, rtl pass | pass | rel-11 ECO | 7a18c34 |
| Top setup / hold, func | 0 / 0 | +10.3 ps SS / +6.2 ps FF | rel-11 ECO | 7a18c34 |
| Top setup / hold, shift | 0 / 0 | +661.8 ps SS / +6.2 ps FF | rel-11 ECO | 7a18c34 |
| Top clock slew at TT; clk_scan port skew, SS | 60 ps; 500 ps | 33.7 ps; 48.2 ps | rel-11 ECO | 7a18c34 |
| Top outline | at most 123,000 um2 | 122,614.7 um2 | rel-11 ECO | 7a18c34 |
| Top router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-11 ECO | 7a18c34 |
| Top static IR drop; both levels together | 1.9%; 3% per rail | 1.17%; 1.93% | rel-11 | 7a18c34 |
| Top power, workload (estimate) | | 200.8 mW with the four nodes | rel-11 ECO | 7a18c34 |
| Top cells, utilization | | 33,650 placed (25,287 synthesised), 64.9% | rel-11 ECO | 7a18c34 |
| Flat clk_core skew, not offset, SS / FF | 100 ps | 70.9 ps / 57.7 ps | rel-11 ECO, own clock_tree | 7a18c34 |
| Flat clk_core insertion from the block pin | 590 ps | 538.0 ps SS, 360.1 ps FF | rel-11 ECO, own clock_tree | 7a18c34 |
| Flat timing, func setup | 0 | +5.7 ps SS | rel-11 ECO, own flat_timing | 7a18c34 |
| Flat timing, func hold | 0 | +4.9 ps FF | rel-11 ECO, own flat_timing | 7a18c34 |
| Flat timing, shift setup / hold | 0 / 0 | +462.4 ps SS / +3.8 ps FF | rel-11 ECO, own flat_timing | 7a18c34 |
| Top SLVT share, hold-buffer area | 32%, under 10% | 5.14%, 6.35% | rel-11 ECO, own checks | 7a18c34 |
| Top scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-11 ECO, own checks | 7a18c34 |
| Hand-off of the node and the ECO'd top, read back | written and read back | node and ECO'd top, 12 files each, read back within 0.5 ps | rel-11 | 7a18c34 |
| CI from a clean clone | passes, about 20 minutes | passes in 21 min; 25 min beside a sign-off run | ci-16; ci-17 | 42b8029; 182048a |

## Two builds, two tops

A clean build of 11083f4 (release 1.1) did not give rel-10's top, though its node was rel-10's
to the bit. rel-11 repeated that build's top, since its released top has the same inputs:

| Top figure | rel-10 | Clean build of 11083f4 | rel-11 released top |
|---|---|---|---|
| Cells mirrored at placement | 12,254 | not recorded | 12,253 |
| Shift repair cells | 628 | 734 | 734 |
| Top sign-off | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed |
| Placed cells, cell area | 33,610, 5,025.6 um2 | 33,632, 5,026.6 um2 | 33,632, 5,026.6 um2 |
| Func setup SS / hold FF | +18.0 / +6.1 ps | +10.3 / +6.2 ps | +10.3 / +6.2 ps |
| TT clock-pin slew | 31.9 ps | 33.7 ps | 33.7 ps |
| SLVT share, hold-buffer area | 4.69%, 6.21% | 5.15%, 6.35% | 5.14%, 6.35% after the ECO |
| Flat clk_core skew SS / FF, insertion SS | 72.3 / 61.7, 534.0 ps | 70.9 / 57.7, 538.0 ps | 70.9 / 57.7, 538.0 ps after the ECO |
| Flat func hold FF, flat shift hold FF | +6.3, +3.3 ps | +4.9, +3.8 ps | +4.9, +3.8 ps after the ECO |

The first stage that differs is the top's placement, where the tool's `optimize_mirroring`
flips 12,253 or 12,254 cells depending on where the session holds its objects in memory. One
flip-flop's orientation then changes the clock tree's delay buffers and every later figure.
rel-9's placement is byte for byte the 12,253 outcome, and rel-11's placement equals rel-9's
(`runs/top_repeat.rst`). A fixed-order mirroring procedure makes placement repeat at 4 and 8
threads (`runs/top_repeat_fix.patch`), but it changes `flow/`, which is frozen at release 1.1,
so it is not applied and `signoff/pending` lists the item. The ECO script finds what it changes
by query, so it applies to either top; it was run on both (e11 on rel-10's, rel-11). Release
1.2's layout is therefore rel-11's rebuild of the 1.1 sources with 18 gates added, not rel-10's
layout with 18 gates added: against rel-10's layout, 5,101 of the top's cells stand elsewhere
or in another orientation.

## Status

Closed: the specification, the reference model, the RTL at full size with MACS = 4, the
testbench with coverage and mutants at both levels, both levels built to GDS by one
`make signoff`, the node and the ECO'd top signed off, the flat clock tree and flat timing
across the hierarchy in both modes, and the hand-off of the node and the ECO'd top. Release
1.2's change is a patch to a copy of the frozen sources, a script on the released database
that adds 18 gates in free sites and routes 60 nets, and a sign-off configuration of its own
with a frozen table and goals (`runs/eco_llr.rst`). The 1.1 layout has no spare cells, so the
new gates are in the base layers and the change is not metal-only.

Open: `signoff/pending` keeps two rows. One is the top's repeatability above. The other is for
the early run of CI on the synthesised top, where 5 of the functional SDC's 19 exceptions match
no path, since the clk_scan arcs they concern exist only in the routed node's merged views and
the scan_out false path only once the chains are stitched (run ci-14); it does not apply to a
run on the layout. `make signoff` signs off the node and the ECO'd top; the released top's own
sign-off is `make signoff-released-top`, which rel-11 ran by hand on its build afterwards
(SIGNOFF PASS, 29 passed, func setup +10.3 ps, hold +6.2 ps).

Left as it is:

- Flat hold at FF ends positive but under the flow's 6 ps margin at a few pins of rel-11's top:
  +3.8 ps in shift at `u_softbuf/skid_payload[32]`, whose chain the top's hold ECO left out
  because functional setup allowed no stage, +4.8 and +5.5 ps in shift at the ring input
  registers, and +4.9 ps in func at `ring_out_data`. The top's hold ECO follows clock moves
  only on the pins that it lists.
- The top trunk puts clk_core about 244 ps after the block pin at the node pins at SS, over the
  plan's 180 ps trunk budget; the flat insertion stays within its limit.
- Top mutant 14 (node 3's `gram_done` stuck at 1) survives a third attempt at traffic that pulls
  node 3 apart from the others (`runs/bench_and_mutants.rst`). The same four survivors stand in
  the patched design's run.
- With every estimate 22 dB below full scale, the model, and the RTL bit for bit, decide 14.6%
  of symbols wrongly, against 0.5% without rounding the cancellation terms to the residual's
  LSB; at 18 dB below none are lost (design review U3, case `weak`). The design is unchanged.
- The ECO's sizing step, which sizes up a new gate on a failing path before detailed routing,
  has not fired, since no new gate failed.

### Release 1.1 and 1.0

Release 1.1's figures, from run rel-10, are in `runs/signoff_rel10.rst`.

Release 1.0 (0e40fdd) came from run rel-8, whose steps ran at five commits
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
at both levels, the release 1.2 patch on a copy with `signoff run --only lock,design,bench` of
its configuration, the node flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, macro legality, supply connections, floorplan and scan
targets), and `signoff run --early` on the placed node and the synthesised top.

The flow runs stage by stage, each saving a database under `build/` (a link to a folder of
your own, kept out of git). A stage is rebuilt when the content of its inputs changes.

    make node-gds node-views THREADS=4                          # node to GDS and routed views
    make node-eco THREADS=4                                     # hold and slew ECO on the routed node
    make top-gds THREADS=4 NODE_VIEWS=build/sic_node/views      # top to its ECO and GDS on the routed node's views
    make eco THREADS=4 NODE_VIEWS=build/sic_node/views          # release 1.2: patched copy, its synthesis, the ECO and its GDS
    make signoff                   # both levels and the ECO from scratch, signoff and the own checks
    make signoff-released-top      # sign-off of the release 1.1 top as well
    make handoff                   # GDS, LEF, Liberty, netlist, SPEF and SDC of the node and the ECO'd top

`make signoff` takes about three and a half hours. It runs `signoff run` on the node and then
on the ECO'd top (`signoff/sic_top_eco.toml`), and `scripts/own_checks.sh` on both, which
covers what the sign-off command does not measure: scan shift through every chain, a
four-state reset simulation, flat timing across the hierarchy, clock insertion, skew and offset
groups, SLVT share, hold-buffer area, placement and floorplan targets. The reference cases in `tests/cases/` are regenerated by
`python3 model/gen_cases.py`.

## RTL freeze

The RTL of both levels was frozen at commit f301df6. Since then it changed twice, each time
for the reason named in the commit: 4c39568 (node_ingest.sv, a bench case from the interface
specification failed: MISFRAME after a front-end reset) and b9fdb62 (top_launch.sv,
slot-occupancy assertions outside synthesis for design review S2; the netlist is unchanged).
Release 1.2 changes the slicer and the top's ID through the patch in `eco/`, which leaves the
frozen files as they are.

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
| `eco/` | release 1.2: the patch to the frozen sources and the ECO script on the routed top |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the skew schedule |
| `runs/` | the run table and a record of each run that decided something |
