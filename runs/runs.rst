Runs
====

Every run that decided something, in order. ``runs/signoff.csv`` is written by ``signoff run
--record`` (from ``make signoff``) and holds rel-15's figures for the node and the top. Slack is in ps at the slow corner (setup, SS,
0.63 V, 100 C) and the fast corner (hold, FF), with ideal clocks and placement parasitics,
5% derates, 10% on the typical-only memory views and the specification's uncertainty. Figures
that rest on the memories' typical-only views are estimates. From the clock tree on, clocks
are propagated, and routed runs use extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS setup
     - TNS setup
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - node-p1
     - sic_node
     - global placement
     - -2124
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `node_placement.rst`_
   * - node-p2
     - sic_node
     - global placement
     - -505.6
     - -353,782
     - -9.0
     - n/a
     - n/a
     - 6,519
     - `node_placement.rst`_
   * - node-p3
     - sic_node
     - global placement
     - -4.0
     - -89.1
     - -8.2
     - n/a
     - n/a
     - 6,077
     - `node_placement.rst`_
   * - node-p4
     - sic_node
     - global placement
     - -7.4
     - -118.0
     - -9.0
     - n/a
     - n/a
     - 6,072
     - `node_placement.rst`_
   * - rel-1
     - sic_node
     - global placement
     - -4.9
     - -117.2
     - -19.0
     - n/a
     - n/a
     - 6,072
     - `node_placement.rst`_
   * - top-p1
     - sic_top
     - global placement
     - -1565.6
     - n/a
     - +1.8
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - rel-1
     - sic_top
     - global placement
     - -1148.6
     - -352,256
     - +1.9
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - rel-2
     - sic_top
     - global placement
     - -752.7
     - -253,092
     - +4.3
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - bench-1
     - sic_top bench
     - RTL simulation, 10 of 10 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`_
   * - mutants-1
     - sic_top mutants
     - stopped: no-mutant run failed on the Yosys reading
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`_
   * - mutants-2
     - sic_top mutants
     - 24 of 30 and 17 of 20 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`_
   * - top-p5 to top-p7
     - sic_top
     - global placement (variant, not kept)
     - -39.8
     - -45
     - +1.3
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - t4-a
     - sic_top
     - global placement
     - -154.1
     - -15,548
     - +1.8
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - t4-c
     - sic_top
     - global placement
     - -53.5
     - -236
     - -0.6
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - t4-e
     - sic_top
     - global placement (f301df6)
     - -20.5
     - -52
     - -0.9
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - node-r1
     - sic_node
     - routed, GDS, views, full sign-off (FAIL)
     - -16.3 (scan_in[0]); clk_core +12.1
     - -16.3
     - -11.8
     - 0
     - 0
     - 6,522
     - `node_route.rst`_
   * - so_top2, so_node2
     - both, sources
     - bench 12 of 12, coverage and mutants pass
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_
   * - rel-3
     - both, CI
     - clean clone of a97bf14, 28 min 47 s; every step passed but the early top (scan_out exception, now pending)
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_
   * - so_top_src
     - sic_top, sources
     - lock, design, bench, coverage and mutants pass on f301df6
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_
   * - node-r2
     - sic_node
     - routed on 81ddaea constraints; sign-off so_pre stopped before ir and drc
     - -15.5 (scan_in[0])
     - -15.5
     - -10.4 (shift -184 at SS)
     - 0
     - 0
     - 6,459
     - `node_route.rst`_
   * - top-r1
     - sic_top
     - routed and GDS on the 1368302 placement; sign-off stopped early
     - -31.7
     - -51.4
     - -2.6
     - 0
     - 0
     - about 5,300
     - `top_route.rst`_
   * - rel-4
     - both, CI
     - clean clone of b8121ce, 28 min 11 s; every step passed
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_

   * - ci-5
     - both, CI
     - clean clone of c1ce93b, 31 min 13 s under load; failed the early node check (the
       scan_in exception left a crossing unbounded)
     -
     -
     -
     -
     -
     -
     - `signoff_rel5.rst`_
   * - rel-5 node
     - sic_node
     - make signoff from a clean clone, node inputs of 1f82020; sign-off on d8eb99b: OPEN,
       23 passed, rtl, electrical and constrained open
     - +9.6
     - 0
     - +7.9 (shift +0.6)
     - 0
     - 0
     - 6,983
     - `signoff_rel5.rst`_
   * - n6
     - sic_node
     - scratch build with every chain starting on the core tree, to final
     - +14.9
     - 0
     - +5.5
     - 0
     - 0
     - n/a
     - `signoff_rel5.rst`_
   * - rel-5 top
     - sic_top
     - placed on the routed node's views; route stopped at the guard twice, then detailed
       routing stopped unconverged (639 markers after nine iterations) on 5397f29
     -
     -
     -
     -
     -
     -
     - `signoff_rel5.rst`_
   * - ci-6
     - both, CI
     - clean clone of 776744c, empty HOME, 31 min 3 s beside the top's routing; every step
       passed (early top OPEN under its pending row)
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_
   * - rel-6 node
     - sic_node
     - make signoff from a clean clone of db3fa43, with the timing ECO; sign-off OPEN, 24
       passed, slack (hold) and clocks (TT clock slew) open; own checks all pass
     - +10.3
     - 0
     - -3.76 (shift -3.76)
     - 0
     - 0
     - 6,658
     - `signoff_rel6.rst`_
   * - t8
     - sic_top
     - scratch, rel-5's node views: top synthesis without FSM extraction, the order table's pin
       channel; placed -104.5, after the tree -7.6 / +7.8; global route ended with 6 overflows
     - -104.5 (placed)
     -
     - +7.8 (tree)
     - 6
     -
     - n/a
     - `signoff_rel6.rst`_
   * - t10
     - sic_top
     - scratch as t8, order fence 0.52 to 0.70; global route without overflow, setup -157.7 after
       repair, stopped at the guard
     - -157.7
     - n/a
     - -10.8
     - 0
     -
     - n/a
     - `signoff_rel6.rst`_
   * - rel-6 top, first attempt
     - sic_top
     - on rel-6's node views with the order fence at 0.56 to 0.70: 162 overflows at global
       route, setup -518.8 after repair; stopped and rebuilt with t10's fence
     - -518.8
     - -25,064
     - -36.5
     - 162
     -
     - n/a
     - `signoff_rel6.rst`_

   * - rel-6 top
     - sic_top
     - make signoff on f75fb8b; detailed routing unconverged (3,802 markers after six
       iterations) and stopped; taken on with five iterations on 12fd060; sign-off FAIL, 7
       passed, 10 open, 12 failing only on stale rows
     - -124.0
     - -5,674
     - -33.8 (shift -229.8)
     - 0
     - 29,477
     - 4,983
     - `signoff_rel6.rst`_
   * - ci-7
     - both, CI
     - clean clone of 7138e85, empty HOME, 27 min 49 s beside the node's sign-off; every step
       passed (early top OPEN under its pending row)
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_

   * - rel-7 node
     - sic_node
     - make signoff from a clean clone on a new machine, node inputs of 1f09626 (ECO with TT
       clock slew and hold rounds on the extracted wires); sign-off **PASS**, 26 passed, on
       8f7867b; own checks all pass
     - +10.0
     - 0
     - +6.0 (shift +6.0)
     - 0
     - 0
     - 6,658
     - `signoff_rel7.rst`_
   * - t11
     - sic_top
     - scratch, rel-7's placed node views: fences stop at the memories; placed -31.9 (from
       -186.2 with the pile-up), 0 router markers in seven iterations; full sign-off found the
       lost patches, the flush jogs, the tie buffers and the scan crossing entry
     - -18.9
     - -18.9
     - +4.5
     - 0
     - 27,256 (lost patches)
     - n/a
     - `signoff_rel7.rst`_
   * - rel-7 top
     - sic_top
     - make signoff on 6c6493c; 0 router markers; sign-off OPEN, 25 passed, slack,
       electrical and constrained open (second run, GDS of 43616b4); own checks 5 of 8 pass
     - -3.6
     - -6.0
     - -27.7 (shift -3.0)
     - 0
     - 0
     - 4,972
     - `signoff_rel7.rst`_
   * - ci-8
     - both, CI
     - clean clone of ada9882, empty HOME, 22 min 2 s beside rel-7's top; every step passed
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_

   * - ci-9
     - both, CI
     - clean clone of b9cea14 (rel-7's flow with the functional SDC holding clk_scan and the
       merged GDS script), empty HOME, 19 min 45 s; every step passed
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_

   * - s2
     - sic_top
     - clock tree on rel-7's placement with the new node views, twice (final tree script)
     - +9.8
     - 0.0
     - +2.8
     - n/a
     - n/a
     - n/a
     - `clock_hierarchy.rst`_
   * - s3
     - sic_top
     - rel-7's placement through the new tree, route, finish and the first top ECO
     - +12.7
     - 0.0
     - -34.9 finish, +6.1 ECO
     - 0
     - 0 router violations
     - n/a
     - `clock_hierarchy.rst`_, `top_eco.rst`_
   * - s4
     - sic_node
     - rel-7's 6_final through the refactored ECO (TT clock-pin slew 59.96 to 46.85 ps)
     - +10.4
     - 0.0
     - +6.1
     - n/a
     - 0 router violations
     - n/a
     - `top_eco.rst`_
   * - rel-8 node
     - sic_node
     - sign-off: SIGNOFF PASS, 27 passed
     - +5.7
     - 0.0
     - +7.0
     - 0
     - 0
     - 6,686.5
     - `signoff_rel8.rst`_
   * - rel-8 top
     - sic_top
     - sign-off: SIGNOFF OPEN, 27 passed, mutants open; flat shift hold -24.7 ps at FF
     - +12.2
     - 0.0
     - +2.9 (shift)
     - 0
     - 0
     - 4,991.4
     - `signoff_rel8.rst`_

   * - ci-11, ci-12
     - both, CI
     - clean clones of 6112c57 and 9b07d06 (the hand-off tests), empty HOME, 20 min 15 s and
       20 min 20 s; every step passed
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_

   * - s7
     - sic_top
     - rel-8's routed top timed by sta with node views merged on every port and scan_en free
       in shift (func +12.2 / +6.2 unchanged; shift hold now -16.7 at the node1 inputs)
     - +12.2
     - 0.0
     - -16.7 (shift)
     - n/a
     - n/a
     - n/a
     - `scan_capture.rst`_
   * - s8
     - sic_top
     - rel-8's node, symmetric trunks and scan_en free; stopped at global route (-24.4 on
       ring-to-core crossings padded by the shift hold repair); second run stopped in the tree
       stage after the ring scan-leg loop (36 buffers)
     - -24.4
     - -130.8
     - +3.9
     - n/a
     - n/a
     - n/a
     - `clock_trunks.rst`_
   * - s9, s10
     - sic_top
     - the new ECO on rel-8's and rel-9's 6_final, stopped before routing (s10 checked bcf57aa)
     - +11.0
     - 0.0
     - +6.2
     - n/a
     - n/a
     - n/a
     - `top_eco.rst`_, `signoff_rel9.rst`_
   * - mut15
     - sic_top
     - bench with the node 3 cases (21 of 21) and mutants 26 of 30; gatesim on rel-8's netlists
       passed 24 of 24 (gs15)
     -
     -
     -
     -
     -
     -
     - `bench_and_mutants.rst`_
   * - ci-13
     - both, CI
     - clean clone of f8564c0, empty HOME, 32 min on a loaded machine; every step passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel9.rst`_
   * - rel-9 node
     - sic_node
     - sign-off: SIGNOFF PASS, 27 passed; all seven own checks pass
     - +5.7
     - 0.0
     - +7.0
     - 0
     - 0
     - 6,686.5
     - `signoff_rel9.rst`_
   * - rel-9 top
     - sic_top
     - sign-off: SIGNOFF FAIL, 26 passed; crossings and constrained fail
     - +10.3
     - 0.0
     - +6.2, +4.7 (shift)
     - 0
     - 0
     - 5,026.4
     - `signoff_rel9.rst`_
   * - x9, x9b, x9c
     - sic_top
     - ``--only`` runs on rel-9's layout: crossings pass with the new entries; a clk_scan-period
       bound passes constrained and fails the sdc limit
     -
     -
     -
     -
     -
     -
     - `signoff_rel9.rst`_
   * - x10
     - sic_top
     - ``--only constrained,slack,exceptions,sdc,crossings`` on rel-9's layout with the node
       ports' clk_scan arcs disabled in func: constrained, exceptions, sdc and slack pass;
       crossings fails without the two node-pin entries
     - +10.3
     - 0.0
     - +4.7 (shift)
     -
     -
     -
     - `scan_capture.rst`_
   * - e10
     - sic_top
     - the ECO up to its chains on rel-9's ``6_final`` with the clock moves followed: the ring
       input registers' clocks 4.8 to 5.6 ps later at SS, one chain stage each
     -
     -
     -
     -
     -
     -
     - `top_eco.rst`_
   * - ci-14
     - both, CI
     - clean clone of ee98ce9, empty HOME, 23 min beside rel-10's node stages; every step passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel10.rst`_
   * - rel-10 node
     - sic_node
     - sign-off: SIGNOFF PASS, 27 passed; all seven own checks pass
     - +5.7
     - 0.0
     - +7.0
     - 0
     - 0
     - 6,686.5
     - `signoff_rel10.rst`_
   * - rel-10 top
     - sic_top
     - sign-off: SIGNOFF PASS, 28 passed; all own checks pass
     - +18.0
     - 0.0
     - +6.1, +6.1 (shift)
     - 0
     - 0
     - 5,025.6
     - `signoff_rel10.rst`_
   * - ci-15
     - both, CI
     - clean clone of 2608d3b (rel-10's records), empty HOME, 24 min; every step passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel10.rst`_
   * - t_place1, t_place4, t_cts_p4, t_shift_p4
     - sic_top
     - placement, tree and shift repair rerun from rel-10's saved inputs: at 8 threads rel-10's
       placement byte for byte (12,254 cells mirrored), at 4 threads rel-9's (12,253), whose tree
       and shift repair then rebuild rel-9's databases byte for byte (734 shift cells)
     - -32.8 (placement)
     - -96.2
     -
     -
     -
     -
     - `top_repeat.rst`_
   * - t_dm4a, t_dm4b, t_dm8, t_dmcts, t_dmshift
     - sic_top
     - the proposed fixed-order mirroring in a scratch copy of flow/: placement byte-identical at
       4 and 8 threads and with another heap layout; tree +7.1 ps setup, +7.2 ps hold; 701 shift
       cells
     - -32.75 (placement)
     - -96.1
     -
     -
     -
     -
     - `top_repeat.rst`_
   * - e11
     - sic_top, ECO
     - the release 1.2 ECO on rel-10's routed top, 4 threads: 18 gates, 60 nets routed, 0 router
       violations; ``signoff/sic_top_eco.toml`` 30 passed, record failed (no row yet);
       cells_added 18, nets_rerouted 61; own checks on it
     - +18.0
     - 0.0
     - +6.1
     - 0
     - 0
     - 5,027.9
     - `eco_llr.rst`_
   * - ci-16
     - both, CI
     - clean clone of 42b8029, empty HOME, 21 min beside rel-11's node stages; every step passed,
       the ECO's patched copy with lock, design and bench among them
     -
     -
     -
     -
     -
     -
     - `eco_llr.rst`_
   * - rel-11 node
     - sic_node
     - sign-off: SIGNOFF PASS, 27 passed; all seven own checks pass; every file rel-10's
     - +5.7
     - 0.0
     - +7.0
     - 0
     - 0
     - 6,686.5
     - `signoff_rel11.rst`_
   * - rel-11 top
     - sic_top
     - released top built through its hold and slew ECO: placement drew the 12,253-cell
       mirroring (rel-9's placement), 734 shift cells; sign-off run by hand on the build
       afterwards: SIGNOFF PASS, 29 passed
     - +10.3
     - 0.0
     - +6.2
     - 0
     - 0
     - 5,026.6
     - `signoff_rel11.rst`_
   * - rel-11 ECO
     - sic_top, ECO
     - release 1.2 ECO on rel-11's top at 8 threads: 18 gates, 60 nets routed; sign-off:
       SIGNOFF PASS, 29 passed, frozen 6 of 6, cells_added 18, nets_rerouted 67; all eight own
       checks pass
     - +10.3
     - 0.0
     - +6.2, +6.2 (shift)
     - 0
     - 0
     - 5,028.9
     - `signoff_rel11.rst`_
   * - ci-17
     - both, CI
     - clean clone of 182048a (rel-11's records), empty HOME, 25 min beside the released top's
       sign-off on 6 cores; every step passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel11.rst`_

   * - e12
     - sic_top
     - the top's ECO with hold chains measured stage by stage to 8 ps, on rel-11's routed
       release 1.1 top and node views at 4 threads; flat hold after it: func none under 6 ps,
       shift no top-side pin under 6 ps
     - +11.0
     - 0.0
     - +8.0
     - 0
     -
     -
     - `flat_hold.rst`_
   * - ci-18
     - both, CI
     - clean clone of 2df9ff7, empty HOME, 24 min beside b13; failed: the placement check read
       the 35 spare flip-flops of the placed node as unclocked registers (fixed in fd843d0)
     -
     -
     -
     -
     -
     -
     - `signoff_rel12.rst`_
   * - b13 node
     - sic_node
     - clean clone of c284d0e to the finish stage, then brought to 2df9ff7 before the node's
       ECO (build inputs of 19d4f0f); sign-off: 27 passed, rebuilt failed (no committed views
       yet); all eight own checks pass; views committed in 19d4f0f
     - +13.4
     - 0.0
     - +2.7
     - 0
     - 0
     - 6,744.5
     - `signoff_rel12.rst`_
   * - b13 top
     - sic_top
     - the top from 15fdd54's ECO stage on (build inputs of 19d4f0f); 35 spare islands, 10,898
       cells mirrored; sign-off: 28 passed, levels failed (the node's report read FAIL); own
       checks 8 of 9, flat shift hold -3.3 ps at ``u_softbuf/out_payload[0]``
     - 0.0 (latch), +10.3 (flop)
     - 0.0
     - +7.5
     - 0
     - 0
     - 5,066.1
     - `signoff_rel12.rst`_

   * - ci-19
     - both, CI
     - clean clone of 80bcbde, empty HOME, 22 min beside rel-12's top sign-off; every step
       passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel12.rst`_
   * - rel-12 node
     - sic_node
     - release run, clean clone of 19d4f0f at 8 threads: SIGNOFF PASS, 28 passed with
       ``rebuilt``; own checks 8 of 8; every file b13's but the global-route database
     - +13.4
     - 0.0
     - +2.7
     - 0
     - 0
     - 6,744.5
     - `signoff_rel12.rst`_
   * - rel-12 top
     - sic_top
     - same run: SIGNOFF FAIL, 28 passed, ``rebuilt`` failed on the Liberty views' group
       order; every database, the GDS, netlist and SPEF b13's
     - 0.0 (latch), +10.3 (flop)
     - 0.0
     - +7.5
     - 0
     - 0
     - 5,066.1
     - `signoff_rel12.rst`_
   * - p13
     - sic_top
     - the top's ECO with a stage taken out again when it leaves functional setup under 10 ps,
       on b13's routed top: stopped, remove_buffers did not find the stage by its name and
       the incremental global route failed (GRT-0703)
     -
     -
     -
     -
     -
     -
     - `flat_hold.rst`_
   * - p14
     - sic_top
     - the top's ECO with hold chains moved ahead of a side pin where the endpoint lacks setup,
       on b13's routed top, six threads: flat shift hold from -3.3 to +2.7 ps (node clock
       pins), the four out_payload registers chained at their AO21's A2 input
     - 0.0 (latch)
     - 0.0
     - +7.5
     - 0
     -
     -
     - `flat_hold.rst`_
   * - p15
     - sic_top
     - ``pin_access`` on b14's ``4_shift.odb``, twice at four threads and twice at one: all four
       databases identical, so pin access alone does not make the global-route databases differ
     -
     -
     -
     -
     -
     -
     - `build_repeat.rst`_
   * - b14 node
     - sic_node
     - clean clone of a457a62, brought to 71fbad9 in the finish stage, before the node's ECO;
       every file equal to b13's; sign-off (at 0e56e5f): SIGNOFF PASS, 28 passed; own checks
       8 of 8
     - +13.4
     - 0.0
     - +2.7
     - 0
     - 0
     - 6,744.5
     - `signoff_rel13.rst`_
   * - b14 top
     - sic_top
     - same clone, 96 min for both levels; ECO chains ``out_payload[0..3]`` at their AO21 A2
       inputs, netlist and Liberty views committed in 0e56e5f; sign-off: SIGNOFF PASS, 29
       passed; own checks 9 of 9
     - 0.0 (latch), +10.3 (flop)
     - 0.0
     - +7.5
     - 0
     - 0
     - 5,066.5
     - `signoff_rel13.rst`_
   * - rel-13 node
     - sic_node
     - release run, clean clone of 0e56e5f at 8 threads: SIGNOFF PASS, 28 passed with
       ``rebuilt``; own checks 8 of 8; every file b14's
     - +13.4
     - 0.0
     - +2.7
     - 0
     - 0
     - 6,744.5
     - `signoff_rel13.rst`_
   * - rel-13 top
     - sic_top
     - same run: SIGNOFF PASS, 29 passed with ``rebuilt`` and ``levels``; own checks 9 of 9; all 54
       stage files of both levels equal b14's
     - 0.0 (latch), +10.3 (flop)
     - 0.0
     - +7.5
     - 0
     - 0
     - 5,066.5
     - `signoff_rel13.rst`_
   * - ci-20
     - both, CI
     - clean clone of 0e56e5f, empty HOME, 23 min beside rel-13's top sign-off; every step
       passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel13.rst`_

   * - e15
     - sic_top ECO
     - the release 1.4 ECO by hand on rel-13's top, in development: first route without the
       router's patches (routing: 39 Min_Area on M2, 11 on M3), then 5 Corner_Spacing to held
       nets, then three rounds with the neighbours kept regular: 37 nets, 0 violations;
       frozen, goals (0 cells added or removed, 37 nets rerouted), equiv, rtl, routing, drc,
       lvs, slack, bench, coverage, mutants and gatesim pass; own checks 9 of 9
     - 0.0 (latch)
     - 0.0
     - +7.1
     - 0
     - 0
     - 5,066.5
     - `eco_realign.rst`_
   * - e16
     - sic_top ECO
     - ``make eco eco-manifest`` in a clean clone of 267e382 on a copy of b14's build: only the
       ECO's stages ran, three routing rounds as in e15, and its netlist, DEF, SPEF and GDS
       equal e15's; its manifest, LEF, Liberty views and spare table are committed under
       ``views/sic_top_eco/``
     - 0.0 (latch)
     - 0.0
     - +7.2
     - 0
     - 0
     - 5,066.5
     - `eco_realign.rst`_
   * - ci-21
     - both, CI
     - clean clone of ae01795, empty HOME, 23 min beside rel-14's node build; every step
       passed, the ECO's design and bench (21 of 21) among them
     -
     -
     -
     -
     -
     -
     - `eco_realign.rst`_
   * - rel-14 node
     - sic_node
     - release run, clean clone of ae01795 at 8 threads: SIGNOFF PASS, 28 passed with
       ``rebuilt``; own checks 8 of 8; every file rel-13's
     - +13.4
     - 0.0
     - +2.7
     - 0
     - 0
     - 6,744.5
     - `signoff_rel14.rst`_
   * - rel-14 top
     - sic_top (1.3)
     - same run: SIGNOFF PASS, 29 passed with ``rebuilt`` and ``levels``; own checks 9 of 9;
       five databases differ from rel-13's, no written file
     - 0.0 (latch), +10.3 (flop)
     - 0.0
     - +7.5
     - 0
     - 0
     - 5,066.5
     - `signoff_rel14.rst`_
   * - rel-14 ECO
     - sic_top (1.4)
     - same run: the ECO on rel-14's 1.3 top, three rounds, 37 nets; SIGNOFF PASS, 30 passed
       with ``frozen``, ``rebuilt``, ``goals`` and ``levels``; own checks 9 of 9; every
       file e16's
     - 0.0 (latch), +10.3 (flop)
     - 0.0
     - +7.2
     - 0
     - 0
     - 5,066.5
     - `signoff_rel14.rst`_
   * - cw1 to cw6
     - sic_top (1.5 sources)
     - crossings alone on a placed scratch top: old waivers pass a planted clk_ring and
       clk_core pair through node pins (cw2); new ones fail it (cw4) and pass the top as it is
       (cw3, cw6, 925 crossings); a node pin's clock changed under its name still passes (cw5)
     -
     -
     -
     -
     -
     -
     - `crossing_waivers.rst`_
   * - ig-1.4, ig-1.5
     - sic_node (synthesized)
     - front-end reset swept over 466 offsets on the gate netlist with TT cell delays: 1.4
       node 12 offsets BAD (190 to 212 ps, an RE with the previous RE's beat 3), mended node none
     -
     -
     -
     -
     -
     -
     - `fault_mends.rst`_
   * - rel-15a node
     - sic_node
     - first attempt, clean clone of 10fdc06: SIGNOFF FAIL, ``rebuilt`` (release 1.4's views
       committed) and ``electrical`` (est_wr_data[88]_reg/D at 338.4 ps after the node ECO)
     - +13.6
     - 0.0
     - +6.1
     - 0
     - 0
     - 6,729.7
     - `signoff_rel15.rst`_
   * - rel-15a top
     - sic_top
     - same run: stopped in the clock tree stage, DPL-0017 after 18 clock buffers joined a
       fence from outside it
     - -
     - -
     - -
     - 0
     - -
     - -
     - `signoff_rel15.rst`_
   * - ci-22
     - both, CI
     - clean clone of 10c3774, empty HOME, 29 min beside b15's and rel-15's builds; every step
       passed, the new bench runs and script tests among them
     -
     -
     -
     -
     -
     -
     - `signoff_rel15.rst`_
   * - ci-23
     - both, CI
     - clean clone of 88579e5 (the release records), empty HOME, 28 min; every step passed
     -
     -
     -
     -
     -
     -
     - `signoff_rel15.rst`_
   * - b15
     - both
     - second clean clone of 10fdc06, taken to adcee95 and built on from the stages that
       changed; its views, spare tables and manifests are the committed ones
     - +12.0 (node), +9.6 (top)
     - 0.0
     - +6.1 (node), +8.0 (top)
     - 0
     - 0
     - 6,730.5 (node), 5,090.2 (top)
     - `signoff_rel15.rst`_
   * - rel-15 node
     - sic_node
     - release run, first attempt's clone at adcee95 from the node ECO on: SIGNOFF PASS, 28
       passed with ``rebuilt``; own checks 8 of 8; every file b15's
     - +12.0
     - 0.0
     - +6.1
     - 0
     - 0
     - 6,730.5
     - `signoff_rel15.rst`_
   * - rel-15 top
     - sic_top
     - same run, from synthesis: SIGNOFF PASS, 29 passed with ``rebuilt`` and ``levels``;
       own checks 8 of 9 in the run (flat timing), 9 of 9 with the mended check; every file b15's but ``5_1_grt.odb``
     - +9.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 5,090.2
     - `signoff_rel15.rst`_

.. _node_placement.rst: node_placement.rst
.. _top_placement.rst: top_placement.rst
.. _bench_and_mutants.rst: bench_and_mutants.rst
.. _node_route.rst: node_route.rst
.. _top_route.rst: top_route.rst
.. _signoff_rel5.rst: signoff_rel5.rst
.. _signoff_rel6.rst: signoff_rel6.rst
.. _signoff_rel7.rst: signoff_rel7.rst
.. _signoff_rel8.rst: signoff_rel8.rst
.. _clock_hierarchy.rst: clock_hierarchy.rst
.. _top_eco.rst: top_eco.rst
.. _signoff_rel9.rst: signoff_rel9.rst
.. _scan_capture.rst: scan_capture.rst
.. _clock_trunks.rst: clock_trunks.rst
.. _signoff_rel10.rst: signoff_rel10.rst
.. _top_repeat.rst: top_repeat.rst
.. _eco_llr.rst: eco_llr.rst
.. _signoff_rel11.rst: signoff_rel11.rst
.. _flat_hold.rst: flat_hold.rst
.. _signoff_rel12.rst: signoff_rel12.rst
.. _build_repeat.rst: build_repeat.rst
.. _signoff_rel13.rst: signoff_rel13.rst
.. _eco_realign.rst: eco_realign.rst
.. _signoff_rel14.rst: signoff_rel14.rst
.. _fault_mends.rst: fault_mends.rst
.. _crossing_waivers.rst: crossing_waivers.rst
.. _signoff_rel15.rst: signoff_rel15.rst
