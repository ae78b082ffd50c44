# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository.

Release 1.4 (commit ae01795) is a metal-only change of release 1.3. STATUS.REALIGN is set only by
a realignment after the first launch since a core reset, so software can see a later
disturbance, and the top's ID reads 0x5C12. The release 1.3 sources stay exactly as they were,
so `make` still builds the 1.3 databases of both levels, and the change is a patch
(`eco/realign.patch`) and a script on the routed 1.3 top (`eco/`). It uses twelve of the top's
spare cells and no other cell, and changes seven masks of the top (M1 to M4, V1 to V3); every
other mask of 1.3 and all of the node's carry over.

![Top of run rel-14 after the release 1.4 ECO, M4 blue, M5 red, M6 green, the twelve spare cells it uses in yellow](runs/sic_top_eco_route.png)

The routed top after the ECO (run rel-14): the four nodes in a row along the north, and the
strip with the ring node, launch, estimation, order unit and slicer along the south. The
twelve spares that the ECO wires in are marked yellow, in five islands under the ring node and
the launch unit. The 1.3 top with all 35 spare islands is in `runs/sic_top_route.png`, and the
routed node in `runs/sic_node_route.png`.

## Releases

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.4 | ae01795 | REALIGN after the first launch and ID 0x5C12, a metal-only ECO on the 1.3 top from its spare cells; node, 1.3 top and ECO'd top signed off | rel-14 (ECO'd views from e16) |
| 1.3 | 0e56e5f | new base layers with release 1.2's function, spare-cell islands at both levels; both levels signed off | rel-13 (views from b14 and b13) |
| 1.2 | 7a18c34 | symmetric LLRs and ID 0x5C11, an ECO on the 1.1 top; node, 1.1 top and ECO'd top signed off | rel-11 |
| 1.1 | 11083f4 (build inputs of ee98ce9) | both levels signed off | rel-10 |
| 1.0 | 0e40fdd | node signed off, top open on mutants | rel-8 |

Release 1.4's `make signoff` builds both 1.3 levels, signs off the node and the 1.3 top, applies
the ECO to the 1.3 top's final database from the same build and signs off the ECO'd top
(`signoff/sic_top_eco.toml`). To rebuild release 1.3 alone, run `make signoff` in a clean clone
of 0e56e5f; the 1.3 databases it gives are the ones that this commit builds under `build/sic_node`
and `build/sic_top`, byte for byte in every file that `views/*/manifest.txt` holds. To rebuild
1.1 or 1.2, check out 11083f4 or 7a18c34 and run `make signoff` there (release 1.2's builds the
1.1 top and applies its own ECO). The lock check compares a commit's files with the locked
copies of your workspace, which now hold release 1.3's, so it fails at those commits there.

## Targets and results

The release run rel-14 is `make signoff THREADS=8 SIGNOFF_CORES=8` in a clean clone of ae01795 with
an empty build folder, in one piece and with no commit pulled in; `make handoff` then ran on
the same build. In rel-14 the node, the 1.3 top and the ECO'd top read SIGNOFF PASS, with 28, 29 and 30 checks passed, `rebuilt` at all three and `frozen`, `goals` and `levels` at the ECO'd top, and the own checks pass at every level (8 of 8, 9 of 9 and 9 of 9). The node's and the 1.3 top's sign-off figures equal rel-13's, and the ECO'd top's netlist, DEF, SPEF, GDS and views equal those of runs e15 and e16 (`runs/signoff_rel14.rst`). Slack is at SS for setup and FF for hold. Figures that rest on the
memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-14 (bench) | ae01795 |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the top | rel-14 | ae01795 |
| Mutants caught, all modules / control | 85% / 70% | node 93.3% / 90%; top 86.7% (26 of 30) / 100% | rel-14 | ae01795 |
| Coverage, lines and branches | 90% | node 100% / 100%; top 99.0% / 98.6% | rel-14 | ae01795 |
| Node sign-off | SIGNOFF PASS | **PASS**, 28 passed, `rebuilt` included | rel-14 node | ae01795 |
| Node setup / hold, func and shift | 0 / 0 | +13.4 ps SS / +2.7 ps FF | rel-14 | ae01795 |
| Node clock slew at TT | 60 ps | 49.3 ps | rel-14 | ae01795 |
| Node outline | at most 18,000 um2 | 17,934.6 um2 (133.92 um square) | rel-14 | ae01795 |
| Node cells, utilization | at most 72,000 logic cells | 35,938 logic, 47,178 placed, 58.1% | rel-14 | ae01795 |
| Node router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-14 | ae01795 |
| Node static IR drop | 1.0% | 0.755% | rel-14 | ae01795 |
| Node power, workload (estimate) | | 44.6 mW | rel-14 | ae01795 |
| Node spare cells (own target) | about 1% of the cell area, every register within 25 um of each kind | 35 islands, 60.7 um2 (0.90%), worst 18.6 um | rel-14, own spares | ae01795 |
| Node clock tree, SLVT share, hold-buffer area | pass, 32%, under 10% | pass, 3.15%, 6.20% | rel-14, own checks | ae01795 |
| Node scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-14, own checks | ae01795 |
| Top sign-off (release 1.3 top) | SIGNOFF PASS | **PASS**, 29 passed, `rebuilt` and `levels` included | rel-14 top | ae01795 |
| Top setup / hold, func | 0 / 0 | 0.0 ps SS (a lockup latch that borrows; +10.3 ps to a flip-flop) / +7.5 ps FF | rel-14 | ae01795 |
| Top setup / hold, shift | 0 / 0 | +675.2 ps SS / +7.5 ps FF | rel-14 | ae01795 |
| Top clock slew at TT; clk_scan port skew, SS | 60 ps; 500 ps | 45.3 ps; 70.6 ps | rel-14 | ae01795 |
| Top outline | at most 123,000 um2 | 122,614.7 um2 | rel-14 | ae01795 |
| Top router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-14 | ae01795 |
| Top static IR drop; both levels together | 1.9%; 3% per rail | 1.17%; 1.93% | rel-14 | ae01795 |
| Top power, workload (estimate) | | 200.8 mW with the four nodes | rel-14 | ae01795 |
| Top cells, utilization | at most 42,000 logic cells | 23,306 logic, 33,839 placed, 64.9% | rel-14 | ae01795 |
| Top spare cells (own target) | about 1% of the cell area, every register within 25 um of each kind | 35 islands, 60.7 um2 (1.20%), worst 21.7 um | rel-14, own spares | ae01795 |
| Flat clk_core skew, not offset, SS / FF | 100 ps | 63.6 ps / 67.4 ps | rel-14, own clock_tree | ae01795 |
| Flat clk_core insertion from the block pin | 590 ps | 539.7 ps SS, 371.5 ps FF | rel-14, own clock_tree | ae01795 |
| Flat timing, func setup / hold | 0 / 0 | 0.0 ps SS (the borrowing latch) / +5.2 ps FF | rel-14, own flat_timing | ae01795 |
| Flat timing, shift setup / hold | 0 / 0 | +476.6 ps SS / +2.7 ps FF, inside the nodes (release 1.3 at 19d4f0f: -3.3 ps at `u_softbuf/out_payload[0]`) | rel-14, own flat_timing | ae01795 |
| Top SLVT share, hold-buffer area | 32%, under 10% | 4.85%, 6.06% | rel-14, own checks | ae01795 |
| Top scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains (9 of 9 own checks pass) | rel-14, own checks | ae01795 |
| ECO'd top sign-off | SIGNOFF PASS | **PASS**, 30 passed, `frozen`, `rebuilt`, `goals` and `levels` included | rel-14 ECO | ae01795 |
| ECO cells added / removed (own goals) | 0 / 0 | 0 / 0 (none resized or moved) | rel-14 ECO | ae01795 |
| ECO nets rerouted (own goal) | at most 40 | 37 (35 whose pins change, 2 neighbours routed again) | rel-14 ECO | ae01795 |
| ECO masks changed (own aim) | M1 to M4 and V1 to V3 only | M1, V1, M2, V2, M3, V3, M4; 38 other layers equal, base layers included | rel-14 hand-off, `scripts/mask_diff.py` | ae01795 |
| ECO'd top setup / hold, func and shift | 0 / 0 | 0.0 ps SS (the borrowing latch; +10.3 ps to a flip-flop) / +7.2 ps FF; shift +675.5 ps / +7.2 ps | rel-14 ECO | ae01795 |
| ECO'd top bench, mutants, coverage, gatesim | pass, 85% / 70%, 90% | 21 of 21; 90% (27 of 30) / 100%; 99.4% / 98.9%; 24 of 24 | rel-14 ECO | ae01795 |
| ECO'd top equiv and rtl against the patched RTL | pass | pass (the spare flip-flop proved as the RTL's `launched`) | rel-14 ECO | ae01795 |
| ECO'd top own checks | pass | 9 of 9 pass: all eight chains shift with the flag off them and SE tied low, the flag known after reset, flat timing 0.0 / +5.2 ps func and +476.9 / +2.7 ps shift, flat skew 63.6 / 67.4 ps with the new sink | rel-14, own checks | ae01795 |
| ECO'd top spares, register to nearest unused of each kind | 50 um (the plan) | 12 used, worst 46.5 um (and4); seven kinds further than in 1.3 | rel-14, own spares | ae01795 |
| Builds agree | the manifests' files and views identical | node and 1.3 top equal b14's committed manifests and views; ECO'd top equals e15 and e16; five top databases differ from rel-13's (no written file differs) | rel-14, e15, e16 | ae01795 |
| Hand-off, read back | written and read back | 13 files at each of the node, the 1.3 top and the ECO'd top (with the used-spare table and the changed-mask table), read back in func and shift at SS, TT and FF within 0.9 ps (node) and 0.0 ps (both tops) of sign-off's worst slacks | rel-14 | ae01795 |
| CI from a clean clone | passes, about 20 minutes | passes in 23 min, the ECO's design and bench included | ci-21 | ae01795 |

## Status

Closed: the specification, the reference model, the RTL at full size with MACS = 4, the
testbench with coverage and mutants at both levels, both levels built to GDS with their
spare-cell islands by one `make signoff` and signed off with their builds held to the committed
manifests and views (`rebuilt`), the flat clock tree and flat timing across the hierarchy in
both modes, scan shift through every chain and the four-state reset at every level, and the
spare-cell check with its table in the hand-off. Release 1.4's change is made in metal alone:
the patched bench has a case for each finding of its review (design review R1 to R9), its
mutants and coverage meet the bars, the layout change uses spare cells only (0 cells added or
removed), changes M1 to M4 and V1 to V3 alone, and the ECO'd top is signed off with its
`frozen` table and goals. Netlists are no longer committed; each level's build is held by a
manifest of checksums of its netlist, DEF, SPEF and GDS.

Open:

- The clock pin of `u_slicer`'s clock gate for `g_even[5]` sees 65.4 ps of slew at TT (68.8 ps
  at SS) on the 1.3 top and the ECO'd top, over the 60 ps to which sign-off holds register
  clock pins, which is all that its clock slew check reads (rel-13: worst 45.3 ps, none over).
  The gate hangs 70 um of route east of its BUFx12f driver `clkbuf_3_7_0_core_clock`, whose
  net also runs 86 um to the soft-bit buffer's memory clock buffer (102 um of wire, 42 fF in
  all); the driver's own edge is 22.6 ps, so the wire gives the rest, and the flow's clock-pin
  slew repair skips clock gates. Behind the gate the edge is 25.0 ps again. Figures from
  OpenSTA on rel-13's routed top with extracted parasitics.
- `signoff/pending` keeps the row for CI's early run on the synthesised top, where 5 of the
  functional SDC's 19 exceptions match no path, since the clk_scan arcs they concern exist
  only in the routed node's merged views and the scan_out false path only once the chains are
  stitched (run ci-14); it does not apply to a run on the layout.
- OpenROAD databases from global routing on do not always repeat byte for byte, though every
  file that the manifests hold does (`runs/build_repeat.rst`); the cause is not found.
- The ECO'd top's committed views come from run e16, the ECO applied by `make` on a copy of run
  b14's 1.3 build, not from a second build from scratch. b14's 1.3 databases equal rel-13's,
  and e16's ECO equals e15's, made on rel-13's top.

Left as it is:

- The ECO's routing needs three rounds: the router keeps corner spacing to regular nets only,
  so two neighbours of the new wires are routed again with them (37 nets rerouted, against a
  goal of 40; `runs/eco_realign.rst`).
- Seven spare kinds now lie further from some register than in 1.3, up to 46.5 um (and4),
  within the 50 um that the plan holds an ECO'd layout to.
- The node's hold slack is +2.7 ps at FF, on the scan path into
  `u_est.beat_data_q[43]_reg/SI`. The top's worst setup path in func ends on a scan lockup
  latch that borrows 29.4 ps, which the timer reports at 0.0 ps; the worst path to a flip-flop
  keeps +10.3 ps. The top's TT clock-pin slew at register pins is 45.3 ps and the clk_scan port
  skew 70.6 ps, both within their limits.
- The stage stamps count `THREADS`, so a make call at another count rebuilds every stage it
  reaches. The Makefile's default is 8, the count of every release run.
- The top trunk puts clk_core about 244 ps after the block pin at the node pins at SS (rel-11),
  over the plan's 180 ps trunk budget; the flat insertion stays within its limit.
- Every surviving mutant of the tops' draws lies inside a node (the 1.3 top: 4 of 30, the ECO'd
  top: 3 of 30, node 3's `gram_done` stuck at 1 among them), and three node survivors stand
  (`runs/bench_and_mutants.rst`).
- With every estimate 22 dB below full scale, the model, and the RTL bit for bit, decide 14.6%
  of symbols wrongly, against 0.5% without rounding the cancellation terms to the residual's
  LSB; at 18 dB below none are lost (design review U3, case `weak`). The design is unchanged.

`signoff` is the machine's sign-off command, and this project needs it: only its SIGNOFF
PASS counts as signed off. Release 1.4's figures are in `runs/signoff_rel14.rst` and the ECO's
record in `runs/eco_realign.rst`; release 1.3's are in `runs/signoff_rel13.rst`, release 1.2's
in `runs/signoff_rel11.rst`, release 1.1's in `runs/signoff_rel10.rst` and release 1.0's in
`runs/signoff_rel8.rst`.

## Using the repository

You need the machine's tools on PATH: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with numpy and pytest,
the ASAP7 platform in `$FLOW_HOME`, and `signoff`, the sign-off command that judges every
level. The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model and script tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, `make eco-source` and `signoff run --only lock,design,bench` on the patched copy
of the release 1.4 ECO, the node flow through global placement with its checks (unconstrained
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
    make eco THREADS=8 NODE_VIEWS=build/sic_node/views   # release 1.4: patched copy, its synthesis, the ECO on the 1.3 top
    make signoff THREADS=8         # both levels and the ECO from scratch, the sign-off command and the own checks
    make handoff THREADS=8         # views, GDS, netlists, SPEF, SDC and spare tables of the node, the 1.3 top and the ECO'd top

`make signoff` takes about three hours on 8 cores (rel-14). It runs `signoff run` on the node, then on the
1.3 top and the ECO'd top, and `scripts/own_checks.sh` on all three, which covers what the sign-off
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
0x5C11, which release 1.2 had carried as a patch). Release 1.4's change to top_launch.sv and
sic_top.sv is the patch `eco/realign.patch`, applied to a copy, since the 1.3 sources are
locked.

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
| `views/` | checksum manifests, LEFs, Liberty views and spare tables of the node, the 1.3 top and the ECO'd top (runs b14 and e16) |
| `eco/` | release 1.4: the RTL and bench patch and the ECO scripts on the 1.3 top |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the skew schedule |
| `runs/` | the run table and a record of each run that decided something |
