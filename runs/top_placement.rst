Top placement
=============

The top was synthesised with the node as a black box from its placed abstract and Liberty
views, and placed on a die of 595 x 206 um, derived from the 134 um node. The plan's
500 x 182 um assumed a 110 um node. Its own logic came to about 26,000 cells against the
planned 14,000, mostly the slicer's multipliers, the order unit's arithmetic, the per-slot
soft-word hold registers and the two 256-bit output registers. No function was cut.

Run top-p1: divider fed through selects
---------------------------------------

Setup missed by 1.57 ns in the order unit's divider::

    Startpoint: u_order/rank_count[0]$_SDFFE_PN0P_
    Endpoint: u_order/remainder[39]$_SDFFE_PP0P_
    -1565.63   slack (VIOLATED)

The divisor reached the 48-bit subtractor through the rank-to-layer and layer-to-diagonal
selects in every iteration. The divisor is now registered when the division starts (commit
e475fd1). Hold at FF was +1.8 ps and every other clock had positive slack.

The node's placed view claimed 2.9 to 4.0 ns of clock latency, because the node has no clock
tree yet, which made top hold read -5.5 ns. The view script removes those latency arcs until
the views are written after the node's clock tree.

Run rel-1: clean checkout
-------------------------

The clean-checkout run at commit 43c6a4b, with the divisor registered, still missed setup in
the same divider, now from the first-step flag::

    Startpoint: u_order/divide_first$_SDFFE_PN0P_
    Endpoint: u_order/remainder[18]$_DFFE_PP_
    -1148.57   slack (VIOLATED)

The path is a chain of some thirty MAJ, AO221 and AO31 cells: the 48-bit subtractor had been
mapped as a ripple adder, because the top's synthesis did not use the Kogge-Stone map that
the node's does. Hold was +1.9 ps at FF and +23.3 ps at SS, and every other clock had
positive slack. The design area was 77,338 um2 at 64% utilization. The top's synthesis now
maps adders to Kogge-Stone and multipliers with Booth encoding (commit a4612c3).

Run rel-2: Kogge-Stone adders
-----------------------------

With the adders remapped (commit a4612c3, the node unchanged), setup improved from -1148.6
to -752.7 ps and TNS from -352,256 to -253,092 ps; hold was +4.3 ps at FF. The worst path
is now the divider's start, not its iteration::

    Startpoint: u_order/rank_count[1]$_SDFFE_PN0P_
    Endpoint: u_order/remainder[30]$_DFFE_PP_
    -752.68   slack (VIOLATED)

When a reciprocal division starts, the dividend 2^(L+15) - 1 is formed in the same cycle from
the rank, the layer select, the diagonal select, the bit-length encoder and a shifter. The
next step is to register the bit length in the cycle before the division starts, which
needs one more state in the order unit's sequence. That change has not been made.

Runs top-p1 to top-p7: closing the placed top
---------------------------------------------

These runs place the top on a copy of the placed node's views in a build folder of its own
(``make TOP_BUILD=... NODE_VIEWS=... top-place``). The copied views still carried the unbuffered
node's clock insertion (5.5 ns on ``clk_core``), which made top-p1 read -5937 ps; from top-p2 on
the copy has those arcs removed, as the views script does. The constraints are unchanged
except for one line, described under top-p4. Top-p2 to top-p4 lead to the RTL committed at
1368302. Top-p5 to top-p7 are a second line of changes made beside the t4 runs below, and the
tree keeps the t4-e RTL, so they are recorded here for comparison only.

Top-p2 moves the bit length of the reciprocal's diagonal into a state of its own ahead of the
division, so the dividend comes from a register. The worst path then moved to the order unit's
digit-select multiplier and the slicer's byte multipliers::

    Startpoint: u_order/multiply_index[0]$_SDFFE_PP0P_
    Endpoint: u_order/product[23]$_DFF_P_
    -543.83   slack (VIOLATED)

The placement step had no timing repair at all. From top-p3 on, global placement is timing
driven, nets of more than 48 loads get a balanced buffer tree (as in the node), long wires are
buffered every 100 um, and ``repair_timing`` runs after ``repair_design``.

Top-p4 pipelines the logic that no repair could close. The order unit shifts its multiplier
digits down a register and aligns each product a stage ahead of the accumulator, picks the
cross-power bank a cycle early, keeps the divider's shifted partial remainder in a register,
compares qualities a cycle ahead of the rank count, and registers the Gram sums with their
magnitudes where they arrive. The soft-bit buffer registers its room flag from the next count,
and the estimate unit registers the nodes' ``gram_done`` flags at the pins. The scan-out ports
get ``set_false_path -setup`` in the functional constraints, as in the node's: they leave
node3's chain-end lockup latch, which opens at the falling edge, so no layout meets 444 ps
outside. Hold to them is still checked.

The second line of changes reached -39.8 ps in top-p7. It differs from the t4 runs in these
points:

* The slicer's reciprocal product is built from the sixteen shifted copies of the sum in
  carry-save form, reduced to four rows in stage 4 and summed in stage 5.
* ABC maps at a 600 ps target without the stock script's ``dc2`` and ``dretime``, which turn
  the Kogge-Stone adders into ripple chains even at a tight target.
* The launch controller and the estimate unit are not fenced.
* Setup is repaired a second time after legalisation, which had cost up to 70 ps.
* The soft-bit buffer keeps its head entry's group in a register and requests the order word
  from a register, the slicer registers its returning-token flag a stage early, and the
  launch controller registers the heads' tag comparison with the tags.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Failing endpoints
     - Area (um2)
   * - top-p2
     - -543.8
     - -164,349
     - +23.7 / +4.6
     - 840
     - 77,400
   * - top-p3
     - -399.6
     - -47,571
     - +23.9 / +6.5
     - 503
     - 77,537
   * - top-p4
     - -176.5
     - -20,660
     - +25.3 / -0.4
     - 424
     - 78,088
   * - top-p5
     - -94.1
     - -740
     - +21.5 / -0.1
     - 28
     - 77,905
   * - top-p6
     - -68.9
     - -512
     - +20.1 / +1.9
     - 15
     - 77,925
   * - top-p7
     - -39.8
     - -45
     - +19.8 / +1.3
     - 2
     - 77,920

In top-p7 both failing endpoints were synchronous loads of the core reset in the estimate unit
(-39.8 ps and -5.4 ps at ``est_tready``). Every RTL change of these runs passed the bench,
and each changed unit matched its Yosys reading under random stimulus. The order unit was also
compared with its previous version over 300 updates by the order-table words it writes, and
the slicer with its previous version cycle by cycle; mutants of both were seen to fail.

Run t4-a: ABC mapped to a 700 ps target
---------------------------------------

The committed RTL at 1368302 placed at -176.5 ps. Most failing paths were adders and small
multipliers that ABC had mapped into long AO21 and MAJ chains, because it met its own
wireless estimate of the period (883 ps in the slicer, 880 ps in the order unit) and recovered
area from there. With ``abc -D 700`` and nothing else changed, ABC reported 739 ps and 728 ps
for the two units and the placed worst slack improved::

    Startpoint: u_slicer/s3_scale[3]$_DFF_P_
    Endpoint: u_slicer/s4_part_i[0][23]$_DFF_P_
    -154.07   slack (VIOLATED)

The divider step (-83.1 to -5.8 ps), the soft-value subtractors (-89.3 to -3.3 ps) and the
reset gate of ``soft_tvalid`` (-55.0 to -2.3 ps) closed. The slicer's reciprocal multiply,
the order unit's digit multiply and cross-power adder, and every path from the soft-bit
buffer's room flag into the launch and order-table arbitration still failed.

Run t4-c: pipelined multipliers and registered far flags
--------------------------------------------------------

The multipliers now take their partial products from two-bit digits and a registered 3x
multiple (0, x, 2x or 3x per digit) instead of Booth-mapped products, with one adder per
stage:

* Slicer decision path: 3s is formed in stage 2, the reciprocal's digits are decoded in
  stage 3, the four nibble products are formed in stage 4, added in pairs in stage 5 and in
  full in stage 6, shifted in stage 7, and clamped and sliced in stage 8. The stage that
  only copied the symbol is gone, so the return path is still exactly 9 cycles.
* Slicer soft values: |x|c is formed in three stages from 3|x|, both sides of the outer
  select are registered, and the select and saturation are made in stage 13. The soft word
  is written one cycle later than before.
* Order unit: each 7-bit digit is registered with a and 3a, its two partial products are
  formed in the next stage, and the accumulator adds in two 24-bit halves with the upper
  half a cycle behind. The imaginary square starts as soon as the multiplier takes digits
  again, and each cross-power sum is registered and written a cycle later.
* The launch unit registers the soft-bit buffer's and the slicer's room flags, and the
  soft-bit buffer registers the estimate unit's query group and inverts the order into a
  rank lookup while the soft words arrive.

The placer's fence step also joined repair buffers to a fence by name. A long-wire buffer is
named after its load, so the buffers that repair had put next to node3 were pulled back into
the launch fence, and ``head_valid`` drove about 300 um of wire alone (-78.8 ps). Buffers
now join the fence they stand in and no other.

Setup was -53.5 ps and TNS -236 ps. Two paths were left, both into the order unit from the
slicer's far end: the Gram sums through the magnitude negation (-53.5 ps) and the first-token
due compare through the Gram-token grant (-52.3 ps).

Run t4-d: Gram sums and first-token flags registered
----------------------------------------------------

The order unit registers the Gram sums where they arrive and takes their magnitudes a cycle
later, and the slicer computes each queued first token's due flag a cycle ahead, so the
injection choice starts from a register. The divider step was also split into two cycles,
and the Gram tokens were sent 20 cycles apart to leave the term sequence room. Setup was met
within the budget::

    Startpoint: u_order/accumulator_low[...]
    Endpoint: u_order/cross_sum[...]
    -6.26   slack (VIOLATED)

Run t4-e: one-cycle divider step kept
-------------------------------------

The t4-d order unit divides in two cycles per quotient bit and sends Gram tokens 20 cycles
apart, which made each update about 330 cycles longer in the update run. Run t4-e keeps the
committed divider and the 16-cycle Gram token spacing (the term sequence still ends one cycle
before the next sum can arrive), so an update is about 25 cycles longer than before. The
divider step is again the worst path, inside the budget::

    Startpoint: u_order/trial[...]
    Endpoint: u_order/trial[...]
    -20.49   slack (VIOLATED)

=========================  =========  =========  =========  =========  =========
Corner, check              committed  t4-a       t4-c       t4-d       t4-e
=========================  =========  =========  =========  =========  =========
SS setup, clk_core (ps)    -176.5     -154.1     -53.5      -6.3       -20.5
SS setup TNS (ps)          -20,660    -15,548    -236       -14        -52
SS hold, clk_core (ps)     +25.3      +25.4      +25.0      +24.8      +24.9
FF setup, clk_core (ps)    +158.5     +151.3     +167.0     +170.8     +171.0
FF hold, clk_core (ps)     -0.4       +1.8       -0.6       +3.0       -0.9
Design area (um2)          78,088     78,092     77,936     77,954     77,933
=========================  =========  =========  =========  =========  =========

Hold is reported with ideal clocks and is left to the clock-tree stage. The FF hold misses
of -0.4 to -0.9 ps are on the order table's write data. The runs used the node's placed
views, and the units were not compared against their Yosys reading.
