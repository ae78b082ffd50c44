Scan capture and shift budgets across the hierarchy
====================================================

A clean build of dc3106e (``make signoff`` from an empty build folder, ``THREADS=8``) ended its
top ECO believing that shift hold was met::

    shift_hold: 6_eco, 0 endpoints under the 6 ps margin, worst 6.0 ps

Sign-off disagreed: SIGNOFF FAIL on slack, shift hold -8.6 ps at FF from ``est_tdata[34]`` into
``u_est/node_est_data[34]$_DFF_P_/D``, 85 endpoints under zero. The flat check read -11.5 ps of
shift hold at ``u_slicer/s1_sum_q[19]$_DFF_P_/D`` and -2.1 ps of functional hold on the same
crossing out of node3, which the top's sign-off on the node views passed.

Causes
------

Three things kept the top's flow from timing what sign-off and the flat check time.

* The top's shift SDC held ``scan_en`` at 1. OpenSTA passes no rising edge through an ICG whose
  SE is held at 1, so every clock-gated register was untimed in the flow's shift sessions, the
  ``u_est`` registers that capture ``est_tdata`` among them. Sign-off times them. On rel-8's
  routed top, the flow's shift list (``flow/top/shift_hold.tcl``, scratch s7) held 79 endpoints
  under the margin with the old SDC and 89 with ``scan_en`` free, ten of the new ones at
  ``u_est/node_est_data``.
* The node views carried ``clk_scan`` arcs on the scan pins only, so no capture path into or out
  of a node was timed at the top, in the flow or in sign-off. The node's own shift mode leaves
  ``scan_en`` free.
* The flow's post-route sessions read the SDC before the parasitics, so ``at_mean_arrival``
  chose the port budgets' reference register on a tree without wires.

Fixes
-----

* ``constraints/sic_top.shift.sdc`` times ``scan_en`` like the data (0 to 2000 ps against
  ``clk_scan``) instead of holding it, as the node's shift SDC does. Shift and capture are both
  timed, and the gated registers are clocked in the timer. ``scripts/flat_timing.tcl`` now fails
  when a shift SDC holds ``scan_en``, where it used to free it itself.
* ``flow/node/merge_views.py`` copies the shift view's ``clk_scan`` arcs onto every node port
  but the clocks and ``scan_mode`` (383 pins), held to the node's routed ``clk_scan`` arrivals as
  before (``flow/node/abstract.tcl`` fails on a difference over 3 ps).
* In the functional mode those arcs would pair clk_scan with the functional clocks through every
  functional port. Read on rel-8 with the merged views, the bound of one core period between them
  failed by 547 ps (``u_node3/fe_tready`` to ``fe3_tready``, 556.7 ps of node ``clk_scan``
  insertion in the arc). ``constraints/sic_top.func.sdc`` declares false paths between
  ``clk_scan`` and the functional clocks through the nodes' functional ports, since no register
  runs on ``clk_scan`` with ``scan_mode`` low; the scan pins keep their bounds.
* The shift and ECO sessions read the SPEF before the SDC, and the shift repair estimates its
  wires first.

Figures
-------

On rel-8's routed top (scratch s7, sta with the merged views, one corner a session):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - func setup SS / hold FF
     - +12.2 / +6.2 ps (rel-8 sign-off)
     - +12.2 / +6.2 ps
   * - shift hold FF, worst
     - +2.9 ps (rel-8 sign-off)
     - -16.7 ps at ``u_node1/launch_order[21]``, -12.6 ps at ``u_slicer/s1_sum_q[10]``
   * - flat shift hold FF (own check)
     - -24.7 ps
     - unchanged: the same layout

The second row is the point: the top's own timing now sees the capture misses at the node
boundaries that only the flat check saw before, so the shift repair and the ECO can mend them.
The results on a layout built this way are in the record of the release run.

The functional mode and the nodes' clk_scan arcs
------------------------------------------------

The merged node views carry ``clk_scan`` arcs on every port, and the functional SDC clocks
``clk_scan`` so that the nodes' scan pins stay clocked. Sign-off of rel-9's top then failed
``constrained`` (crossings/func): every path from ``clk_core``, ``clk_ring`` or ``clk_fe*``
through a node's functional port to ``clk_scan``, and back, was a crossing without a bound,
since the SDC had declared false paths for them. Two bounds were tried on rel-9's layout:

* one core period (888.9 ps, ``-ignore_clock_latency``): the arcs hold the node's ``clk_scan``
  tree, and the worst path missed by 547 ps;
* ``clk_scan``'s period (10 ns): ``constrained`` passed, and ``sdc`` failed the limit of
  0.8889 ns on the longest ``set_max_delay`` (run x9c).

With ``scan_mode`` low every node register takes its functional clock through the node's clock
muxes, so these arcs stand for no path in this mode. The functional SDC now disables them on
the four node instances, port by port (``set_disable_timing -from clk_scan -to PORT``), with
the reason beside the command; the scan pins keep their arcs and the one-period bounds, and
the false paths through the functional ports are gone. The nodes' netlists in the flat check
have no such arcs, so the SDC disables nothing when no node view is loaded.

Run x10 (``--only constrained,slack,exceptions,sdc,crossings`` on rel-9's layout with this SDC):
``constrained`` finds nothing unbounded (its only failure was the pending row, now removed),
``exceptions`` and ``sdc`` pass, and func and shift slack pass as in rel-9 (+10.3 / +4.7 ps).
``crossings`` reads the node pins from the views' arcs, not from the timer, so the two
functional-mode ``[[crossing]]`` entries of scheme "other" for the node pins stay in
``signoff/sic_top.toml``; without them x10 failed with the same 859 node-pin crossings as
rel-9.
