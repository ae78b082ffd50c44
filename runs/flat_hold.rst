Flat hold margin at the top
===========================

Release 1.1's top (run rel-11) left four pins with flat hold slack under the flow's 6 ps
margin, all positive. The top's ECO lists every pin under the margin in both modes, timed flat
with the nodes' netlists and parasitics (``flow/top/flat_hold.tcl``), and puts a chain of
BUFx2 stages ahead of each one.

.. list-table:: Flat hold at FF after the ECO, rel-11 (release 1.1 top)
   :header-rows: 1

   * - Pin
     - Mode
     - Slack before the ECO (ps)
     - Stages
     - Slack after (ps)
   * - ``u_softbuf/skid_payload[32]$_DFFE_PP_/D``
     - shift
     - +4.1
     - 0, cut by setup
     - +3.8
   * - ``ring_in_frame_q$_SDFF_PN0_/D``
     - shift
     - -0.5
     - 1
     - +4.8
   * - ``ring_in_data_q$_DFF_P_/D``
     - shift
     - +1.6
     - 1
     - +5.4
   * - ``ring_out_data``
     - func
     - -74.9
     - 7
     - +4.9

Cause
-----

Each chain was sized in one step at 12 ps a stage at FF, and the stages then gave less. The
ring input registers' single stages gave +5.3 and +3.8 ps, so both ended under the margin. The
output ``ring_out_data`` sits behind a long wire, where seven stages gave +79.8 ps, 1.1 ps short
of the 80.9 ps that were asked. ``skid_payload[32]`` got no stage at all: the rule allowed one
stage for every 30 ps of functional setup slack over 20 ps, and its 42.4 ps allowed none,
although a BUFx2 stage costs about 25 ps at SS.

Fix
---

``measured_chains`` in ``flow/eco_procs.tcl`` puts one stage in at a time and reads its gain
from the functional hold slack at the pin, until the pin clears 8 ps, which leaves 2 ps for the
change from the ECO's estimated wires to the routed ones. Where the functional timing does not
see the pin's path (a synchroniser's first stage, or a scan input while ``scan_en`` is held low)
a stage counts 12 ps at FF, as before. A stage goes in while the pin's functional setup slack
stays 10 ps over the stage's 25 ps at SS. The flat lists before the ECO are taken at 8 ps, and
the lists after it at the flow's 6 ps.

Clock pins are never delayed. With the lists at 8 ps, the nodes' ``clk_core`` and
``clk_scan`` pins appear at +7.0 ps, and a first try put a stage on each ``clk_scan``, whose
merged view does not mark it as a clock. Pins named ``clk_*`` and pins that the timer takes
as clocks are now left.

The node's ECO takes the same procedure. Its shift list and its ECO session read the
constraints before the parasitics, so the port budgets' reference registers were picked on an
unextracted clock tree. Sign-off picks them on the extracted one, and on the first node of
run b13 read ``ring_out_frame`` at -0.1 ps in shift at FF, where the node's own list showed
nothing. Both now read the parasitics first, as the top's scripts did, and the list then
shows ``ring_out_frame`` at -1.6 ps.

Probe
-----

Probe e12 ran the top's ECO with the fix on rel-11's routed release 1.1 top (``6_final.odb``)
and node views, four threads, and listed the flat hold after it.

================================  =====================  =====================
Figure                            rel-11                 e12
================================  =====================  =====================
Pins listed before the ECO        43 (under 6 ps)        105 (under 8 ps)
Chain stages                      28 in 15 chains        85 in 68 chains
Flat func hold, pins under 6 ps   1 (+4.9 ps)            0
Flat shift hold, pins under 6 ps  3 (worst +3.8 ps)      0 top-side pins
Setup, SS (views, after the ECO)  +10.8 ps               +11.0 ps
Hold, FF (views, after the ECO)   +6.2 ps                +8.0 ps
================================  =====================  =====================

In e12 the nodes' ``clk_scan`` pins still took their stage, since the name rule came after it,
and one endpoint inside ``u_node2`` (``u_chain.hop1_sum_q[19]_reg/D``, reached from
``u_node1`` with no top cell between) read +5.1 ps in shift. Such a path has no pin on the top
where a stage could go. The release run's figures are in the run record of the release.

soft_tready into the soft-bit buffer
------------------------------------

On b13's top (and rel-12's, which is the same) the flat shift hold at FF was -3.3 ps at
``u_softbuf/out_payload[0]`` and +1.4 to +2.5 ps at ``out_payload[1]`` to ``[3]``, all from
the input ``soft_tready``. The ECO put no stage on them, because their functional setup slack
(26.5, 16.7, 27.0 and 34.7 ps) is under the 35 ps that a stage needs. Probe p13 tried a rule
that puts a stage in and takes it out again when the functional setup then reads under 10 ps,
on b13's routed top. It stopped: ``remove_buffers`` did not find the stage by the name given to
``insert_buffer`` (``hold_shift_90_0``), and the incremental global route then failed
(GRT-0703).

Cause. Probe p14 read b13's routed top (``6_eco.odb`` with its parasitics and the node views)
in the functional mode. The setup path of each of these registers does not come from
``soft_tready``: it starts at ``u_softbuf/beat[1]`` and reaches the register's AO21 through
its B input (26.0 ps at SS for ``out_payload[0]``). The short path from ``soft_tready`` runs
through a NOR2 and a BUFx3 that drives the A2 input of ten such AO21s, and the setup slack
through that A2 pin is 107 to 114 ps. A stage at the register's D pin costs both paths; a stage
at the A2 pin delays only the short one.

Fix. ``measured_chains`` now asks ``side_pin`` for the input pin nearest the endpoint on its
functional hold path through which the setup slack at SS is at least 35 ps, when the endpoint's
own setup slack is under that, and chains ahead of that pin, one stage at a time with the gain
read at the endpoint as before. The first version walked the path in the wrong order and took
the BUFx3's input (39.1 ps of setup through it), which feeds every out_payload register; one
stage there left 8.5 ps of setup. The timer gives the path's pins from the endpoint back, and
the procedure now checks that order before it walks (71fbad9).

Probe p14 ran the top's ECO with the fix on b13's ``6_final.odb`` and lists, with b13's node,
on six threads, and the flow's flat hold lists after it (``flow/top/flat_hold.tcl``, FF, 6 ps):

==========================================  =====================  =====================
Figure                                      b13                    p14
==========================================  =====================  =====================
Chains, buffers, chains cut short by setup  168, 281, 4            172, 286, 0
``out_payload[0]`` to ``[3]`` stages        none                   2, 1, 1, 1 (at A2)
Flat shift hold, worst top-side pin         -3.3 ps (out_payload)  +2.7 ps (``clk_scan``)
Flat func hold, worst top-side pin          +5.2 ps (``clk_core``) +5.2 ps (``clk_core``)
Setup, SS (views, after the ECO)            0.0 ps (latch)         0.0 ps (latch)
Hold, FF (views, after the ECO)             +7.5 ps                +7.5 ps
==========================================  =====================  =====================

The pins left under 6 ps are the four nodes' clock pins, which the ECO never delays; the flat
check's pass line is 0 ps. The node's ECO cut no chain short in b13, so the new branch does
not act there. The release run's figures are in its run record.
