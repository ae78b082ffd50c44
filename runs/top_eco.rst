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

Flat hold list
--------------

The top's sign-off times the nodes through their views, and in the clean build of dc3106e it
passed ``u_node3/chain_out_sum_i[16]`` into ``u_slicer/s1_sum_i[16]`` with room to spare while
the flat check read -2.1 ps of functional hold there at FF. Rather than bend the views' data arcs
towards the flat design, the ECO now lists the flat design's own misses before it repairs.
``flow/top/flat_hold.tcl`` reads the top's netlist and SPEF with each node's netlist and SPEF
under its instance, constrained as ``scripts/flat_timing.tcl`` constrains it (the same procedures),
and writes every hold endpoint under 6 ps at FF in both modes with the pin on the top's side
that can take delay: the endpoint itself in the top, or the node's input pin for an endpoint
inside a node. A path that enters a node straight from another node, with no top cell on the
net, is reported without a pin. The ECO merges these lists with the shift list, keeping each
pin's lower slack, and chains delay buffers on them as far as functional setup allows. The
lists are written again on ``6_eco``.

On rel-8's routed top (scratch s7) the listing matched the own check: functional worst +1.1 ps
at ``u_slicer/s1_sum_q[10]$_DFF_P_/D``, shift worst -24.7 ps at ``u_node1/gram_group[3]``, 100
top-side pins in shift, none without one. The ECO on rel-8's ``6_final`` (scratch s9, stopped
before routing) read 101 shift, 6 functional and 100 flat shift pins, 122 after merging, and
chained 187 buffers on 111 of them with none cut short by setup.

Top clock-pin margin
--------------------

rel-8's top read 59.3 ps of TT slew at ``ring_in_data_q$_DFF_P_/CLK``, 63 um from its driver
``clkbuf_3_6_0_ring_clock``. The node's clock-pin procedure moved into ``flow/eco_procs.tcl``
unchanged, and the top's ECO loads TT and runs it on register clock pins only, which is what
sign-off's clock slew check reads, ahead of its timing repair. Clock gates and the nodes' clock
pins are left alone: a gate's input slew (up to 112 ps at TT on the slicer's context gates) is
not in sign-off's count, and a buffer there would move the gated branch, while the node pins'
slew is what the node views assume. On rel-8's ``6_final`` (scratch s9) it put one BUFx8
halfway along the ring buffer's wire.

The lists against the ECO's own clock moves
-------------------------------------------

In rel-9 the clock-pin repair put a BUFx8 ahead of five ring registers, among them the ring
input registers ``ring_in_frame_q`` and ``ring_in_data_q``. Their flat shift hold had been
listed at -0.5 and +1.6 ps on ``6_final``; on ``6_eco`` it read -6.6 and -5.4 ps, and neither
had a chain. ``shift_chains`` counts the rise of an endpoint's functional hold slack over the
ECO as delay that the repairs added, and the functional slack at these pins, read when the
lists were loaded, had risen by more than the 6.5 ps that they lacked. What raised it was not
traced.

The ECO now reads, for each listed pin with a single register clock pin, the latest arrival of
that clock at SS and FF before and after the clock-pin repair (``listed_clock_arrivals`` and
``follow_clock_moves`` in ``flow/eco_procs.tcl``), takes a later arrival off the pin's listed
slack, and reads the functional slack that the gain is counted from after the repair. Earlier
arrivals are not credited: the new clock nets have no parasitics in the ECO's session, and on
rel-9's database the ring input registers read 3.4 to 4.3 ps earlier at FF there, where routing
put them about 6 ps later. Probe e10 (the ECO up to its chains on rel-9's ``6_final``) then
gave each ring input register one chain stage.

In rel-10 the two ring input registers were not on the flat list (6 ps or more on
``6_final``), the repair again put a BUFx8 ahead of them, and they ended at +3.3 and +3.8 ps of
flat shift hold, passing the own check but under the flow's 6 ps margin. A pin just above the
margin whose clock the repair moves is not followed; listing a wider window would cover it.
