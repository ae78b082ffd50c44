Fourth full sign-off pass (rel-8), release 1.0
==============================================

Run rel-8 is ``make signoff`` in a clean clone of d7135e1 (an empty build folder, 8 threads
for the flow stages, 8 cores for each ``signoff run``). Commits were pulled into the clone
before any stage whose inputs they changed had started, so every stage ran on the content of
its inputs at the commit named below. Slack is in ps, setup at SS and hold at FF unless
stated. Paths that touch the memories rest on their typical-only views and are estimates.

.. list-table:: Commits and steps
   :header-rows: 1

   * - Step
     - Commit in the clone
     - Note
   * - node synthesis to ECO, GDS and views
     - d7135e1 (node inputs as at 0e40fdd)
     - the RTL includes the MISFRAME fix of 4c39568
   * - node sign-off and own checks
     - e15bba9 (node configuration and bench as at 0e40fdd)
     - **SIGNOFF PASS**
   * - top synthesis to placement
     - e15bba9
     - the launch unit's assertions are outside synthesis
   * - top tree to ECO and GDS
     - 31c3ee4 to e15bba9 (the tree stage as at 0e40fdd)
     - the functional SDC as at e15bba9 (clk_scan in logically exclusive groups)
   * - top sign-off and own checks
     - 0e40fdd
     - run by hand with the Makefile's command lines (``signoff run ... --record`` and
       ``scripts/own_checks.sh top``), because the first top sign-off had started with the
       pending rows and functional SDC of 235921d and was stopped

The top's layout was therefore built with the functional SDC of e15bba9, whose clk_scan
crossings were declared logically exclusive, and signed off with that of 0e40fdd, which bounds
them by one core period instead. The two differ only on the chain ends into the nodes' scan pins.
``make`` from 0e40fdd rebuilds the top from its tree stage, since the SDC is among its inputs.

Node
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Note
   * - placement, ideal clocks
     - -8.2
     - -18.9
     -
   * - clock tree and repair
     - +1.8
     - +4.2
     -
   * - global route, after repair
     - +0.1
     - +13.0
     -
   * - finish and ECO, extracted
     - +5.7
     - +7.0
     - one BUFx8 halfway to the ring reset synchroniser; worst TT clock-pin slew 48.78 ps
   * - sign-off
     - +5.7 (func SS)
     - +7.0 (func and shift FF)
     - SIGNOFF PASS sic_node: 27 passed

Sign-off figures: 46,757 placed cells (38,585 synthesised), 57.8% utilization, die
17,934.6 um2 (goal 18,000), 44.6 mW workload power (estimate), static IR drop 0.755%, router
violations 0, drc 0, clock slew 48.8 ps at TT, mutants 93.3% (control 90%), coverage 100%
lines and branches with the node bench. All seven own checks on the node pass: SLVT 3.17%,
hold buffers 6.28%, scan shift, four-state reset, clock tree at SS and FF, placement and
floorplan.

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
     - +9.3
     - 135 early-leaf buffers, 8 on the functional leg, 15 on the scan leg
   * - global route, after repair
     - -10.6
     - +4.8
     - no overflow
   * - finish, extracted
     - +12.2
     - -34.7
     - clk_ring into node0; 0 router violations
   * - ECO, extracted
     - +12.2
     - +6.2
     - shift list worst +1.7 ps before the ECO
   * - sign-off
     - +12.2 (func SS)
     - +6.2 (func FF), +2.9 (shift FF)
     - SIGNOFF OPEN sic_top: 27 passed; open: mutants

Sign-off figures: 33,353 placed cells (25,288 synthesised), 64.8% utilization, die
122,614.7 um2 (goal 123,000), 200.5 mW workload power with the four nodes (estimate), static
IR drop 1.17% (the node's 0.755% on top: 1.93% against 3%), clock slew 59.3 ps at TT (limit
60), router violations 0, drc 0, mutants 83.3% (25 of 30, bar 85%; control 100%), coverage
99.0% lines and 98.6% branches.

The top's own checks: scan shift, four-state reset, SLVT 5.11%, hold buffers 5.73%,
placement, floorplan and the flat clock tree pass. Flat clk_core skew is 83.7 ps at SS and
74.5 ps at FF (rel-7: 198.0 and 149.1), insertion 475.3 ps at SS. Flat functional timing
passes (setup +5.7 ps at SS inside the nodes, hold +1.1 ps at FF). Flat shift hold fails at
FF: -24.7 ps at ``u_node1/gram_group_q[3]_reg/D`` and -23.9 ps at
``u_slicer/s1_sum_q[10]/D``, both capture paths that the flat check times with scan_en free.
The top's shift repair and ECO hold scan_en at 1 and see the nodes' data inputs through views
that carry clk_scan arcs on the scan pins only, so neither sees these paths.

Hand-off
--------

The hand-off was written at 9b07d06 with the Makefile's ``handoff`` recipe run by hand (the
top's three views by ``flow/top/abstract.tcl``, one corner per session, then
``scripts/handoff.sh all`` with ``RUN=rel-8``), because ``make handoff`` would have rebuilt the
top from its tree for the functional SDC that changed after its layout. Both levels passed,
12 files each with a checksum manifest. Each level was read back in plain OpenSTA, one session
per mode, and every worst path came within the allowance of sign-off's figure:

.. code-block:: text

   handoff_check: worst func  SS setup      5.7 ps  ... sign-off 5.7      (sic_node)
   handoff_check: worst func  FF hold       7.0 ps  ... estimate (memory), sign-off 7.0
   handoff_check: worst func  SS setup     12.2 ps  ... estimate (memory), sign-off 12.2   (sic_top)
   handoff_check: worst shift FF hold       4.4 ps  ... sign-off 2.9
   handoff: PASS node, 12 files in build/handoff/node with MANIFEST.sha256
   handoff: PASS top, 12 files in build/handoff/top with MANIFEST.sha256

``scripts/skew_schedule.tcl`` then wrote the tables of ``doc/skew_schedule.rst`` from the same
databases.
