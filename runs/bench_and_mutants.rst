Bench and mutants
=================

The top testbench (``sic_top_tb``) compares every soft-bit RE that the block sends with the
reference model's words for the case, in stream order. The same bench serves both levels: the
node's sign-off runs it with the four node instances (``dut.u_node0`` to ``dut.u_node3``) as
the design under test. It has twelve runs, the most that the sign-off allows, and all pass at
both levels (runs bench_h/t3_bench_top and bench_h/t3_bench_node). The workload run prints
``FIGURE re_cycles 16`` and ``FIGURE macs 4``, so re_cycles x macs is 64, at the
specification's limit.

A second bench, ``sic_node_tb``, drives one node at its own ports. It reaches what the top never
drives: every residual slot, noise on the idle chain, a data token ahead of its lane job, and
``est_ready`` while a ring write passes. The node's configuration lists it as an extra bench, so
its runs count for the node's coverage and mutants checks but not at a release.

Runs
----

Wall times are Verilator's, from run bench_h/t3_bench_top on a shared machine (four runs at a
time). The twelve runs take 11.5 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
     - Wall time (s)
   * - workload
     - workload
     - every RE in order at the full input rate, and the steady-state RE interval
     - 1.07
   * - stalls
     - correlated
     - long decoder stalls and random ``soft_tready``
     - 0.51
   * - gaps
     - ordering
     - gaps on every sample port, ties in the SINR ordering
     - 0.61
   * - fullscale
     - fullscale, weak
     - extreme samples and channels, gaps and random ready, then channel estimates 18 and
       22 dB below full scale
     - 1.08
   * - update
     - update
     - new estimates for a group while its REs are queued and in flight, with one switch
       from old to new outputs
     - 0.49
   * - cold_start
     - small
     - samples waiting at the heads before any estimate, and a core reset in mid-traffic
     - 0.41
   * - reset_alone
     - correlated
     - estimates in the first cycle after the power-on reset, with the configuration written
       during it; each reset alone in mid-traffic, with a transfer offered at the asserting
       edge; each front end resuming at beats 1 to 3 of a start-of-symbol RE
     - 1.69
   * - reset_all
     - correlated
     - all resets together, swept over eight phases of a sample beat, with node STATUS clear
       after each
     - 2.13
   * - ring
     - small
     - ring registers, short and long frames, configuration after each kind of reset
     - 1.60
   * - realign
     - workload
     - misframes, symbol skew, a front-end reset in mid-symbol, ``est_tlast`` on the wrong beat
     - 0.78
   * - busy
     - correlated
     - estimates loaded under traffic, and lanes under backpressure
     - 0.80
   * - scan
     - small
     - outputs in shift mode, then a normal run from a fresh reset
     - 0.31

The busy run streams groups 0 and 1 at one RE per 25 core cycles (R), so each RE's tokens
follow the previous RE's closely and the lane jobs bunch. While that traffic runs, groups 2 and
3 are loaded, so estimate beats meet matched-filter reads and the Gram tokens share the chain
and the Gram stores with the REs' tokens. The new groups are then streamed with the RE rate
wandering between 16 and 26 cycles, so the slots fill and empty and the lanes fall idle now and
then. Every RE must match the model, and both node STATUS bits must stay clear.

The scan run asserts every reset, raises ``scan_mode`` with ``clk_scan`` still, and checks that
no functional output moves for 100 ns while the functional clocks run. It then shifts 24 random
patterns with ``scan_en`` high and checks that the outputs change only at ``clk_scan`` edges.
Back in functional mode, the small case runs from a fresh reset and must match the model.

Node bench
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - slots
     - 16 REs of one group, each alone in slots 0 to 15, give reference sums. The same REs then
       overlap at one launch per 16 cycles, even slots first and then odd ones and the other
       way round, with random fields on the chain while ``chain_in_valid`` is low. Every
       token's sum must equal its reference, every token must leave exactly four cycles after
       it enters with its fields unchanged, and STATUS must read 0.
   * - late
     - An RE in time leaves STATUS at 0. A data token two cycles behind its first token finds
       its lane job unfinished and STATUS reads LANE_LATE. A core reset during a ring write to
       AMPLITUDE clears it, and ``est_ready`` must stay low until bit 23 of that write has
       passed, because the copy that the reset asks for is answered only after the frame.

MISFRAME after a front-end reset
--------------------------------

The Sandhill-SIC interface specification, section Resets at the ports, lets a sample source
resume at any beat after a reset. After a front-end reset the node cannot see where the source
stopped, so it takes the first beat with the start-of-symbol flag as the start of an RE. A
source that resumes inside a start-of-symbol RE therefore gives the node a tail of one to three
beats that ends with ``fe_tlast`` too early. The specification now says that a misframe of the
first RE after any reset is not reported, and the model's ``Ingest`` class does the same.

The case written from it is the last phase of the reset_alone run: each front end is reset
alone while its source holds a beat inside a start-of-symbol RE, and the node's STATUS must
read 0 after the source has resumed. On the frozen RTL, node 0 resumed at beat 1 and failed::

    FAIL  bench        20 of 21 items passed, 139 s
            fail run/test=reset_alone: BENCH FAIL test=reset_alone: node 0 STATUS after its source
            resumed at beat 1 of a start-of-symbol RE: ring read of hop 1 register 2 gave 0002,
            expected 0000 (mask 0003), after: ERROR 23478.300 ns, core cycle 26410

A probe on the same RTL, outside the bench, placed the misframe: ``rst_fe0_n`` fell at
22646.6 ns, the three-beat tail reached the assembler with ``pop_last`` high at beat position 2,
``u_node0.u_ingest.beat_misframed`` was high in core cycle 25501 (22670.6 ns), and
``misframe_q`` rose in cycle 25502. The ring read at cycle 26410 showed it.

``rtl/node_ingest.sv`` was changed. A new register ``assembly_first_q`` keeps, for the RE being
assembled, whether its first beat was the first written after a flush (``pop_flushed``), and
``beat_reported`` masks a misframe of that RE. ``misframe_q`` is set by ``beat_reported``
instead of ``beat_misframed``. The assembler itself is unchanged: the tail is still dropped, and
the next RE with the flag at an RE boundary starts anew.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Check
     - Result
   * - bench_h/t1_top
     - frozen
     - bench
     - FAIL, 20 of 21 (reset_alone)
   * - bench_h/t1_node
     - frozen
     - bench
     - FAIL, 17 of 18 (reset_alone)
   * - bench_h/t2_top
     - fixed
     - bench
     - PASS, 21 of 21
   * - bench_h/t2_node
     - fixed
     - bench
     - PASS, 18 of 18
   * - bench_h/t2_cov_top, bench_h/t2_cov_node
     - fixed
     - coverage
     - PASS at both levels (table below)
   * - bench_h/t2_mut_top
     - fixed
     - mutants
     - FAIL, 25 of 30 over all modules (26 needed); control 19 of 20
   * - bench_h/t2_mut_node
     - fixed
     - mutants
     - PASS, 28 of 30; control 15 of 20

The change moved the top's mutants check from pass to fail. Mutant 1 of the top's draw (the
second stage of node2's front-end port reset synchroniser stuck, so ``boundary_q`` stays 1) was
caught by reset_alone before the change and survives after it. Without ``boundary_q`` the node
takes the tail of an RE cut by a core reset as a new RE. That tail always ends early, and its
misframe, as the first after a flush, is no longer reported, so the node drops it exactly as
``boundary_q`` would have. The front end's RE tracking across a core reset, which the
specification describes, is therefore no longer visible at any port. The change also added
mutant 104 to the control draw (the enable of ``assembly_first_q`` stuck at 1), which pushed
the node_est survivor out of the draw.

Slot check in the launch unit
-----------------------------

``top_launch`` now checks slot occupancy with two immediate assertions: a launch goes only into
a free slot (``launch_into_free_slot``), and a freed slot was busy (``free_a_busy_slot``). Both
sit in an ```ifndef SYNTHESIS`` block. The top's flow reads the RTL with ``read_slang`` and then
``chformal -remove``, and with the assertions outside such a block the launch unit mapped to
751 cells instead of 742, because the condition logic stayed. ``read_slang`` defines
``SYNTHESIS``, so the block is gone from both levels' reads and from the sign-off's.

The launch unit was synthesised alone, before and after, with the top flow's read, generic
synthesis, flop mapping and ABC against the RVT SS cells (a script in a scratch folder):

.. list-table::
   :header-rows: 1

   * - Launch unit
     - Cells
     - Area (um2)
     - ``write_verilog``
   * - before
     - 742
     - 100.24
     -
   * - assertions without ```ifndef SYNTHESIS``
     - 751
     - 101.01
     - differs
   * - assertions in ```ifndef SYNTHESIS`` (as committed)
     - 742
     - 100.24
     - identical to before

``tests/test_launch_slots.py`` runs ``tb/top_launch_tb.sv``, which keeps every head valid and
frees each launched slot 224 cycles later, on ``rtl/top_launch.sv`` and on
``tests/cases/launch_slot_never_busy/top_launch.sv``, a copy that never marks a slot busy. The
unit passes, with 75 launches into 15 slots in 1,200 cycles. The broken copy launches every RE
into slot 0 and stops at the first free::

    [234000] %Error: top_launch.sv:298: Assertion failed in top_launch_tb.dut.free_a_busy_slot: 'assert' failed.

The broken copy in the whole top bench (scratch build, workload run) stops the same way at
13,307 ns, before any soft-bit RE is compared. The mutants check reads the RTL without
assertions, so the assertions change neither its draw nor its verdicts.

Configuration at power-on
-------------------------

The reset_alone run now begins at power-on with the core held in reset while the ring writes
NOISE and AMPLITUDE. The core is released during a 32-bit ring frame, so the ring answers the
core's copy request only after the frame, about 350 core cycles later, and the estimates are
offered in the first cycle after the release. The Gram formers must then scale by the written
AMPLITUDE (41) and every RE must match the model. A scratch copy of the RTL whose ``est_ready``
and ``est_tready`` ignore the copy's validity fails it::

    ERROR 3296.662 ns, core cycle 3708: soft-bit RE mismatch at stream position 0

Without the long frame the copy arrives about 70 core cycles after the release, before any Gram
former starts, and that copy passed.

Estimates far below full scale
------------------------------

Case ``weak`` (``model/gen_cases.py``) holds two groups of near-orthogonal users whose channel
estimates peak at 16 (group 6, 18 dB below full scale) and 10 (group 7, 22 dB below), with
AMPLITUDE 429 and 48 REs. The fullscale run streams it after its own case, and every RE
matches the model. The model test ``test_weak_estimates`` compares the model's decisions with
the transmitted symbols, with the same model given unrounded terms, and with a floating-point
SIC over the same order:

.. list-table::
   :header-rows: 1

   * - Group
     - Smallest summed diagonal (residual LSBs)
     - Model
     - Unrounded terms
     - Floating-point SIC
   * - 6 (18 dB below full scale)
     - 40
     - 1.0000
     - 1.0000
     - 1.0000
   * - 7 (22 dB below full scale)
     - 11
     - 0.8542
     - 0.9948
     - 1.0000

Every row of both groups needs exponent 0, so the 9-bit width is not what limits them. The
loss comes from rounding each term to the residual LSB: each decision multiplies the rounding
error of a term by up to 7, seven terms reach the last layer in each of four nodes, and the
level spacing is only twice the diagonal. This establishes item U3 of the design review.

LANE_LATE
---------

No run of the top bench can set LANE_LATE. A scratch simulation with probes inside the design
(not part of the bench) measured the longest wait of a lane job in node 2 while groups 2 and 3
were loaded under traffic of groups 0 and 1, at fixed RE intervals of 16 to 50 core cycles and
with the interval wandering: it was 19 cycles, against the 25 cycles before the token that
needs the job. The job queue never held more than 4 of its 8 entries, at most 15 slots were
ever busy, and slot 15 was never launched. The node bench's late run sets LANE_LATE and checks
that STATUS shows it and that a core reset clears it.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
   * - sic_top
     - bench_h/t2_cov_top
     - 98.98 % (1837 of 1856)
     - 98.58 % (696 of 706)
   * - sic_node
     - bench_h/t2_cov_node
     - 99.79 % (939 of 941)
     - 99.73 % (375 of 376)
   * - sic_top
     - bench_h/t3_cov_top
     - 98.98 % (1843 of 1862)
     - 98.60 % (702 of 712)
   * - sic_node
     - bench_h/t3_cov_node
     - 100 % (941 of 941); 99.79 % by the top bench alone
     - 100 % (376 of 376); 99.73 % by the top bench alone

Both levels pass the 90 % bar with no exclusions. The t3 runs count six more lines and
branches at the top, those of the slot assertions in ``top_launch``. The branch that no run of
the top bench reaches is ``LANE_LATE`` being set in ``node_chain``, which the node bench's late
run covers at the node. The other nine at the top are the default
arms of three state machines, two waits on the order unit's multiplier, two places where the
launch unit sees ``launch_ready`` fall between its table read and the launch, a realignment
whose heads carry the target symbol in different groups, and a check in ``top_est`` that finds
the offered estimate beat not yet taken.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Caught over all modules (26 of 30 needed)
     - Caught in control logic (14 of 20 needed)
     - Proved equivalent and replaced (all, control)
   * - sic_top
     - bench_h/t2_mut_top
     - 25 of 30
     - 19 of 20
     - 1, 1
   * - sic_node
     - bench_h/t2_mut_node
     - 28 of 30
     - 15 of 20
     - 0, 2
   * - sic_top
     - bench_h/t3_mut_top
     - 25 of 30
     - 20 of 20
     - 1, 1
   * - sic_node
     - bench_h/t3_mut_node
     - 28 of 30
     - 18 of 20; 15 of 20 by the top bench alone
     - 0, 2
   * - sic_top
     - mut15/mut1
     - 26 of 30
     - 20 of 20
     - 1, 1

The t3 runs have the bench as it stood before the node3 cases below; run mut15/mut1 has it
with them, on the same draw. The draws are those of the current RTL. The node's
draw is the one recorded before the MISFRAME change. The top's numbers differ from the earlier
record, whose draw was made on older RTL; survivors are matched to it by their description.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor now
     - Earlier record
     - Place
     - Status
   * - sic_top
     - 1 (all)
     - not listed (caught)
     - node2's front-end port reset synchroniser stuck, ``boundary_q`` held at 1
       (``reset_sync``)
     - survives: no longer visible at the ports since the MISFRAME change (above)
   * - sic_top
     - 6 (all)
     - 5
     - node3's per-slot hop term never stored from lane 0 for slot 15 (``node_chain``,
       ``term_slot[0] == slot``)
     - survives: slot 15 is never launched (below)
   * - sic_top
     - 13 (all)
     - 13
     - node3's ``cfg_valid_q`` set in the first cycle after a core reset, without a copy
       (``ring_node``)
     - caught by the ring run in mut15/mut1 (core released inside a read of node 3, below)
   * - sic_top
     - 14 (all)
     - 14
     - node3's ``gram_done`` stuck at 1 (``sic_node``)
     - survives (below)
   * - sic_top
     - 30 (all)
     - not in the draw
     - bit 9 of lane 1's done vector inverted in node2 (``node_lane``), so slot 9 never shows
       a pending job
     - survives: it changes only LANE_LATE, which the top bench cannot set
   * - sic_top
     - not in the draw
     - 29
     - bit 5 of the diagonal operand select in node2's hop (``node_cancel``)
     - left the draw before the MISFRAME change
   * - sic_top
     - 104 (control)
     - not in the draw
     - enable of ``assembly_first_q`` stuck at 1 in node2 (``node_ingest``)
     - caught by reset_alone in run bench_h/t3_mut_top (node 2 resuming at beat 1)
   * - sic_top
     - not in the draw
     - 110 (control)
     - node3's estimate hold flag stuck at 1 in ``held_q & !store_ready`` (``node_est``)
     - left the draw with the MISFRAME change
   * - sic_node
     - 3 (all)
     - 3
     - slot 10's rank written at a launch or reset (``node_chain``, ``launch_slot == slot``)
     - survives: a first token sets the rank before any data token reads it
   * - sic_node
     - 4 (all)
     - 4
     - ``scaling_q`` stuck at 1 as the enable of the Gram former's partial products
       (``node_gram``)
     - survives: the extra steps come after the term is taken, and the next pair reloads
   * - sic_node
     - 90 (control)
     - 90
     - job queue write enable stuck at 1 (``node_cancel``)
     - survives: it overwrites a live entry only in a full queue
   * - sic_node
     - 92 (control)
     - 92
     - ``hop_cancel`` stuck at 1 in slot 15's rank update (``node_chain``)
     - caught by the node bench's slots run in run bench_h/t3_mut_node (noise on the idle chain)
   * - sic_node
     - 99 (control)
     - 99
     - ring toggle condition inverted (``ring_node``, ``write_done || answer``)
     - caught by the node bench's late run in run bench_h/t3_mut_node (``est_ready`` at bit 3 of the write)
   * - sic_node
     - 102 (control)
     - 102
     - ``hop1_valid`` stuck at 1 in ``hop_cancel`` (``node_chain``)
     - caught by the node bench's slots run in run bench_h/t3_mut_node (noise on the idle chain)
   * - sic_node
     - 110 (control)
     - 110
     - bit 2 of the core request delay counter (``ring_node``)
     - survives: the copy request comes 28 core cycles after a core reset instead of 32

The reasons below are arguments from the design, not proofs. Slot 15 is launched only when the
other fifteen slots are busy. A slot is held 224 cycles plus
its first token's wait at node0's injection point, and launches come at least 16 cycles apart.
A first token waits only for returning tokens, and each RE in flight returns one token per
25-cycle ring turn, so with 15 REs in flight at least 10 cycles of each turn are free. Sixteen
busy slots would need a wait of more than 16 cycles, which the injection rules do not allow.

Mutant 13 lets node3 show ``est_ready`` before its configuration copy. It was argued
unreachable here because every ring node answers the copy request within a few ring cycles of
the others, but a core released inside a ring frame opens exactly that window, and the ring
run now catches it (next section). Mutant 14 makes the top count node3's Gram rows as written when nodes 0 to 2 finish. The four
Gram formers start together and meet the same memory accesses, a few cycles apart, so node3
finishes at most a few cycles after the others, while a Gram token takes at least 13 cycles
from the top to node3. The node bench cannot
help with these at the top, because the top's checks take only benches of ``sic_top``.

Node 3 apart from the others
----------------------------

Three kinds of legal port traffic were added to pull node 3 away from nodes 0 to 2, each inside
an existing run, since the sign-off takes twelve runs at most. Every case checks every RE
against the model and the nodes' STATUS afterwards, and passes on the design (run mut15/bench1,
21 of 21 items).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Traffic
     - Mutant 13
     - Mutant 14
   * - fe3 alone
     - ``busy``
     - groups 2 and 3 reload while only ``fe3`` sends, then the other front ends catch up
     - survives
     - survives
   * - node 3 reset during Gram forming
     - ``reset_alone``
     - node 3's front end reset alone 40 and 600 cycles after group 2 or 3 finished loading,
       with groups 0 and 1 streaming, then the new group streamed
     - survives
     - survives
   * - core release inside a read of node 3
     - ``ring``
     - the core released 0, 7 and 14 ring cycles after a 32-bit read of node 3's AMPLITUDE
       reached node 3, with an estimate offered from the first cycle
     - caught
     - survives

The third case checks a bound that the specification gives. A ring node answers a core's copy
request in its first ring cycle with no frame (plan, Configuration after a reset), node 3 is the
last ring node and sees a frame's last bit six ``clk_ring`` edges after ``ring_in`` (interface
specification, Ring), and the top raises ``est_tready`` only when all four nodes show
``est_ready``, which needs a valid copy (interface specification, Node estimate port). So
``est_tready`` must stay low until that edge. With mutant 13 it rose on node 2's copy, before
node 3 could have answered::

    ERROR 33284.410 ns, core cycle 37440: est_tready high before node 3 saw the end of the frame in progress at the core release

Mutant 14 survives all three. Probes outside the bench, on RTL with extra prints, showed node 3's
Gram former finishing 0 to 2 cycles after the latest of the other three in every run that was
tried, the fe3 and reset cases among them. The matched filter reads a node's channel store only
on a launch, which reaches all four nodes together, and the first Gram token that reads node 3's
store needs only row 0, which is written early. This is the third attempt at mutant 14 and it
stands as unreachable from the ports by that argument, which is not a proof.

The twelve runs took 13.75 s of Verilator time together in run mut15/bench1 (11.5 s before);
``ring`` went from 1.60 to 2.69 s. The mutants check took 622 s in run mut15/mut1.

Gate-level simulation
---------------------

The earlier statement that the top's netlists were not simulated is out of date. The sign-off's
gatesim check at the top passed in rel-7 (runs ``build/signoff/sic_top`` and
``build/signoff/sic_top_gds2``, read for this record): all twelve runs on the top's synthesised
netlist (``build/sic_top/synth.v``) and on its final netlist (``layout/final.v``, written from
``6_final.odb``, which ``[files]`` named then), each from three random starts and from all ones.
In both, the four ``sic_node`` instances were the node's RTL, the model that
``signoff/sic_top.toml`` gives the ``sic_node`` macro, and the memories the project's own models.
So the top's gatesim checks the top's own gates with RTL nodes. The node's gates are simulated
by the node's gatesim (run gs_node2, and rel-7's node sign-off, on ``synth.v`` and on the final
netlist), where the top's units are RTL. Only the own checks ``scan_shift`` and ``reset_xcheck``
at the top read both levels' final netlists together. Since rel-7 the configuration names
``6_eco.odb``, so the next top gatesim runs on the ECO's netlist.

Run gs_node2 passed every bench run on the synthesised node netlist and on the routed one. An
earlier run, gs_node, passed on the synthesised netlist but could not read the routed netlist
of the node's previous build::

    ERROR: Cannot add cell `\clkbuf_memory_u_chain_u_cancel_u_gram_store_u_macro_clk' because a
    signal with the same name was already created

That build named a memory clock buffer and its output net identically. The current clock-tree
script gives the net a ``_net`` suffix, and the rebuilt netlist reads.

Not checked
-----------

* The top's mutants check passes with 26 of 30 (run mut15/mut1); its four survivors (1, 6, 14
  and 30) are argued unreachable from the ports above, not proved.
* The node bench counts only for the node's coverage and mutants checks, not at a release.
* The top bench never sets LANE_LATE, so at the top STATUS is checked only at 0.
* Neither level's gatesim was run again for the changes in this record (the MISFRAME change to
  ``node_ingest``, the assertions in ``top_launch``).
* U3 is established in the model, and the RTL matches the model, but no design change has been
  made for it.
