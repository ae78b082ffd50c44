Node placement
==============

The node was placed at full size with MACS = 4: 38,524 cells from synthesis (flat, LVT
first), 7,809 scan flops after the swap, 43 clock gates and the four memories, on a core of
131.76 x 131.76 um at 52.8% starting utilization. The plan's 110 x 110 um assumed 24,000
cells. The stores stand against the north end of the west and east edges and the residual
macros on the south edge, as planned.

.. image:: sic_node_place.png
   :width: 300

Run node-p1: scan_en buffered into chains
-----------------------------------------

The worst path started at ``scan_en`` and crossed a chain of slew buffers that
``repair_design`` had strung along the net to reach every scan flop::

    Startpoint: scan_en (input port)
    Endpoint: u_chain.u_cancel.g_lane[1].u_lane.fetch_row[116]_reg
    9   27.3  153.9   80.5   80.5 v scan_en (in)
    7    8.3   27.9   68.2  148.8 v load_slew881/Y (BUFx6f_ASAP7_75t_R)
    ...
    worst slack max -2124.3

The fix buffers every data net of more than 48 loads as a tree by location before
``repair_design`` runs (``buffer_high_fanout`` in the placement script), and gives
``scan_mode`` a tree of its own.

Run node-p2: no timing repair
-----------------------------

With the trees in place, the worst path was a lane's term select into its multiples, driven
through x1 cells with fanouts of 17 to 36 and slews of 300 ps::

    Startpoint: u_chain.u_cancel.g_lane[1].u_lane.step_index[0]_reg
    Endpoint: u_chain.u_cancel.g_lane[1].u_lane.multiples_real[65]_reg
    17   22.7  297.5  145.3  333.9 ^ _50271_/Y (NAND2x1_ASAP7_75t_L)
    21   24.3  309.9  133.2  565.0 ^ _50297_/Y (AO21x1_ASAP7_75t_L)
    -505.6   slack (VIOLATED)

The path has 19 levels, so the RTL was left alone. The placement script now runs
``repair_timing -setup`` after ``repair_design``, with SLVT allowed only from that step on.

Runs node-p3 and node-p4
------------------------

After repair, setup is within 8 ps of the period at SS. The worst node-p4 path is the hop's
decision write into the per-slot decision store (``u_chain.hop1_slot[1]_reg`` to
``u_chain.slot_decisions[11][13]_reg``, -7.4 ps). ``check_setup`` reports no
unconstrained endpoint. Hold before any hold repair is -9.0 ps at FF, which the clock-tree
stage has to repair. SLVT is 275 of 41,884 cells (0.7%).

.. list-table::
   :header-rows: 1

   * - Figure
     - node-p1
     - node-p2
     - node-p3
     - node-p4
   * - WNS at SS (ps)
     - -2124.3
     - -505.6
     - -4.0
     - -7.4
   * - TNS at SS (ps)
     - n/a
     - -353,782
     - -89.1
     - -118.0
   * - Worst hold at FF (ps)
     - n/a
     - -9.0
     - -8.2
     - -9.0
   * - Standard-cell area (um2)
     - n/a
     - 6,519
     - 6,077
     - 6,072

Run rel-1: clean checkout
-------------------------

``.ci/run`` in a fresh clone of commit 43c6a4b rebuilt the node from nothing in about 17
minutes (synthesis to placement at four threads). Setup came to -4.9 ps and -117.2 ps of TNS
at SS, hold before repair to -19.0 ps at FF. The placement check passed both modes' SDC with
every supply pin joined, and the floorplan check passed: 53.5% utilization of the core, no
cell in a macro keep-out, pins on their sides and on M4 in the south band, macros in place
and orientation, routing layers M2 to M6, and eight scan chains with lockup latches. SLVT is
215 of 41,877 cells.

Not checked in these runs
-------------------------

The placed node's supply pins were not all joined: the buffers added after the grid had no
supply connection, which the CI check on the placed database found (about 13,870 pins). The
placement script now runs ``global_connect`` after legalisation. The hop's critical cycle,
which the plan protects with an early residual read clock, met at placement with ideal
clocks, so no offset has yet been confirmed or dropped. Nothing past global placement was
run.
