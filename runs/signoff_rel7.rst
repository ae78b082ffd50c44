Third full sign-off pass (rel-7)
================================

Run rel-7 is ``make signoff`` in a clean clone of 51980da on a new machine (an empty build
folder, 8 threads for the flow stages, 8 cores for each ``signoff run``). Changes were pulled
into the clone between stages, and ``make signoff`` was started three more times in the same
clone after a stage had failed or its script had changed; stamps then reran only the stages
whose inputs' content had changed. The node's results come from 1f09626's node inputs (its
sign-off from 8f7867b's pending rows), the top's from 6c6493c. Slack is in ps, setup at SS and
hold at FF unless stated. Paths that touch the memories rest on their typical-only views and
are estimates.

.. list-table:: The invocations
   :header-rows: 1

   * - Invocation
     - Commit in the clone
     - What happened
   * - 1
     - 51980da, then 613425e and 9d8864d pulled
     - node synthesis to the finish stage; stopped at the ECO's start, which had begun with the
       ECO script of 51980da
   * - 2
     - 9e0015d
     - the ECO wrote its database and then stopped on a nested log redirect (UTL-0102), so make
       went on from 6_final; stopped during the top's placement
   * - 3
     - 2285be7
     - ECO (1f09626), GDS and views, node sign-off (failed only on the two stale node rows),
       node own checks; the top from synthesis to detailed route, whose threshold-voltage
       swaps crashed OpenSTA (signal 11 in PathExpanded)
   * - 4
     - 6c6493c
     - node sign-off again: **SIGNOFF PASS**; the top's route stage again (global route
       onwards), finish, GDS, sign-off and own checks

Node
----

New in this run against rel-6: the ECO loads TT and drives clock pins over 55 ps of TT slew
harder (here ``clkbuf_2_3__f_ring_clk`` moved from BUFx12f to BUFx16f), places delay buffers at
every endpoint under 3 ps of hold on the extracted wires before hold repair as well as after
it, and the hand-off views carry the scan pins' clk_scan arcs from a shift-mode view
(``flow/node/merge_views.py``, 24 arcs on 16 pins a corner).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement, ideal clocks
     - -6.2
     - -18.8
     - as rel-6 (same inputs)
   * - clock tree and repair
     - -0.4
     - +4.2
     - clk_core spread 78.2 ps at SS
   * - shift-mode hold repair
     - +251.3 (shift)
     - +9.8 (shift)
     - 1,564 delay cells
   * - global route, after repair
     - 0.0
     - +13.2
     - 1,371 hold buffers
   * - detailed route, extracted (6_final)
     - +12.3
     - -1.0
     - 0 markers
   * - timing ECO (6_eco)
     - +10.0
     - +6.0
     - 3 delay buffers before hold repair, 2 shift chains (3 buffers), 1 clock buffer upsized;
       worst TT clock-pin slew 59.96 ps (was 61.8); 861 s
   * - sign-off
     - +10.0
     - +6.04
     - ``SIGNOFF PASS sic_node: 26 passed``

The node's sign-off in invocation 3 passed every item and failed only slack and clocks, whose
pending rows had nothing left under them; the rows were removed (8f7867b) and invocation 4
read ``SIGNOFF PASS sic_node: 26 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, goals, faults, record``. The TT clock-pin slew passes with 0.04 ps to spare
(59.96 ps on ``u_ring_node.u_ring_reset_sync.u_stage1/CLK`` in the ECO's own extraction): the
upsized driver took the pin from 61.8 ps; the rest of its slew is the wire's.

All seven own checks on the node pass, in both invocations: scan shift through all eight chains,
four-state reset, SLVT share 3.53% of 46,416 cells, hold-buffer area 399.6 um2 (6.00%),
clock tree at SS and FF, placement and floorplan.

Top: what the scratch top showed
--------------------------------

A scratch top (t11) was built on the placed node's views while the node built, and taken to
GDS and a full sign-off run; each finding went into the flow before rel-7's top began.

- Placement piled cells against the order table's pin channel: the global placer counts no
  fixed area inside a region, so it spread the order unit over its fence box, the table and
  the channel included, and the legaliser packed those cells into the rows beside the channel
  (65 to 105% of a 5 um column in cells, 20 to 35 pins per um2 against 9 elsewhere). That
  column is where rel-5's and rel-6's detailed routing left its markers. The fences now stop at
  each memory's halo and channel (and the order fence starts at 0.46): placed setup went from
  -186.2 to -31.9 ps and TNS from -2,837 to -97 ps, and the detailed router reached 0 markers in
  seven iterations (about 10 minutes) where rel-6's had not converged.
- 56 buffers that synthesis put on the units' constant outputs carried tie cells' constants
  over up to 400 um (520 ps of slew at SS, the worst pins of rel-6's electrical check); they
  are removed before the ties are placed beside their loads.
- Setup repair's buffer removal left ``launch_valid[3]`` as 300 um of bare wire (911 ps of slew
  at the node pin, -113.7 ps after the tree); repair now keeps buffers.
- The top's route stage wrote its database after extraction, which drops the router's
  patches: t11's sign-off read 19,050 M2 and about 2,300 other minimum-area violations and
  27,256 V1 enclosure errors on wires that the router had left clean, as rel-6's were. The
  finish stage now starts from the detailed route's database and takes the swaps over.
- The GDS lost 6 nm at nine jogs that end flush (``( x2 * 0 )``); the merge drops such points.
- The crossing entry for the scan path named ``u_node*.scan_out``, which forms no crossing.
- t11 passed ir (the M8 mesh at 10.8 um and M7 at 5.4 um over the nodes) and clocks' port skew.

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Note
   * - placement, ideal clocks
     - -36.3
     - +1.5
     - 48 tie buffers removed; TNS -166.3
   * - clock tree and repair
     - +0.1
     - -0.1
     - clk_core spread 140.2 ps at SS; 3,645 hold buffers
   * - shift-mode hold repair
     - +698.9 (shift)
     - +10.0 (shift)
     - from -258.3 ps; 342 delay cells
   * - global route, after repair
     - -12.3
     - +7.7
     - 0 overflow; 673 hold buffers
   * - detailed route, extracted
     - +9.4
     - -32.0
     - 0 markers after seven iterations
   * - threshold-voltage swaps
     - +9.4
     - -27.7
     - 7 cells slower; TNS (hold) -408.8 to -72.2

The route stage's threshold-voltage swaps crashed OpenSTA (signal 11 in PathExpanded, through
``get_property startpoint``) in invocation 3, after detailed routing; a scratch session on the
saved detailed route crashed again reading a path end's vertex. ``flow/top/swaps.tcl`` (6c6493c)
finds short endpoints and walks back to their drivers by pin slack, and invocation 4 ran the
route stage again from its tree. Global and detailed routing came out as before (0 markers).

Top sign-off
------------

The first top sign-off (invocation 4, out folder ``build/signoff/sic_top``) read ``SIGNOFF
FAIL sic_top: 22 passed; failed: drc, lvs, clocks, electrical, constrained; open: slack``:

- drc and lvs failed only on four M2 shapes of the database missing from the GDS. 65340e8 had
  the GDS merge drop zero-extension jog points; once the finish stage wrote its DEF from the
  detailed route's database, the jogs that it dropped started paths of their own. The merge
  went back to reading the DEF as it is (f8a7e96), ``make top-gds`` wrote the GDS again (no
  other stage ran), and the sign-off was run again on it with ``make signoff``'s command into
  an out folder of its own (``build/signoff/sic_top_gds2``).
- clocks passed every item and failed on its stale pending row (removed in f8a7e96).
- electrical and constrained had lost their rows in 2285be7 on the scratch top's showing;
  their rows were restored with rel-7's figures.

The second run, on commit 43616b4 (whose flow and constraint files are 6c6493c's but for the
GDS merge): ``SIGNOFF OPEN sic_top (not signed off): 25 passed; open: slack, electrical,
constrained``. Passed: size, structure, design, equiv, bench (21 of 21 items), coverage
(99.0% lines, 98.6% branches), lvs, gatesim, placement, crossings, grid, rtl, parasitics,
corners, macros, power (199.9 mW with each node at its own run's 44.56 mW, an estimate),
clocks, exceptions, sdc, ir, mutants (86.7%, control 95%), routing (0 router violations), drc
(0 violations), levels (the node's run reads PASS on the same GDS) and goals.

.. list-table:: Open at the top
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -3.6 ps at SS func, ``soft_tready`` into ``u_softbuf/skid_payload[34]`` (3
       endpoints, -6.0 ps in all); hold -27.7 ps at FF func,
       ``u_ring_node/data_out_q`` into ``u_node0/ring_in_data`` (10 endpoints, -72.2 ps);
       hold -3.0 ps at FF shift, ``u_slicer/s9_token[9]`` into a ``group_bank`` SI pin (5
       endpoints, -11.2 ps)
   * - electrical
     - 10 pins over the 320 ps slew limit at SS in both modes, worst
       ``u_order/_09644_/A1`` 328.9 ps
   * - constrained
     - func: ``clk_scan`` has no input delay, and ``u_node0..3/clk_scan`` are register clock
       pins with no clock (the node views' merged clk_scan arcs)

With ``set_case_analysis 0`` on ``clk_scan`` in the functional SDC (8aba58c), ``signoff run
--only constrained`` on rel-7's layout, from a clone with that SDC and an out folder of its
own, passed every item but the then stale pending row. The layout was built before the
change, so the row stays for rel-7.

Own checks on the top
---------------------

``scripts/own_checks.sh top`` on the first sign-off's out folder (the same layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, all eight chains
     - pass, 2,304 s
   * - four-state reset
     - pass
   * - SLVT share
     - 3.38% of 33,415 cells (limit 32%)
   * - hold-buffer area
     - 309.9 um2, 6.23% of 4,972.1 um2 (limit under 10%)
   * - floorplan
     - pass
   * - placement (``check_place``)
     - fails in func only: 32 node ``scan_in`` pins are unconstrained endpoints and 4 node
       ``clk_scan`` pins unclocked, from the merged clk_scan arcs; the shift SDC passes. With
       8aba58c's SDC the same 33 failures remain (run by hand on rel-7's layout), since the
       case analysis makes the pins constant rather than constrained
   * - clk_core insertion (flat)
     - 282.8 to 492.1 ps at SS (limit 590)
   * - clk_core skew, not offset (flat)
     - 198.0 ps at SS, 149.1 ps at FF (limit 100): the top's registers average 330.8 ps and
       the nodes' 457 to 464 ps at SS, though the tree balanced the top's registers against
       the node views' insertion to 12.9 ps. The node's SS view gives clk_core a clock-tree
       path of 144.8 to 207.7 ps (the tree stage takes the mean, 172.2 ps), while the node's
       own clock_tree check measures 243.0 to 300.8 ps from the block pin at SS. A session on
       6_eco with the view's SDC (ideal clock edge) read 176.0 to 263.3 ps of latency at SS
       (a register at 232.4 ps), and with the node's own SDC (BUFx2 driving the port) 37 ps
       more: the view's clock-tree path lies 30 to 55 ps under the timer's latency, the tree
       stage takes the mean of its least and greatest value where the registers sit near the
       greatest, and the view assumes an ideal edge at the pin, which the top's trunk does not
       give
   * - flat timing, func
     - setup -112.6 ps (``u_softbuf/skid_payload[34]``), hold -55.1 ps
       (``u_node1/launch_order_q[20]_reg``)
   * - flat timing, shift
     - setup +502.9 ps, hold -126.8 ps (``u_node1/launch_order_q[20]_reg``): the node views
       carry clk_scan arcs on the scan pins only, so neither the top's shift repair nor the
       sign-off sees the nodes' data inputs in shift
   * - clk_fe insertion
     - 121.6 to 131.5 ps at FF (limit 350)
