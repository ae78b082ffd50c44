Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Findings 1 to 13 are those of the Sandhill-SIC design review. S1 to S6
are the faults found by the second review of the plan, and U1 to U3 the items that review
suspected without establishing them. R1 to R9 are the faults found by the review of the
release 1.4 change (REALIGN only after the first launch, top ID 0x5C12), worked from the change,
the Sandhill-SIC interface specification and the plan's section Resets alone. Every fix below is part of the Sandhill-SIC plan and
the Sandhill-SIC interface specification, and no requirement was eased.

Bench runs are those of ``tb/sic_top_tb.sv``, selected with ``+test=NAME``, and node bench runs
those of ``tb/sic_node_tb.sv``, which drives one node at its own ports. Model tests are in
``tests/test_model.py``. Own checks are the scripts that ``scripts/own_checks.sh`` runs on the
final results of a level. "Open" means that the check does not exist yet or does not pass.

.. csv-table::
   :header: "#", "Failing case", "Severity", "Fix in this design", "Covered by"
   :widths: 4, 34, 8, 34, 20

   "1", "After a core reset an RE of group 0 waits at the heads for a valid order, while the group 0 update waits for that RE to leave. ``est_tready`` and every ``fe<n>_tready`` stay low.", "serious", "Only launched REs of the group hold an update. From the first waiting beat the group's launches are blocked until its order is written.", "``cold_start``, ``update``"
   "2", "A slot was counted free after node0's last hop, but one slot number serves all four nodes. At MACS = 5 launches stall and re_cycles x macs exceeds 64.", "serious", "A slot is held until token 7's sum reaches the top (224 cycles, 14 slots at MACS = 4). MACS = 4, no early reuse.", "``workload`` (FIGURE re_cycles, FIGURE macs)"
   "3", "A registered ``est_tready`` still takes a beat at the first edge after ``rst_core_n`` falls. A core reset reaches the front-end half only after two clk_fe edges, and a short one can be missed.", "serious", "Every ready and valid is gated by its domain's reset status. The front-end synchroniser is cleared by ``rst_fe_n`` or ``rst_core_n``. Minimum reset lengths are derived in the plan.", "``reset_alone``, ``reset_all``"
   "4", "A core reset alone returns the core's copies to their defaults with no new toggle, so the core runs on the default noise while the ring reads back the written value.", "serious", "After a core reset the core requests a full copy. After a ring reset the core copies the reset values once.", "``ring``"
   "5", "``rst_fe2_n`` alone drops whole REs in node2. Within one group the tags still agree, so REs of different subcarriers are combined without an error.", "serious", "After a flush the front end drops beats until a start of symbol and flags the next head. The top realigns all four nodes and sets REALIGN.", "``reset_alone``, ``realign``"
   "6", "After a decoder stall, launches come 8 cycles apart while the filter needs 16, and token 1 reads a residual not yet written.", "serious", "Launches come at least 16 cycles apart. All residual writes are done by L + 30 and token 0 enters at L + 32 or later.", "``stalls``"
   "7", "The stored term G times a level index reaches the residual only with a power-of-two scale, leaving 19% or 162% of each interferer.", "serious", "The Gram former stores A x G at the residual LSB with A a ring register, and the slicer's reciprocal takes out A.", "``workload``, model test ``test_workload_symbols_at_high_snr``"
   "8", "z reaches 2^18, beyond 18 bits signed, and the diagonal summed over 32 antennas reaches 2^20 at the product LSB.", "moderate", "z keeps the top 18 of 20 bits (residual LSB of 4 product LSBs). Chain and Gram sums use that LSB, and the diagonal is unsigned.", "``fullscale``, model test ``test_matched_filter_full_scale``"
   "9", "A trunk of 200 ps and a node of 390 ps spend the 590 ps insertion cap before the 5% late derate. clk_fe misses its cap in the same way.", "moderate", "Split with the derate included, given in the plan, section Budgets. Each level muxes its own roots inside its share.", "own check ``clock_tree`` at SS and FF (rel-7: node passes; at the top the insertion passes at 282.8 to 492.1 ps, and the flat skew, 198.0 ps at SS, is open)"
   "10", "An 84 um store in the south half of a 110 um node covers the east edge where ``chain_out`` must leave.", "moderate", "Both stores stand at the north end of their edges. Chain, ring and scan pins are on M4 in the free south band.", "``scripts/check_floorplan.py`` on the placed node in CI and in the own checks (rel-7: passes at both levels); its failure on ``tests/cases/floorplan_bad`` in ``tests/test_check_floorplan.py``"
   "11", "The top's IR share was smaller than what an M9 grid in this kit drops on its own.", "moderate", "1.0% in the node and 1.9% at the top, 2.9% end to end.", "``signoff`` ir at both levels (rel-7: passes at both)"
   "12", "A chain that crosses clock trees in shift mode has a hold race, inside a node and from the top into node0.", "moderate", "A lockup latch at every crossing between trees and at every chain end.", "own check ``scan_shift`` through all eight chains of the routed netlists (rel-7: passes at both levels), and shift-mode hold at FF in ``signoff`` slack (rel-7: node passes; the top is open at -3.0 ps)"
   "13", "A clock gate whose enable is low in reset stops the clock, so the registers behind it never take their synchronous reset.", "moderate", "Every clock gate's enable is forced on while its domain is in reset.", "own check ``reset_xcheck`` on the routed netlists (rel-7: passes at both levels)"
   "S1", "A core reset lands when node0 has taken the first RE of a symbol and the other nodes have not. Every symbol starts with the same group, so the heads agree one symbol apart and the nodes stay locked a symbol apart.", "serious", "A 4-bit symbol number in ``tuser[9:6]`` is part of the compared tag, and realignment targets the newest symbol.", "``realign``"
   "S2", "Early reuse of a slot overwrote the old RE's group and order in the per-slot context while its last tokens were still in the nodes.", "serious", "No early reuse. A slot is freed when token 7's sum reaches the top, and 16 slots cover the 14 needed.", "slot assertions in ``top_launch`` in every bench run; ``tests/test_launch_slots.py`` (they fire on a launch unit that never marks a slot busy)"
   "S3", "With steady traffic in one group, some RE of the group is always in flight, so its update waits for ever.", "serious", "Launches of the group are blocked from the first waiting beat, so its REs drain and the update starts.", "``update``"
   "S4", "For strongly correlated users the scaled off-diagonal terms pass the 9-bit range and wrap.", "serious", "A shared exponent of 0 to 3 per row, with rounding and saturation of the mantissas.", "``stalls``, model tests ``test_row_exponent_boundaries``, ``test_saturated_row``"
   "S5", "After a core reset, estimates are taken before the configuration copy arrives, so the Gram formers scale by the reset AMPLITUDE.", "serious", "``est_ready`` and ``est_tready`` need the copy to be valid, which the first copy after a core reset sets.", "``reset_alone`` (also from power-on, with AMPLITUDE written during the reset), ``ring``, node bench ``late``"
   "S6", "The SINR mixed A-scaled diagonal and off-diagonal terms with an unscaled noise term, so the order depended on A.", "moderate", "NOISE is in the units of the A-scaled terms, N = sigma^2 / (4 A Es).", "``gaps``, model test ``test_sinr_order_with_scaled_diagonals``"
   "U1", "A ring frame sent in the first ring cycles after ``rst_ring_n`` rises meets ring nodes that leave reset at different cycles.", "not established", "The specification requires 4 idle ring cycles before the first frame.", "``ring``, ``reset_alone``"
   "U2", "First and Gram tokens wait at node0's single injection point behind returning tokens, which lengthens each slot's hold.", "not established", "None needed. The two spare slots absorb 32 cycles of wait, and a full first-token queue stops launches.", "``workload``, ``update``"
   "U3", "Gram terms of 9 bits may lose precision when the channel estimates sit well below full scale. With estimates 22 dB below full scale (group 7 of case ``weak``) the smallest summed diagonal is 11 residual LSBs, and 14.6% of the symbols are decided wrongly, against 0.5% with the terms unrounded. At 18 dB below full scale (group 6) no symbol is lost.", "established by the model", "None yet. The loss comes from rounding each term to the residual LSB, not from the 9-bit width, because the terms then need exponent 0 only.", "``fullscale`` (case ``weak``, RTL against the model), model test ``test_weak_estimates``"
   "R1", "In cycles L + 1 and L + 2 after the first launch a node may still show the launched head, flushed, and the four heads may differ. If REALIGN's set term were a raw compare of the head pins, the flag, already 1, would let it set REALIGN in every running block.", "moderate", "REALIGN is set only in the first cycle of a realignment, as the top decides it on the head outputs that it uses (from L + 3). The ECO gates that entry term, which needs four usable heads, and nothing else.", "``first_launch`` (200 REs with a new group each, REALIGN 0), second run of ``tb/top_launch_tb.sv``"
   "R2", "Gating the net that also starts a realignment would suppress the realignment, not only its report, and a flag on a gated clock branch could miss the launch.", "moderate", "Only the set term at ``status_realign``'s D input is gated, and ``realign`` keeps the ungated term. The flag takes a leaf of the free-running clk_core tree of the launch unit.", "``realign_skew``, ``launch_sweep``; ``signoff`` gatesim and equiv on the ECO'd netlist"
   "R3", "Five sentences of the interface specification and the plan still said that the first traffic after a core reset sets REALIGN.", "moderate", "Both documents give the new rule, with the revision it starts from.", "document change only"
   "R4", "Software written to the old text waits for REALIGN after traffic and hangs, and 0x5C12 does not follow the pattern of the earlier IDs.", "moderate", "The ID is a revision value, and the interface specification ties the rule to 0x5C12.", "``ring`` (all five IDs after a write, a core reset and a ring reset)"
   "R5", "MISFRAME can read 1 while REALIGN stays 0, for good if the misframe falls in the first alignment, for a while if launches are held.", "moderate", "Stated in the interface specification. REALIGN reports the top's realignments, not a node's events.", "``realign_late``, ``realign_early``"
   "R6", "A STATUS read lags a core reset's clear as it lags a set, and REALIGN can be 1 before the first soft-bit beat.", "minor", "Stated in the interface specification.", "``status_reads``, ``realign_late``"
   "R7", "The drop of all four heads in step 3 of a realignment looks like a launch except for ``launch_drop``.", "minor", "The specification defines a launch as ``launch_valid`` to all four nodes with ``launch_drop`` low. Drops do not count.", "``realign_early`` (groups that never agree, REALIGN 0)"
   "R8", "The flag is on no scan chain, so after scan shift its value is unknown, and a core reset while ``scan_mode`` is high does not clear it.", "minor", "The interface specification asks for a core reset with ``scan_mode`` low after shift.", "``scan`` (REALIGN 0 after such a reset); own checks ``reset_xcheck`` and ``scan_shift`` on the ECO'd netlist"
   "R9", "A block whose heads never agree reads like a block waiting for its estimates.", "minor", "None, as before the change. Software tells them apart by the soft-bit output.", "``realign_early``"

The slot occupancy of finding S2 is checked in the launch unit, because no slot number reaches
a port of ``sic_top`` and the sign-off rejects a bench that binds inside the design. Two
immediate assertions in ``top_launch`` (``launch_into_free_slot`` and ``free_a_busy_slot``) run
in every simulation of the RTL and stay out of synthesis.
