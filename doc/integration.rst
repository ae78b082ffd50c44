Sandhill-SIC integration notes
==============================

Sandhill-SIC is an 8-layer, 32-antenna uplink successive-interference-cancellation detector
in ASAP7 with ``clk_core`` at 1.125 GHz. You receive it as one hard block, ``sic_top``,
which contains four ``sic_node`` partitions in a row along the north and the top's own
logic with its two memories in a strip along the south. The baseband chip carries two of
these blocks, one per carrier. The ports and protocols are specified in the Sandhill-SIC
interface specification, and the behaviour behind them in the Sandhill-SIC plan.

Release 1.5 is a new layout of both levels from sources that mend three faults of release
1.4 (see Changes from release 1.4). Its release run, rel-15, is ``make signoff`` at the
release commit, and its sign-off figures are in the README and in the run record of rel-15.
The measured figures in the sections below (clock arrivals, IR drop, power and the read-back
of the hand-off) are still those of run rel-13 and describe release 1.3's layout. Release
1.5's differ from them in detail, and the limits and budgets that they are held to are
unchanged. Each table names the run and the report that a figure comes from. Figures that
rest on the memories' typical-only views are marked as estimates.

Changes from release 1.4
------------------------

Release 1.5 keeps release 1.4's function (REALIGN only after the first launch since a core
reset) and changes three things that you can see at the ports:

* An update of group g that waits on ``est_tvalid`` behind an update of another group now
  blocks REs of g from its first waiting cycle. In release 1.4 the block took effect only once
  the top was idle, so REs of g that arrived while the other update formed its Gram terms and
  order (about 1,700 cycles) were detected on g's old estimates. They now wait at the heads,
  with every launch behind them, and run on the new estimates.
* The order unit takes NOISE once per update, so a ring write or ring reset during an update
  is used by all eight layers of that update or by none. In release 1.4 such a write could
  give an order built on both values.
* ``rst_core_n`` and every ``rst_fe<n>_n`` must now be held low for at least 10.2 ns
  (5 ``clk_fe`` cycles), against 7.2 ns and 8.2 ns before. Each half of a node's sample FIFO
  now asserts its reset on its own clock, so a front-end reset alone always keeps a complete
  RE whole or drops the partial one, wherever it falls against ``clk_core``. Check that your
  reset generator holds the new lengths.

The IDs still read 0x5C12 at the top and 0x5C02 at the nodes, so the chip's own revision
register, outside this block, tells releases 1.4 and 1.5 apart. Ports, pin names and places,
port budgets, the outline and the throughput figures are as in release 1.4. Every mask of the
top and of the node changes, since both levels were laid out again.

Changes from release 1.3
------------------------

Release 1.4 changes two things that you can see on the configuration ring:

* STATUS.REALIGN (hop 0, address 2, bit 0) is set by a realignment only if an RE has been
  launched (``launch_drop`` low, drops do not count) since the last core reset. The
  realignment that leads to the first launch after a core reset leaves it clear, and every
  later one sets it as before. A block that has launched nothing since its core reset shows
  REALIGN clear, whatever its heads do. In release 1.3 the first traffic after every core reset
  set REALIGN, so do not take REALIGN as a sign that traffic has started.
* The top's ID (hop 0, address 0) reads 0x5C12, so software can tell which REALIGN rule
  applies. Releases 1.2 and 1.3 read 0x5C11 and release 1.1 reads 0x5C01. The nodes still read
  0x5C02.

Nothing else changes at the ports. The rule in full, with its timing against launches, ring
reads and resets, is in the Sandhill-SIC interface specification, sections Registers,
Realignment and Resets at the ports.

The change is wired from the release 1.3 top's spare cells, and no cell is added or removed.
The spare flip-flop ``spare_i28_sdff`` becomes the flag that records the first launch. Its
clock pin joins a ``clk_core`` leaf of the launch unit, so the top's clock tree gains that one
sink, and it stays on no scan chain, so the chains and their lengths are unchanged. After scan
shift, apply a core reset with ``scan_mode`` low before you read REALIGN.

The node is unchanged, and so is every one of its masks.

Seven masks of the top change: M1, V1, M2, V2, M3, V3 and M4. The new wires run on M2 to M4,
and M1 changes only where a V1 via lands on a cell pin. Every other mask of release 1.3, the
base layers and V4, M5 and everything above them included, carries over unchanged. The
hand-off's ``sic_top_masks.csv`` lists every layer with its change, as
``scripts/mask_diff.py`` measures it between the two GDS files (run rel-14).

Changes from release 1.2
------------------------

Release 1.3 is a new base-layer revision of the block with release 1.2's function. Every
port, pin name, port budget, throughput figure and register is as in release 1.2, and the
IDs still read 0x5C11 at the top and 0x5C02 at the nodes. The chip's own revision register,
outside this block, tells the two silicon revisions apart.

Both levels were built again from their sources, which now carry release 1.2's change
themselves, so every layer of the block is new. No mask of release 1.1 or 1.2 carries over,
and the block's GDS, netlists, parasitics and timing views all replace the earlier ones.

Each level now carries spare-cell islands for later metal-only changes: 35 in each node and
35 in the top, all in the top's strip but one in the channel between ``u_node0`` and
``u_node1``. Each island has a tie-low and a tie-high cell, INV, BUF, NAND2, NOR2, NOR3, AO21,
AO31, AND4, XOR2, XNOR2 and a scan flip-flop, with every input tied to the island's own
tie-low cell and every output open. Every standard-cell register lies within 25 um of a spare
of each kind. The hand-off gives each level's ``spares.csv`` with the name, cell, island,
location and tie net of every spare, and the Sandhill-SIC plan (Spare cells) gives their
design. The spare flip-flops are on no scan chain and no clock tree, so the chains, their
lengths and the test procedure are unchanged.

Two clean builds of the same sources now give the same databases at every stage, and the
netlists, LEFs, Liberty views and spare tables that the repository holds under ``views/``
are checked against every new build by the sign-off (``rebuilt``).

Changes in release 1.2
----------------------

Release 1.2 changes two things that you can see at the ports. Every LLR of ``soft_tdata``
saturates symmetrically, so LLR0 of I and Q lies in -31 to 31 and LLR1 and LLR2 in -15 to 15
(release 1.1: -32 to 31 and -16 to 15). A value that would read -32 or -16 is given as -31 or
-15, so a decoder that codes LLRs as sign and magnitude takes every word as it comes. The
top's ID register (hop 0, address 0) reads 0x5C11, so software on the ring can tell the two
releases apart. The nodes are unchanged and still read 0x5C02.

Hard decisions, the output order, the port budgets, the pins, the outline, the clock tree,
the scan chains and every other register are the same as in release 1.1. The change was made
as an ECO on the routed release 1.1 top that ``make`` builds from the release 1.1 sources: 18
gates in front of seven registers, placed in free sites without moving any existing cell, and
67 nets routed again. In rel-11 the sign-off compares the ECO'd top with that start and finds
the ports, pins, pin order, outline, clock tree and placement unchanged. The 1.1 layout has no
spare cells, so the new gates are in the base layers and the change is not metal-only.

Note that the release 1.1 top of rel-11 is not rel-10's layout. Built again from the same
sources, the placer's mirroring step took the other of its two outcomes (the one rel-9 had),
so placement and routing differ throughout, while the pins, the outline and the node
placement are the same. A mask set made from rel-10's layout therefore needs new masks well
beyond the 18 gates.

Outline and pins
----------------

The block is 595.188 x 206.01 um, as rel-13's LEF and DEF give it. The four nodes are
133.92 um square, placed in orientation N at y = 60.24 um and at x = 11.904, 157.776,
303.552 and 449.376 um (``u_node0`` to ``u_node3``). This leaves channels of about 12 um
between and around the nodes and a strip of 60.24 um along the south edge for the top's
logic, the order table and the soft-bit buffer.

.. list-table:: Pins of ``sic_top``, run rel-13 (0e56e5f), from the top's LEF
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

The block routes its signals on M2 to M7. In rel-13 the top uses 157 um of M7 and the nodes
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

.. list-table:: Insertion from the block pin, run rel-13 (0e56e5f), own clock_tree check on the flat block, latest arrival with the derates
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
     - 457.8
     - 504.1
     - 539.7
     - 590
   * - ``clk_core``
     - FF
     - 301.0
     - 343.8
     - 371.5
     - 590
   * - ``clk_fe0`` to ``clk_fe3``
     - SS
     - 194.8
     - 200.7 to 201.8
     - 206.6
     - 350
   * - ``clk_fe0`` to ``clk_fe3``
     - FF
     - 119.3
     - 123.9 to 124.3
     - 130.1
     - 350

The latest ``clk_core`` sink at SS is the channel store's clock pin in ``u_node1``, which
leaves 50.3 ps of the cap. At FF the latest is a register in ``u_node1``
(``u_chain.hop2_sum_i[5]_reg``). The same check finds the ``clk_core`` skew among sinks that
are not deliberately offset at 63.6 ps at SS and 67.4 ps at FF, within the 100 ps limit. The
top's own registers arrive at a mean of 496.6 ps at SS (322.1 ps at FF) and the nodes' at 496.8
to 514.1 ps (340.3 to 356.1 ps at FF).

The top's Liberty view from run rel-13 (0e56e5f) does not give these figures. At SS it gives
``clk_core`` a clock-tree path of 413.1 to 439.6 ps as its minimum, and as its maximum
252.3 ps for a rising edge and 273.6 ps for a falling one. At every corner the minimum lies
above the maximum, and at TT and FF the minimum is 322.0 to 338.3 ps and 274.5 to 284.3 ps,
the maximum 207.2 to 220.1 ps and 184.2 to 192.8 ps. At SS and FF every one of them lies below
the latest arrival in the table above. Do not balance your tree against the view. Use the
table above, or time the block from its netlist and SPEF.

Port budgets
------------

Each budget is the time outside the block's pins. A budget on ``clk_core`` or
``clk_ring`` counts from the clock edge as it arrives at the top's own registers, not
from the edge at the clock pin. The SDC refers it to the register nearest the mean
arrival. On every budgeted port the minimum delay outside is 0, so an input may change
at that edge but not before it, and an output holds its value until that edge.

.. list-table:: Mean arrival at the top's registers, the reference of the budgets, run rel-13 top sign-off (0e56e5f), clocks check
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_core``
     - func
     - 463.4
     - 357.1
     - 301.4
   * - ``clk_ring``
     - func
     - 133.6
     - 102.6
     - 86.7
   * - ``clk_scan``
     - shift
     - 726.7
     - 562.4
     - 476.1

.. list-table:: Port budgets in the top's constraints as signed off in run rel-13 (0e56e5f)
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

In rel-13's sign-off every port path meets its budget. The tightest in setup is
``soft_tready`` into the soft-bit buffer's output register (``u_softbuf/out_payload[32]``),
with a slack of 9.6 ps at SS. The block's worst setup path is not a port path but the one from
``u_ring_node/toggle_seen_q`` into the lockup latch ``scan_lockup_5_0``, which borrows 29.4 ps
of the latch's open phase and so reads a slack of 0 ps at SS. The tightest in hold are
``fe2_tdata[1]`` into ``u_node2`` in func (+12.8 ps at FF) and ``soft_tready`` into the
soft-bit buffer's skid register (``u_softbuf/skid_payload[0]``) in shift (+22.9 ps at FF).
``soft_tready`` into the output registers ``u_softbuf/out_payload[0]`` to ``[3]``, which
release 1.3's ECO delayed, reads +29.1 ps or more in shift. A flat analysis of the whole block
takes the mean over the nodes' registers as well, which lies 7.4 ps after the top's own mean at
SS and 21.6 ps after it at FF (rel-13, own clock_tree check), so it moves the reference by about
that much. Refer the budgets to the top's own registers, as the sign-off does.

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
     - 10.2 ns (5 ``clk_fe`` cycles, which also cover 8 core cycles)
     - ``est_tready``, ``soft_tvalid`` and every ``fe<n>_tready`` fall. REs in flight,
       heads and queued soft bits are lost, so the decoder must discard a partial RE. Every
       group becomes invalid and you must load every group's estimates again. The ring
       registers keep their values, and ``est_tready`` stays low until the core has taken
       a fresh copy of them. The first samples afterwards pass through a realignment, which
       leaves STATUS.REALIGN clear from release 1.4 on (release 1.3 and earlier set it).
   * - ``rst_fe<n>_n``
     - 10.2 ns (5 ``clk_fe`` cycles)
     - ``fe<n>_tready`` falls and node n drops its partial RE. After release the node drops
       beats until an RE with the start-of-symbol flag, and the top drops heads in all
       four nodes until they agree. Estimates, configuration and the other nodes are kept.
   * - ``rst_ring_n``
     - 40 ns (4 ring cycles), then 4 idle ring cycles before the first frame
     - ``ring_out_frame`` falls and a frame in progress is lost. NOISE and every AMPLITUDE
       return to their reset values and the core copies them once. Traffic continues on
       the order tables already computed until each group's next update.

A ring reset needs the idle time because every ring node and the top's ring registers
synchronise ``rst_ring_n`` on their own, and they leave reset up to four ring cycles after
it rises.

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
   address 0) returns 0x5C12 (0x5C11 from a release 1.2 or 1.3 block, 0x5C01 from release
   1.1) with hop address 3 and shows that the ring is connected.
4. Write NOISE (hop 0, address 1) and each node's AMPLITUDE (hops 1 to 4, address 1) if
   their reset values (0x0010 and 0x0100) do not suit you.
5. Load every group's estimates. ``est_tready`` rises once the core holds a valid copy
   of the configuration.
6. Start the sample streams.

The values in the core take effect only in Gram rows and order tables formed after they
are copied, so write NOISE and AMPLITUDE before you load the estimates. Keep ``clk_ring``
running whenever the core may be reset, because after a core reset the core asks the ring
side for a copy and accepts no estimate until it arrives. If ``clk_ring`` stops across a core
reset, the core's request can be lost, and ``est_tready`` then stays low until a ring reset.

Scan
----

The block has eight chains, ``scan_in[j]`` on the west edge to ``scan_out[j]`` on the
east edge. Chain j runs through the top's own flops (710 or 711 of them) and then through
chain j of ``u_node0`` to ``u_node3`` (971 or 972 flops each). A lockup latch sits
wherever a chain passes from one clock tree to another and at the end of every segment.
The scan flops have inverting outputs, so a chain with an odd number of flops returns the
complement of what you shift in.

.. list-table:: Chains, run rel-13 (0e56e5f), own scan_shift check on the routed netlists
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
     - 4,599
     - 6
     - inverted
   * - 2
     - 4,595
     - 6
     - inverted
   * - 3
     - 4,599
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

The rel-13 shift simulation passed 4,663 cycles at 10 ns through all eight chains. Both
levels' shift constraints leave ``scan_en`` free, so capture cycles on ``clk_scan`` are timed
as well as shift, across the node ports too (see Hand-off views).

Static IR drop
--------------

The 3% limit is shared out as 1.0% inside each node from its M6 pins and 1.9% at the top
from its M9 pins. The top's analysis draws each node's own workload power at the node's
pins, so the two levels' drops add. The percentages are of the 0.7 V supply that the
analysis uses. They rest on the memories' power, which has typical-only views, and are
estimates.

.. list-table:: Static IR drop, run rel-13 (0e56e5f), sign-off ir check of each level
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
     - 1.16% (8.10 mV)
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

.. list-table:: Workload power at TT, run rel-13 (0e56e5f), sign-off power check of each level
   :header-rows: 1
   :widths: 22 14 44 20

   * - Part
     - Power
     - Made up of
     - Report
   * - Each node
     - 44.6 mW
     - 34.6 mW from the Liberty models, 10.0 mW added for its four memories
     - node sign-off
   * - Top's own logic
     - 22.5 mW
     - 18.5 mW from the Liberty models, 4.0 mW added for its two memories
     - top sign-off
   * - Block
     - 200.8 mW
     - four nodes and the top's own logic
     - top sign-off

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

At SS the node's Liberty view from run rel-13 (0e56e5f) gives ``clk_core`` a clock-tree path
of 191.4 to 257.5 ps, which is the registers' arrival without derates. The node's own
clock_tree check in rel-13 measures 245.9 to 301.3 ps from the pin with the derates. The node's view
drives its clock pins with the slew that the top's trunk delivers there, while the top's view
assumes an ideal edge at its clock pins and has the faults described under Clocks.

Hand-off views
--------------

``make handoff`` writes one folder per level. The rel-11 hand-off was written from the
signed-off build at commit 7a18c34, the top's folder from the ECO'd layout and from views
written on it. Each folder holds a ``MANIFEST.sha256`` whose header names the commit, the run
and the level's sign-off verdict, then the source of every file, and that ``sha256sum -c``
checks. In rel-11 the header gives the commit as 7a18c34 with one local change, which is the
table of figures that the sign-off run itself records.

.. list-table:: Contents of each level's hand-off folder, run rel-11 (7a18c34)
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``sic_top.gds``, ``sic_node.gds``
     - layout after the last ECO (the node's timing ECO, the top's release 1.2 ECO), with the
       memories as empty cells
   * - ``sic_top.lef``, ``sic_node.lef``
     - abstract
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing views
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics of the routed layout
   * - ``<level>.v``
     - routed netlist, with the nodes as ``sic_node`` instances at the top
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the level's constraints for both modes, resolved on the routed layout
   * - ``<level>_skew_schedule.rst``
     - the clock offset groups as built, with their arrivals and slack

The three SPEF files of a level are the same extraction, because the kit has one set of
RC rules. The SDC files are the repository's own constraints as OpenSTA's ``write_sdc``
resolved them on the routed layout, so they need no other file. Times are in ps and
capacitances in fF, as in the ASAP7 Liberty. They propagate every clock, carry the derates
(5% on every path and 10% on the memories) and refer each port budget to the register
nearest the mean arrival. In rel-11's hand-off one register serves every corner, up to
0.6 ps from the sign-off's choice at the top (1.4 ps in shift) and up to 0.6 ps at the node
(1.1 ps in shift).

The node's Liberty views carry ``clk_scan`` arcs on every port but the clocks, taken from a
view written with the shift constraints, so that the top's shift mode times capture paths into
and out of the nodes. The top's functional SDC clocks ``clk_scan`` too, so the nodes' scan pins
stay constrained in that mode. There, paths between ``clk_scan`` and the functional clocks
through the nodes' scan pins are bounded by one core period, and the ``clk_scan`` arcs of the
nodes' functional ports are disabled on the node instances, because no register runs on
``clk_scan`` with ``scan_mode`` low. Both levels' shift constraints leave ``scan_en`` free,
so shift and capture cycles are both timed.

The sign-off and the read-back below both read the kit's clock gates without the
``(ENA) + (!ENA * SE)`` condition on CLK to GCLK. With it, the timer stops the clock at every
gate in shift mode.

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
   read_sdc sic_top.func.sdc
   report_checks

For the node alone, read fakeram_256x128.lib and fakeregfile_64x64.lib instead of the
top's memory and node views, then ``sic_node.v``, ``sic_node_SS.spef`` and
``sic_node.func.sdc``. Such a session on the rel-11 hand-off gives the top a setup slack of
+10.8 ps at SS, where rel-11's sign-off gives +10.3 ps. The path starts at ``soft_tready``, and
the register that the written SDC refers its budget to lies 0.5 ps from the sign-off's choice
at SS. The hold slack is +6.2 ps at FF in func and in shift, as rel-11's sign-off gives it. The
node gives +5.7 ps of setup at SS and +7.0 ps of hold at FF (an estimate), as its rel-11
sign-off does.

Status of the top
-----------------

In release 1.5's run rel-15 the top's sign-off reads SIGNOFF PASS with 29 checks passed,
``levels`` and ``rebuilt`` among them, and the node's with 28. ``rebuilt`` finds each level's
manifest (the checksums of its netlist, DEF, SPEF and GDS), LEF, Liberty views and spare table
equal to those under ``views/``, which come from a second build, b15. Timing passes in both
modes, with a setup slack of +9.6 ps at SS and a hold slack of +8.0 ps at FF in func and in
shift, and so do clocks (42.7 ps register clock-pin slew at TT), electrical, mutants (27 of
30), drc, lvs and IR drop (1.17%). equiv and rtl prove the routed netlist equal to the release
1.5 design. Crossings pass with the ``clk_scan`` arcs of the node views in place. In func the
sign-off configuration waives a crossing through a node pin only between that pin and top
registers on the pin's own functional clock, because the pin reads as clocked by clk_scan as
well only through the node views' shift arcs, which the crossings check reads from the views
even where the functional constraints disable them for timing. A path between clk_core and
clk_ring through a node pin therefore fails the crossings check like any other.

The project's own checks on the top pass once the flat timing check refers the raw resets to
their clocks as the node constraints do (see the README and the run record of rel-15). Flat
functional timing is +9.6 ps at SS and +6.1 ps at FF, flat shift timing +480.9 ps and +6.1 ps,
and the flat ``clk_core`` skew 75.9 ps at SS and 80.4 ps at FF. The clock pins of 19 of the
top's 49 clock gates see more than 60 ps of slew at TT, up to 106.1 ps; sign-off's clock slew
check reads register clock pins only.
