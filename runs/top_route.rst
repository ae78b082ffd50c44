Top clock trees and routing
===========================

The top was taken from placement to a routed GDS on the placement recorded as rel-2 in
`top_placement.rst`_ (595 x 206 um, 39,077 instances), with the routed node's views. The flow
is ``flow/top/cts.tcl``, ``route.tcl`` and ``finish.tcl``, with procedures shared with the node
in ``flow/backend.tcl`` and the GDS merge in ``flow/gds_merge.py`` (make targets ``top-cts``,
``top-route``, ``top-final`` and ``top-gds``). Slack is in ps, setup at SS and hold at FF,
with propagated clocks, 5% derates and the specification's uncertainty.

Clock trees
-----------

The four node clock pins are taken off their nets while the tree builder runs, so that it
sees only the top's own sinks. Each of clk_core, clk_ring and clk_scan then gets a trunk of
BUFx16f SLVT buffers from a BUFx4f buffer at its pin: the pair points sit midway between two
node pins on a line 6 um under the nodes, and the centre point drives the two pair points
over 146 um each. Every branch of a level has the same length, so the four node pins arrive
within 1.3 ps of each other. Each clk_fe pin has one buffer beside its node.

The core clock mux was moved next to the clk_core pin, the clock gates to the centre of their
registers, and the mux and the gates to SLVT. The memory clock pins hang two levels above their
nearest register leaf.

Run top-r4-c1: gates taken as macros
------------------------------------

The tree builder counted the 51 clock gates as macros and balanced the ungated registers
against their gated trees with 17 delay buffers in series (250 ps)::

    1    2.5    8.8   17.4  993.5 ^ delaybuf_75_clk_core/Y (BUFx12f_ASAP7_75t_SL)
    ...
    1    2.4    7.8   12.9 1199.4 ^ delaybuf_91_clk_core/Y (BUFx12f_ASAP7_75t_SL)

The top's registers then arrived 143 ps after the node registers' mean at SS (547 against
404 ps). With ``-no_insertion_delay`` the padding is gone and the mean meets the nodes', so
the script adds no delay buffer ahead of the mux. The gated slicer and soft-buffer registers
now run late: 95% of the sinks lie within 100 ps, and the last 1% up to 430 ps behind the
mean.

.. list-table:: clk_core after the tree and repair (placement parasitics)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Trunk, pin to node pins (mean of early and late)
     - 176.2 to 177.4
     - 132.0 to 133.3
   * - Node register mean (pin plus the view's insertion)
     - 348.2
     - 239.9
   * - Top register mean
     - 345.7
     - 227.2
   * - Top registers, earliest to latest
     - 281.4 to 775.0
     - 184.0 to 528.1
   * - clk_fe at the node pins
     - 30.6
     - 17.1

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with the global router's capacity reduced by
0.5 on M2, 0.3 on M3 and 0.2 above. Global routing ended without overflow after its extra
iterations, with 9% of the resources used (M2 20%, M7 0.2%). Setup and hold are repaired once
more on the routed estimate, and the detailed router then ran seven iterations from 8,722
markers to none, in 33 minutes on 8 threads.

The script stops ahead of detailed routing when setup is worse than -20 ps or hold worse than
-5 ps at global route. It stopped there at -66.9 and -25.6 ps, and the detailed route was
started from the saved global route (``ROUTE_START=detail``). The setup misses are nine paths
from ``scan_in[j]`` across the strip to the first flop of each chain, which stands in the order
unit 370 um from the west pins, so the 444 ps budget of the functional mode cannot be met
without a register near the pins::

    Startpoint: scan_in[4] (input port clocked by clk_core)
    Endpoint: u_order/accumulator[4]$_DFFE_PP_
    1   17.9   19.3   73.1 1159.6 v wire6616/Y (BUFx12f_ASAP7_75t_SL)
    -66.9   slack (VIOLATED)

The hold miss is chain 4's first lockup latch, which hangs on a gated slicer tree that arrives
560 ps after the pin at FF. Twenty hold buffers in series did not reach it::

    Endpoint: scan_lockup_4_0 (negative level-sensitive latch clocked by clk_core)
    1    4.8   16.6   18.9  540.7 v hold6803/Y (BUFx2_ASAP7_75t_R)
    -25.6   slack (VIOLATED)

Final layout
------------

Extraction after detailed routing moved setup from -66.9 to -31.7 ps and hold from -25.6 to
-2.6 ps. The hold round by slower threshold voltage found no cell to swap, since every cell on
the missing path is already RVT. Fill, the supply connection, both power-grid checks and the
database, DEF and netlist followed, and the GDS merge took the node's layout for the four
copies (118 standard cells shared with the kit's, 16 cells of the node's own).

.. list-table:: Stage figures (ps)
   :header-rows: 1

   * - Stage
     - WNS setup (SS)
     - TNS setup
     - Worst hold (FF)
     - TNS hold
   * - After the tree and repair
     - -13.3
     - -67.7
     - -6.7
     - -6.9
   * - Global route, before repair
     - -139.1
     - -9,066.9
     - -25.6
     - -33.1
   * - Global route, after repair
     - -66.9
     - -285.8
     - -25.6
     - -25.6
   * - Detailed route, extracted
     - -31.7
     - -51.4
     - -2.6
     - -3.4

The routed trunk is slower than its estimate: the node pins see clk_core at 194 to 220 ps at
SS (early to late), against 166 to 189 ps before routing, which is over the 180 ps budget. The
top's registers average 309 ps at SS, 69 ps ahead of the node registers' 378 ps (pin plus the
view's 171 ps), because the balance was struck on placement estimates.

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 0
   * - Detailed route markers
     - 0
   * - clk_core at the node pins, SS
     - 193.9 to 219.7 ps
   * - Top registers, SS earliest, mean, latest
     - 246.1, 309.4, 683.4 ps
   * - Top registers, FF earliest, mean, latest
     - 163.1, 205.9, 462.8 ps
   * - clk_ring at the top's registers, SS
     - 136.4 to 173.2 ps
   * - SLVT cells
     - 1,057 of 33,755 (3%)
   * - Timing repair buffers (hold among them)
     - 6,090, 700 um2 of 5,300 um2 of standard cells
   * - Static drop on VDD, SS, fed over every M9 strap
     - 6.1 mV (1.0%)

The maximum-slew report still shows ``scan_mode`` at 1.6 ns on the core reset synchroniser and
1.4 ns on the core clock mux, and two slicer nets near 1 ns. ``scan_mode`` is held by case
analysis in both modes, so repair leaves its net unbuffered.

Sign-off
--------

The sign-off run read this layout with the routed node's views and GDS (``-D top_build``,
``-D node_views`` and ``-D node_gds``). Lock, design, bench, coverage and the layout's
placement and crossings passed in substance. Several checks fail only on rows of
``signoff/pending`` under which nothing fails any more (size, antenna, placement, crossings),
and those rows need removing. These failed on their own:

- structure, drivers: ``scan_out[0]`` to ``[7]`` have two drivers in the final netlist. The
  stitching moved each port to node3's chain output but left the tie-low buffer of the RTL on
  a net that keeps the port's name.
- rtl, registers and macros: 1,634 of 4,658 registers differ from the RTL, because the placed
  netlist was synthesised before the current changes to the top's RTL.
- gatesim, the scan test on the final netlist: an assertion in node0's ingest fails from
  every start.

Timing, DRC, LVS, power and IR had not finished when this record was written, and the
routing, clocks and electrical items are unchecked here.
