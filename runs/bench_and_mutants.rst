Bench and mutants
=================

The top testbench (``sic_top_tb``) compares every soft-bit RE that the block sends with the
reference model's words for the case, in stream order. The same bench serves both levels: the
node's sign-off runs it with the four node instances (``dut.u_node0`` to ``dut.u_node3``) as
the design under test. It has twelve runs, and all pass at both levels. The workload run prints
``FIGURE re_cycles 16`` and ``FIGURE macs 4``, so re_cycles x macs is 64, at the
specification's limit.

Runs
----

Wall times are Verilator's, from the bench check of run so_top2 on a shared machine under
load. The twelve runs take 21.2 s together (16.9 s in run so_top, on a quieter machine).

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
     - Wall time (s)
   * - workload
     - workload
     - every RE in order at the full input rate, and the steady-state RE interval
     - 1.47
   * - stalls
     - correlated
     - long decoder stalls and random ``soft_tready``
     - 1.36
   * - gaps
     - ordering
     - gaps on every sample port, ties in the SINR ordering
     - 1.14
   * - fullscale
     - fullscale
     - extreme samples and channels, gaps and random ready
     - 1.07
   * - update
     - update
     - new estimates for a group while its REs are queued and in flight, with one switch
       from old to new outputs
     - 1.25
   * - cold_start
     - small
     - samples waiting at the heads before any estimate, and a core reset in mid-traffic
     - 1.56
   * - reset_alone
     - correlated
     - each reset alone in mid-traffic, with a transfer offered at the asserting edge
     - 2.18
   * - reset_all
     - correlated
     - all resets together, swept over eight phases of a sample beat
     - 4.10
   * - ring
     - small
     - ring registers, short and long frames, configuration after each kind of reset
     - 4.33
   * - realign
     - workload
     - misframes, symbol skew, a front-end reset in mid-symbol, ``est_tlast`` on the wrong beat
     - 0.90
   * - busy
     - correlated
     - estimates loaded under traffic, and lanes under backpressure
     - 1.16
   * - scan
     - small
     - outputs in shift mode, then a normal run from a fresh reset
     - 0.64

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

Slot monitor
------------

A residual-slot monitor was added with the busy and scan runs. It was bound into every
``sic_node`` and raised an error when a slot was launched again before all eight tokens of its
old RE had left that node, or when a token came for a slot that held no RE. The sign-off's
design check rejects a bind into the design at both levels::

    FAIL  design       13 of 14 items passed
            fail bench/inside: 1 places where the bench reaches inside the design: tb/slot_monitor.sv:58 bind sic_node

The monitor has been removed from the bench lists and from ``tb/``. No slot number reaches a
port of ``sic_top``, so the bench cannot check slot reuse from outside. Early reuse of a slot
is therefore caught only where it corrupts a soft-bit RE. Without the monitor, the mutants
check gives the same verdicts as the earlier runs so_mut_top2 and so_mut_node, which had it.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Lines
     - Branches
   * - sic_top
     - so_top2
     - 98.9 % (1764 of 1783)
     - 98.6 % (686 of 696)
   * - sic_node
     - so_node2
     - 99.8 % (936 of 938)
     - 99.7 % (373 of 374)

Both levels pass the 90 % bar with no exclusions. The branch that no run reaches at either
level is ``LANE_LATE`` being set in ``node_chain``, which needs a lane to fall behind its hop.
The other nine at the top are the default arms of three state machines, two waits on the order
unit's multiplier, two places where the launch unit sees ``launch_ready`` fall between its
table read and the launch, a realignment whose heads carry the target symbol in different
groups, and a check in ``top_est`` that finds the offered estimate beat not yet taken.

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
     - so_top2
     - 26 of 30
     - 19 of 20
     - 1, 1
   * - sic_node
     - so_node2
     - 28 of 30
     - 15 of 20
     - 0, 2

The run named for a catch is the run that failed. The scan run, the shortest, ends with a normal
run of the small case and is named for 33 of the 45 catches at the top and 38 of the 43 at
the node. The others fall to busy, fullscale, realign, reset_alone, ring, stalls and update.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (commit bff539e)
     - Now
   * - sic_top, all modules
     - 24 of 30
     - 26 of 30
   * - sic_top, control logic
     - 17 of 20
     - 19 of 20
   * - sic_node, all modules
     - not run
     - 28 of 30
   * - sic_node, control logic
     - not run
     - 15 of 20

The survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Place
   * - sic_top
     - 5 (all)
     - node3's per-slot hop term never stored from lane 0 for slot 0 (``node_chain``, ``term_slot[0] == slot``)
   * - sic_top
     - 13 (all)
     - node3's ``cfg_valid`` stuck at 1 (``ring_node``)
   * - sic_top
     - 14 (all)
     - node3's ``gram_done`` stuck at 1 (``sic_node``)
   * - sic_top
     - 29 (all)
     - bit 5 of the diagonal operand select in node2's hop (``node_cancel``)
   * - sic_top
     - 110 (control)
     - node3's estimate hold flag stuck at 1 in ``held_q & !store_ready`` (``node_est``)
   * - sic_node
     - 3 (all)
     - slot rank not cleared at a launch into one slot (``node_chain``, ``launch_slot == slot``)
   * - sic_node
     - 4 (all)
     - ``scaling_q`` stuck at 1 in the Gram former's scaling step (``node_gram``)
   * - sic_node
     - 90 (control)
     - job queue write enable stuck at 1 (``node_cancel``)
   * - sic_node
     - 92 (control)
     - ``hop_cancel`` stuck at 1 in the slot rank update (``node_chain``)
   * - sic_node
     - 99 (control)
     - ring toggle condition inverted (``ring_node``, ``write_done || answer``)
   * - sic_node
     - 102 (control)
     - ``hop1_valid`` stuck at 1 in ``hop_cancel`` (``node_chain``)
   * - sic_node
     - 110 (control)
     - bit 2 of the core request delay counter (``ring_node``)

Gate-level simulation
---------------------

Run gs_node2 passes every bench run on the synthesised node netlist (``build/sic_node/synth.v``)
and on the routed one (``6_final.odb``), each from three random starts and from all ones. An
earlier run, gs_node, passed on the synthesised netlist but could not read the routed netlist
of the node's previous build::

    ERROR: Cannot add cell `\clkbuf_memory_u_chain_u_cancel_u_gram_store_u_macro_clk' because a
    signal with the same name was already created

That build named a memory clock buffer and its output net identically. The current clock-tree
script gives the net a ``_net`` suffix, and the rebuilt netlist reads.

Not checked
-----------

* Slot occupancy has no bench assertion (see above).
* The survivors above, which no run reaches.
* ``LANE_LATE`` is never set, so the STATUS checks see it only at 0.
* The top's netlists were not simulated.
* Run so_top2 read the top units as they stood when it started. Later edits to them need the
  coverage and mutants checks again, and the top's margin over the all-modules bar is zero.
