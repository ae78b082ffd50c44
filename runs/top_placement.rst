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
