Sixth full sign-off pass (rel-10), release 1.1
==============================================

Run rel-10 is ``make signoff`` in a clean clone of ee98ce9 (an empty build folder, 8 threads
for the flow stages, 8 cores for each ``signoff run``), started at 23:01 and run through in one
piece with no commit pulled in; it ended at 02:00. ``make handoff RUN=rel-10`` then ran on the
same build. Slack
is in ps, setup at SS and hold at FF unless stated. Paths that touch the memories rest on
their typical-only views and are estimates.

Both levels read SIGNOFF PASS, and ``scripts/own_checks.sh all`` passes at both levels.

What changed since rel-9
------------------------

ee98ce9 holds three changes to the top's flow and constraints (``runs/scan_capture.rst`` and
``runs/top_eco.rst``):

* The functional SDC disables the nodes' clk_scan arcs on their functional ports, in place of
  the false paths that rel-9's ``constrained`` check failed on. Run x10 passed constrained,
  exceptions, sdc and slack on rel-9's layout with it.
* The top's ECO follows the clock moves of its clock-pin slew repair in the shift and flat hold
  lists, and reads the functional slack that counts as a repair's gain after that repair.
* The delay loops ahead of the clock muxes put in several buffers a timing. The tree stage
  took 6 minutes (rel-9: about 40), with 11, 20 and 36 buffers on the core mux's functional leg,
  its scan leg and the ring mux's scan leg (rel-9: 12, 21 and 36).

Node
----

Every node stage gave rel-9's figures, since no input of the node changed. Sign-off reads
SIGNOFF PASS sic_node with 27 checks passed: setup +5.7 ps, hold +7.0 ps, TT clock-pin slew
48.8 ps, 46,757 placed cells (38,585 synthesised), 57.8% utilization, die 17,934.6 um2,
44.6 mW workload power (estimate), static IR drop 0.755%, router violations 0, drc 0, mutants
93.3% (control 90%), coverage 100%. All seven own checks pass: SLVT 3.17%, hold buffers 6.28%,
scan shift, four-state reset, clock tree at SS and FF, placement and floorplan.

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
     - 0.0
     - +8.6
     - node pins 242.7 to 245.5 ps at SS (clk_core)
   * - shift repair
     -
     - -57.5 before, +10.0 after
     - 628 cells (rel-9: 734)
   * - global route, after repair
     - +10.1
     - +1.9
     - -50.8 ps setup before repair
   * - finish, extracted
     - +18.0
     - -21.6
     - shift list 19 endpoints, worst -3.5; flat lists: func 4 pins, worst -71.0 at
       ``ring_out_frame``, shift 20 pins, worst -3.5
   * - ECO, extracted
     - +18.0
     - +6.1
     - 2 BUFx8 on ring register clocks; 7 delay buffers in hold rounds and 17 from
       ``repair_timing -hold``; 5 shift hold chains of 17 buffers;
       after it, shift list worst +6.0, flat lists func none under 6 ps, shift worst +3.3
   * - sign-off
     - +18.0 (func SS)
     - +6.1 (func and shift FF)
     - SIGNOFF PASS sic_top: 28 passed

Sign-off figures: 33,610 placed cells (25,288 synthesised), 64.9% utilization, die
122,614.7 um2, 200.8 mW workload power with the four nodes (estimate), static IR drop 1.17%,
clock slew 31.9 ps at TT, clk_scan port skew 56.7 ps at SS, shift setup +668.2 ps, router
violations 0, drc 0, lvs pass, mutants 86.7% (26 of 30, control 100%), coverage 99.0% lines and
98.6% branches. ``crossings`` passes 13 of 13 items and ``constrained`` 19 of 19.

The top's own checks all pass. Flat clk_core skew is 72.3 ps at SS and 61.7 ps at FF (limit
100), insertion 534.0 ps at SS and 360.9 ps at FF (limit 590). Flat functional setup is +5.7 ps
at SS, inside the nodes, flat functional hold +6.3 ps at FF, flat shift setup +474.1 ps and flat
shift hold +3.3 ps at FF (``ring_in_data_q``, then ``ring_in_frame_q`` at +3.8 ps; rel-9:
-6.6 ps). Hold buffers are 6.21% of the top's standard-cell area and SLVT 4.69% of its cells.
Scan shift passes through all eight chains, and the four-state reset simulation passes.

Left as it is
-------------

The ring input registers were not on the ECO's flat list this time (their flat shift hold was
6 ps or more on ``6_final``), so the ECO did not follow their clock move, and they ended at
+3.3 and +3.8 ps, under the flow's 6 ps margin though positive. A wider listing window would
let the ECO see such pins; it was not tried.

The top trunk puts clk_core about 244 ps after the block pin at the node pins at SS, above the
plan's 180 ps trunk budget; the flat insertion (534.0 ps) stays within its 590 ps limit.

Hand-off
--------

``make handoff RUN=rel-10`` ran on rel-10's build at ee98ce9 (02:02 to 02:31) and wrote both
levels, 12 files each with a checksum manifest. Each level read back in plain OpenSTA in func
and shift at SS, TT and FF, within 0.4 ps of sign-off on every worst path. The top's worst
hold there is +6.1 ps at FF in both modes (a soft-bit buffer scan path), its worst functional
setup +18.0 ps at SS.
