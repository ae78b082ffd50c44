# Sandhill-SIC

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 at 1.125 GHz. Four identical node partitions (`sic_node`, eight antennas each) form
their shares of the matched filter and the Gram matrix and cancel each decision from their
residuals. The shared top (`sic_top`) orders the layers of each subband group by post-filter
SINR, slices 64-QAM decisions with soft bits and streams them to the decoder. The RTL, the
reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in
this repository.

Release 1.5 (commit e54f7eb) is a new layout of both levels from sources that mend three
faults of release 1.4 against the interface specification and the plan. An estimate update
that waits behind an update of another group now blocks its group's launches from its first
waiting cycle, the order unit takes NOISE once per update for all eight layers, and each half
of a node's sample FIFO asserts its reset on its own clock, so a front-end reset keeps or
drops an RE whole wherever it falls. The minimum core and front-end reset lengths become
10.2 ns. Release 1.4's change (STATUS.REALIGN only after the first launch since a core reset,
top ID 0x5C12) is part of the sources.

![Top of run rel-15, M4 blue, M5 red, M6 green, the spare-cell islands in yellow](runs/sic_top_route.png)

The routed top of run rel-15: the four nodes in a row along the north, and the strip with the
ring node, launch, estimation, order unit and slicer along the south, with its 32 spare-cell
islands marked yellow. The routed node is in `runs/sic_node_route.png`.

## Releases

| Release | Commit | What it is | Run |
|---|---|---|---|
| 1.5 | e54f7eb | the three mends, a new layout of node and top; both levels signed off | rel-15 (views from b15) |
| 1.4 | ae01795 | REALIGN after the first launch and ID 0x5C12, a metal-only ECO on the 1.3 top from its spare cells; node, 1.3 top and ECO'd top signed off | rel-14 (ECO'd views from e16) |
| 1.3 | 0e56e5f | new base layers with release 1.2's function, spare-cell islands at both levels; both levels signed off | rel-13 (views from b14 and b13) |
| 1.2 | 7a18c34 | symmetric LLRs and ID 0x5C11, an ECO on the 1.1 top; node, 1.1 top and ECO'd top signed off | rel-11 |
| 1.1 | 11083f4 (build inputs of ee98ce9) | both levels signed off | rel-10 |
| 1.0 | 0e40fdd | node signed off, top open on mutants | rel-8 |

To rebuild an earlier release, check out its commit and run `make signoff` there. Release
1.4's `make signoff` builds both 1.3 levels and applies its ECO (`eco/`, which later commits
keep but no longer build). The lock check compares a commit's limits files, reference model
and bench cases with the locked copies of your workspace.

## Targets and results

The release run rel-15 is `make signoff THREADS=8 SIGNOFF_CORES=8` in a clone that first ran
at 10fdc06 and, after that attempt failed, went on at adcee95 from the stages whose inputs had
changed. The committed views of run b15 were pulled in before each level's sign-off, so the
node was signed off at 10c3774 and the top at d98dc6d; neither commit changes a build input.
The node and the top read SIGNOFF PASS, with 28 and 29 checks passed, `rebuilt` at both. The
node's own checks pass 8 of 8 in the run. The top's flat timing check failed there on 8
unconstrained endpoints, the new reset synchronisers' D pins, because the check did not refer
the raw resets to a clock as the node constraints do; the release commit e54f7eb mends the
check, and the top's own checks, run again at e54f7eb on the same layout, pass 9 of 9 (all
eight but flat timing had passed in the make run as well). The hand-off of both levels then ran on the same build. rel-15's manifests and views equal b15's, a second build of
the same inputs (`runs/signoff_rel15.rst`). Slack is at SS for setup and FF for hold. Figures
that rest on the memories' typical-only views are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, re_cycles x macs | at most 64 | 16 x 4 = 64 | rel-15 (bench) | d98dc6d |
| Bench runs | all pass | 18 of 18 items at the node, 21 of 21 at the top, `update_waiting` and `noise_write` among them | rel-15 | d98dc6d |
| Mutants caught, all modules / control | 85% / 70% | node 93.3% / 90%; top 90% (27 of 30) / 95% | rel-15 | d98dc6d |
| Coverage, lines and branches | 90% | node 100% / 100%; top 99.4% / 98.9% | rel-15 | d98dc6d |
| Node sign-off | SIGNOFF PASS | **PASS**, 28 passed, `rebuilt` included | rel-15 node | 10c3774 |
| Node setup / hold, func and shift | 0 / 0 | +12.0 ps SS / +6.1 ps FF; shift +279.0 ps / +6.1 ps | rel-15 | 10c3774 |
| Node clock slew at TT | 60 ps | 37.7 ps | rel-15 | 10c3774 |
| Node outline | at most 18,000 um2 | 17,934.6 um2 (133.92 um square) | rel-15 | 10c3774 |
| Node cells, utilization | at most 72,000 logic cells | 35,793 logic, 46,971 placed, 58.0% | rel-15 | 10c3774 |
| Node router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-15 | 10c3774 |
| Node static IR drop | 1.0% | 0.755% | rel-15 | 10c3774 |
| Node power, workload (estimate) | | 44.6 mW | rel-15 | 10c3774 |
| Node spare cells (own target) | about 1% of the cell area, every register within 25 um of each kind | 35 islands, 60.7 um2 (0.90%), worst 18.1 um | rel-15, own spares | 10c3774 |
| Node clock tree, SLVT share, hold-buffer area | pass, 32%, under 10% | pass, 3.13%, 6.17% | rel-15, own checks | 10c3774 |
| Node scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-15, own checks | 10c3774 |
| Front-end reset against the sample FIFO, gate netlist with TT delays (own test) | no offset outside the plan's two outcomes | none of 466 offsets (the 1.4 node: 12) | ig-1.5, ig-1.4 | a473ab3 |
| Top sign-off | SIGNOFF PASS | **PASS**, 29 passed, `rebuilt` and `levels` included | rel-15 top | d98dc6d |
| Top setup / hold, func | 0 / 0 | +9.6 ps SS / +8.0 ps FF | rel-15 | d98dc6d |
| Top setup / hold, shift | 0 / 0 | +700.3 ps SS / +8.0 ps FF | rel-15 | d98dc6d |
| Top clock slew at TT; clk_scan port skew, SS | 60 ps; 500 ps | 42.7 ps; 42.8 ps | rel-15 | d98dc6d |
| Top outline | at most 123,000 um2 | 122,614.7 um2 (595.19 x 206.01 um) | rel-15 | d98dc6d |
| Top router violations, drc, lvs | 0, 0, pass | 0, 0, pass | rel-15 | d98dc6d |
| Top static IR drop; both levels together | 1.9%; 3% per rail | 1.17% (VDD), 1.16% (VSS); both levels together not measured in rel-15 | rel-15 | d98dc6d |
| Top power, workload (estimate) | | 201.0 mW with the four nodes | rel-15 | d98dc6d |
| Top cells, utilization | at most 42,000 logic cells | 23,335 logic, 34,058 placed, 64.9% | rel-15 | d98dc6d |
| Top spare cells (own target) | about 1% of the cell area, every register within 25 um of each kind | 32 islands, 55.5 um2 (1.09%), worst 22.9 um | rel-15, own spares | d98dc6d |
| Flat clk_core skew, not offset, SS / FF | 100 ps | 75.9 ps / 80.4 ps | rel-15, own clock_tree | d98dc6d |
| Flat clk_core insertion from the block pin | 590 ps | 537.4 ps SS, 369.8 ps FF | rel-15, own clock_tree | d98dc6d |
| Flat timing, func setup / hold | 0 / 0 | +9.6 ps SS / +6.1 ps FF, no unconstrained endpoint | rel-15, own flat_timing | e54f7eb |
| Flat timing, shift setup / hold | 0 / 0 | +480.9 ps SS / +6.1 ps FF | rel-15, own flat_timing | e54f7eb |
| Top SLVT share, hold-buffer area | 32%, under 10% | 4.81%, 6.28% | rel-15, own checks | d98dc6d |
| Top scan shift, four-state reset, placement, floorplan | pass | pass, all 8 chains | rel-15, own checks | e54f7eb |
| Builds agree | the manifests' files and views identical | node and top manifests, LEFs, Liberty views and spare tables equal b15's; 53 of the 54 stage files equal, the top's global-route database differs | rel-15, b15 | d98dc6d |
| Hand-off, read back | written and read back | 13 files at each level, read back in func and shift at SS, TT and FF within 0.7 ps (node) and 2.0 ps (top) of sign-off's worst slacks | rel-15 | d98dc6d |
| CI from a clean clone | passes, about 20 minutes | passes in 28 min (ci-23) and 29 min beside two builds (ci-22) | ci-23, ci-22 | 88579e5, 10c3774 |

## Status

Closed: the specification, the reference model, the RTL at full size with MACS = 4, the
testbench with coverage and mutants at both levels, both levels built to GDS with their
spare-cell islands by one `make signoff` and signed off with their builds held to the committed
manifests and views (`rebuilt`), the flat clock tree and flat timing across the hierarchy in
both modes, scan shift through every chain and the four-state reset at every level, and the
spare-cell check with its table in the hand-off. Release 1.5's three mends each have a test that
fails on the release 1.4 design and passes now: the bench runs `update_waiting` and
`noise_write`, and `make node-ingest-gatesim`, which sweeps a front-end reset across the core
edge that stores an RE's last beat on the node's gate netlist with cell delays (12 of 466
offsets give a mixed RE on the 1.4 node, none on the mended one; `runs/fault_mends.rst`). The
top's crossing waivers at the node pins now take only crossings between a pin and top
registers of the pin's own clock, and a planted clk_ring to clk_core crossing through a node
pin fails the crossings check (`runs/crossing_waivers.rst`).

Open:

- The clock pins of 19 of the top's 49 clock gates (14 in `u_slicer`, 5 in `u_order`) see
  more than 60 ps of slew at TT, up to 106.1 ps at `u_slicer/g_context[15]`, in run b15's
  final top (OpenSTA at TT with the extracted parasitics). Sign-off holds register clock pins
  to 60 ps, and that is all that its clock slew check reads. Ten of these gates hang, with 15
  leaf buffers, on one BUFx12f at the tree's fifth level (`clkbuf_5_25_0_core_clock`, 55 fF),
  and the flow's clock-pin slew repair leaves clock gates alone to keep their place in the
  tree's balance. Release 1.4 had the same cause at 65.4 ps on one gate.
- `signoff/pending` keeps the row for CI's early run on the synthesised top, where 5 of the
  functional SDC's 19 exceptions match no path, since the clk_scan arcs they concern exist
  only in the routed node's merged views and the scan_out false path only once the chains are
  stitched (run ci-14); it does not apply to a run on the layout.
- rel-15 is not one clean run: its first attempt at 10fdc06 failed (a node slew after the ECO
  and a legaliser stop in the top's clock tree), and the same clone then went on at adcee95
  from the stages whose inputs changed, with the views of run b15 pulled in before each
  level's sign-off (`runs/signoff_rel15.rst`). A clean `make signoff` of e54f7eb in one piece
  was not run.
- OpenROAD databases from global routing on do not always repeat byte for byte: rel-15 and b15
  differ in the top's `5_1_grt.odb` alone, and every file written after it is equal
  (`runs/checksums_rel15.txt`); the cause is not found.
- The top's mutant draw leaves three survivors inside the nodes and one control survivor (90%
  and 95%, over the bars): a stuck output of node2's front-end port reset synchroniser
  (`u_fe_port_reset`), a slot compare in node3's chain, node3's `gram_done` stuck at 1 and
  node3's estimate hold flag. The node's own draw leaves four (a slot-rank constant, the Gram
  former's scaling flag, the cancel unit's job push and a bit of the ring request delay). No
  test was added for them in this release.

Left as it is:

- The IDs still read 0x5C12 at the top and 0x5C02 at the nodes, as in release 1.4; the chip's
  own revision register tells the two releases apart, as it did for releases 1.2 and 1.3.
- The gate-level reset sweep leaves out metastability (Icarus evaluates no timing check),
  wires, corners other than TT and the routed netlist, and runs the mended node at one clk_fe
  phase. The outcome in which a forced FIFO write sets MISFRAME never appeared on the 1.4 node,
  since its flush reached MISFRAME's register first; it rests on path delays alone.
- The core reset still gates `fe<n>_tready` asynchronously, as the interface asks. The only
  front-end register that it reaches is the one that counts the port's beats, which the
  front-end half resets on its own clock in the following cycles.
- `update_waiting` does not test a waiting update of the same group, and `noise_write` cannot
  tell from the ports whether a write landed while the layers were computed; its delays are
  set for the present design's update timing.
- The crossing waivers at the node pins follow pin names, so a node pin whose clock changed
  under the same name would still be waived (run cw5); no configuration key names a clock.
- `scripts/gate_netlist.py`'s cell models cannot be used with `iverilog -gspecify` as they
  are; the reset sweep patches its own copy.
- The node's hold slack is +6.1 ps at FF and the top's +8.0 ps, the top's on a scan path into
  `u_slicer`.
- The stage stamps count `THREADS`, so a make call at another count rebuilds every stage it
  reaches. The Makefile's default is 8, the count of every release run.
- The top trunk puts clk_core 227 to 264 ps after the block pin at the node pins at SS (b15's
  clock tree report, placement parasitics), over the plan's 180 ps trunk budget; the flat
  insertion stays within its limit.
- With every estimate 22 dB below full scale, the model, and the RTL bit for bit, decide 14.6%
  of symbols wrongly, against 0.5% without rounding the cancellation terms to the residual's
  LSB; at 18 dB below none are lost (design review U3, case `weak`). The design is unchanged.

`signoff` is the machine's sign-off command, and this project needs it: only its SIGNOFF
PASS counts as signed off. Release 1.5's figures are in `runs/signoff_rel15.rst` and the
mends in `runs/fault_mends.rst`; release 1.4's are in `runs/signoff_rel14.rst` and
`runs/eco_realign.rst`, release 1.3's in `runs/signoff_rel13.rst`, release 1.2's in
`runs/signoff_rel11.rst`, release 1.1's in `runs/signoff_rel10.rst` and release 1.0's in
`runs/signoff_rel8.rst`.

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
counts change. Keep `THREADS` at its default of 8, the count of every release run: the stamps
count it, so a call at another count rebuilds every stage it reaches, and only builds at the
same counts give the same files.

    make node-gds node-views node-spares THREADS=8                          # node to GDS, routed views, spare table
    make top-gds top-views top-spares THREADS=8 NODE_VIEWS=build/sic_node/views   # top on the routed node's views
    make signoff THREADS=8         # both levels from scratch, the sign-off command and the own checks
    make handoff THREADS=8         # views, GDS, netlists, SPEF, SDC and spare tables of the node and the top
    python3 scripts/ingest_reset_gatesim.py   # the sample FIFO's front-end reset on the node's gate netlist with delays

`make signoff` takes about MAKE_HOURS on 8 cores (rel-15). It runs `signoff run` on the node, then
on the top, and `scripts/own_checks.sh` on both, which covers what the sign-off command does
not measure: scan shift through every chain, a four-state reset simulation, flat timing across
the hierarchy, clock insertion, skew and offset groups, SLVT share, hold-buffer area,
placement and floorplan targets, and the spare cells. `scripts/stage_checksums.py` lists or
compares the files of every stage of two builds. The reference cases in `tests/cases/` are
regenerated by `python3 model/gen_cases.py`, and the two update timing cases
(`update_waiting`, `noise_write`) by `python3 scripts/gen_update_cases.py`.

## RTL freeze

The RTL of both levels was frozen at commit f301df6. Since then it changed five times, each
time for the reason named in the commit: 4c39568 (node_ingest.sv, a bench case from the
interface specification failed: MISFRAME after a front-end reset), b9fdb62 (top_launch.sv,
slot-occupancy assertions outside synthesis for design review S2; the netlist is unchanged),
376c501 (top_slicer.sv and sic_top.sv, release 1.2's symmetric LLR saturation and ID 0x5C11,
which release 1.2 had carried as a patch), 04d18e1 (release 1.4's REALIGN change and ID
0x5C12 taken from its patch, and the three mends of release 1.5 in top_est.sv, top_order.sv,
node_ingest.sv and async_fifo.sv) and 10fdc06 (top_est.sv, the waiting group blocked from the
last beat's send, not from SETTLE).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the memory models for simulation |
| `tb/` | the top-level testbench, selected by `+test=NAME`, and the node's gate-level reset bench |
| `model/` | the reference model and the case generator |
| `tests/` | pytest checks and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes of both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the spare-cell mix and the layout pictures |
| `scripts/` | own checks, CI and hand-off drivers |
| `views/` | checksum manifests, LEFs, Liberty views and spare tables of the node and the top (run b15) |
| `eco/` | release 1.4's RTL and bench patch, its ECO scripts on the 1.3 top and its sign-off configuration; they run at commit ae01795 and are no longer part of the build or CI |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, the integration notes and the skew schedule |
| `runs/` | the run table and a record of each run that decided something |
