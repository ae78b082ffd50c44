Clocks across the hierarchy
===========================

Run rel-7 signed off the node and left the top's flat own checks failing: clk_core skew
198.0 ps at SS and 149.1 ps at FF against 100 ps, flat functional setup -112.6 ps and hold
-55.1 ps, flat shift hold -126.8 ps, and ``check_place`` on 33 node pins. This record covers
the causes in the node views and the top's tree, the fixes, and the scratch runs that judged
them. The release run's figures are in ``signoff_rel8.rst``.

The node views
--------------

The top balances its tree against the nodes' clk_core insertion, which it reads from the
node's Liberty view. rel-7's view gave a clock-tree path of 144.8 to 199.6 ps at SS, while
the node's own ``clock_tree`` check measured 243.0 to 300.8 ps from the pin. Three causes
were found on rel-7's ``6_eco.odb``, one corner per session:

.. list-table:: clk_core register arrival from the node pin at SS, ps
   :header-rows: 1

   * - Session
     - Earliest
     - Mean
     - Latest
   * - view session as in rel-7 (extracted in the session, ideal edge), no derate
     - 144.8
     - 175.5
     - 199.6
   * - the same SPEF read back from file (as sign-off reads it), ideal edge, with derates
     - 176.0 (early)
     - 235.6 (late)
     - 263.3 (late)
   * - SPEF, trunk slew of 105 ps at the pin, no derate (the new view)
     - 191.8
     - 231.7
     - 258.2

- Parasitics extracted in the view session time the clock about 50 ps early against the same
  extraction written and read back as SPEF. The view now reads the routed node's SPEF, which
  is byte for byte sign-off's apart from its date.
- ``write_timing_model`` takes no derate, so the arcs are underated. The top applies its own
  derates to them, so this is left as it is, and the arrivals file records both.
- The clock ports had an ideal edge. They now take the slew that the top's trunk delivers at
  each node pin in rel-7 (flat, sign-off parasitics): clk_core 105 ps at SS and 96 ps at FF,
  clk_ring 135 and 125, clk_scan 70 and 60, clk_fe 11 and 8. It moves the arrival by 5 to
  10 ps.

``flow/node/abstract.tcl`` now measures every register's arrival in the view session and
fails when the view's clock-tree arcs differ from the earliest and latest arrival by over 3 ps.
On rel-7's node they agree to 0.1 ps for every clock at SS, TT and FF. It writes
``sic_node_CORNER.arrivals`` (and ``_shift`` for clk_scan), which the top's tree reads. The
check compares two readings of one session, so it guards the parsing and the arcs' meaning,
not the extraction; it failed during development when its own lists were read wrongly.

The top's tree
--------------

rel-7's tree balanced its registers' mean to the pin arrival plus the midpoint of the view's
arcs (172 ps at SS), about 60 ps short of the nodes' registers. The flat skew is the spread of
the top's and the nodes' registers together, so the tree now centres the top's registers
(between the 1st and 99th percentiles) on the centre of the nodes' arrivals. Before that it
delays every leaf buffer or clock gate whose registers run more than 15 ps ahead of the median
(176 buffers on the scratch tree), which narrows the top's own spread. The top's registers in
rel-7 spread over 106 ps at SS on their own.

In shift the top's registers take clk_scan through the scan leg of the core clock mux, and the
nodes' registers through their clk_scan pins. Inside the node that path is about 155 ps
longer than clk_core's at SS (mean 389 ps against 232 ps), so the flat shift check found the
top's registers about 240 ps ahead of the nodes' (rel-7: -126.8 ps at
``u_node1/launch_order_q[20]_reg/D``). With scan_en at 1 that D pin is not captured, so the
path is no shift path, but it is captured in the capture cycle on clk_scan (scan_en low,
scan_mode high), which the flat check times on purpose by freeing scan_en. The scan leg now
takes delay buffers until it trails the functional leg by as much as the nodes' shift
registers trail their functional ones.

Scratch top s3 (rel-7's node and top placement, the new views and tree) showed that routing
moves the node pins later than placement parasitics predict: the tree's estimate put the top's
centre 6 ps after the nodes' at SS, and the routed flat check found it 18 ps ahead at SS and
35 ps at FF; in shift 57 ps and 37 ps ahead where the estimate had 7 ps. The tree now sets the
top's registers 20 ps later in func and 50 ps later in shift than the estimate's balance.

The functional view also carries clk_scan arcs on the scan pins (merged from the shift view
for the top's shift mode). rel-7's functional SDC left clk_scan unclocked and then held it at
0, which left the nodes' clk_scan pins unclocked or constant. clk_scan is now a clock in the
functional SDC, logically exclusive with the functional clocks, because with scan_mode low no
register runs on it. ``check_place`` on rel-7's routed top passes with it (0 unclocked pins;
the 12 node reset pins count as constrained through their maximum delay).

The flat check's functional mode also timed the scan chain crossings between nodes (a lockup
latch that opens on the falling edge, into the next node's first flop) as half-cycle paths:
-61.5 ps at ``u_node3/...fetch_row[35]_reg/SI`` on s3. The functional SDC holds scan_en at 0,
so no flop captures SI. ``scripts/flat_timing.tcl`` now leaves out the SI checks of each scan
flop whose SE the case analysis holds at 0 (all 36,770 on s3) in the functional mode only.

The clk_ring hold misses into node0 (rel-7: -27.7 ps at FF, the ring node's registers clocked
about 150 ps before the nodes' clk_ring pins) are mended by delay on the data, which the
10 ns ring period affords: the top's new ECO stage put 9 delay buffers on them on s3 and took
the worst hold from -34.9 ps to +6.1 ps (see ``top_eco.rst``).

Figures
-------

.. list-table:: Flat checks on the routed top, ps
   :header-rows: 1

   * - Item
     - rel-7
     - s3, 6_final (before the drift offsets and the clock-gate leaves)
     - rel-8, sign-off output
   * - clk_core skew, SS / FF
     - 198.0 / 149.1
     - 92.2 / 95.8 (pass)
     - 83.7 / 74.5 (pass)
   * - clk_core insertion, SS
     - 492.1
     - 484.8
     - 475.3
   * - top registers' mean from all, SS / FF
     - -108.0 / -73.4
     - -24.8 / -38.8
     - +3.6 / -16.3
   * - flat func setup, SS
     - -112.6
     - -61.5 (SI crossings), then -10.2 with SI left out (soft_tready into the soft-bit buffer)
     - +5.7 (inside the nodes)
   * - flat func hold, FF
     - -55.1
     - -36.7 (clk_ring into node0, before the ECO)
     - +1.1
   * - flat shift hold, FF
     - -126.8
     - -27.0 (node1 input registers)
     - -24.7 (node1 input registers), -23.9 (slicer)

The shift misses that remain are capture paths that the flat check times with scan_en free,
in both directions: from the top into node1 (-24.7 ps), whose clk_scan tree runs about 35 ps
after node2's and node3's, and from node3's chain output register into the slicer (-23.9 ps).
No shift of the top's clk_scan closes both, so they need delay on the data. The node views time
the nodes' data pins against clk_core only, so the top's shift repair and ECO see neither path.
Scratch run s6 listed the top's shift misses with scan_en free (46 endpoints under 6 ps,
worst +0.1 ps), and none of the two was among them, so it was stopped before its ECO ended.
The next step is a view whose clk_scan arcs cover every node pin, which rebuilds the top.

Not run on s3: the sign-off command and the flat checks after its ECO. s3 read rel-7's node
sign-off output for the node's netlist and parasitics, and its own ECO's SPEF for the top.
