Sandhill-SIC plan
=================

Sandhill-SIC detects eight uplink layers from 32 antennas by successive interference
cancellation on matched-filter outputs, in ASAP7 with ``clk_core`` at 1.125 GHz (888.9 ps).
Four identical node partitions each hold eight antennas. A node forms its share of the
matched filter and of the Gram matrix and keeps its share of every in-flight residual. The
shared top orders the layers of each subband group by post-filter SINR, slices each decision
with six soft bits and returns the decision to the nodes, which cancel it before the next
layer is summed. One resource element (RE) of eight layers leaves every 64/MACS core cycles.

This document is the specification. The ports, registers and protocols seen from outside
the block and between the levels are specified in the Sandhill-SIC interface specification, and the review of
this plan is kept in the Sandhill-SIC design review. The plan follows the Sandhill-SIC
requirements and refines the Sandhill-SIC architecture. Where the architecture and this
document differ, this document wins.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Level
     - Module and instances
     - Cells
     - Memories
   * - Node
     - ``sic_node``, as ``u_node0`` to ``u_node3`` in ``sic_top``
     - 46,416 each
     - two fakeram_256x128 (channel store, Gram store), two fakeregfile_64x64 (residual A and B)
   * - Top
     - ``sic_top``, the block
     - 33,415 of its own
     - two fakeram_256x64 (order table, soft-bit buffer)

The node is hardened once and placed four times, ``u_node0`` in the west. The block holds
219,079 standard cells and 18 SRAMs in its signed-off layout of run rel-7, against the
110,000 cells first estimated.

The first estimate, 24,000 cells per node and 14,000 of the top's own, was made before the
RTL. The full-size design measures as below, in standard cells without tap and filler
cells or memories. Nothing was cut or padded to reach the estimate.

.. list-table:: Cells, run rel-7 (node 1f09626, top 6c6493c)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - First estimate
     - Synthesised
     - Placed
     - Final layout
   * - Node, each
     - 24,000
     - 38,592
     - 39,782
     - 46,416
   * - Top, own cells
     - 14,000
     - 25,288
     - 27,815
     - 33,415
   * - Block, four nodes and the top
     - 110,000
     - 179,656
     - 186,943
     - 219,079

The estimate falls short in three places.

* Registers. The node's synthesis holds 7,796 flops, a fifth of its cells. Counted by
  instance name in the synthesised netlist, the cancellation unit holds 2,257 (1,932 of
  them in its two lanes), the rest of the chain unit 1,765, the matched filter 1,283, the
  sample FIFO and head 953, the node's own port, write-data and diagonal registers 722 and
  the Gram former 612. The top holds 5,730.
* Arithmetic. The node's four complex MACs, the Gram former's MAC and the two lanes'
  multiply-subtracts map to adders and selects of several thousand cells. The node is
  synthesised flat, so its logic cannot be split by unit. The top's own logic is mostly the
  slicer (9,434 cells) with its multipliers, the order unit (8,027) with the SINR
  arithmetic and the divider for the reciprocals, and the soft-bit buffer (5,972) with the
  per-slot soft-word hold registers and the two 256-bit output registers. Launch (828),
  estimate distribution (573) and the ring node (415) are small.
* Physical cells. Placement adds port buffers (384 in the node, 386 at the top), tie
  cells, a tree of 546 buffers on ``scan_en`` at each level and repair buffers, 3% more
  cells in the node and 10% at the top. The clock trees and hold repair add the rest:
  1,095 clock buffers and 5,481 hold buffers in the node, 677 clock buffers and 4,251 hold
  buffers at the top. The hold buffers take 6.0% and 6.2% of the standard-cell area,
  within the specification's 10%.

The sign-off's size check counts the synthesised cells without buffers and ties. It reads
35,944 per node and 23,308 at the top, against the 48,000 and 28,000 that the
specification's limits plan and their bounds of 72,000 and 42,000.

MACS, the node's number of complex multiply-accumulators, is the parameter ``MACS`` of
``sic_pkg``. It was set to 4 from the first synthesis and is never overridden at
instantiation. The reason for 4 is given at the end of this document.

The node contains these units:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Function
   * - ``node_ingest``, ``async_fifo``
     - clk_fe, clk_core
     - sample port, 16-entry asynchronous FIFO, RE assembly and head register
   * - ``node_est``
     - clk_core
     - estimate port and channel-store writes
   * - ``node_mf``
     - clk_core
     - matched filter with MACS complex MACs, owner of the channel store
   * - ``node_gram``
     - clk_core
     - Gram former with one complex MAC, diagonal registers
   * - ``node_chain``, ``node_cancel``, ``node_lane``, ``node_multiples``
     - clk_core
     - chain hop, Gram store, residual macros, two cancellation lanes
   * - ``ring_node``
     - clk_ring, clk_core
     - node registers and the configuration copy

The top contains ``top_launch`` (heads, realignment, launches and slots), ``top_est``
(estimate distribution and update sequence), ``top_order`` (Gram tokens, SINR, ranking,
reciprocals and the order table), ``top_slicer`` (slicer, soft bits, return path and token
injection), ``top_softbuf`` (soft-bit buffer and output stream) and its own ``ring_node``.

Pipeline of one resource element
--------------------------------

All cycle numbers below are clk_core cycles. The exact relations at the ports are in
the Sandhill-SIC interface specification.

1. **Ingest.** Four 32-bit beats carry the RE's samples for the node's eight antennas on
   clk_fe. The beats cross into clk_core through the FIFO, and the node assembles the 128
   sample bits in a head register behind which one further RE can assemble.
2. **Launch.** When all four nodes show a head with equal tags and the group's order is
   valid, the top launches the RE into all four nodes in one cycle L. The launch carries
   the residual slot, the group and the group's order, read from the order table.
3. **Matched filter.** The node reads the group's eight channel-store words, one every two
   cycles, and forms z(u) for the eight users with four complex MACs. The eight residual
   words are written to the slot by L + 30.
4. **Chain.** Eight tokens run top, node0, node1, node2, node3, top. Token 0 asks for the
   sum of the layer of rank 0. Token i (1 to 7) carries the decision of rank i-1 and asks
   for the sum of rank i. In its hop each node reads the layer's residual, subtracts the
   Gram term times the decision just received and adds the result to the running sum. Two
   lanes apply the earlier decisions to the residuals of later layers in the background.
5. **Slicer.** The top scales node3's sum by the layer's reciprocal, slices the 64-QAM
   decision, forms six LLRs and sends the next token back to node0.
6. **Output.** When token 7 has been sliced, the RE is complete. Its soft words are sent in
   layer order as eight 32-bit beats.

An estimate update is the other flow. The top writes 32 channel words (eight per node), the
nodes form their partial Gram rows, the top collects the summed terms with 36 Gram tokens on
the same chain, and it computes and writes the group's eight order-table words.

Number formats
--------------

Product LSB is the LSB of one 8 x 8 product of a channel and a sample value. Residual LSB
is four product LSBs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Quantity
     - Format
     - LSB
   * - Sample y, channel H
     - 8-bit signed, I and Q
     - sample LSB, channel LSB
   * - Matched-filter sum s
     - 20-bit signed, I and Q
     - product LSB
   * - Residual z, r
     - 18-bit signed, I and Q
     - residual LSB
   * - Chain running sum
     - 21-bit signed, I and Q
     - residual LSB
   * - Node diagonal D_n(j)
     - 18-bit unsigned
     - residual LSB
   * - Summed diagonal D_k
     - 21-bit unsigned
     - residual LSB
   * - Stored Gram term
     - 9-bit signed mantissa, I and Q, exponent e of 2 bits per row
     - 2^e residual LSB
   * - Amplitude register AMPLITUDE
     - 12-bit unsigned, 10 fraction bits
     - 2^-10
   * - Noise register NOISE (N)
     - 16-bit unsigned, no fraction bits
     - see the SINR step
   * - Decision code c
     - 3 bits, I and Q
     - level 2c - 7 (-7 to +7, odd)
   * - Equalised value xf
     - 12-bit signed, clamped to [-2047, 2047]
     - 1/16 level
   * - Reciprocal m, length L
     - 16-bit unsigned, 5-bit unsigned
     - see the reciprocal step
   * - Soft-bit scale c_k, SINR value q_k
     - 8-bit and 16-bit unsigned
     - q_k in 1/16 of the SINR
   * - LLR0, LLR1, LLR2
     - 6, 5 and 5 bits signed
     - positive means bit 0

A = AMPLITUDE / 1024 is the symbol amplitude. A layer sending level x through a channel
value H adds A x H x to the sample, so A is in sample LSBs per unit level and channel LSB.

Arithmetic
----------

Every step is bit-exact. The reference model ``model/sic_model.py`` computes exactly these
steps, and the RTL must agree with it on every bit. In the formulas, ``>>>`` is an
arithmetic right shift (floor), and sat_w(x) clamps x to [-2^(w-1), 2^(w-1) - 1]. The
symmetric ssat_w(x) clamps x to [-(2^(w-1) - 1), 2^(w-1) - 1], so it never gives -2^(w-1).

Matched filter
~~~~~~~~~~~~~~

For node n and user u, over the node's antennas a = 0 to 7:

* s_i = sum(Hr(a,u) yr(a) + Hi(a,u) yi(a)) and s_q = sum(Hr(a,u) yi(a) - Hi(a,u) yr(a)),
  exact in 20 bits.
* z = (s + 2) >>> 2 per component. It always fits 18 bits, since abs(s) is at most 2^18.

Gram terms
~~~~~~~~~~

* G(j,k) = sum over a of conj(H(a,j)) H(a,k), so Gi = sum(Hr(j) Hr(k) + Hi(j) Hi(k)) and
  Gq = sum(Hr(j) Hi(k) - Hi(j) Hr(k)).
* Off-diagonal terms are scaled to the residual LSB: x = (G AMPLITUDE + 2048) >>> 12 per
  component.
* The diagonal is D_n(j) = (Gi(j,j) AMPLITUDE + 2048) >> 12, which is below 2^18.

Row quantisation
~~~~~~~~~~~~~~~~

Row j of the Gram store holds the seven off-diagonal x(j,k), k not equal to j, with one
shared exponent e in 0 to 3.

* round_e(c) = (c + (e > 0 ? 2^(e-1) : 0)) >>> e.
* e is the smallest value for which all 14 components satisfy -256 <= round_e(c) <= 255.
  If none does, e = 3.
* The stored mantissa is sat_9(round_e(c)), and the dequantised term is T = mantissa << e.

T(L, K) below means the term for column K in row L.

Cancellation
~~~~~~~~~~~~

* Decision levels are dI = 2 cI - 7 and dQ = 2 cQ - 7.
* The product P = T d is complex: P_i = Tr dI - Ti dQ and P_q = Tr dQ + Ti dI.
* Hop of token t at a node, for slot s and layer k = order[t]: r is the 18-bit residual of
  (s, k). For token 0, r' = r. Otherwise r' = r - T(k, order[t-1]) d(t-1), exact in
  19 bits. The node forwards sum_in + r', exact in 21 bits.
* Lane for target rank t (2 to 7): acc = r(order[t]), then for m = 0 to t-2,
  acc = acc - T(order[t], order[m]) d(m). acc needs 20 bits. The lane writes sat_18(acc)
  back once.
* Gram token (j, k): each node adds (D_n(j), 0) when j = k and T(j, k) from its row j
  otherwise. The top receives D_k and O_jk (j < k) as the sums.

Every token that the top injects starts with sum 0.

SINR and ranking
~~~~~~~~~~~~~~~~

* num_k = D_k^2.
* den_k = N D_k + sum over j not equal to k of (Or^2 + Oi^2), where the pair {j, k} uses
  O for (min(j,k), max(j,k)).
* q_k = 65535 if den_k = 0, else min(65535, floor(16 num_k / den_k)). The top computes
  these exactly.
* rank(k) = number of layers j with q_j > q_k, or with q_j = q_k and j < k. Then
  order[rank(k)] = k, so ties go to the lower layer first.

D and O carry A and the residual LSB, so N must be in the same units. For a complex noise
variance sigma^2 per sample (in sample LSB^2) and the 64-QAM symbol energy Es = 42 of the
levels, N = sigma^2 / (4 A Es). This is the architecture's noise term (Sandhill-SIC
architecture, section Data flow for one resource element, Estimates) multiplied by A/4. q_k
is then the layer's post-filter SINR in units of 1/16.

Reciprocal and scale
~~~~~~~~~~~~~~~~~~~~

* For D = 0, m = 0 and L = 0. Otherwise L is the bit length of D (1 to 21) and
  m = floor((2^(L+15) - 1) / D), so that 2^15 <= m <= 65535.
* The soft-bit scale is c_k = min(255, q_k >> 2).

Slicer and LLRs
~~~~~~~~~~~~~~~

For the sum s of layer order[i], per component:

* xf = 0 if L = 0, else (s m) >>> (L + 11), then clamped to [-2047, 2047]. For a
  noise-free sum s = D x, xf is 16 x.
* The decision code is clamp((xf + 128) >>> 5, 0, 7).
* L0 = xf, L1 = 64 - abs(xf) and L2 = 32 - abs(abs(xf) - 64).
* LLR0 = ssat_6((L0 c_k) >>> 6), LLR1 = ssat_5((L1 c_k) >>> 6) and
  LLR2 = ssat_5((L2 c_k) >>> 6), so LLR0 lies in [-31, 31] and LLR1 and LLR2 in [-15, 15].
  The decoder codes each LLR as sign and magnitude and has no code for -32 or -16. Release
  1.1 used sat_6 and sat_5 here and could give -32 and -16; the symmetric form starts at
  release 1.2.

Note these two cases:

* A layer whose summed diagonal D is 0 (a user without channel) has m = 0 and L = 0, so its
  equalised value is 0. Its decision is code 4 (level +1) on I and Q, and its LLR0 is 0.
  If its off-diagonal sums are 0 as well, den is 0 and q = 65535, so it ranks first among
  the layers and gets c = 255. Its Gram terms are then 0, so its decision cancels nothing.
* At high SNR, q_k reaches 1020 (an SINR of 63.75) or more, so c_k saturates at 255. The
  LLRs then saturate everywhere except near a decision boundary, and the soft bits act
  nearly as hard decisions.

Memories
--------

Every macro is used through its wrapper (``sram_256x128``, ``sram_256x64``,
``sram_64x64_2p``). Reads have one cycle of latency, and read data holds until the next
read. A two-port read and write to the same word in one cycle returns the old word.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Memory
     - Macro
     - Address
     - Word
   * - Channel store
     - fakeram_256x128
     - g*8 + a (antenna)
     - [16u+7:16u] H(a,u) I, [16u+15:16u+8] H(a,u) Q, u = 0 to 7
   * - Gram store
     - fakeram_256x128
     - g*8 + j (row)
     - term slot t = 0 to 6 holds column k = t if t < j, else t + 1:
       [18t+8:18t] I mantissa, [18t+17:18t+9] Q mantissa, [127:126] e
   * - Residual A, B
     - fakeregfile_64x64
     - (s>>1)*8 + u, slot s even in A, odd in B
     - [17:0] I, [35:18] Q, [63:36] 0
   * - Order table
     - fakeram_256x64
     - g*8 + r (rank)
     - [2:0] order[r], [18:3] m, [23:19] L, [31:24] c of that layer,
       [55:32] the whole order (order[r] at [32+3r+2:32+3r]) in the rank-0 word, else 0,
       [63:56] 0
   * - Soft-bit buffer
     - fakeram_256x64
     - soft slot*4 + p
     - [31:0] soft word of rank 2p, [63:32] soft word of rank 2p+1

The soft word of one layer is [5:0] LLR0 of I (b0), [11:6] LLR0 of Q (b1), [16:12] LLR1
of I (b2), [21:17] LLR1 of Q (b3), [26:22] LLR2 of I (b4) and [31:27] LLR2 of Q (b5). The
soft slot is the launch sequence number modulo 64.

Where two requesters share a port, the fixed priorities are these:

===================  =======================
Port                 Priority, highest first
===================  =======================
Channel store        matched-filter read, then estimate write and Gram-former read
Gram store           Gram-token read, lane read, Gram-former write
Residual read port   hop, lane
Residual write port  matched filter, lane
Order table          slicer read, launch read, output read, order write
Soft-bit buffer      slicer write, output read
===================  =======================

Budgets
-------

Throughput
~~~~~~~~~~

The matched filter needs 64 complex MACs per RE, so the RE interval is 64/MACS cycles. At
MACS = 4 this is 16 cycles, or 70.3 M RE/s, and each MAC carries 17.6 M RE/s. The
testbench run ``workload`` prints ``FIGURE re_cycles`` (steady-state cycles between RE
outputs) and ``FIGURE macs``. Their product must be at most 64.

Ring
~~~~

The node hop is 4 cycles (input register, residual read and multiples, the critical cycle
with read data, multiple select and complex add, and the sum in the output register). This
is within the architecture's limit of 5. The top's slice and return from node3's chain
output to node0's chain input takes 9 cycles. One round trip is R = 4 x 4 + 9 = 25 cycles.

Residual slots
~~~~~~~~~~~~~~

One slot number serves all four nodes. A slot is held from the launch until token 7's sum
reaches the top, which is first-token delay + 7R + four hops + 1 cycle to release. With the
first token at L + 32, that is 32 + 175 + 16 + 1 = 224 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 50

   * - MACS
     - Interval
     - Slots needed
     - Result
   * - 4
     - 16
     - 224 / 16 = 14
     - 16 slots suffice without early reuse. The two spare slots absorb 32 cycles of
       first-token wait at node0's injection point.
   * - 5
     - 12.8
     - about 221 / 12.8 = 17.3
     - The first token comes about 3 cycles sooner, and the hold is too long for 16
       slots. Early reuse, a launch into a slot whose old RE is still in
       its last hops, timed so the new RE's first residual write comes after the old RE's
       last read, would hide the filter's latency and leave 192 / 12.8 = 15 slots. The
       per-slot context is written at launch, so early reuse would also need a second
       context per slot.
   * - 6
     - 10.7
     - at least 192 / 10.7 = 18
     - Out of reach with two residual macros, even with early reuse, because 7R + 16 + 1 =
       192 cycles remain after the first token.

Early reuse is not used. The top releases a slot only when token 7's sum arrives.

Cancellation lanes
~~~~~~~~~~~~~~~~~~

Each node does 28 multiply-subtracts per RE, 7 in the hops and 21 (1 + 2 + ... + 6) in the
lanes. Two lanes give 32 lane cycles per RE, so the lanes are 66% busy at MACS = 4 (82% at
MACS = 5, 98% at MACS = 6). The lane loop closes in one cycle by itself, because an offset
on a register that feeds itself gains nothing.

Memory ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Memory
     - Accesses per RE
     - Load at MACS = 4
     - Per update
   * - Channel store
     - 8 matched-filter reads
     - 50%
     - 8 writes, 512 Gram-former reads (64 pairs j, k of 8 words)
   * - Gram store
     - 7 lane row reads (targets 1 to 7)
     - 44%
     - 8 row writes, 36 Gram-token reads
   * - Residual A and B
     - 14 reads (8 hop, 6 lane) and 14 writes (8 filter, 6 lane), over both macros
     - at most 50% per port
     - none
   * - Order table
     - 10 reads (8 slicer, 1 launch, 1 output)
     - 63%
     - 8 writes
   * - Soft-bit buffer
     - 4 writes and 4 reads
     - 50%
     - none

A residual macro holds at most 8 of the 14 slots live at one time, so its ports see at most
8/14 of the 14 accesses per 16 cycles.

Clock insertion
~~~~~~~~~~~~~~~

The requirement caps clk_core insertion at 590 ps from the block pin, which is 562 ps
nominal under the 5% late derate. The split is:

========================================  ======  ======  ==============
Segment                                   Mean    Latest  Derated latest
========================================  ======  ======  ==============
Top trunk to each node pin, buffers only  180 ps  180 ps  189 ps
Node pin to registers                     290 ps  380 ps  399 ps
Block pin to node registers               470 ps  560 ps  588 ps
========================================  ======  ======  ==============

A late offset group is therefore at most 90 ps behind the node's mean. The top balances its
own sinks to the node registers' mean. For clk_fe the split is 55 ps at the top and at most
275 ps in the node, 330 ps nominal and 347 ps derated against the 350 ps cap. Each level
muxes its own clock roots inside its own share.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit is shared out as 1.0% inside the node from its M6 pins and 1.9% at the top
from its M9 pins, 2.9% end to end. The top's share is the larger because its M9 and the via
stacks into every node carry the whole block's current. Macro powers for analysis are
3.5 mW per 256x128, 1.5 mW per 64x64 and 2.0 mW per 256x64.

Cells
~~~~~

At each level, SLVT cells are at most 32% of the cells, and hold buffers stay under 10% of
the standard-cell area. Every hold fix at the fast corner is paid from that share.

Floorplan
---------

The first figures come from an estimate of 0.13 um2 per cell and will be reset from the
first synthesis. The node flow sizes its core from the synthesized area.

Node
~~~~

The node is about 110 x 110 um at 53% starting utilization (24,000 cells of 0.13 um2 and
3,277 um2 of macros), with signal routing on M1 to M6 and power pins on M6.

* The channel store stands at the north end of the west edge, mirrored so that its pins
  face east into the MAC array.
* The Gram store stands at the north end of the east edge, pins facing west into the
  cancellation unit.
* Each 84 um store leaves a free band of about 24 um at the south end of its edge.
* Residual macros A and B sit on the south edge either side of the cancellation unit, pins
  facing it.
* The ingest FIFO sits under the sample pins on the north edge, between the stores, and the
  Gram former sits between the two stores.
* Chain, ring and scan pins are on M4 in the free south band, each input on the west edge
  at the height of its output on the east edge, so a hop runs straight and passes no macro.
* The clk_core pin is at the south centre, where the top's trunk arrives. Estimate pins are
  on the south edge west of residual A, and head, launch and Gram pins east of residual B.

Top
~~~

The top is about 500 x 182 um. Four 110 um nodes and five 12 um channels give the width.
The height holds a 12 um channel along the north edge, the node row, a 10 um channel and
the strip of about 50 um along the south.

* The nodes stand in a row along the north, node0 in the west. The channels between them,
  at both ends and along the north edge hold the top's port buffers.
* The strip holds from west to east the ring node, the launch controller and estimate
  distribution (under the estimate pins at the centre), the order unit with the order
  table, and the slicer with the soft-bit buffer under the soft-bit pins.
* Decisions return westward along the strip in registered stages and rise through the west
  channel to node0's chain input. Node3's chain output falls through the east channel into
  the slicer.
* The clk_core trunk is balanced from the south-centre pin to the four node pins.
* The top routes signals up to M7. M8 and M9 carry power and join the nodes' M6 pins
  through M7 straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 888.9 ps
     - matched filter, Gram former, cancellation, chain, all of the top's logic
   * - ``clk_fe`` (node), ``clk_fe0`` to ``clk_fe3`` (top)
     - 2034.5 ps
     - front-end half of each node's sample FIFO
   * - ``clk_ring``
     - 10 ns
     - configuration ring
   * - ``clk_scan``
     - 10 ns
     - shift mode only

All clocks are asynchronous to each other. Each clock root passes a ``clock_mux`` that
selects clk_scan when ``scan_mode`` is high. The top muxes only its own roots and passes
raw clocks to the nodes, which mux their own. Wide register banks with a common enable are
gated by ``clock_gate`` (ICGx1), whose test enable is tied to ``scan_en`` and whose enable
is forced on while its domain is in reset, so that synchronous resets act.

Every crossing goes through ``sync_cell`` or the Gray-pointer FIFO. The configuration
crosses as a request toggle, and the core copies the ring register only after the toggle
has crossed, while the ring holds the value.

Skew schedule
~~~~~~~~~~~~~

Offsets are built into the clock tree from the first layout. Each group below is confirmed
or dropped by the placed timing, and the schedule records its offset and measured arrival
at both corners.

==================================  ===================  ==================
Group                               Offset               Path that needs it
==================================  ===================  ==================
Channel-store clock pins            early, up to 120 ps  channel-store read into the MAC input registers
Gram-store clock pins               early                row read into the lanes and the Gram-token hop
Residual read clocks (rclk)         early                residual read in the one-cycle hop loop
Lane loop and hop sum registers     late, at most 90 ps  the one-cycle hop loop
Order-table and soft-buffer clocks  early                reciprocal read into the slicer
==================================  ===================  ==================

Sinks that are not offset stay within 100 ps of each other, and each offset group stays
within 120 ps of the mean.

The measured schedule, with each group's offset, the path that justifies it and its
arrival at both corners, is kept in the `Sandhill-SIC skew schedule <skew_schedule.rst>`_.

Modes and scan
--------------

The design has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are low. In ``shift``,
``scan_mode`` is high, so every root runs on clk_scan and every reset synchroniser's output
is held inactive, and ``scan_en`` shifts the chains.

Each node has eight chains, ``scan_in[7:0]`` on the west edge and ``scan_out[7:0]`` on the
east edge. A lockup latch (``lockup_latch``) sits wherever a chain passes from one clock
tree to another (core, front end, ring) and at the end of every chain, so that shift paths
between trees and between nodes tolerate their different delays. The reset synchroniser
flops are left off the chains, and no chain ends on a synchroniser's first stage. At the
top, chain j runs through the top's own flops, then node0 to node3 chain j, to
``scan_out[j]``. The chains are stitched by the flow, and the RTL ties ``scan_out`` to 0.

From release 1.4 the top's launched flag, which records that an RE has been launched since the
core reset, is off the chains as well. It is the spare flip-flop ``spare_i28_sdff``, which the
metal change wired in after the chains were stitched, with its scan pins still tied low. Scan
can neither load nor observe it, so test patterns for the top are built from the changed
netlist with the flag as a non-scan cell.

Resets
------

Each domain has its own active-low reset. It asserts asynchronously and is released
through a ``reset_sync`` in its own domain. Control registers take a synchronous reset from
that status, and datapath registers take none. Every ready and valid output is gated by its
domain's reset status, so it falls as the reset asserts, and no port completes a transfer
while the logic behind it is in reset.

The sample FIFO is the exception. Each of its halves asserts its reset on its own clock,
through a two-flop synchroniser without asynchronous clear, and the FIFO entries are never
written during reset:

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Half
     - Clock
     - Reset input of the synchroniser
     - Registers reset
   * - Front end
     - clk_fe
     - ``rst_fe_n`` AND ``rst_core_n``
     - write pointer, write enable of the entries, port registers behind ``fe_tready``
   * - Core
     - clk_core
     - ``rst_fe_n``, its output ANDed with the core's own reset
     - read pointer, beat count and drop state of the assembler

``fe_tready`` still falls at once when either reset asserts, because a reset synchroniser
with asynchronous clear gates it, and the node counts a beat only where the gated
``fe_tready`` was high.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - Core (``rst_core_n``)
     - Every core port's ready and valid falls, and every ``fe<n>_tready`` falls because the
       core reset also reaches the front-end halves. In-flight REs, heads and queued soft bits
       are lost. All groups become invalid, slots are freed and the soft-bit buffer is
       emptied, so you must load every group's estimates again. The sticky status bits
       (REALIGN, EST_FRAME, LANE_LATE, MISFRAME) are cleared. The ring registers keep their
       values, and the core takes a fresh copy of them before it accepts estimates. After
       release, each front-end half drops beats until the first beat of an RE that carries the
       start-of-symbol flag, and the first heads are marked as following a flush, so the top
       realigns once samples arrive. The top's launched flag is cleared too, so that
       realignment leaves REALIGN clear. From release 1.4 on, REALIGN is set only by a
       realignment after an RE has been launched since the core reset (see the Sandhill-SIC
       interface specification, section Realignment).
   * - Front end (``rst_fe<n>_n``)
     - ``fe<n>_tready`` falls. Both halves of node n's FIFO restart at pointer 0 and the
       partial RE is dropped. A complete RE already assembled or at the head is kept. Both
       hold wherever the assertion falls against clk_core. After release, the front end
       drops beats until an RE boundary with the start-of-symbol flag, and the next head is
       marked as following a flush. The top then drops heads in all four nodes until they
       agree on a start of symbol (see the Sandhill-SIC interface specification).
       Estimates, configuration and the other nodes are not touched.
   * - Ring (``rst_ring_n``)
     - ``ring_out_frame`` falls and a frame in progress is lost. NOISE and every AMPLITUDE
       return to their reset values, and the core copies the reset values once. Traffic
       continues. Order tables and Gram rows already computed keep the old values until the
       group's next update.

Minimum lengths
~~~~~~~~~~~~~~~

===============  ===================================================================  ============
Reset            Rule                                                                 Minimum
===============  ===================================================================  ============
``rst_core_n``   the larger of 8 core cycles (7.1 ns) and 5 clk_fe cycles (10.2 ns)   10.2 ns
``rst_fe<n>_n``  5 clk_fe cycles                                                      10.2 ns
``rst_ring_n``   4 ring cycles, then 4 idle ring cycles before the first frame        40 ns
===============  ===================================================================  ============

The sample FIFO sets the first two minimums. The front-end half resets its write pointer
up to four clk_fe edges after its reset input falls (two synchroniser stages, one more edge
where the first stage resolves late, then the pointer register). The core half needs up to
three clk_core cycles more to see that pointer through its own two-stage synchroniser, and
it can leave reset as early as one clk_core cycle after the reset rises. A front-end reset
must therefore last 4 clk_fe + 2 clk_core cycles (9.9 ns), rounded up to 5 clk_fe cycles
(10.2 ns). The same holds for ``rst_core_n``, which reaches the front-end half through the
same synchroniser. The core reset also covers the 8 core cycles of the core's own
synchronisers, pipeline and handshakes, which are shorter. The reverse direction, the read
pointer seen by the front-end half, needs 4 clk_core + 2 clk_fe cycles (7.6 ns) for a
front-end reset and less for a core reset, so it does not set the minimum. The assertion
order relies on clk_fe being slower than two clk_core periods (2034.5 ps against 2 x
888.9 ps), which keeps a beat that the front-end half writes after its reset input falls
from reaching the core half's pointer comparison until at least one clk_core cycle after
the core half's flush has stopped reads.

Every ring node and the top's ring registers synchronise ``rst_ring_n`` on their own and
leave reset up to four ring cycles after it rises, so no frame may start before the idle
time has passed.

After shift mode, ``rst_core_n`` must be held low for at least its minimum length with
``scan_mode`` low before functional operation. The reset synchronisers are held inactive while
``scan_mode`` is high, so a core reset in shift mode clears no control register, and the
launched flag, which no chain can load, ends shift at an unknown value. Shift also loads the
ring registers, which a core reset leaves, so after shift also assert ``rst_ring_n``, with
its idle time, or write NOISE and every AMPLITUDE again.

Configuration after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring registers live in clk_ring, and the core runs on copies of them. The ring side
toggles a request after each completed write, and the core copies the register when the
synchronised toggle changes. The copies stay consistent across a reset of either side:

* After a core reset, the core asks the ring side for a copy. The ring side answers in the
  first ring cycle with no frame in progress. Until the copy arrives, the core's
  ``cfg_valid`` is low and no estimate is accepted.
* After a ring reset, the core sees the synchronised ring reset status rise and copies the
  ring's reset values once.

A new AMPLITUDE or NOISE value affects only the Gram rows and order tables formed after it
is copied. To run on new values, write them first and then load every group's estimates.

Spare cells
-----------

Both levels carry islands of spare cells, so that a fix after tape-out can be made in the
metal layers alone. An island is one row of 13 cells, 6.43 um long (1.735 um2), placed after
global placement and held FIRM, so that the clock tree, the repairs and the router treat its
cells as ordinary ones and no later legalisation moves them.

=======  ======================  ==========  ====================================================
Kind     Cell                    Width (um)  Fix it serves
=======  ======================  ==========  ====================================================
tielo    TIELOx1_ASAP7_75t_R     0.162       ties every input of the island, a constant 0
tiehi    TIEHIx1_ASAP7_75t_R     0.162       a constant 1
inv      INVx2_ASAP7_75t_R       0.216       inversion, polarity of an enable or a flag
buf      BUFx4f_ASAP7_75t_R      0.432       a long ECO wire, or a hold delay
nand2    NAND2x1_ASAP7_75t_R     0.324       gating and decode
nor2     NOR2x1_ASAP7_75t_R      0.324       gating and decode, as in the release 1.2 ECO
nor3     NOR3x1_ASAP7_75t_R      0.594       three-input decode, as in the release 1.2 ECO
ao21     AO21x1_ASAP7_75t_R      0.324       a forced value on a data bit, as in the release 1.2 ECO
ao31     AO31x2_ASAP7_75t_R      0.864       a decoded force, as in the release 1.2 ECO
and4     AND4x1_ASAP7_75t_R      0.378       a four-bit match, as in the release 1.2 ECO
xor2     XOR2x1_ASAP7_75t_R      0.648       parity, compare and arithmetic fixes
xnor2    XNOR2x1_ASAP7_75t_R     0.648       equality compare
sdff     SDFHx1_ASAP7_75t_R      1.350       a missing pipeline stage or state bit
=======  ======================  ==========  ====================================================

Each cell is the whole-drive RVT cell that the flow's repairs use, except AO31x2, which the
release 1.2 ECO took. Every input, the flip-flop's clock, data, scan input and scan enable
included, is tied to the island's own tie-low cell, so that a metal change lifts a pin by
moving one connection. Every output is left open. The gates and tie cells are dont_touch.
The flip-flop is left free, because a dont_touch flip-flop stops the clock tree builder. With
its clock tied low it is no sink of any tree, and it is inserted after the scan chains are
stitched, so no chain passes through it.

Every standard-cell register must lie within 25 um of a spare of each kind, so that an ECO
net from a register to its spare stays on the lower metals and costs a few ps. The islands are
laid out as follows:

* Node: a 7 by 7 grid over the 133.9 um core, at a pitch of 19.1 um, so that no point is
  more than 19.1 / sqrt(2) = 13.5 um from a grid point. The 14 grid points on a memory or its
  2 um halo get no island, and the other 35 go to the free row span nearest each point where
  the placed cells leave the most room. This gives 35 x 1.735 = 60.7 um2, 0.9% of the node's
  6,687 um2 of standard cells.
* Top: the top's registers spread over the 595 by 59 um strip under the nodes and into the
  channels between them. A 15 by 2 grid (39.7 by 29.5 um) is 24.8 um from its farthest
  points and needed 11 more islands to hold every register within 22 um, 40 in all. The top
  instead covers its registers directly. While a register lies more than 22 um from every
  island, an island goes to the free span nearest the register that lies farthest out. On the
  release 1.1 placement this took 33 islands, 57.3 um2, 1.1% of the top's 5,027 um2.

The 3 um between the 22 um of the insertion and the 25 um of the check is left for the moves
of legalisation and repair after the islands are placed. The node also fills any gap over
22 um in the same way after its grid.

The own check ``scripts/spare_check.py`` reads each level's final DEF, counts the spares by
kind, checks their masters and their tie nets, and fails on a missing kind or on a register
more than 25 um from the nearest spare of any kind. It writes the table of every spare (name,
kind, cell, island, location, orientation, tie net) that goes with the hand-off.

After a metal change
~~~~~~~~~~~~~~~~~~~~

After an ECO, every register must lie within 50 um of an unused spare of each kind, and the
own check, with used spares allowed, measures to the nearest unused spare. The limit is twice
the 25 um of a fresh layout, because where a change has used an island's spare of some kind,
the registers around it are served by the next island of that kind, about one island pitch
further away.

Constants in the next base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A constant such as an ID costs gates in a metal change unless each of its bits comes from a
tie cell of its own. In release 1.3 the top's ID bits are merged into the ring node's read
logic, so release 1.4 spent 8 spare cells on two ID bits, decoding frame bit 8 and address 0
from register outputs. The next base revision should draw each ID bit from its own TIEHI or
TIELO cell, kept dont_touch, so that a metal change can flip the bit by moving its net to a
tie cell of the other kind.

Choice of MACS
--------------

MACS = 4 is chosen. It is the smallest count that meets the required interval of 16
cycles, because MACS = 3 gives 21.3 cycles (52.7 M RE/s). At MACS = 4, 14 of the 16
residual slots are busy without early reuse, the lanes are 66% busy and no memory port
exceeds 63%. MACS = 5 would need early reuse of residual slots with a second per-slot
context, and its lanes would be 82% busy. MACS = 6 is out of reach with two residual macros.

RTL freeze
----------

The RTL of both levels is frozen at commit f301df6. A later change to rtl/ needs a reason
from a timing or sign-off report, the design review or a failing test, and its commit
message names that reason.
