Second full sign-off pass (rel-6)
=================================

Run rel-6 is ``make signoff`` in a clean clone of db3fa43, with an empty build folder, 8
threads for the flow stages and 8 cores for each ``signoff run``. The node was built from
synthesis through its timing ECO to GDS and views on db3fa43's node inputs, which are those
of main since 776744c. The top's changes of 940f4e6, 3e4ebf1, d0dc012 and 5782f72 were pulled
into the clone before the top's stages began; none of them touches a node input, so no node
stage reran. Slack is in ps, setup at SS and hold at FF unless stated. Paths that touch the
memories rest on their typical-only views and are estimates.

Node
----

New in this run against rel-5: synthesis maps register arrays word by word and leaves out FSM
extraction, every scan chain starts on the core tree and the ``scan_in`` exception names
clk_core, the global-route hold margin is 14 ps, and ``make signoff`` runs the timing ECO
(``flow/node/eco.tcl``) on the finished database and signs off its result (``6_eco``).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement, ideal clocks
     - -6.2
     - -18.8
     - worst of SS and FF
   * - clock tree and repair
     - -0.4
     - +4.2
     - clk_core spread 78.2 ps at SS, derated
   * - shift-mode hold repair
     - +251.3 (shift)
     - +9.8 (shift, FF)
     - 1,564 delay cells
   * - global route, after repair
     - 0.0
     - +13.2
     - 58 slew buffers, 1,371 hold buffers
   * - detailed route, extracted (6_final)
     - +12.3
     - -1.0
     - 0 markers
   * - timing ECO (6_eco)
     - +10.3
     - -3.8
     - 6 slew buffers, 12 hold buffers, 2 shift chains (3 buffers); 1,191 s
   * - sign-off, func
     - +10.3
     - -3.76
     - shift: setup +306.0, hold -3.76 at FF

The node's sign-off ran twice in this clone. The first run (first ``make signoff``) read
``SIGNOFF FAIL sic_node: 21 passed; failed: rtl, slack, clocks, electrical, constrained``:
rtl, electrical and constrained passed their items and failed only because their pending
rows had nothing left under them. The rows were removed (7138e85) and the second ``make
signoff`` in the same clone, with the node's stages up to date, ran it again:
``SIGNOFF OPEN sic_node (not signed off): 24 passed; open: slack, clocks``. Passed: size,
structure, design, grid, parasitics, corners, equiv, lvs, placement, crossings, electrical,
constrained, exceptions, sdc, bench, coverage (99.79% lines, 99.73% branches), macros, power
(44.56 mW), routing (0 router violations), ir (0.76% of the supply), drc (0 violations), rtl,
gatesim and mutants (93.3%, control 75%). The node has 46,417 placed cells at 57.6%
utilization (cell area 6,658 um2).

The two real misses, each with its row in ``signoff/pending``:

- ``slack``: hold -3.76 ps at FF in both modes at one endpoint of 15,974 (func),
  ``est_wr_data[25]_reg/QN`` to ``u_est.beat_data_q[31]_reg/SI``. The finish stage's
  database read -1.0 ps there; the ECO's rerouted database reads -3.8 ps.
- ``clocks``: clock slew 61.78 ps at TT against 60 ps on one pin of 7,807,
  ``u_ring_node.u_ring_reset_sync.u_stage1/CLK``. The node flow times only SS and FF.

Own checks on the node (``scripts/own_checks.sh node``) all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, all eight chains
     - pass, 112 s
   * - four-state reset
     - pass, no control output X or Z after reset
   * - SLVT share
     - 3.53% of 46,417 cells (limit 32%)
   * - hold-buffer area
     - 399.6 um2, 6.00% of the standard-cell area (limit under 10%; rel-5: 10.47%)
   * - clk_core insertion, SS / FF
     - 300.8 / 185.2 ps (limit 590)
   * - clk_core skew, not offset, SS / FF
     - 42.8 / 34.1 ps (limit 100)
   * - offset groups, SS
     - channel and Gram stores +25.6 and +27.8 ps (late, against an early plan), residual
       reads -29.7 ps, loop and hop-sum registers +6.7 ps
   * - clk_fe insertion, SS / FF
     - 192.1 / 119.9 ps (limit 350)
   * - placement, floorplan
     - pass

Top: changes and trials ahead of the top's build
------------------------------------------------

rel-5's top detailed routing was stopped unconverged with every marker in the 5 um in front of
the order table's pins: each memory has all 141 pins on its west edge on M4, and the order
unit's cells were packed up to the 2 um halo. Changes made for this run, each judged on
scratch builds on rel-5's routed node views:

- Floorplan: the rows that run into a memory's pin edge end 8 um short of it (a 6 um channel
  plus the halo). A placement blockage over the rows, tried first in t8, left 1,908 cells that
  legalisation could not put in rows.
- Synthesis maps register arrays word by word and leaves out FSM extraction, as the node's
  does. The rtl check, run with ``--only rtl`` on t8's placement (nets renamed as the route
  stage does), passed with node0's scan inputs held in the functional comparison; on rel-5's
  synthesis it read 643 of 5,797 registers different.
- scan_mode and scan_en are free of case analysis while placement, the tree and global route
  repair wires (rel-5 read 1.64 ns of slew on a scan_en tree branch at global route).
- The global-route guard stops only development runs (``ROUTE_GUARD``); detailed routing ends
  after 20 iterations; global routing may leave overflows to the detailed router.
- The order fence takes 0.52 to 0.70 of the strip (from 0.56), from the estimation fence.

.. list-table:: Scratch trials
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - t8
     - pin channel, new synthesis, 0.56 to 0.70
     - placed -104.5 ps (ideal clocks; the worst path a 44-bit add into ``u_order/cross_sum``),
       after the tree -7.6 / +7.8 ps, clk_core spread 195.9 ps at SS; global route 6
       overflows beside the channel
   * - t8, second route
     - M4 to M6 reduction taken off in front of the memories
     - 13 overflows; not kept
   * - t9
     - ``clock_tree_synthesis -balance_levels``
     - the tree came out the same to the tenth of a ps; not kept
   * - t10
     - order fence 0.52 to 0.70
     - placed -177.2 ps, after the tree -8.7 / +7.3 ps; global route without overflow, setup
       -157.7 ps after repair (a long select net in ``u_order`` with 53 ps of adverse skew)

rel-6's first top attempt (fence 0.56 to 0.70, rel-6's node views) ended global routing with
162 overflows at 380 to 400 um east, 0 to 40 um north, and setup -518.8 ps after repair
(``u_order/trial[9]`` driving 29.6 fF through detours, 116 ps of adverse skew), hold -36.5 ps
at FF (scan paths into late gated soft-buffer registers). It was stopped, the fence change
was committed (f75fb8b) and pulled, and ``make signoff`` was started again in the same clone:
the node's stages were up to date and did not rerun, its sign-off ran again with the stale
rows removed, and the top was built anew from synthesis.

Top: the build
--------------

The second ``make signoff`` built the top anew on f75fb8b with the order fence at 0.52 to
0.70, on rel-6's routed node views.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement, ideal clocks
     - -178.4
     - +4.6
     - SS setup, FF hold
   * - clock tree and repair
     - -3.7
     - +7.4
     - clk_core spread 198.2 ps at SS, 136.9 ps at FF (derated)
   * - global route, before repair
     - -88.6
     - -12.0
     - no overflow
   * - global route, after repair
     - -114.6
     - -5.7
     - worst path ``u_order/addend_valid`` to ``u_order/trial[18]``: three BUFx2 in series
       from synthesis, a NAND2x1 and a BUFx2 on 13 and 17 fF, 28 ps of adverse skew;
       slew 658.8 ps at ``u_slicer/_15446_/Y``
   * - detailed route (make signoff)
     -
     -
     - 15,964 markers after the first iteration, 3,802 after the sixth, 3,660 of them at 380
       to 400 um east and 0 to 40 um north, in front of the order table's pins; each
       iteration slower than the one before; then stopped
   * - detailed route, taken on
     - -124.0
     - -33.8
     - ``ROUTE_START=detail DROUTE_END_ITER=5 make top-gds`` on 12fd060 from the saved
       global route: 3,731 markers after five iterations, extracted; one threshold-voltage
       swap for hold

Stopping the route made ``make signoff`` mark the top's build failed and skip the top's
sign-off and own checks. They were then run by the commands that ``make signoff`` uses, on
the GDS of the continued build: ``signoff run signoff/sic_top.toml --record -j 8 --out
build/signoff/sic_top -D node_views=build/sic_node/views -D node_gds=build/sic_node/6_eco.gds``
and ``scripts/own_checks.sh top``.

Own checks on the top
---------------------

``scripts/own_checks.sh top`` ran beside the top's sign-off run, on its netlist and
parasitics. In that run ``check_place`` and ``check_floorplan`` stopped on a missing
``build/sic_node/sic_node.lef``: they read the node's views from ``NODE_DIR``, whose default
was the placed node's folder. From 4d2d788 the script points them at the routed node's views,
and both were run again with ``ONLY="check_place check_floorplan"`` on the same results; both
pass. That first run printed no summary: the script file was replaced in the clone while it
ran, and bash reads a script as it goes. A full second run on the same results (4d2d788,
``build/checks/own3``) reads ``own_checks: FAIL 2 of 8 checks failed``: reset, scan shift
(every chain, 2,827 s), SLVT share, hold-buffer area, placement and floorplan pass; clock tree
and flat timing fail, with the figures below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - pass, no control output X or Z after reset
   * - SLVT share
     - 3.45% of 33,723 cells (limit 32%)
   * - hold-buffer area
     - 358.7 um2, 7.20% of the standard-cell area (limit under 10%)
   * - placement, floorplan
     - pass (second run)
   * - clk_core insertion, flat, SS / FF
     - 477.5 / 337.8 ps (limit 590)
   * - clk_core skew, flat, not offset, SS / FF
     - 197.6 / 158.5 ps (limit 100): fails. At FF the top's own registers span 178.0 to
       271.1 ps, node0 and node1's 302 to 336 ps, node2 and node3's 266 to 301 ps, so the
       routed trunk delivers the west pair about 35 ps after the east pair
   * - offset groups
     - within 120 ps; the memory clocks of the top (order_soft) are 95.9 ps early at SS
   * - clk_fe insertion, SS
     - 208.4 ps (limit 350)
   * - flat timing, func
     - setup -124.0 ps SS, TNS -9,313 ps; hold -76.6 ps FF, TNS -3,584 ps: fails
   * - flat timing, shift
     - setup +487.0 ps SS; hold -196.6 ps FF at ``ring_out_frame``, TNS -29,774 ps: fails

Top: sign-off
-------------

The top's sign-off run on the continued build (12fd060, pending rows of 6bd871f) reads
``SIGNOFF FAIL sic_top (not signed off): 7 passed``. Twelve checks passed all their items and
failed only on pending rows left from rel-5 with nothing under them (gatesim, equiv,
structure, placement, macros, grid, antenna, power, corners, parasitics, sdc, exceptions);
their rows were removed in c621f0a, and those checks were run again with ``--only`` on the
same build (out folder ``build/signoff_top_pending``): structure, equiv, gatesim, grid,
placement, macros, parasitics, corners, power, sdc and exceptions passed there, antenna is
not applicable (the kit has no antenna rules), and crossings, constrained and levels read OPEN
under their new rows: ``SIGNOFF PARTIAL sic_top: 11 passed; open: crossings, constrained,
levels``. Passed outright: size, design,
bench (21 of 21 items), coverage, rtl (with node0's scan inputs held), mutants and goals.
Open, each under its row in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 30,458 router violations: 19,335 M2 minimum area, 2,917 M3 corner spacing, 830 shorts,
       the rest spacing and end-of-line, most at 380 to 400 um east, 0 to 40 um north
   * - drc
     - 29,477 violations (26,215 V1.M2.EN.2, 2,278 M3.S.6, 549 M2.S.6 and others); 9 database
       shapes missing from the GDS
   * - lvs
     - 105 shorts, VDD to VSS among them
   * - slack
     - setup -124.0 ps SS (``u_order/trial[6]`` to ``u_order/trial[1]``, 83 endpoints); hold
       -33.8 ps FF (``u_ring_node/data_out_q`` to ``u_node0/ring_in_data``); shift hold -229.8
       ps SS (``u_ring_node/toggle_q`` into its synchroniser's first stage) and
       ``ring_out_frame`` -70.1 ps FF
   * - clocks
     - clk_core port skew 70.9 ps at SS against 44.4 ps, 130 of 218 port registers over
   * - electrical
     - slew over 320 ps on 81 pins at SS (worst ``u_slicer/_15445_/Y``, 1.014 ns), 28 at TT,
       1 at FF
   * - ir
     - static drop 2.04% on VDD, 1.98% on VSS, against 1.9%
   * - crossings
     - ``u_node*.scan_out`` matches no listed crossing
   * - constrained
     - in shift, the 8 ``scan_out`` ports are unconstrained
   * - levels
     - the node's run reads OPEN

Figures the run recorded: 25,288 synthesised cells, cell area 4,982.6 um2 of the top's own,
die 595 x 206 um, wire length 430,946 um, power 200.2 mW with the four nodes (an estimate: the
memories' power is what their views state).

Hand-off
--------

``make handoff`` in the clone wrote the top's views for three corners (one session a corner)
and ``scripts/handoff.sh all``: 11 files a level with a checksum manifest, GDS, LEF, Liberty
and SPEF for SS, TT and FF, netlist and the SDC of both modes. The top's files come from the
continued build above and carry its open routing.
