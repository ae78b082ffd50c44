Sandhill-SIC skew schedule
==========================

The clk_core trees of the node and the top are balanced, except for a few memory clock pins
that are hung early on purpose, so that a memory read gets more of the cycle. The plan's Skew
schedule section names the groups that may be offset and their limits. The tables at the end
give every group's offset as planned and as built, the paths that justify it and its arrival
at SS and FF, measured on the routed databases.

Offsets in the tree
-------------------

The flow takes every memory clock pin off its net before the tree is built, builds the tree
for the registers alone, and then hangs each memory clock pin from a buffer of its own. That
buffer is fed from the net a set number of levels above the register leaf nearest to the pin.
One level puts the pin level with the registers, and each further level moves it about one
buffer earlier.

================================  =====  ============  ======================
Memory clock pins                 Level  Levels above  Set in
================================  =====  ============  ======================
Residual read clocks (``rclk``)   node   3             ``flow/node/cts.tcl``
Other node memory clocks          node   1             ``flow/node/cts.tcl``
Order table and soft-bit buffer   top    2             ``flow/top/cts.tcl``
================================  =====  ============  ======================

So the tree offsets two groups: the node's residual read clocks, two buffer levels early,
and the top's order-table and soft-bit-buffer clocks, one level early. The channel store, the
Gram store and the write clocks of the residual macros stand level with the registers. No
register is offset, since the flow has no step that delays a register's clock, so the lane
loop and hop sum registers stay on the tree's leaves.

Measuring the schedule
----------------------

``scripts/skew_schedule.tcl`` writes the tables. It reads each level's routed database as
sign-off timed it (``layout/final.odb`` and ``parasitics/CORNER.spef`` in the level's sign-off
folder), the top with the node's Liberty views, and the functional SDC with the clocks
propagated. Every session holds one corner:

* the node at SS and at FF, from its own clock pin,
* the top at SS and at FF, with the nodes as their Liberty views,
* the top flat at SS and at FF, with the node's netlist and SPEF read under each node
  instance, as ``scripts/flat_timing.tcl`` reads them.

The script finds each group's clock pins by query (the memory instances by name and clock
pin, the registers by name). A memory group counts as offset when its pins' nets stand
higher in the tree than the median depth of the nets that drive register clock pins. Arrivals
are the latest arrivals with the SDC's derates, which is also how ``scripts/clock_tree.tcl``
holds the offsets to the specification's limits. The mean that an offset is taken from
leaves out only the groups that the tree offsets.

For each clock pin of a group, the worst path that the pin launches (the read) and the worst
path that it captures (the address and data inputs) are timed, setup at SS and hold at FF. A
register group is timed as a whole, into its registers and out of them. For an offset group
the same paths are timed again without the offset. The group's pins are first held at their
own arrival by ``set_clock_latency``, then moved to the mean of the sinks that are not
offset, and the change in slack is added to the slack as built. Taking the difference keeps
the common-path credit, which an ideal latency on the pin would drop.

At the top, the offset is given against two means. The flat mean of both levels is the one
that the specification's 120 ps limit applies to. The mean of the top's own registers shows
the offset itself, since any gap between the centres of the top's and the nodes' registers
would otherwise be read as part of it.

To write the tables into this document after a build, run::

    NODE_OUT=build/signoff/sic_node TOP_OUT=build/signoff/sic_top \
      NODE_VIEWS=build/sic_node/views DOC=doc/skew_schedule.rst RUN=rel-13 \
      sta -no_init -no_splash -exit scripts/skew_schedule.tcl

Set ``RUN`` to the name of the run that built the databases. ``TOP_OUT`` names the sign-off
folder of the top that is handed off. ``make handoff`` runs the script for each level as
well and puts its tables in that level's hand-off folder. Every slack of a path that starts
or ends at a memory rests on the memories' typical-only Liberty and is an estimate.

Results
-------

The tables are from run rel-13 (commit 0e56e5f), the release run of release 1.3 on the new
base layers with spare cells. The figures in the text were read from run b13 (commit 19d4f0f),
whose top lacks five hold buffers on the ``soft_tready`` paths; rel-13's tables differ from
b13's by 0.2 ps at most (the order-table group now arrives 38.7 ps before the flat mean at SS).

The residual read clocks arrive 29.7 ps before the node's mean at SS (21.8 ps at FF), and
the offset is needed for setup and for hold. The read into the hop operand register keeps
26.7 and 22.9 ps of setup slack at SS with it and would miss by 2.8 and 7.0 ps without it. The
read addresses that ``rclk`` captures keep 20.2 and 15.5 ps of hold at FF, and both would miss
without the offset, by 1.5 and 6.5 ps.

The top's order-table and soft-bit-buffer clocks arrive 38.6 ps before the flat mean at SS and
31.2 ps before the top's own registers. The order table's read into the slicer has about
445 ps of setup slack, so the offset buys nothing on the reads. It matters for hold instead,
because the order table's write data keeps 12.2 ps at FF with it and would miss by 8.9 ps
without. The offset costs setup on the table's address, which keeps 13.4 ps at SS with it and
45.1 ps without. The soft-bit buffer does not read into the slicer at all, and its pin hangs
early only because the flow treats both top memories alike (its write data keeps 19.3 ps of
hold with the offset and 7.9 ps without). Both groups lie well within the specification's 120 ps
limit.

The channel store and the Gram store stand about 25 ps after the node's mean at SS and meet
setup with room to spare (518.8 and 238.6 ps on their reads, 210.9 and 62.7 ps on their
captured inputs). The lane loop and hop registers stay within 10.3 ps of the mean.

.. begin generated by scripts/skew_schedule.tcl

.. Generated by scripts/skew_schedule.tcl (LEVEL=all, commit 0e56e5f) from the routed databases
.. of run rel-13. Edits are lost when it runs again.

Arrivals are the latest clk_core arrivals in ps with the SDC's derates, counted from the
block pin: the node's from its own pin, the top's flat across the hierarchy with every node's
netlist and parasitics. An offset is taken from the mean of the sinks that are not offset at
the same level. Slack is in ps, setup at SS and hold at FF. A figure marked estimate rests on
a memory's typical-only Liberty.

.. list-table:: Offset groups as built
   :header-rows: 1
   :widths: 14 18 8 10 14 9 9 9 9

   * - Group
     - Clock pins
     - Planned
     - Built
     - Path that needs it (plan)
     - Arrival, SS
     - Offset, SS
     - Arrival, FF
     - Offset, FF
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``, ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - early
     - hung 2 levels above the register leaves
     - residual read in the one-cycle hop loop
     - 246.1 (245.9 to 246.3)
     - -29.7 (mean 275.8)
     - 149.3 (149.2 to 149.4)
     - -21.8 (mean 171.1)
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``, ``u_softbuf/u_soft_buffer.u_macro/clk``
     - early
     - hung 1 level above the register leaves
     - reciprocal read into the slicer
     - 465.4 (457.8 to 473.0)
     - -38.7 (mean 504.1), -31.2 against the top's own registers (496.6)
     - 305.8 (301.0 to 310.7)
     - -38.0 (mean 343.8), -16.3 against the top's own registers (322.1)

.. list-table:: Groups of the plan that the tree does not offset
   :header-rows: 1
   :widths: 14 20 8 10 10 10 10 18

   * - Group
     - Clock pins
     - Planned
     - Arrival, SS
     - Offset, SS
     - Arrival, FF
     - Offset, FF
     - Reason
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - early, up to 120 ps
     - 301.3
     - +25.5 (mean 275.8)
     - 185.2
     - +14.1 (mean 171.1)
     - The read meets setup with the pin level with the registers.
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - early
     - 300.6
     - +24.7 (mean 275.8)
     - 185.4
     - +14.3 (mean 171.1)
     - The row read meets setup with the pin level with the registers.
   * - Lane loop registers
     - 80 registers (``*u_lane.loop_i*``, ``*u_lane.loop_q*``)
     - late, at most 90 ps
     - 281.1 (272.6 to 288.0)
     - +5.3 (mean 275.8)
     - 177.6 (169.6 to 182.6)
     - +6.4 (mean 171.1)
     - A register that feeds itself gains nothing from an offset.
   * - Hop operand and sum registers
     - 80 registers (``*hop_operand_*``, ``chain_out_sum_*``)
     - late, at most 90 ps
     - 286.1 (281.3 to 290.8)
     - +10.3 (mean 275.8)
     - 181.4 (176.7 to 185.8)
     - +10.3 (mean 171.1)
     - The early residual read clocks give the hop its margin, so its registers stay on the mean.

.. list-table:: Worst paths of each group
   :header-rows: 1
   :widths: 14 16 10 10 30 8 12

   * - Group
     - Clock pins
     - Paths
     - Check
     - Worst path
     - Slack
     - Without the offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read into the matched filter
     - setup, SS, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[22]`` to ``u_mf.channel_q[22]_reg/D``
     - 518.8
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[20]`` to ``u_gram.column_entry_q[4]_reg/D``
     - 448.5
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``launch_valid_q_reg/QN`` to ``u_mf.u_channel_store.u_macro/addr_in[1]``
     - 210.9
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read into the matched filter
     - hold, FF, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[72]`` to ``u_mf.channel_upper_q[8]_reg/D``
     - 181.2
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[72]`` to ``u_mf.channel_upper_q[8]_reg/D``
     - 181.2
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``est_wr_data[2]_reg/QN`` to ``u_mf.u_channel_store.u_macro/wd_in[2]``
     - 5.2
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - read into the lanes and the hop
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_gram_store.u_macro/rd_out[70]`` to ``u_chain.hop_operand_q[10]_reg/D``
     - 238.6
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_gram_store.u_macro/rd_out[70]`` to ``u_chain.hop_operand_q[10]_reg/D``
     - 238.6
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``u_chain.hop1_decided[0]_reg/QN`` to ``u_chain.u_cancel.u_gram_store.u_macro/addr_in[6]``
     - 62.7
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - read into the lanes and the hop
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_gram_store.u_macro/rd_out[9]`` to ``u_chain.u_cancel.g_lane[0].u_lane.fetch_row[9]_reg/D``
     - 179.3
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_gram_store.u_macro/rd_out[9]`` to ``u_chain.u_cancel.g_lane[0].u_lane.fetch_row[9]_reg/D``
     - 179.3
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_chain.u_cancel.g_lane[1].u_lane.fetch_group[1]_reg/QN`` to ``u_chain.u_cancel.u_gram_store.u_macro/addr_in[4]``
     - 6.7
     - not offset
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read into the hop operand
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[19]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 26.7
     - -2.8
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[19]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 26.7
     - -2.8
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - captured inputs
     - setup, SS, estimate
     - ``u_chain.hop1_slot[0]_reg/QN`` to ``u_chain.u_cancel.u_residual_a.u_macro/raddr_in[1]``
     - 143.5
     - 165.5
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read into the hop operand
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[21]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 22.9
     - -7.0
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[21]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 22.9
     - -7.0
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - captured inputs
     - setup, SS, estimate
     - ``u_chain.hop1_slot[0]_reg/QN`` to ``u_chain.u_cancel.u_residual_b.u_macro/raddr_in[2]``
     - 119.6
     - 142.0
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read into the hop operand
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[17]`` to ``u_chain.hop_operand_i[18]_reg/D``
     - 239.0
     - 256.4
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[12]`` to ``u_chain.u_cancel.g_lane[1].u_lane.fetch_residual[12]_reg/D``
     - 177.8
     - 195.2
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - captured inputs
     - hold, FF, estimate
     - ``u_chain.u_cancel.g_lane[0].u_lane.fetch_slot[1]_reg/QN`` to ``u_chain.u_cancel.u_residual_a.u_macro/raddr_in[3]``
     - 20.2
     - -1.5
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read into the hop operand
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[17]`` to ``u_chain.hop_operand_i[18]_reg/D``
     - 230.3
     - 247.9
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[7]`` to ``u_chain.u_cancel.g_lane[1].u_lane.fetch_residual[7]_reg/D``
     - 166.3
     - 183.9
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - captured inputs
     - hold, FF, estimate
     - ``u_chain.u_cancel.g_lane[0].u_lane.fetch_slot[1]_reg/QN`` to ``u_chain.u_cancel.u_residual_b.u_macro/raddr_in[3]``
     - 15.5
     - -6.5
   * - Lane loop registers
     - 80 registers
     - into the registers
     - setup, SS
     - ``u_chain.u_cancel.g_lane[1].u_lane.product_first_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[17]_reg/D``
     - 97.5
     - not offset
   * - Lane loop registers
     - 80 registers
     - out of the registers
     - setup, SS
     - ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[0]_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[17]_reg/D``
     - 168.9
     - not offset
   * - Lane loop registers
     - 80 registers
     - into the registers
     - hold, FF
     - ``u_chain.u_cancel.g_lane[1].u_lane.product_q[11]_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.loop_q[12]_reg/D``
     - 43.2
     - not offset
   * - Lane loop registers
     - 80 registers
     - out of the registers
     - hold, FF
     - ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[18]_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.g_queue[0].entry_data[31]_reg/SI``
     - 12.6
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - into the registers
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[21]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 22.9
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - out of the registers
     - setup, SS
     - ``u_chain.hop_operand_q[0]_reg/QN`` to ``chain_out_sum_q[17]_reg/D``
     - 170.8
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - into the registers
     - hold, FF
     - ``u_chain.hop_operand_q[0]_reg/QN`` to ``chain_out_sum_q[0]_reg/D``
     - 25.2
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - out of the registers
     - hold, FF
     - ``chain_out_sum_i[7]_reg/QN`` to ``u_chain.hop3_next[1]_reg/SI``
     - 13.5
     - not offset
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read into the slicer
     - setup, SS, estimate
     - ``u_order/u_order_table.u_macro/rd_out[21]`` to ``u_slicer/s3_zero$_DFF_P_/D``
     - 445.4
     - 406.5
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_order/u_order_table.u_macro/rd_out[40]`` to ``u_launch/armed_order[8]$_DFFE_PP_/D``
     - 396.6
     - 357.7
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``u_softbuf/head[0]$_SDFFE_PN0P_/QN`` to ``u_order/u_order_table.u_macro/addr_in[7]``
     - 13.4
     - 45.1
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - read into the slicer
     - setup, SS
     - no path
     - 
     - 
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_softbuf/u_soft_buffer.u_macro/rd_out[2]`` to ``u_softbuf/g_buffer[1].g_word[1].bank[2]$_DFF_P_/D``
     - 578.2
     - 554.5
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``u_slicer/s13_token[9]$_DFF_P_/QN`` to ``u_softbuf/u_soft_buffer.u_macro/wd_in[2]``
     - 196.9
     - 215.9
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read into the slicer
     - hold, FF, estimate
     - ``u_order/u_order_table.u_macro/rd_out[25]`` to ``u_slicer/s3_weight[1]$_DFF_P_/D``
     - 159.8
     - 177.1
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_order/u_order_table.u_macro/rd_out[25]`` to ``u_slicer/s3_weight[1]$_DFF_P_/D``
     - 159.8
     - 177.1
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_order/order[15]$_SDFFE_PN0P_/QN`` to ``u_order/u_order_table.u_macro/wd_in[47]``
     - 12.2
     - -8.9
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - read into the slicer
     - hold, FF
     - no path
     - 
     - 
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_softbuf/u_soft_buffer.u_macro/rd_out[22]`` to ``u_softbuf/g_buffer[0].g_word[1].bank[22]$_DFF_P_/D``
     - 153.9
     - 163.3
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_slicer/g_even[13].bank[12]$_DFF_P_/QN`` to ``u_softbuf/u_soft_buffer.u_macro/wd_in[12]``
     - 19.3
     - 7.9
.. end generated by scripts/skew_schedule.tcl
