Fifth full sign-off pass (rel-9), release 1.1
=============================================

Run rel-9 is ``make signoff`` in a clean clone of f8564c0 (an empty build folder, 8 threads
for the flow stages, 8 cores for each ``signoff run``). It did not run through in one piece.
Slack is in ps, setup at SS and hold at FF unless stated. Paths that touch the memories rest
on their typical-only views and are estimates.

.. list-table:: Commits and steps
   :header-rows: 1

   * - Step
     - Commit in the clone
     - Note
   * - node synthesis to ECO, GDS and views
     - f8564c0
     - the node's layout is identical to rel-8's (same reports at every stage)
   * - node sign-off and own checks
     - f8564c0
     - **SIGNOFF PASS**, all seven own checks pass
   * - top synthesis to the finish stage (``6_final``)
     - f8564c0
     - the top's make was stopped at 17:03 in the tree stage by a kill meant for a scratch
       run; ``make signoff`` was started again in the same clone at 17:13, with no input
       changed, and rebuilt the tree stage from its start
   * - top ECO
     - f8564c0, then bcf57aa
     - the ECO stopped in ``shift_chains`` at f8564c0 (below); bcf57aa was pulled into the
       clone and ``make signoff`` started again at 19:25. Since ``flow/eco_procs.tcl`` is an
       input of the node's ECO as well, the node's ECO, GDS and views were rebuilt too
   * - top GDS, sign-off and own checks
     - bcf57aa
     -

So rel-9 is not the single uninterrupted run from one commit that the release asks for. Its
node stages ran at f8564c0 and again at bcf57aa, its top stages up to ``6_final`` at f8564c0,
and the top's ECO and everything after at bcf57aa. The two commits differ only in
``flow/eco_procs.tcl``.

The ECO failure
---------------

The flat hold list brought, for the first time, endpoints whose setup is not timed (the first
stage of a synchroniser), and the count of delay stages that setup allows overflowed::

    eco: u_softbuf/skid_payload[32]$_DFFE_PP_/D needs 1 stages for shift hold, functional setup (42.4 ps) allows 0
    Error: eco.tcl, 60 integer value too large to represent

bcf57aa lets such an endpoint take its whole chain. The fixed ECO was first run on rel-9's
``6_final`` up to its routing (scratch s10): 29 pins in the shift and flat lists, 13 chains of
26 buffers, one cut short by setup (``skid_payload[32]``, flat shift hold +4.1 ps), and flow
slack +11.0 ps setup at SS, +6.2 ps hold at FF.

Node
----

Every node stage gave rel-8's figures: setup +5.7 ps and hold +7.0 ps after the ECO, one BUFx8
halfway to the ring reset synchroniser, TT clock-pin slew 48.8 ps. Sign-off reads SIGNOFF PASS
sic_node with 27 checks passed; 46,757 placed cells (38,585 synthesised), 57.8% utilization,
die 17,934.6 um2, 44.6 mW workload power (estimate), static IR drop 0.755%, router violations 0,
drc 0, mutants 93.3% (control 90%), coverage 100%. All seven own checks pass: SLVT 3.17%, hold
buffers 6.28%, scan shift, four-state reset, clock tree at SS and FF, placement and floorplan.

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Note
   * - placement, ideal clocks
     - -32.8
     -
     -
   * - clock tree and repair, placement parasitics
     - -5.1
     - +9.3
     - node pins 242.7 to 245.5 ps at SS; 12 buffers on the functional leg, 21 on the core
       mux's scan leg, 36 on the ring mux's scan leg (503.1 to 2.3 ps)
   * - shift repair
     - 
     - -46.4 before (rel-8: -378.3), +10.0 after
     - 734 cells (rel-8: 458)
   * - global route, after repair
     - -22.8
     - +3.9
     - ``u_launch/view_tuser[1]`` into ``u_softbuf/fetch_index[1]``, launch clock 599.8 ps
   * - finish, extracted
     - +12.8
     - -17.9
     - shift list 14 endpoints, worst -7.0; flat lists: func 4 pins, worst -79.3 at
       ``ring_out_frame``, shift 25 pins, worst -7.0

The top's ECO, sign-off and own checks were still running when this part of the record was
written.
