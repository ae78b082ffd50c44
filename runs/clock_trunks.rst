Clock trunks and the ring tree in shift
=======================================

The top drives each node's clk_core, clk_ring and clk_scan pins from a trunk of its own that
runs in the band under the nodes, and it balances its own registers to the nodes' through delay
buffers on its clock muxes' legs. Two faults of that construction were found on rel-8's routed
top and in scratch top s8, and both are fixed in the tree stage (``flow/top/cts.tcl``).

Trunk asymmetry
---------------

In rel-8, nodes 0 and 1 took both clocks later than nodes 2 and 3 (arrival at the node clock
pins, ps, SS, functional mode, read by sta on rel-8's ``6_eco`` with the node's views):

.. list-table::
   :header-rows: 1

   * - Pin
     - u_node0
     - u_node1
     - u_node2
     - u_node3
   * - clk_core
     - 207.2
     - 207.0
     - 174.2
     - 173.4
   * - clk_scan
     - 320.5
     - 330.1
     - 278.9
     - 274.6

The trunks are geometrically symmetric: the pair point of the upper level stands midway between
the two lower pair points, 145.9 um from each. It drove both branches on one net, and the router
laid the two halves on different layers. From rel-8's DEF::

    - trunk_core_join1_0_net ( trunk_core_join0_1 A ) ( trunk_core_join0_0 A ) ( trunk_core_join1_0 Y ) + USE CLOCK
      NEW M4 ( 152172 53004 ) ( 299244 * )
      NEW M6 ( 299244 51280 ) ( 443484 * )

The west half ran on M4 and the east half on M6, and the arrival at the two lower pair points
differed by 28.5 ps (SS) for clk_core and 40.8 ps for clk_scan. With the branches below, node1's
clk_scan pin came 48 ps (FF) to 55 ps (SS) after node3's, which is why the flat shift hold missed in both
directions at once: top into node1 and node3 into the slicer.

Each branch now starts at a head buffer of its own beside its pair point, so every trunk net has
one load, and repeaters stand every 50 um instead of 150. A layer choice then costs a few ps on a
short segment. On scratch top s8 (the rel-8 node, this tree stage) the four clk_core pins lay
within 2.8 ps of each other at SS (242.7 to 245.5 ps) and 2.4 ps at FF. The trunks are longer by
their extra buffers, and the balance loops that follow delay the top's own legs to match (10
buffers on the core leg in s8, 8 in rel-8). The node pins now take clk_core at about 244 ps at
SS, over the 180 ps that the plan's clock budget gives the top's trunk, which rel-8's nodes 0 and 1
already exceeded (207 ps); the clk_core insertion limit of 590 ps at the registers is what the
own clock check holds.

Ring tree in shift
------------------

In shift every register of the top takes clk_scan through its tree's mux. The core mux's scan
leg is delayed (21 buffers in s8) so that the top's core registers meet the nodes' registers,
whose clk_scan tree is longer than their clk_core tree. The ring mux's scan leg was not, so the
ring registers clocked some 350 ps before the core registers in shift, and the shift hold repair
(``flow/top/shift_repair.tcl``) padded every ring-to-core crossing. In the first s8 run, with the
symmetric trunks and scan_en free in shift, that repair added 1,309 cells (rel-8: 458) against a
worst hold of -469.5 ps before repair, and the padded crossings broke their functional bound of
one core period at global route::

    route: setup -24.4 ps, hold 3.9 ps at global route

    Startpoint: u_ring_node/rw_q[8]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk_ring)
    Endpoint: u_ring_node/cfg_value_q[8]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
         1    0.7   11.9   27.0  128.7 v u_ring_node/hold12448/Y (BUFx2_ASAP7_75t_SL)
         ... 24 more hold buffers ...

The run was stopped there. The tree stage now delays the ring mux's scan leg too, one buffer at
a time, until the centre of the ring registers meets that of the core registers in shift at SS
(both measured as the register centre in the functional tree less the mux's functional-leg
arrival plus its scan-leg arrival). Its second run on s8 took 36 buffers::

    balance: ring scan step 0, the core registers 503.1 ps after the ring registers in shift at SS
    balance: ring scan step 36, the core registers 2.3 ps after the ring registers in shift at SS
    balance: 36 delay buffers ahead of the ring mux's scan leg

One buffer a step, each followed by a new parasitic estimate, made this loop take about half an
hour of the tree stage on a loaded machine. s8 was stopped in the tree's repair, since the
release run had reached the same stage with the same scripts.
