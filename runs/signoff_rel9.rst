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
   * - ECO, extracted
     - +10.8
     - +6.2
     - 2 BUFx8 on ring register clocks; 13 delay chains of 26 buffers from the shift and flat
       lists; after it, shift list worst +5.2, flat lists func worst +5.0 and shift worst -6.6
       (``ring_in_frame_q``, whose clock the slew repair had moved after the lists were made)
   * - sign-off
     - +10.3 (func SS)
     - +6.2 (func FF), +4.7 (shift FF)
     - SIGNOFF FAIL sic_top: 26 passed; failed: crossings, constrained

Sign-off figures: 33,630 placed cells (25,288 synthesised), 64.9% utilization, die
122,614.7 um2, 200.8 mW workload power with the four nodes (estimate), static IR drop 1.17%,
clock slew 33.7 ps at TT (rel-8: 59.3), clk_scan port skew 48.3 ps at SS (rel-8: 402.7),
router violations 0, drc 0, lvs pass, mutants 86.7% (26 of 30, control 100%), coverage 99.0%
lines and 98.6% branches.

The two failures both come from the clk_scan arcs that the node views now carry on every port::

    FAIL  crossings    9 of 11 items passed
        fail unlisted/func: 859 crossings with no [[crossing]] entry: u_core_reset_sync.u_stage2 (clk_core) to u_node3.launch_valid (clk_core+clk_scan), ...
        fail synchroniser/u_ring_node.toggle_q: u_ring_node.u_ring_reset_sync.u_stage2 reaches u_node0.ring_in_frame, which is no flip-flop
    FAIL  constrained  18 of 19 items passed
        fail crossings/func: clk_core to clk_scan: no bound on the paths to u_node0/chain_in_decided[0], u_node0/chain_in_decided[1] and 912 more; ...
        note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

Every pair is a functional clock against the same clock plus clk_scan. Two crossing entries
of scheme other, for func only and ahead of the ring node's synchroniser entry, were added to
``signoff/sic_top.toml`` after the run; ``signoff run --only crossings`` on rel-9's layout then
passed 13 of 13 items (runs x9 and x9b, which first had an entry that matched nothing, and x9c).
For constrained, a functional SDC that bounds the node outputs' clk_scan paths by clk_scan's
period instead of the false paths was tried on the same layout (run x9c, not committed):
constrained then passed, but the sdc check failed (``limits/func: set_max_delay: 10 (at most
0.8889)``), and a bound of one core period misses by 547 ps (``runs/scan_capture.rst``). The
next attempt is a functional mode without clk_scan, held low, which rebuilds the top.

The top's own checks (7 of 8 pass): scan shift, four-state reset, SLVT share, hold buffers, placement,
floorplan and the flat clock tree pass. Flat clk_core skew is 70.9 ps at SS and 57.7 ps at FF
(rel-8: 83.7 and 74.5; the clean build of dc3106e: 97.8 and 68.3), insertion 538.0 ps at SS
(rel-8: 475.3), the trunks and the balance having added about 60 ps. Flat functional setup is
+5.7 ps at SS, inside the nodes.
Flat functional hold passes at +5.0 ps at FF (the clean build of dc3106e: -2.1 ps), and flat
shift setup passes. Flat shift hold fails at FF with -6.6 ps at ``ring_in_frame_q$_SDFF_PN0_/D``
and -5.4 ps at ``ring_in_data_q$_DFF_P_/D`` (TNS -11.9 ps); the node-boundary misses of rel-8
(-24.7 ps) and of the clean build of dc3106e (-11.5 ps) are gone. Both are the top's ring input
registers, whose clock the ECO's slew repair moved after the flat lists were made; sign-off on
the views passes them, which points at the port budget's reference register (the flat check
chooses it among the nodes' registers too). Hold buffers are 6.35% of the top's standard-cell
area and SLVT 5.15% of its cells.

Hand-off
--------

``make handoff RUN=rel-9`` ran on rel-9's build at bcf57aa and wrote both levels (12 files each
with a checksum manifest). Each level read back in plain OpenSTA in func and shift; the top's
worst shift hold there is +5.2 ps (``ring_in_frame`` into ``ring_in_frame_q``) against
sign-off's +4.7 ps. The hand-off carries the top's FAIL verdict.
