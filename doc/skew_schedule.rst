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

    NODE_OUT=build/signoff/sic_node TOP_OUT=build/signoff/sic_top-eco \
      NODE_VIEWS=build/sic_node/views DOC=doc/skew_schedule.rst RUN=rel-11 \
      sta -no_init -no_splash -exit scripts/skew_schedule.tcl

Set ``RUN`` to the name of the run that built the databases. ``TOP_OUT`` names the sign-off
folder of the top that is handed off, which for release 1.2 is the ECO'd top. The six
sessions take about 12 minutes. ``make handoff`` runs the script for each level as well and
puts its tables in that level's hand-off folder. Every slack of a path that starts or ends at
a memory rests on the memories' typical-only Liberty and is an estimate.

Results
-------

The figures below are from run rel-11 (commit 7a18c34), as are the tables. The top in rel-11
is the ECO'd release 1.1 layout, and the node is the same as in rel-10, so every node figure
is as it was there.

The residual read clocks arrive 30.5 ps before the node's mean at SS (22.2 ps at FF), and
the offset is needed for setup and for hold. The read into the hop operand register keeps
25.3 and 20.8 ps of setup slack at SS with it and would miss by 5.1 and 9.9 ps without it. The read
addresses that ``rclk`` captures keep 22.3 and 17.6 ps of hold at FF, where the second would miss
by 4.6 ps without the offset.

The top's order-table and soft-bit-buffer clocks arrive 21.2 ps before the flat mean at SS and
22.7 ps before the top's own registers. The order table's read into the slicer has about
437 ps of setup slack, so the offset buys nothing on the reads. It matters for hold instead:
the order table's write data keeps 6.9 ps at FF with it and would miss by 6.8 ps without. The
offset costs setup on the table's address, which keeps 13.5 ps at SS with it and 39.6 ps
without. The soft-bit buffer does not read into the slicer at all, and its pin hangs early
only because the flow treats both top memories alike (its write data keeps 13.5 ps of hold
with the offset and 12.3 ps without). Both groups lie well within the specification's 120 ps
limit.

The channel store and the Gram store stand about 25 ps after the node's mean at SS and meet
setup with room to spare (514.8 and 238.6 ps on their reads, 211.6 and 50.5 ps on their
captured inputs). The lane loop and hop registers stay within 9 ps of the mean.

.. begin generated by scripts/skew_schedule.tcl

.. Generated by scripts/skew_schedule.tcl (LEVEL=all, commit 7a18c34) from the routed databases
.. of run rel-11. Edits are lost when it runs again.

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
     - 242.8 (242.6 to 242.9)
     - -30.5 (mean 273.3)
     - 147.5
     - -22.2 (mean 169.8)
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``, ``u_softbuf/u_soft_buffer.u_macro/clk``
     - early
     - hung 1 level above the register leaves
     - reciprocal read into the slicer
     - 480.2 (470.6 to 489.7)
     - -21.2 (mean 501.4), -22.7 against the top's own registers (502.9)
     - 320.0 (313.7 to 326.2)
     - -21.1 (mean 341.1), -7.4 against the top's own registers (327.4)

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
     - 298.5
     - +25.2 (mean 273.3)
     - 183.8
     - +14.0 (mean 169.8)
     - The read meets setup with the pin level with the registers.
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - early
     - 298.2
     - +24.9 (mean 273.3)
     - 184.3
     - +14.5 (mean 169.8)
     - The row read meets setup with the pin level with the registers.
   * - Lane loop registers
     - 80 registers (``*u_lane.loop_i*``, ``*u_lane.loop_q*``)
     - late, at most 90 ps
     - 277.6 (269.3 to 283.9)
     - +4.3 (mean 273.3)
     - 175.6 (168.4 to 180.2)
     - +5.8 (mean 169.8)
     - A register that feeds itself gains nothing from an offset.
   * - Hop operand and sum registers
     - 80 registers (``*hop_operand_*``, ``chain_out_sum_*``)
     - late, at most 90 ps
     - 282.2 (277.4 to 287.1)
     - +8.9 (mean 273.3)
     - 179.1 (174.3 to 183.7)
     - +9.3 (mean 169.8)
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
     - ``u_mf.u_channel_store.u_macro/rd_out[23]`` to ``u_mf.channel_q[23]_reg/D``
     - 514.8
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[20]`` to ``u_gram.column_entry_q[4]_reg/D``
     - 446.3
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``launch_valid_q_reg/QN`` to ``u_mf.u_channel_store.u_macro/addr_in[1]``
     - 211.6
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read into the matched filter
     - hold, FF, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[72]`` to ``u_mf.channel_upper_q[8]_reg/D``
     - 179.4
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_mf.u_channel_store.u_macro/rd_out[72]`` to ``u_mf.channel_upper_q[8]_reg/D``
     - 179.4
     - not offset
   * - Channel store
     - ``u_mf.u_channel_store.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_mf.group_q[4]_reg/QN`` to ``u_mf.u_channel_store.u_macro/addr_in[7]``
     - 7.1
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
     - ``u_chain.hop1_next[1]_reg/QN`` to ``u_chain.u_cancel.u_gram_store.u_macro/addr_in[7]``
     - 50.5
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - read into the lanes and the hop
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_gram_store.u_macro/rd_out[9]`` to ``u_chain.u_cancel.g_lane[0].u_lane.fetch_row[9]_reg/D``
     - 179.6
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_gram_store.u_macro/rd_out[9]`` to ``u_chain.u_cancel.g_lane[0].u_lane.fetch_row[9]_reg/D``
     - 179.6
     - not offset
   * - Gram store
     - ``u_chain.u_cancel.u_gram_store.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_chain.u_cancel.g_lane[1].u_lane.fetch_group[1]_reg/QN`` to ``u_chain.u_cancel.u_gram_store.u_macro/addr_in[4]``
     - 7.0
     - not offset
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read into the hop operand
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[19]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 25.3
     - -5.1
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[19]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 25.3
     - -5.1
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - captured inputs
     - setup, SS, estimate
     - ``u_chain.hop1_slot[0]_reg/QN`` to ``u_chain.u_cancel.u_residual_a.u_macro/raddr_in[1]``
     - 140.4
     - 163.1
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read into the hop operand
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[23]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 20.8
     - -9.9
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[23]`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 20.8
     - -9.9
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - captured inputs
     - setup, SS, estimate
     - ``u_chain.hop1_slot[0]_reg/QN`` to ``u_chain.u_cancel.u_residual_b.u_macro/raddr_in[2]``
     - 127.2
     - 150.2
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read into the hop operand
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[17]`` to ``u_chain.hop_operand_i[18]_reg/D``
     - 233.4
     - 251.3
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_a.u_macro/rdata_out[11]`` to ``u_chain.u_cancel.g_lane[1].u_lane.fetch_residual[11]_reg/D``
     - 177.7
     - 195.6
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_a.u_macro/rclk``
     - captured inputs
     - hold, FF, estimate
     - ``u_chain.u_cancel.g_lane[0].u_lane.fetch_slot[1]_reg/QN`` to ``u_chain.u_cancel.u_residual_a.u_macro/raddr_in[3]``
     - 22.3
     - 0.1
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read into the hop operand
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[17]`` to ``u_chain.hop_operand_i[18]_reg/D``
     - 224.7
     - 242.6
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_chain.u_cancel.u_residual_b.u_macro/rdata_out[7]`` to ``u_chain.u_cancel.g_lane[1].u_lane.fetch_residual[7]_reg/D``
     - 165.6
     - 183.5
   * - Residual read clocks
     - ``u_chain.u_cancel.u_residual_b.u_macro/rclk``
     - captured inputs
     - hold, FF, estimate
     - ``u_chain.u_cancel.g_lane[0].u_lane.fetch_slot[3]_reg/QN`` to ``u_chain.u_cancel.u_residual_b.u_macro/raddr_in[5]``
     - 17.6
     - -4.6
   * - Lane loop registers
     - 80 registers
     - into the registers
     - setup, SS
     - ``u_chain.u_cancel.g_lane[1].u_lane.product_first_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[17]_reg/D``
     - 98.2
     - not offset
   * - Lane loop registers
     - 80 registers
     - out of the registers
     - setup, SS
     - ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[0]_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[17]_reg/D``
     - 168.3
     - not offset
   * - Lane loop registers
     - 80 registers
     - into the registers
     - hold, FF
     - ``u_chain.u_cancel.g_lane[1].u_lane.product_q[11]_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.loop_q[12]_reg/D``
     - 43.6
     - not offset
   * - Lane loop registers
     - 80 registers
     - out of the registers
     - hold, FF
     - ``u_chain.u_cancel.g_lane[1].u_lane.loop_i[18]_reg/QN`` to ``u_chain.u_cancel.g_lane[1].u_lane.g_queue[0].entry_data[31]_reg/SI``
     - 11.3
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - into the registers
     - setup, SS
     - ``u_chain.u_cancel.read_bypass_reg/QN`` to ``u_chain.hop_operand_q[17]_reg/D``
     - 19.8
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - out of the registers
     - setup, SS
     - ``u_chain.hop_operand_q[0]_reg/QN`` to ``chain_out_sum_q[17]_reg/D``
     - 169.3
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - into the registers
     - hold, FF
     - ``u_chain.hop_operand_q[0]_reg/QN`` to ``chain_out_sum_q[0]_reg/D``
     - 26.2
     - not offset
   * - Hop operand and sum registers
     - 80 registers
     - out of the registers
     - hold, FF
     - ``chain_out_sum_i[7]_reg/QN`` to ``u_chain.hop3_next[1]_reg/SI``
     - 13.6
     - not offset
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read into the slicer
     - setup, SS, estimate
     - ``u_order/u_order_table.u_macro/rd_out[20]`` to ``u_slicer/s3_zero$_DFF_P_/D``
     - 436.7
     - 404.4
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read, any endpoint
     - setup, SS, estimate
     - ``u_order/u_order_table.u_macro/rd_out[45]`` to ``u_launch/armed_order[13]$_DFFE_PP_/D``
     - 401.8
     - 369.5
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``u_softbuf/head[1]$_SDFFE_PN0P_/QN`` to ``u_order/u_order_table.u_macro/addr_in[3]``
     - 13.5
     - 39.6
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
     - ``u_softbuf/u_soft_buffer.u_macro/rd_out[2]`` to ``u_softbuf/g_buffer[0].g_word[0].bank[2]$_DFF_P_/D``
     - 562.2
     - 549.0
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - captured inputs
     - setup, SS, estimate
     - ``u_slicer/stage_valid[13]$_SDFF_PN0_/QN`` to ``u_softbuf/u_soft_buffer.u_macro/ce_in``
     - 197.1
     - 207.8
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read into the slicer
     - hold, FF, estimate
     - ``u_order/u_order_table.u_macro/rd_out[2]`` to ``u_slicer/s3_token[5]$_DFF_P_/D``
     - 169.3
     - 180.2
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - read, any endpoint
     - hold, FF, estimate
     - ``u_order/u_order_table.u_macro/rd_out[2]`` to ``u_slicer/s3_token[5]$_DFF_P_/D``
     - 169.3
     - 180.2
   * - Order table and soft-bit buffer
     - ``u_order/u_order_table.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_order/order[17]$_SDFFE_PN0P_/QN`` to ``u_order/u_order_table.u_macro/wd_in[49]``
     - 6.9
     - -6.8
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
     - ``u_softbuf/u_soft_buffer.u_macro/rd_out[24]`` to ``u_softbuf/g_buffer[0].g_word[3].bank[24]$_DFF_P_/D``
     - 162.2
     - 163.5
   * - Order table and soft-bit buffer
     - ``u_softbuf/u_soft_buffer.u_macro/clk``
     - captured inputs
     - hold, FF, estimate
     - ``u_slicer/g_even[11].bank[1]$_DFF_P_/QN`` to ``u_softbuf/u_soft_buffer.u_macro/wd_in[1]``
     - 13.5
     - 12.3
.. end generated by scripts/skew_schedule.tcl
