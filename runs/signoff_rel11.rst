Seventh full sign-off pass (rel-11), release 1.2
================================================

Run rel-11 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of 7a18c34 (an
empty build folder, 8 threads for the flow stages, 8 cores for each ``signoff run``), started
at 08:36 and run through in one piece with no commit pulled in; it ended at 11:53 (3 h 17 min)
and exited 0. It built the node, the
released top, the release 1.2 ECO on that top, and signed off the node and the ECO'd top.
``make handoff RUN=rel-11`` then ran on the same build. Slack is in ps, setup at SS and hold at
FF unless stated. Paths that touch the memories rest on their typical-only views and are
estimates.

The node reads SIGNOFF PASS with 27 checks passed and the ECO'd top SIGNOFF PASS with 29, and
``scripts/own_checks.sh`` passes on both. In the clone the lock check reads not applicable,
since there is nothing to compare with there; in the checkout it passes for both
configurations.

What changed since rel-10
-------------------------

* Release 1.2: the patch ``eco/soft_saturation.patch`` on a copy of the frozen sources, the
  ECO script ``eco/llr_eco.tcl`` on the released top's routed database, and the configuration
  ``signoff/sic_top_eco.toml`` (run record "Release 1.2 ECO").
* ``make signoff`` signs off the node and the ECO'd top, and runs the own checks on both. The
  released top is built but signed off only by ``make signoff-released-top``.
* The tree stage's stamp covers the node's arrival files. No flow script or constraint
  changed, since ``flow/`` and ``constraints/`` are frozen at release 1.1.

Node
----

Every node file is rel-10's to the bit (``6_eco.def`` and the views compared by checksum).
Sign-off reads SIGNOFF PASS sic_node with 27 checks passed: setup +5.7 ps, hold +7.0 ps, TT
clock-pin slew 48.8 ps, 46,757 placed cells (38,585 synthesised), 57.8% utilization, die
17,934.6 um2, 44.6 mW workload power (estimate), static IR drop 0.755%, router violations 0,
drc 0, mutants 93.3% (control 90%), coverage 100%. All seven own checks pass.

Released top
------------

The released top is built but not signed off by ``make signoff``; its sign-off, run after it,
is under Left as it is. Synthesis, floorplan and power grid give rel-10's files to the bit. Placement mirrored 12,253
cells (rel-10: 12,254), and its DEF equals rel-9's, as do the tree and shift-repair databases
(checksums). The run record "Repeatability of the top layout" gives the cause.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Note
   * - placement, ideal clocks
     - -32.8
     -
     - 12,253 cells mirrored
   * - clock tree and repair, placement parasitics
     - -5.1
     - +9.3
     - 12, 21 and 36 delay buffers on the three clock-mux legs (rel-10: 11, 20, 36)
   * - shift repair
     -
     - -63.9 before, +10.0 after
     - 734 cells (rel-10: 628)
   * - global route, after repair
     - -22.8
     - +3.9
     - -66.5 ps setup before repair
   * - finish, extracted
     - +12.8
     - -17.9
     -
   * - hold and slew ECO, extracted
     - +10.8
     - +6.2
     - 2 clock buffers for TT slew, 5 delay buffers in hold rounds, 15 shift hold chains of 28
       buffers, 1 cut short by functional setup (``u_softbuf/skid_payload[32]``)

ECO'd top
---------

The release 1.2 ECO added 18 gates beside seven registers and routed 60 nets again (run record
"Release 1.2 ECO"). Sign-off reads SIGNOFF PASS sic_top-eco with 29 checks passed: frozen 6 of
6 (ports, pins, pin order, outline, clock tree, placement unchanged), goals cells_added 18 and
nets_rerouted 67, equiv and rtl against the patched design, bench 21 of 21, coverage 98.98%
lines and 98.60% branches, mutants 26 of 30 (control 20 of 20), gatesim, crossings 13 of 13,
constrained 19 of 19. Func setup +10.3 ps at SS, hold +6.2 ps at FF in both modes, shift setup
+661.8 ps, 33,650 placed cells (25,287 synthesised), 64.9% utilization, die 122,614.7 um2,
200.8 mW workload power with the four nodes (estimate), static IR drop 1.17%, clock slew
33.7 ps at TT, clk_scan port skew 48.2 ps at SS, router violations 0, drc 0, lvs pass.

The own checks on the ECO'd top all pass. Flat clk_core skew is 70.9 ps at SS and 57.7 ps at FF
(limit 100), insertion 538.0 ps at SS and 360.1 ps at FF (limit 590). Flat functional setup is
+5.7 ps at SS, inside the nodes, flat functional hold +4.9 ps at FF (``ring_out_data``), flat
shift setup +462.4 ps and flat shift hold +3.8 ps at FF (``u_softbuf/skid_payload[32]``, then
the ring input registers at +4.8 and +5.5 ps). SLVT is 5.14% of the top's cells and hold
buffers 6.35% of its standard-cell area. Scan shift passes through all eight chains (4,663 shift cycles), and the four-state
reset simulation, the placement and the floorplan checks pass.

Left as it is
-------------

Flat hold ends positive but under the flow's 6 ps margin at a few pins, as the list above
gives. ``u_softbuf/skid_payload[32]`` needed one chain stage for shift hold, which its 42.4 ps
of functional setup did not allow, so the top's hold ECO left it at +3.8 ps.

After ``make signoff`` had ended, ``signoff run signoff/sic_top.toml -j 6`` on the same build
signed off the released top as well (47 min): SIGNOFF PASS sic_top with 29 checks passed
(lock, frozen, antenna, rebuilt and faults not applicable), func setup +10.3 ps at SS, hold
+6.2 ps at FF, TT clock slew 33.7 ps, 33,632 placed cells, 5,026.6 um2 of cells. Its record
check compares with rel-10's row in ``runs/signoff.csv`` and passes within 2%. ``scripts/own_checks.sh top`` on that sign-off's output then passed all 8 checks (12:24 to
13:07), with the flat figures of the ECO'd top: func setup +5.7 ps, func hold +4.9 ps, shift
hold +3.8 ps.

Hand-off
--------

``make handoff RUN=rel-11`` ran on rel-11's build at 7a18c34 (11:20 to 11:45) and wrote the
node and the ECO'd top, 12 files each with a checksum manifest. The top's views were written
from the ECO's database (``build/eco/abstract`` links the released abstract script's input
names to ``7_llr_eco``). Each level read back in plain OpenSTA in func and shift at SS, TT and
FF, within 0.5 ps of sign-off on every worst path: the top's worst functional setup reads
+10.8 ps at SS against sign-off's +10.3 ps, its worst hold +6.2 ps at FF in both modes.
