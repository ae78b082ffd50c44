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

The node's sign-off run reads ``SIGNOFF FAIL sic_node (not signed off): 21 passed; failed:
rtl, slack, clocks, electrical, constrained``. Three of the five failures are pending rows
that nothing failed under any more (rtl, electrical, constrained, fixed by the changes above),
which the command fails until the rows go. With the rows removed, ``signoff run --only
rtl,slack,clocks,electrical,constrained`` on the same build (out folder
``build/signoff_node_pending``) passes rtl, electrical and constrained and reads slack and
clocks OPEN under their new rows. Passed in the full run: size, structure, design, grid,
parasitics, corners, equiv, lvs, placement, crossings, exceptions, sdc, bench, coverage
(99.79% lines, 99.73% branches), macros, power (44.56 mW), routing (0 router violations), ir
(0.76% of the supply), drc (0 violations), gatesim and mutants (93.3%, control 75%).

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
