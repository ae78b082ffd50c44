Release 1.5: three faults mended in a new layout
================================================

Three faults of release 1.4 broke rules of the Sandhill-SIC interface specification and the
plan, and each needed an RTL change. Holding NOISE per update takes sixteen new flip-flops and
their load muxes beside the order unit, and the top's 35 spare islands offer one spare
flip-flop each, spread over the die; the node change needs new synchronisers and changed clock
gate enables in every node as well. Release 1.5 is therefore a new run of the flow on both
levels from the mended sources. Release 1.4's change (REALIGN only after the first launch, ID 0x5C12) is part
of those sources now. The 1.4 ECO's patch and scripts stay in ``eco/`` and run at commit
ae01795.

Estimate update waiting behind another group
--------------------------------------------

Rule: from the cycle a first beat of an update of g waits on ``est_tvalid``, g is invalid and
no RE of g is launched (interface specification, Estimate stream, step 1). ``top_est`` acted
on a waiting first beat only in IDLE, so while an update of another group h formed its Gram
terms and computed its order (about 1,700 cycles), REs of g were launched on g's old
estimates.

Fix: ``top_est`` now invalidates the waiting group in every state after the current update's
last beat has been taken (SEND with beat 31, SETTLE, GRAM, ORDER), unless the waiting update
is of the group being processed, which stays valid until its own first beat is taken.

Test: bench run ``update_waiting`` (in the ``update`` entry). An update of group 25 and a
waiting update of group 11 are queued back to back, and an RE of group 11 with sos set
arrives 90, 400, 710, 1020 and 1330 cycles after group 25's last beat. No soft-bit beat may
leave before group 11's update is taken, and the RE must match the model on the waiting
update's estimates. On the 1.4 RTL it fails at the first phase::

    ERROR 5234.682 ns, core cycle 5888: soft-bit beat of group 11 out before the update of
    group 11, waiting from core cycle 5528, was taken

NOISE taken once per update
---------------------------

Rule: the eight layers of one update use one N, the old value or the new, never a mix
(interface specification, Configuration copy and Shared resources; plan, SINR and ranking).
``top_order`` fed the live copy of NOISE to the multiplier in each layer's NOISE_TERM state,
so a ring write or a ring reset while the order unit worked through the layers split the
update.

Fix: ``top_order`` holds NOISE in a 16-bit register loaded as the update's order starts, and
every layer reads that register.

Test: bench run ``noise_write``. Group 11 runs at N = 256 (case ``tests/cases/noise_write``
from ``scripts/gen_update_cases.py``, which checks that every one of the 254 splits of the
eight layers between the two values gives words that match neither). Nine writes of NOISE =
64 leave ``ring_out`` 1,307 to 1,633 cycles after the update's first beat, two ring resets
fall at 1,360 and 1,480 cycles, and one control write lands during the estimate beats. Every
RE of an update must match the model at the old or the new N, the same for all. On the 1.4
RTL it fails at the fourth phase (frame out at 1,430 cycles)::

    ERROR 12468.475 ns, core cycle 14025: soft-bit RE mismatch at stream position 0, which
    matches the model at neither N 0x0100 nor N 0x0040

A finer sweep of the 1.4 RTL split the update for every frame that left between 1,397 and
1,633 cycles. The mended design takes the old N at all 52 points from 1,262 to 1,746, and the
control write's update runs at the new N.

With only ``top_est.sv`` of the 1.4 RTL put back, ``update_waiting`` fails and ``noise_write``
passes; with only ``top_order.sv`` put back, the reverse.

Front-end reset against the sample FIFO's core half
---------------------------------------------------

Rule: after a front-end reset alone, both halves of node n's FIFO restart at pointer 0, the
partial RE is dropped, and a complete RE already assembled or at the head is kept (plan,
Resets, Reset of one domain alone). In ``node_ingest`` the core half's flush came from a
``reset_sync`` on clk_core that ``rst_fe_n`` cleared asynchronously. Its output reached the
assembler combinationally, through ``rd_valid`` to ``beat_take``, ``beat_store`` and
``beat_complete``, and so both ``assembled_q`` and the four beat clock gates, none of which
the flush clears. An assertion inside the setup window of the edge that stores beat 3 could
leave beat 3's gate closed while ``assembled_q`` took the RE as complete, with the previous
RE's beat 3 and no flag. The write half also wrote every FIFO entry during reset, so a core
half that saw the reset later could take that entry as beat 3 and set MISFRAME.

Fix: each half asserts its FIFO reset on its own clock. The front-end half takes
``rst_fe_n & rst_core_n`` through a ``sync_cell`` on clk_fe, the core half ``rst_fe_n``
through a ``sync_cell`` on clk_core, ANDed with the core reset, neither with an asynchronous
clear. The entry gates no longer open during reset. ``fe_tready`` still falls at once through
a ``reset_sync`` (the interface asks for it), and the node counts a beat only where that gated
ready was high. The FIFO halves see each other's restarted pointer later than before, so the
minimum core and front-end reset lengths become 10.2 ns (5 clk_fe cycles), derived in the
plan, section Resets.

The other resets that act outside their own domain were read for the same fault. The ring
nodes bring ``rst_ring_n``'s status into the core and the core's request into the ring through
``sync_cell`` alone, and every register that a core reset reaches is cleared by it. The only
remaining asynchronous action across domains is the core reset gating ``fe_tready``, which the
interface asks to fall at once; the front-end registers that see it are reset on clk_fe in the
next cycles, and the port's RE boundary tracking then restarts at the next tlast as before.

Test: ``make node-ingest-gatesim`` runs ``scripts/ingest_reset_gatesim.py`` with the bench
``tb/ingest_reset_gate_tb.sv`` on the node's synthesized netlist, with TT cell delays from
OpenSTA (no wire parasitics, an ideal clock network) in Icarus. Each trial passes two REs,
offers the target RE so that its beat 3 is stored at a known clk_core edge, asserts
``rst_fe_n`` the chosen offset before that edge for 10.2 ns, then sends three REs with sos set
and reads STATUS over the ring. An offset is BAD when a head mixes beats of two REs, a complete
RE after the flush is unmarked, or MISFRAME is set. The sweep has 466 offsets: 2 ps steps over
-150 to 300, 830 to 950 and 1720 to 1840 ps, and 25 ps steps over -900 to 2400 ps. Runs made
on the 1.4 node (``make node-synth`` of the 1.4 sources) and on the mended one:

===========  ==================  =================  ===========
Netlist      OK-kept             OK-dropped         BAD
===========  ==================  =================  ===========
1.4          -900 to 188 ps      214 to 2400 ps     12, at 190 to 212 ps
mended       -900 to 1776 ps     1778 to 2400 ps    none
===========  ==================  =================  ===========

Every BAD trial on the 1.4 node is outcome (a) above, for example at 190 ps::

    190  47.7  BAD-mixed  619f,620,621[621,621,621,620],622f,623,624  beat3_of_620

RE 621 reached the head with RE 620's beat 3 and no flush mark. On that netlist the flush
reaches beat 3's clock gate enable 165 to 196 ps after ``rst_fe_n`` falls but ``assembled_q``'s
D input only after 181 to 222 ps, and the BAD window lies between the two. Two more runs at
other clk_fe phases (150 and 250 ps) gave 4 BAD offsets each in the same window. Outcome (b)
never appeared, because the flush reaches MISFRAME's register (184 to 219 ps) before a forced
FIFO write could come back through a clk_fe edge and the read; that holds with no wires and
ideal clocks and was not shown for the routed netlist. On the mended node the boundary between
kept and dropped lies at 1777 ps, two core periods, as the two-stage synchroniser gives.

Not shown: Icarus evaluates no timing check, so a flip-flop whose setup or hold is violated
takes the new or the old value cleanly and never goes metastable; one corner; no wires; the
synthesized netlist, not the routed one; one clk_fe phase per run (the mended netlist at one
phase only); the head's samples are read from internal nets, since the node has no sample
output. The script patches OpenSTA's SDF where Icarus cannot read it (values in ns, the
``DFFASRHQN`` RESETN to QN delay, which OpenSTA writes as 0, taken from ``report_dcalc``,
conditional arcs folded into plain ones) and fails if annotation is missing.
