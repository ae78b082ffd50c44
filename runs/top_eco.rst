Top timing ECO and node clock-pin margin
========================================

Run rel-7's top could only swap threshold voltages after detailed routing. Its sign-off read
hold -27.7 ps at FF on the ring node's outputs into node0, setup -3.6 ps at SS from
``soft_tready`` into the soft-bit buffer's skid register, shift hold -3.0 ps on five slicer
scan paths, and ten pins over the 320 ps slew limit at SS (worst ``u_order/_09644_/A1``,
328.9 ps).

The stage
---------

``flow/top/eco.tcl`` is a stage of its own (``make top-eco``, ``6_eco.odb``), and the top's
GDS, sign-off and views now read its database. It shares ``flow/eco_procs.tcl`` with the
node's ECO:

1. ``flow/top/shift_hold.tcl`` lists every shift-mode endpoint under 6 ps of hold on
   ``6_final`` at SS and FF, since the ECO session times the functional mode.
2. The ECO reads ``6_final`` with its SPEF, removes the fillers, repairs slew with a 10%
   margin and setup where it fails, then puts a delay buffer at every endpoint under 3 ps of
   hold at SS or FF, runs ``repair_timing -hold`` and repeats the rounds to 0 ps, and chains
   delay buffers on the shift-mode misses as far as functional setup allows.
3. Unchanged cells stay locked during legalization. The nets of new, resized or moved cells,
   and the signal nets of their row neighbours, lose their wires, and an incremental global
   and detailed route follows; a pin without an access point (DRT-1231) strips that cell's nets
   and routes again.
4. The stage fills, connects and writes ``6_eco`` before extraction, and lists the shift-mode
   misses again.

On scratch top s3 the stage ran in 13.5 minutes at 6 threads:

.. code-block:: text

   eco: 3 endpoints under the hold margin in shift
   eco: hold round 0, 5 endpoints under 3.0 ps, 5 delay buffers so far
   eco: hold round 2, 2 endpoints under 3.0 ps, 9 delay buffers so far
   eco: 19 cells new, resized or moved, 34 nets to route, 15 wires stripped here
   eco: detailed route done at 810 s

.. list-table:: Scratch top s3, flow timing on extracted wires, ps
   :header-rows: 1

   * - Database
     - Setup, SS
     - Hold, FF
     - Hold TNS, FF
   * - 6_final
     - +12.7
     - -34.9 (clk_ring into node0)
     - -69.7
   * - 6_eco
     - +12.7
     - +6.1
     - 0.0

Slew and setup at the source
----------------------------

The ten slew misses passed repair at global route and grew with the detours of detailed
routing in the order unit's crowded columns. Slew repair at the tree and at global route now
keeps a 15% margin, and the ECO a 10% margin on the routed wires. The setup miss at the skid
register had passed the tree and global route with a few ps. Setup repair there now keeps
10 ps, and the flat check showed the real cause: the skid and output registers of the soft-bit
buffer sat on the earliest leaf of the top's tree (346 ps at SS against a port reference of
445 ps flat), which the early-leaf delay of the tree now moves towards the median
(``clock_hierarchy.rst``).

Node clock-pin margin
---------------------

rel-7's node read 59.96 ps of TT slew at ``u_ring_node.u_ring_reset_sync.u_stage1/CLK``
against 60 ps, after its ECO had already moved the driver to the largest buffer: the pin lies
92 um from ``clkbuf_2_3__f_ring_clk``, so the wire set the slew. The node's ECO now drives
every clock pin over 50 ps at TT, and where the slow pins lie over 20 um from their driver it
puts a BUFx8 halfway along the wire. On rel-7's node (scratch run s4) one driver qualified and
the worst clock-pin slew at TT fell to 46.85 ps at ``u_ring_reset_sync.u_stage2/CLK``; setup
+10.4 ps at SS and hold +6.1 ps at FF after the ECO.
