# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository.

Release 1.3 (commit 0e56e5f) is a new base-layer revision of the block with release 1.2's
function: symmetric LLRs and the top's ID 0x5C11 are now in the sources themselves. Both
levels carry spare-cell islands for later metal-only changes, and two clean builds of the same
sources give the same databases at every stage. The hand-off netlists, LEFs, Liberty views and
spare tables under `views/` come from one clean build (b14, with b13's node), and every later
`make signoff` is held to them.

![Top of run rel-13, M4 blue, M5 red, M6 green, spare-cell islands in yellow](runs/sic_top_route.png)

The routed top of run rel-13: the four nodes in a row along the north, the strip with the ring
node, launch, estimation, order unit and slicer along the south, the order table and the
soft-bit buffer at its south edge, and the top's 35 spare-cell islands (yellow) among the
strip's registers, one of them in the channel between node0 and node1. The routed node with its 35 islands
is in `runs/sic_node_route.png`.

## Releases

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.3 | 0e56e5f | new base layers with release 1.2's function, spare-cell islands at both levels; both levels signed off, own checks pass | rel-13 (views from b14 and b13) |
| 1.2 | 7a18c34 | symmetric LLRs and ID 0x5C11, an ECO on the 1.1 top; node, 1.1 top and ECO'd top signed off | rel-11 |
| 1.1 | 11083f4 (build inputs of ee98ce9) | both levels signed off | rel-10 |
| 1.0 | 0e40fdd | node signed off, top open on mutants | rel-8 |

To rebuild release 1.1 or 1.2, check out its commit (11083f4 or 7a18c34) and run
`make signoff` there. Release 1.2's `make signoff` builds the 1.1 top and applies its ECO
(`eco/` of that commit). The lock check then compares that commit's files with the locked
copies in your workspace, which now hold release 1.2's bench and model, so it fails there; in a
clean clone outside the workspace it has nothing to compare with and reads not applicable.
Release 1.3's sources carry release 1.2's change themselves, so `eco/` and the ECO's
sign-off configuration are gone from this commit on. Release 1.3's first release run, rel-12 at
19d4f0f, signed off the node and left the top open on `rebuilt` and on flat shift hold; both
are mended in 0e56e5f, the release commit, whose flow differs from 19d4f0f's in the sorted top
Liberty views and the top ECO's hold chains.

## Targets and results

Run b14 built both levels from a clean clone and gave the top's netlist and Liberty views under
`views/`; its node files, the top's LEF and both spare tables came out byte-identical to run
b13's, which the repository already held. The release run rel-13 is `make signoff THREADS=8
SIGNOFF_CORES=8` in a clean clone of 0e56e5f with an empty build folder, in one piece and with
no commit pulled in; `make handoff` then ran on the same build. In rel-13 both levels read
SIGNOFF PASS, the node with 28 checks passed and the top with 29, `rebuilt` among them at both,
and the own checks pass, 8 of 8 at the node and 9 of 9 at the top. Every sign-off figure of
rel-13 equals b14's, and all 54 stage files of both levels are byte-identical
(`runs/signoff_rel13.rst`). Slack is at SS for setup and FF for hold. Figures that rest on the
memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-13 (bench) | 0e56e5f |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the top | rel-13 | 0e56e5f |
| Mutants caught, all modules / control | 85% / 70% | node 93.3% / 90%; top 86.7% (26 of 30) / 100% | rel-13 | 0e56e5f |
| Coverage, lines and branches | 90% | node 100% / 100%; top 99.0% / 98.6% | rel-13 | 0e56e5f |
| Node sign-off | SIGNOFF PASS | **PASS**, 28 passed, `rebuilt` included | rel-13 node | 0e56e5f |
| Node setup / hold, func and shift | 0 / 0 | +13.4 ps SS / +2.7 ps FF | rel-13 | 0e56e5f |
| Node clock slew at TT | 60 ps | 49.3 ps | rel-13 | 0e56e5f |
| Node outline | at most 18,000 um2 | 17,934.6 um2 (133.92 um square) | rel-13 | 0e56e5f |
| Node cells, utilization | at most 72,000 logic cells | 35,938 logic, 47,178 placed, 58.1% | rel-13 | 0e56e5f |
| Node router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-13 | 0e56e5f |
| Node static IR drop | 1.0% | 0.755% | rel-13 | 0e56e5f |
| Node power, workload (estimate) | | 44.6 mW | rel-13 | 0e56e5f |
| Node spare cells (own target) | about 1% of the cell area, every register within 25 um of each kind | 35 islands, 60.7 um2 (0.90%), worst 18.6 um | rel-13, own spares | 0e56e5f |
| Node clock tree, SLVT share, hold-buffer area | pass, 32%, under 10% | pass, 3.15%, 6.20% | rel-13, own checks | 0e56e5f |
| Node scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-13, own checks | 0e56e5f |
| Top sign-off | SIGNOFF PASS | **PASS**, 29 passed, `rebuilt` and `levels` included | rel-13 top | 0e56e5f |
| Top setup / hold, func | 0 / 0 | 0.0 ps SS (a lockup latch that borrows; +10.3 ps to a flip-flop) / +7.5 ps FF | rel-13 | 0e56e5f |
| Top setup / hold, shift | 0 / 0 | +675.2 ps SS / +7.5 ps FF | rel-13 | 0e56e5f |
| Top clock slew at TT; clk_scan port skew, SS | 60 ps; 500 ps | 45.3 ps; 70.6 ps | rel-13 | 0e56e5f |
| Top outline | at most 123,000 um2 | 122,614.7 um2 | rel-13 | 0e56e5f |
| Top router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-13 | 0e56e5f |
| Top static IR drop; both levels together | 1.9%; 3% per rail | 1.17%; 1.93% | rel-13 | 0e56e5f |
| Top power, workload (estimate) | | 200.8 mW with the four nodes | rel-13 | 0e56e5f |
| Top cells, utilization | at most 42,000 logic cells | 23,306 logic, 33,839 placed, 64.9% | rel-13 | 0e56e5f |
| Top spare cells (own target) | about 1% of the cell area, every register within 25 um of each kind | 35 islands, 60.7 um2 (1.20%), worst 21.7 um | rel-13, own spares | 0e56e5f |
| Flat clk_core skew, not offset, SS / FF | 100 ps | 63.6 ps / 67.4 ps | rel-13, own clock_tree | 0e56e5f |
| Flat clk_core insertion from the block pin | 590 ps | 539.7 ps SS, 371.5 ps FF | rel-13, own clock_tree | 0e56e5f |
| Flat timing, func setup / hold | 0 / 0 | 0.0 ps SS (the borrowing latch) / +5.2 ps FF | rel-13, own flat_timing | 0e56e5f |
| Flat timing, shift setup / hold | 0 / 0 | +476.6 ps SS / +2.7 ps FF, inside the nodes (release 1.3 at 19d4f0f: -3.3 ps at `u_softbuf/out_payload[0]`) | rel-13, own flat_timing | 0e56e5f |
| Top SLVT share, hold-buffer area | 32%, under 10% | 4.85%, 6.06% | rel-13, own checks | 0e56e5f |
| Top scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains (9 of 9 own checks pass) | rel-13, own checks | 0e56e5f |
| Two clean builds agree | every stage's files identical | all 54 stage files of both levels identical, databases included (b13 against b14 and against rel-12 differed in some databases, not in their DEF, SPEF or views) | b14, rel-13 | 0e56e5f |
| Hand-off of both levels, read back | written and read back | 13 files each (with `spares.csv`), read back in func and shift at SS, TT and FF within 0.9 ps (node) and 0.0 ps (top) of sign-off's worst slacks | rel-13 | 0e56e5f |
| CI from a clean clone | passes, about 20 minutes | passes in 23 min beside rel-13's top sign-off | ci-20 | 0e56e5f |


## Status

Closed: the specification, the reference model, the RTL at full size with MACS = 4 and release
1.2's function, the testbench with coverage and mutants at both levels, both levels built to
GDS with their spare-cell islands by one `make signoff` and signed off with their views held to
the committed ones (`rebuilt`), the flat clock tree and flat timing across the hierarchy in
both modes, scan shift through every chain and the four-state reset at both levels, and the
spare-cell check with its table in the hand-off. The top's placement repeats: `optimize_mirroring`
is replaced by a procedure that takes the cells in a fixed order, the GDS and SPEF no longer
carry dates, and the top's Liberty views are sorted (`runs/build_repeat.rst`). The flat hold
pins that release 1.1 left under the flow's 6 ps margin clear it, since the top's ECO measures
each hold stage as it goes in and chains to 8 ps; where a register's own setup slack leaves no
room, the chain goes ahead of an input pin further back on the short path, which mended
`soft_tready`'s paths into `u_softbuf/out_payload[0]` to `[3]` (-3.3 ps in rel-12, now passing;
`runs/flat_hold.rst`).

Open:

- `signoff/pending` keeps the row for CI's early run on the synthesised top, where 5 of the
  functional SDC's 19 exceptions match no path, since the clk_scan arcs they concern exist
  only in the routed node's merged views and the scan_out false path only once the chains are
  stitched (run ci-14); it does not apply to a run on the layout.
- Two builds of the same inputs give the same DEF, guides, SPEF, netlists, GDS and views, but
  not always byte-identical OpenROAD databases from global routing on: rel-13 and b14 agree in
  all 54 files, while b13 differed from rel-12 in both levels' global-route databases and from
  b14 in four of the top's databases (global route to finish). The difference lies in data
  that neither DEF nor guides hold; pin access alone repeats (probe p15), and the cause is not
  found (`runs/build_repeat.rst`).

Left as it is:

- The node's hold slack is +2.7 ps at FF (release 1.2: +7.0 ps), on the scan path from
  `est_wr_data[35]_reg` into `u_est.beat_data_q[43]_reg/SI`, which only the node's ECO
  brought under 6 ps: its list before the ECO did not hold that pin. The top's worst setup
  path in func ends on a scan lockup latch that borrows 29.4 ps of its open phase, which the
  timer reports at 0.0 ps; the worst path to a flip-flop keeps +10.3 ps.
- The top's TT clock-pin slew is 45.3 ps at `ring_return_data` in the channel between node0
  and node1 (release 1.2: 33.7 ps), and the clk_scan port skew 70.6 ps (48.2 ps); both are
  within their limits.
- The stage stamps count `THREADS`, so a make call at another count rebuilds every stage it
  reaches (a call at the old default of 4 rewrote b13's node synthesis, floorplan and grid once,
  with the same files). The Makefile's default is 8, the count of every release run; at
  19d4f0f and earlier it is 4, so pass `THREADS=8` there.
- The top trunk puts clk_core about 244 ps after the block pin at the node pins at SS (rel-11),
  over the plan's 180 ps trunk budget; the flat insertion stays within its limit.
- Top mutant 14 (node 3's `gram_done` stuck at 1) and three node survivors stand
  (`runs/bench_and_mutants.rst`).
- With every estimate 22 dB below full scale, the model, and the RTL bit for bit, decide 14.6%
  of symbols wrongly, against 0.5% without rounding the cancellation terms to the residual's
  LSB; at 18 dB below none are lost (design review U3, case `weak`). The design is unchanged.

`signoff` is the machine's sign-off command, and this project needs it: only its SIGNOFF
PASS counts as signed off. Release 1.3's figures are in `runs/signoff_rel13.rst` (and its
first release run, rel-12 at 19d4f0f, which left the top open, in `runs/signoff_rel12.rst`),
release 1.2's figures are in `runs/signoff_rel11.rst`, release
1.1's in `runs/signoff_rel10.rst`, and release 1.0's in `runs/signoff_rel8.rst`.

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
your own, kept out of git). A stage is rebuilt when the content of its inputs or the thread
counts change. Keep `THREADS` at its default of 8, the count of every release run (pass it at
19d4f0f and earlier, whose default is 4): the stamps
count it, so a call at another count rebuilds every stage it reaches, and only builds at the
same counts give the same files.

    make node-gds node-views node-spares THREADS=8                          # node to GDS, routed views, spare table
    make top-gds top-views top-spares THREADS=8 NODE_VIEWS=build/sic_node/views   # top on the routed node's views
    make signoff THREADS=8         # both levels from scratch, the sign-off command and the own checks
    make handoff THREADS=8         # GDS, LEF, Liberty, netlist, SPEF, SDC and spare table of both levels

`make signoff` takes about two and a half hours on 8 cores (rel-13: 2 h 36 min). It runs `signoff run` on the
node and then on the top, and `scripts/own_checks.sh` on both, which covers what the sign-off
command does not measure: scan shift through every chain, a four-state reset simulation, flat
timing across the hierarchy, clock insertion, skew and offset groups, SLVT share, hold-buffer
area, placement and floorplan targets, and the spare cells. `scripts/stage_checksums.py`
lists or compares the files of every stage of two builds. The reference cases in
`tests/cases/` are regenerated by `python3 model/gen_cases.py`.

## RTL freeze

The RTL of both levels was frozen at commit f301df6. Since then it changed three times, each
time for the reason named in the commit: 4c39568 (node_ingest.sv, a bench case from the
interface specification failed: MISFRAME after a front-end reset), b9fdb62 (top_launch.sv,
slot-occupancy assertions outside synthesis for design review S2; the netlist is unchanged)
and 376c501 (top_slicer.sv and sic_top.sv, release 1.2's symmetric LLR saturation and ID
0x5C11, which release 1.2 had carried as a patch).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the memory models for simulation |
| `tb/` | the top-level testbench, selected by `+test=NAME` |
| `model/` | the reference model and the case generator |
| `tests/` | pytest checks and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes of both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the spare-cell mix and the layout pictures |
| `scripts/` | own checks, CI and hand-off drivers |
| `views/` | hand-off netlists, LEFs, Liberty views and spare tables of both levels from runs b13 and b14 |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the skew schedule |
| `runs/` | the run table and a record of each run that decided something |
