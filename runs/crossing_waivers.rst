Crossing entries for the node pins in func
==========================================

The node views carry the shift view's ``clk_scan`` arcs on every port but the clocks and
``scan_mode``. In the functional mode the crossings check therefore reads each node pin as
clocked by its functional clock and ``clk_scan`` together (``clk_core+clk_scan`` or
``clk_ring+clk_scan``), and every path between a node pin and a top register is a crossing.
The functional SDC disables these arcs on the nodes' functional ports for timing, but the
check takes the pins' clocks from the views' arcs and not from the timer. With the SDC as it
stands, run cw1 finds 860 crossings in func between the nodes' functional pins and top
registers.

Cause
-----

Two functional-mode entries of scheme ``other`` took these crossings. One took every crossing
out of a node (``from = ["u_node*"]``, no ``to``), the other every crossing from
``u_core_reset_sync*``, ``u_est*``, ``u_launch*``, ``u_slicer*`` and ``u_ring_node*`` into a
node. Their reason holds only for paths between a node pin and a register of the pin's own
functional clock, but they matched any path through a node pin. A node's ring output fed into
core logic, or a core register fed into a node's ring input, passed unseen (run cw2 below).

Fix
---

``[[crossing]]`` has no key that names a clock (only ``from``, ``to``, ``modes``, ``stages`` and
``gated_by``). The two entries are replaced by four, each of which pairs the node pins of one
functional clock with top registers on that clock alone. ``u_core_reset_sync``, ``u_est``,
``u_launch`` and ``u_slicer`` take only the core clock. The three ring node registers and the
two return registers run on the ring clock. The pins' clocks are those of the committed node
views (SS), where every pin listed carries ``clk_core`` and ``clk_scan`` arcs, or ``clk_ring``
and ``clk_scan`` arcs for the ring pins.

.. list-table::
   :header-rows: 1

   * - Entry
     - From
     - To
     - Crossings in cw6
   * - node core outputs
     - ``u_node*.est_ready``, ``gram_done``, ``head_*``, ``chain_out_*``
     - ``u_est.*``, ``u_launch.*``, ``u_slicer.*``
     - 111
   * - node core inputs
     - ``u_core_reset_sync.*``, ``u_est.*``, ``u_launch.*``, ``u_slicer.*``
     - ``u_node*.est_valid``, ``est_addr``, ``est_data``, ``gram_start``, ``gram_group``,
       ``launch_*``, ``chain_in_*``
     - 744
   * - node ring inputs
     - ``u_ring_node.data_out_q``, ``frame_out_q``, ``u_ring_reset_sync.u_stage2``
     - ``u_node*.ring_in_*``
     - 3
   * - node ring outputs
     - ``u_node*.ring_out_*``
     - ``ring_return_data``, ``ring_return_frame``
     - 2

A path between a node pin and a register of the other clock matches none of the four and is
judged like any other crossing. The entries still come first, ahead of the ring node's
synchroniser entry, which would otherwise take the ring reset's path into node0's
``ring_in_frame``. The node pins' resets and the scan path keep their own entries.

Runs
----

The check was run with ``signoff run signoff/sic_top.toml --only crossings -j 4`` in a scratch
copy of the sources, after ``make node-place``, ``make node-abstract``, ``make top-synth`` and
the top's placement (``build/sic_top/3_place.odb``). The check reads ``files.odb``, and the
synthesised netlist has no lockup latches for the ``scan_lockup_*`` entry to match, so it was
given the placed top. Its database was first copied through the route stage's
``rename_instance_nets`` (546 nets), because Yosys rejects the written netlist where a fanout
buffer and its output net share a name. The placed node's views carry no ``clk_scan`` arcs, so
the runs read the committed routed views with ``-D node_views=views/sic_node``.

The planted top is a copy of that database with two edits: the D input of
``u_slicer/s1_valid`` (``clk_core``) moved onto node3's ``ring_out_data`` net, and node1's
``ring_in_data`` moved onto the QN net of ``u_launch/launch_valid_q[0]`` (``clk_core``).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Entries
     - Result
   * - cw1
     - placed top
     - before
     - PASS, 13 of 13 items, 925 crossings
   * - cw2
     - planted top
     - before
     - PASS, 13 of 13 items; both planted crossings taken by the old entries
   * - cw3
     - placed top
     - after
     - PASS, 15 of 15 items, the same 925 crossings as cw1
   * - cw4
     - planted top
     - after
     - FAIL, 14 of 15 items
   * - cw5
     - placed top, node views with ``head_valid`` on ``clk_ring``
     - after
     - PASS, 15 of 15 items (see Limits)
   * - cw6
     - placed top, resynthesised after the change to ``top_est``
     - after
     - PASS, 15 of 15 items, 925 crossings

In cw2 the crossings table (``crossings/crossings.tsv``) held these rows::

    func  u_launch.launch_valid_q[0]  clk_core          u_node1.ring_in_data  clk_ring+clk_scan  other/u_core_reset_sync*
    func  u_node3.ring_out_data       clk_ring+clk_scan u_slicer.s1_valid     clk_core           other/u_node*

Run cw4 failed on exactly these two::

    FAIL  crossings    14 of 15 items passed, 36 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry: u_launch.launch_valid_q[0] (clk_core) to u_node1.ring_in_data (clk_ring+clk_scan), u_node3.ring_out_data (clk_ring+clk_scan) to u_slicer.s1_valid (clk_core). ...

Limits
------

The entries name pins and registers, not clocks. A node pin that moved to the other clock
inside the node, under the same name, would still be taken. Run cw5 shows this: with
``head_valid``'s ``clk_core`` arcs changed to ``clk_ring`` in a copy of the views, the four
crossings from ``u_node*.head_valid`` (``clk_ring+clk_scan``) into ``u_launch.view_valid``
(``clk_core``) were taken by the first entry. A change of clock on a node port must therefore
bring a review of these entries.

Only ``crossings`` (and ``lock``) was run. The routed top was not checked, nor the ECO
configuration (``sic_top-eco``), which includes the same entries and needs the named ring node
registers in its netlist too. The shift mode's crossings (18, on the reset entries) are
unchanged.
