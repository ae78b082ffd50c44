First full sign-off pass (rel-5)
================================

Run rel-5 is ``make signoff`` in a clean clone, with an empty build folder, 8 threads for the
flow stages and 8 cores for each ``signoff run``. It built the node from synthesis to GDS and
views, ran the sign-off command on the node while the top was built on the routed node's
views, then ran the command on the top and the own checks of both levels. Slack is in ps,
setup at SS and hold at FF unless stated, with extracted parasitics. Paths that touch the
memories rest on their typical-only views and are estimates.

The run was started on 1f82020, and the top changes of 647b537 and c1ce93b were pulled in
before the top's stages began. The top's route stage stopped twice at its own guard ahead of
detailed routing (below). Each time the fix was committed on main and pulled into the clone:
d8eb99b (a tie cell for every constant load, 40 ps of setup allowed at the guard) and
5397f29 (25 ps of hold allowed). Main carried the node's inputs of 1f82020 at both commits
(7801f03 returned them), so the node's stages never reran. The node's sign-off was run again
on d8eb99b, with the pending rows that its first run had shown to be stale removed; the
figures below are from that second run. After the second stop, the top's route was restarted
from its saved global route (``ROUTE_START=detail``), which the new guard would have passed,
and the top's sign-off and own checks were started by the same commands as in ``make
signoff``.

Node
----

The node flow now repairs hold in shift mode before routing (``flow/node/shift_repair.tcl``,
1,629 delay cells on the tree's placement), and the route stage repairs with a 15% slew margin
and a 20 ps hold margin at global route. The M5 straps of the grid stand 2.7 um apart.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - global route, before repair
     - -30.0
     - +1.6
     - TNS -7,430
   * - global route, after repair
     - +0.1
     - +15.0
     - 104 hold buffers, 12 setup buffers
   * - detailed route, extracted
     - +9.6
     - +7.9
     - 0 markers after five iterations
   * - sign-off, func (SS / FF)
     - +9.6
     - +7.9
     - shift: setup +321, hold +0.6 at FF

Sign-off of the node on d8eb99b reads ``SIGNOFF OPEN sic_node (not signed off): 23 passed;
open: rtl, electrical, constrained``. Size, structure, design, bench, coverage (99.8% lines,
99.7% branches), mutants (93.3%, control 75%), equiv, lvs, placement, macros, grid, routing,
parasitics, corners, slack, clocks, crossings, sdc, exceptions, gatesim, power (44.6 mW),
ir (0.76% of the supply), drc (0 violations) and record pass. Three items stay open, each
under its pending row:

- ``constrained``: the setup false path from ``scan_in`` also covered chain 0's head,
  a clk_ring register (``ring_out_data_reg/SI``), so the clk_core to clk_ring crossing into
  it had no bound. A bound of one core period is the most the limits allow, and node-r2 missed
  it by 15.5 ps. Starting every chain on the core tree and naming clk_core as the exception's
  end passed the early check on a scratch placement (n6), and the scratch node routed to
  setup +14.9 ps and hold +5.5 ps in the flow's report; it is on main from 776744c.
- ``electrical``: 21 pins over the 320 ps slew limit at SS, worst
  ``est_wr_data[97]_reg/D`` at 394.6 ps. Global-route repair with a 15% margin did not foresee
  the extracted slews, and repair on the routed wires has not been run.
- ``rtl``: 75 of 7,947 registers' next states differ from the RTL by the name
  matching (``u_gram.row_exponent_q[0]`` has no partner, 42 netlist registers have none).
  ``equiv`` passes on the same netlist. Yosys recoded ``u_gram.row_exponent_q`` one-hot as a
  state machine, and ``opt_mem_widen`` packed the words of ``u_mf.result_q`` into wide rows.
  From 776744c synthesis maps arrays word by word and leaves out FSM extraction; on that
  synthesised netlist, linked unplaced, the check's register item passes (0 of 7,947). No
  layout has been run with it.

Own checks on the node (``scripts/own_checks.sh node``): scan shift through all eight chains,
four-state reset, SLVT share (3.06% of 50,910 cells), placement, floorplan and clock tree
pass. The hold-buffer area fails: 731.3 um2, 10.47% of the standard-cell area, over the 10%
limit. The 20 ps hold margin at global route left 7.9 ps at FF after extraction, so main
now uses 14 ps.

.. list-table:: Node clock tree, own check, ps
   :header-rows: 1

   * - Item
     - SS
     - FF
     - Limit
   * - clk_core insertion (min to max)
     - 244.7 to 306.4
     - 148.6 to 189.9
     - 590
   * - clk_core skew, sinks not offset
     - 38.4
     - 32.9
     - 100
   * - clk_fe insertion (min to max)
     - 179.9 to 188.5
     - 109.1 to 119.0
     - 350

At SS the residual read clocks arrive 29.8 ps early, as built. The channel-store and
Gram-store clock pins, whose early offset was dropped (`node_route.rst`_), arrive 28.7 and
31.0 ps after the mean, and the lane loop and hop-sum registers 8.9 ps after it. Every group
lies within 120 ps of the mean.

.. _node_route.rst: node_route.rst

Top
---

The top was placed on the routed node's views, with the late clock branches hung higher and
the gated lockup latches moved to their registers (``flow/top/cts.tcl``). Three attempts:

.. list-table::
   :header-rows: 1

   * - Commit
     - Placed setup
     - After the tree (setup / hold, spread SS)
     - Global route, after repair
     - Outcome
   * - 647b537
     - -41.9
     - -2.7 / +9.6, 183.1
     - setup -28.7, hold +9.6, one net at 1.87 ns slew
     - stopped at the guard (setup under -20)
   * - d8eb99b
     - -61.4
     - see the tree report, 161.8 (FF 126.1)
     - setup -31.6, hold -12.8
     - stopped at the guard (hold under -5)
   * - 5397f29
     - same placement and tree
     - same
     - same global route, restarted at detailed routing
     - detailed routing stopped, not converging

The first stop's worst path runs from the slicer's ``s1_slot[2]`` (clock at 396.4 ps, a late
branch) into the order table's address (clock at 288.8 ps, hung two levels early for the
reciprocal read)::

     u_slicer/s1_slot[2]$_DFF_P_/CLK      396.4
     u_order/u_order_table.u_macro/addr_in[6]   1148.6 arrival
     data required                              1119.9   slack -28.7

The same run showed 1.87 ns of slew on ``u_ring_node/u_status_sync.stage1_q[5]/D``: Yosys's
``hilomap -singleton`` gives the whole top one tie cell of each kind, so tied bits cross the
die. From d8eb99b ``place.tcl`` runs ``repair_tie_fanout`` (79 ties). The second stop's hold
path is a scan shift path inside the order unit, ``divisor[30]`` (clock 234.4 ps) into
``sum_imag_magnitude[14]/SI`` (clock 308.1 ps, a branch hung late by the new balancing).
On top-r1 the global route's estimate read setup 35 ps and hold 23 ps worse than the routed
extraction, so the guard now allows 40 ps of setup and 25 ps of hold (5397f29).

Detailed routing of the third attempt left 8,724, 3,636, 3,012, 1,245, 946, 885, 728, 664
and 639 violations after its first nine iterations, against 6,438 to 0 in eight on top-r1,
and was stopped there, since each iteration took eight minutes and removed about 4%. Every
marker of the sixth lies in one spot, 375 to 400 um east and 0 to 25 um north, at the south
edge of the order unit's fence: shorts and end-of-line spacing on M2 and M3 between order-unit
nets and the scan-enable tree. That 25 um square holds 2,091 placed cells, the most of any on
the die (the next: 1,755 just north of it, 1,687 in the slicer's corner). The order unit's
fence holds 8,219 cells in its 83 um of the strip (99 cells a micron of width), against 87
for the slicer and 3 to 8 for the ring node, launch and estimate fences, so the strip's
fractions in ``flow/top/settings.tcl`` need to give the order unit more width. A placement
trial (t7) with ring 0 to 0.14, launch 0.14 to 0.26, estimate 0.26 to 0.36, order 0.36 to
0.62 and slicer 0.62 to 1.00 placed at -82.5 ps setup against -61.4 ps, so it was not kept;
its routability was not judged.

So rel-5 ends without a routed top: no sign-off run, flat timing or own check has judged the
top on this RTL.

Because ``make signoff`` goes on after a failed step, the top's sign-off ran twice on the
missing top database. Those runs judged only the source checks (design, bench 21 of 21,
coverage) and are not counted as sign-off runs of the top.

Hand-off
--------

``scripts/handoff.sh node`` (the node's half of ``make handoff``) on rel-5's results wrote 11
files with ``MANIFEST.sha256``: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist and
the SDC of both modes. The top's half needs a routed top.
