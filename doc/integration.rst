Sandhill-SIC integration notes
==============================

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 with ``clk_core`` at 1.125 GHz. You receive it as one hard block, ``sic_top``,
which contains four ``sic_node`` partitions in a row along the north and the top's own
logic with its two memories in a strip along the south. The baseband chip carries two of
these blocks, one per carrier. The ports and protocols are specified in the Sandhill-SIC
interface specification, and the behaviour behind them in the Sandhill-SIC plan.

Every measured figure here comes from run rel-7, the third full sign-off pass. The node
was built from commit 1f09626 and the top from commit 6c6493c. The top's second sign-off
run and the hand-off were made at commit 43616b4. Each table names the run and the report
that a figure comes from. The node is signed off. The top is not, and its open items are
listed under Status of the top. Figures that rest on the memories' typical-only views are
marked as estimates.

Outline and pins
----------------

The block is 595.188 x 206.01 um. The four nodes are 133.92 um square, placed in
orientation N at y = 60.24 um and at x = 11.904, 157.776, 303.552 and 449.376 um
(``u_node0`` to ``u_node3``). This leaves channels of about 12 um between and around the
nodes and a strip of 60.24 um along the south edge for the top's logic, the order table
and the soft-bit buffer.

.. list-table:: Pins of ``sic_top``, run rel-7 (6c6493c), from the top's LEF in the hand-off
   :header-rows: 1
   :widths: 22 42 14 22

   * - Interface
     - Pins
     - Edge, layer
     - Position (um)
   * - Samples, node 0
     - ``clk_fe0``, ``rst_fe0_n``, ``fe0_tdata``, ``fe0_tvalid``, ``fe0_tready``,
       ``fe0_tlast``, ``fe0_tuser``
     - north, M5
     - x 74.4 to 83.3
   * - Samples, node 1
     - the same for node 1
     - north, M5
     - x 220.3 to 229.1
   * - Samples, node 2
     - the same for node 2
     - north, M5
     - x 366.1 to 374.9
   * - Samples, node 3
     - the same for node 3
     - north, M5
     - x 511.9 to 520.8
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south, M5
     - x 252.6 and 252.7
   * - Estimates
     - ``est_tdata``, ``est_tvalid``, ``est_tready``, ``est_tlast``, ``est_tuser``
     - south, M5
     - x 291.1 to 304.1
   * - Soft bits
     - ``soft_tdata``, ``soft_tvalid``, ``soft_tready``, ``soft_tlast``, ``soft_tuser``
     - south, M5
     - x 464.3 to 468.2
   * - Ring and test inputs
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``,
       ``ring_out_frame``, ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in``
     - west, M4
     - y 56.6 to 58.1
   * - Scan outputs
     - ``scan_out``
     - east, M4
     - y 57.5 to 58.1
   * - Supply
     - ``VDD``, ``VSS``
     - M9
     - 28 stripes each, see Supply

The west pins lie within 1.5 um of each other near the top of the strip, and the
``scan_out`` pins face them on the east edge.

Metal layers and supply
-----------------------

The block routes its signals on M2 to M7. In rel-7 the top uses 166 um of M7 and the nodes
stop at M6. Its own supply grid has M1 and M2 rails, an M5 and M6 mesh at
5.4 um, M7 straps at 10.8 um in the strip and at 5.4 um over the nodes (where they join
the nodes' M6 supply pins), an M8 mesh at 10.8 um and an M9 mesh at 21.6 um. The LEF
obstructs M1 to M9 over the whole outline, so no chip wire may pass over the block.

The supply pins are the M9 stripes. Each of the 28 ``VDD`` stripes and 28 ``VSS``
stripes is 1.6 um wide and runs north to south from y = 1.071 to 204.939 um. ``VDD``
stripes start at x = 6.28 um and ``VSS`` stripes at x = 4.28 um, both at a pitch of
21.6 um, so each ``VSS`` stripe lies 2.0 um west of its ``VDD`` stripe. The sign-off's IR
analysis holds every stripe at the supply along its whole length, so your grid must
connect to all 28 stripes of each net from above, along their length. Any drop in your grid
comes on top of the block's figures (see Static IR drop).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 14 22 46

   * - Clock
     - Period
     - Pin
     - Registers
   * - ``clk_core``
     - 888.9 ps
     - south, x 252.6 um
     - all of the top's logic and every node's core logic
   * - ``clk_fe0`` to ``clk_fe3``
     - 2034.5 ps
     - north, above node n
     - the front-end half of node n's sample FIFO, asynchronous to everything
   * - ``clk_ring``
     - 10 ns
     - west
     - the five ring nodes, asynchronous to everything
   * - ``clk_scan``
     - 10 ns
     - west
     - every scan flop in shift, held low in functional operation

Each level passes its clock roots through its own test clock mux, which selects
``clk_scan`` when ``scan_mode`` is high. The top's ``clk_core`` trunk is balanced from the
pin to the four node pins. The specification caps ``clk_core`` insertion at 590 ps from
the block pin and ``clk_fe`` insertion at 350 ps, both with the 5% late derate.

.. list-table:: Insertion from the block pin, run rel-7 (6c6493c), own clock_tree check on the flat block, latest arrival with the derates
   :header-rows: 1
   :widths: 22 10 14 22 14 18

   * - Clock
     - Corner
     - Least (ps)
     - Mean (ps)
     - Latest (ps)
     - Limit (ps)
   * - ``clk_core``
     - SS
     - 282.8
     - 439.2
     - 492.1
     - 590
   * - ``clk_core``
     - FF
     - 185.0
     - 295.6
     - 335.5
     - 590
   * - ``clk_fe0`` to ``clk_fe3``
     - SS
     - 197.5
     - 202.7 to 203.1
     - 208.4
     - 350
   * - ``clk_fe0`` to ``clk_fe3``
     - FF
     - 121.5
     - 125.1 to 125.3
     - 131.6
     - 350

The latest ``clk_core`` sink is the Gram store's clock pin in ``u_node0``, which leaves
97.9 ps of the cap at SS. The same check finds the ``clk_core`` skew among sinks that are
not deliberately offset at 198.0 ps at SS and 149.1 ps at FF, against 100 ps. The top's
own registers arrive at a mean of 330.8 ps at SS (221.9 ps at FF) and the nodes' at 457.4
to 464.2 ps (300.9 to 319.6 ps at FF). This miss is open at the top.

The top's Liberty view does not give these figures. At SS it gives ``clk_core`` a
clock-tree path of 144.1 to 153.7 ps as its minimum and 88.3 to 101.3 ps as its maximum,
63.7 to 113.1 ps over both at TT and 49.3 to 93.2 ps at FF. The minimum lies above the
maximum and both lie far below the measured insertion. Do not balance your tree against
the view. Use the table above, or time the block from its netlist and SPEF.

Port budgets
------------

Each budget is the time outside the block's pins. A budget on ``clk_core`` or
``clk_ring`` counts from the clock edge as it arrives at the top's own registers, not
from the edge at the clock pin. The SDC refers it to the register nearest the mean
arrival. On every budgeted port the minimum delay outside is 0, so an input may change
at that edge but not before it, and an output holds its value until that edge.

.. list-table:: Mean arrival at the top's registers, the reference of the budgets, run rel-7 top sign-off (43616b4 on 6c6493c), clocks check
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - func
     - 306.7
     - 240.3
     - 206.1
   * - ``clk_ring``
     - func
     - 128.9
     - 99.4
     - 84.2
   * - ``clk_scan``
     - shift
     - 399.6
     - 316.5
     - 273.7

.. list-table:: Port budgets in the top's constraints
   :header-rows: 1
   :widths: 16 40 10 12 22

   * - Interface
     - Ports
     - Direction
     - Outside
     - Counted from
   * - Estimates
     - ``est_tdata``, ``est_tvalid``, ``est_tlast``, ``est_tuser``
     - in
     - 400 ps
     - ``clk_core`` at the top's registers
   * -
     - ``est_tready``
     - out
     - 400 ps
     - ``clk_core`` at the top's registers
   * - Soft bits
     - ``soft_tdata``, ``soft_tvalid``, ``soft_tlast``, ``soft_tuser``
     - out
     - 445 ps
     - ``clk_core`` at the top's registers
   * -
     - ``soft_tready``
     - in
     - 445 ps
     - ``clk_core`` at the top's registers
   * - Samples, node n
     - ``fe<n>_tdata``, ``fe<n>_tvalid``, ``fe<n>_tlast``, ``fe<n>_tuser``
     - in
     - 815 ps
     - ``clk_fe<n>`` at its pin
   * -
     - ``fe<n>_tready``
     - out
     - 815 ps
     - ``clk_fe<n>`` at its pin
   * - Ring
     - ``ring_in_data``, ``ring_in_frame``
     - in
     - 5 ns
     - ``clk_ring`` at the top's registers
   * -
     - ``ring_out_data``, ``ring_out_frame``
     - out
     - 5 ns
     - ``clk_ring`` at the top's registers
   * - Scan, func
     - ``scan_in``, ``scan_out``
     - both
     - 444 ps
     - ``clk_core``, hold only
   * - Shift
     - ``scan_in``, ``scan_out`` and every functional port
     - both
     - 2 ns
     - ``clk_scan`` at the top's registers

The sample ports pass through the top with buffers only and are registered inside the
nodes, so the top has no register on ``clk_fe<n>``. Its constraints therefore refer the
sample budgets to the clock edge at the pin, while the node registers that take the
samples see ``clk_fe<n>`` about 200 ps later at SS and 125 ps later at FF.

The resets are asynchronous. Inside the block each reset reaches its synchronisers within
one core period (888.9 ps), and no hold applies. ``scan_mode`` is static and must be low
in functional operation. ``scan_en`` must be low in functional operation and high in
shift.

In rel-7 one port path misses its budget: ``soft_tready`` into the soft-bit buffer's skid
register fails setup by 3.6 ps at SS (three endpoints). A flat analysis of the whole block
takes the mean over the nodes' registers as well, which moves the reference about 108 ps
later at SS, and then reads -112.6 ps on the same path. Refer the budgets to the top's own
registers, as the sign-off does.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released
through a synchroniser in its domain. The clocks must run during a reset, because the
control registers take a synchronous reset from their synchroniser. Every ready and valid
output falls at once when its domain's reset asserts, and a beat offered at the asserting
edge is not taken. The lengths and effects below are those of the Sandhill-SIC plan,
section Resets.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_core_n``
     - 7.2 ns (8 core cycles and 3 ``clk_fe`` cycles)
     - ``est_tready``, ``soft_tvalid`` and every ``fe<n>_tready`` fall. REs in flight,
       heads and queued soft bits are lost, so the decoder must discard a partial RE. Every
       group becomes invalid and you must load every group's estimates again. The ring
       registers keep their values, and ``est_tready`` stays low until the core has taken
       a fresh copy of them. The first samples afterwards pass through realignment and set
       STATUS.REALIGN.
   * - ``rst_fe<n>_n``
     - 8.2 ns (4 ``clk_fe`` cycles)
     - ``fe<n>_tready`` falls and node n drops its partial RE. After release the node drops
       beats until an RE with the start-of-symbol flag, and the top drops heads in all
       four nodes until they agree. Estimates, configuration and the other nodes are kept.
   * - ``rst_ring_n``
     - 40 ns (4 ring cycles), then 4 idle ring cycles before the first frame
     - ``ring_out_frame`` falls and a frame in progress is lost. NOISE and every AMPLITUDE
       return to their reset values and the core copies them once. Traffic continues on
       the order tables already computed until each group's next update.

A ring reset needs the idle time because the top's ring node passes two synchronisers in
series, so the five ring nodes leave reset up to four ring cycles apart.

Configuration ring
------------------

The ring enters and leaves on the west edge and runs through the top's ring node and then
node0 to node3. A frame is 24 bits, one per ``clk_ring`` cycle, each field LSB first,
with ``ring_in_frame`` high for exactly the frame's bits: a 3-bit hop address (0 for the
top, 1 to 4 for node0 to node3), a write bit, a 4-bit register address and 16 data bits.
A frame leaves on ``ring_out`` 8 ring cycles after it entered, with its hop address
lowered by 5. Leave at least one idle cycle between frames. The registers are listed in
the Sandhill-SIC interface specification, section Configuration ring.

To bring the block up:

1. Start ``clk_core``, ``clk_fe0`` to ``clk_fe3`` and ``clk_ring``, and hold
   ``scan_mode``, ``scan_en`` and ``clk_scan`` low.
2. Assert all resets together for at least 40 ns and release them.
3. Wait at least 4 ring cycles. As a first frame, a read of the top's ID (hop 0, read,
   address 0) returns 0x5C01 with hop address 3 and shows that the ring is connected.
4. Write NOISE (hop 0, address 1) and each node's AMPLITUDE (hops 1 to 4, address 1) if
   their reset values (0x0010 and 0x0100) do not suit you.
5. Load every group's estimates. ``est_tready`` rises once the core holds a valid copy
   of the configuration.
6. Start the sample streams.

The values in the core take effect only in Gram rows and order tables formed after they
are copied, so write NOISE and AMPLITUDE before you load the estimates. Keep ``clk_ring``
running whenever the core may be reset, because after a core reset the core asks the ring
side for a copy and accepts no estimate until it arrives.

Scan
----

The block has eight chains, ``scan_in[j]`` on the west edge to ``scan_out[j]`` on the
east edge. Chain j runs through the top's own flops (710 or 711 of them) and then through
chain j of ``u_node0`` to ``u_node3`` (971 or 972 flops each). A lockup latch sits
wherever a chain passes from one clock tree to another and at the end of every segment.
The scan flops have inverting outputs, so a chain with an odd number of flops returns the
complement of what you shift in.

.. list-table:: Chains, run rel-7 (6c6493c), own scan_shift check on the routed netlists
   :header-rows: 1
   :widths: 14 24 26 36

   * - Chain
     - Flops
     - Lockup latches
     - Output
   * - 0
     - 4,594
     - 18
     - true
   * - 1
     - 4,595
     - 6
     - inverted
   * - 2
     - 4,599
     - 6
     - inverted
   * - 3
     - 4,595
     - 6
     - inverted
   * - 4
     - 4,594
     - 6
     - true
   * - 5
     - 4,599
     - 6
     - inverted
   * - 6
     - 4,595
     - 6
     - inverted
   * - 7
     - 4,599
     - 6
     - inverted

To shift:

1. Hold ``clk_core``, ``clk_ring`` and ``clk_fe0`` to ``clk_fe3`` low and keep the resets
   high.
2. Set ``scan_mode`` high. Every clock root then runs on ``clk_scan`` and every reset
   synchroniser holds its output inactive.
3. Set ``scan_en`` high.
4. Clock ``clk_scan`` at up to 100 MHz. Change ``scan_in`` at most 2 ns after a rising
   edge as it arrives at the top's registers, and the next rising edge shifts it in. Each
   ``scan_out`` comes from a lockup latch that is open while ``clk_scan`` is low, so it
   changes after the falling edge and is valid from 2 ns before the next rising edge.
5. A bit appears on ``scan_out[j]`` after as many cycles as chain j has flops, so a full
   load takes 4,599 cycles (46 us at 100 MHz).

The rel-7 shift simulation passed 4,663 cycles at 10 ns through all eight chains. The
top's constraints time shift only, with ``scan_en`` held high, so a capture cycle is not
timed at the top. Shift hold is also open at the top (see Status of the top).

Static IR drop
--------------

The 3% limit is shared out as 1.0% inside each node from its M6 pins and 1.9% at the top
from its M9 pins. The top's analysis draws each node's own workload power at the node's
pins, so the two levels' drops add. The percentages are of the 0.7 V supply that the
analysis uses. They rest on the memories' power, which has typical-only views, and are
estimates.

.. list-table:: Static IR drop, run rel-7, sign-off ir check (node 1f09626, top 6c6493c)
   :header-rows: 1
   :widths: 16 22 22 16 12 12

   * - Rail
     - Node, from its M6 pins
     - Top, from its M9 pins
     - Sum
     - Share
     - Limit
   * - ``VDD``
     - 0.76% (5.29 mV)
     - 1.17% (8.19 mV)
     - 1.93%
     - 2.9%
     - 3%
   * - ``VSS``
     - 0.70% (4.91 mV)
     - 1.16% (8.09 mV)
     - 1.86%
     - 2.9%
     - 3%

The sum adds the worst points of both levels, which need not lie above each other, so it
is an upper bound. The node's worst point is at residual macro B. The top's is over
``u_node3`` for ``VDD`` and over ``u_node0`` for ``VSS``. Any drop in your grid above the
M9 stripes comes on top of these figures.

Workload power
--------------

The sign-off runs the testbench's ``workload`` test on the final netlist (19.84 us in
func mode at TT, one RE every 16 core cycles) and computes power with extracted
parasitics. It adds the specification's analysis figures for the memories (3.5 mW per
256x128, 1.5 mW per 64x64 and 2.0 mW per 256x64) to what their Liberty states. The
activity comes from a run without cell delays, so glitch power is left out. All figures
are estimates.

.. list-table:: Workload power at TT, run rel-7, sign-off power check
   :header-rows: 1
   :widths: 22 14 44 20

   * - Part
     - Power
     - Made up of
     - Run
   * - Each node
     - 44.6 mW
     - 34.6 mW from the Liberty models, 10.0 mW added for its four memories
     - node, 1f09626
   * - Top's own logic
     - 21.7 mW
     - 17.7 mW from the Liberty models, 4.0 mW added for its two memories
     - top, 6c6493c
   * - Block
     - 199.9 mW
     - four nodes and the top's own logic
     - top, 6c6493c

Two blocks on the chip draw about 400 mW at this workload.

Estimates in the views
----------------------

The kit ships only typical views of fakeram_256x128, fakeregfile_64x64 and fakeram_256x64.
The constraints derate their delays by 10% at every corner, and every path that touches a
memory is an estimate. This covers the node's channel-store reads into the MAC array, the
residual and Gram-store paths in the cancellation unit, and the order-table and soft-buffer
reads at the top. It also covers the node's timing views, which are written from the
node's layout with these models. Memory power, the workload power and the IR drop are
estimates for the same reason.

At SS the node's Liberty view gives ``clk_core`` a clock-tree path 30 to 55 ps shorter
than the latency that the timer measures in the node's own layout. The top's view has the fault
described under Clocks. Both views assume an ideal edge at the clock pin.

Hand-off views
--------------

``make handoff`` writes one folder per level. The rel-7 hand-off was made at commit
43616b4, and each folder holds a ``MANIFEST.sha256`` that names the source of every file
and that ``sha256sum -c`` checks.

.. list-table:: Contents of each level's hand-off folder
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``sic_top.gds``, ``sic_node.gds``
     - layout (the node's from its timing ECO)
   * - ``sic_top.lef``, ``sic_node.lef``
     - abstract
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing views
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics of the routed layout
   * - ``<level>.v``
     - routed netlist, with the nodes as ``sic_node`` instances at the top
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the level's constraints for both modes, copied unchanged

The three SPEF files of a level are the same extraction, because the kit has one set of
RC rules. The SDC files are the repository's own constraints and have three
requirements:

* They ``source /opt/signoff/sdc.tcl``, which defines ``at_mean_arrival``. That file
  comes with the sign-off installation and is not part of the hand-off, so you need it at
  that path.
* Set ``clock_tree_built`` to 1 before you read them. The constraints then propagate the
  clocks and refer each port budget to the register nearest the mean arrival. Without it
  the clocks stay ideal and the budgets count from the clock pin.
* The rel-7 functional SDC of the top predates the line that holds ``clk_scan`` at 0
  (commit 8aba58c). With it, ``check_setup`` reports ``clk_scan`` without an input delay
  and the nodes' ``clk_scan`` pins without a clock. Add
  ``set_case_analysis 0 [get_ports clk_scan]`` or take the current constraints.

A plain OpenSTA session needs no LEF. For the top at SS:

.. code-block:: tcl

   # ASAP7 cells of the corner (AO, INVBUF, OA, SIMPLE and SEQ, RVT, LVT and SLVT)
   foreach library $cell_libraries {
     read_liberty $library
   }

   # Memory and node views
   read_liberty $env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
   read_liberty sic_node_SS.lib

   # Netlist, parasitics and constraints
   read_verilog sic_top.v
   link_design sic_top
   read_spef sic_top_SS.spef
   set clock_tree_built 1
   read_sdc sic_top.func.sdc
   report_checks

For the node alone, read fakeram_256x128.lib and fakeregfile_64x64.lib instead of the
top's memory and node views, then ``sic_node.v``, ``sic_node_SS.spef`` and
``sic_node.func.sdc``. Such a session on the rel-7 hand-off gives the top a setup slack of
-2.3 ps at SS in func, where the sign-off reads -3.6 ps, and a hold slack of -27.7 ps at
FF (TNS -72.2 ps), as the sign-off does. In shift it gives +1.1 ps of hold at FF, where
the sign-off reads -3.0 ps. The node gives +6.0 ps of hold at FF, as its sign-off does.

Status of the top
-----------------

The top's sign-off in rel-7 reads SIGNOFF OPEN, with 25 checks passed. Three checks are
open, each with its figure in the project's pending list:

* slack, with hold -27.7 ps at FF from the top's ring node into ``u_node0/ring_in_data``
  (10 endpoints, the ring node's registers clocked about 150 ps before the nodes'
  ``clk_ring`` pins), setup -3.6 ps at SS from ``soft_tready`` (see Port budgets) and
  shift hold -3.0 ps at FF on five scan paths in the slicer
* electrical, with 10 pins over the 320 ps slew limit at SS, worst 328.9 ps
* constrained, because the functional constraints leave ``clk_scan`` unheld (see
  Hand-off views)

The project's own checks on the top also fail on flat timing across the levels (func
setup -112.6 ps at SS, func hold -55.1 ps and shift hold -126.8 ps at FF, both at
``u_node1``'s launch inputs) and on the ``clk_core`` skew given under Clocks.
