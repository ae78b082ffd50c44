Release 1.4 sign-off (rel-14)
=============================

Release 1.4 is the metal-only change of the release 1.3 top that the run record "Release 1.4
ECO: REALIGN after the first launch and ID 0x5C12" describes. Its release run builds both
levels from the locked 1.3 sources, signs off the node and the 1.3 top, applies the ECO to the
1.3 top's final database from the same build and signs off the ECO'd top, then runs the own
checks at all three. Slack is in ps, setup at SS and hold at FF unless stated. Paths that touch
the memories rest on their typical-only views and are estimates.

Run rel-14
----------

rel-14 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of ae01795 with an empty
build folder, started at 04:15 and run in one piece with no commit pulled in. CI run ci-21
shared the machine with it for its first 23 minutes. The node was built by 04:54 and signed off
by 05:13, the 1.3 top was built by 05:50 and signed off by 06:23, the ECO ran from 05:51 to
06:15 (three routing rounds, as in e15 and e16) and the ECO'd top was signed off by
06:43; the own checks ended at 07:19 (3 h 0 min in all). ``make signoff`` exited
with status 0.

.. list-table:: rel-14
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup
     - Hold
     - Own checks
   * - node
     - SIGNOFF PASS, 28 passed, ``rebuilt`` among them
     - +13.4
     - +2.7
     - 8 of 8 pass
   * - 1.3 top
     - SIGNOFF PASS, 29 passed, ``rebuilt`` and ``levels`` among them
     - 0.0 (latch borrowing), +10.3 to a flip-flop
     - +7.5
     - 9 of 9 pass
   * - ECO'd top
     - SIGNOFF PASS, 30 passed, ``frozen``, ``rebuilt``, ``goals`` and ``levels`` among them
     - 0.0 (latch borrowing), +10.3 to a flip-flop
     - +7.2
     - 9 of 9 pass

Every sign-off figure of the node and the 1.3 top equals rel-13's, and their manifests, LEFs,
Liberty views and spare tables equal the committed ones (``rebuilt`` 6 of 6 at each). Five of
the top's OpenROAD databases differ from rel-13's, as the run record "Repeatable builds"
describes; no written file does.

The ECO'd top
~~~~~~~~~~~~~

The ECO's tool lines in rel-14 equal e16's: 12 spares used, 35 nets to route, five violations
after the first round, one after the second, none after the third, 37 nets copied. Its
manifest, LEF, Liberty views and spare table equal the ones committed from e16 (``rebuilt`` 6
of 6). The sign-off's figures:

==============================================  ==========================================
Figure                                          rel-14, ECO'd top
==============================================  ==========================================
cells added, removed, resized, moved            0, 0, 0, 0 (goals: 0 added, 0 removed)
nets rerouted                                   37 (goal: at most 40)
frozen                                          18 of 18: base layers, ports, pins, pin order,
                                                outline, clock tree (one sink added,
                                                ``spare_i28_sdff``), V4 to V9 and M5 to M9
setup / hold, func                              0.0 (latch) / +7.2
setup / hold, shift                             +675.5 / +7.2
clock slew at TT, clk_scan port skew            49.4 ps, 70.9 ps
bench, coverage lines / branches                21 of 21, 99.4% / 98.9%
mutants, all / control                          90% (27 of 30) / 100% (20 of 20)
gatesim, equiv, rtl                             24 of 24, pass, pass
router violations, drc, lvs                     0, pass, pass
static IR drop, power (estimate)                1.17%, 200.8 mW
==============================================  ==========================================

The clock slew at register pins rose from 45.3 ps to 49.4 ps at TT, on the leaf that the flag
joined and that the ECO routed again on M2 to M4; it stays under the 60 ps limit. The hold
slack moved from +7.5 to +7.2 ps for the same reason.

Own checks
~~~~~~~~~~

==============================================  =====================  =====================
Figure                                          1.3 top                ECO'd top
==============================================  =====================  =====================
Flat func setup at SS / hold at FF              0.0 (latch) / +5.2     0.0 (latch) / +5.2
Flat shift setup at SS / hold at FF             +476.6 / +2.7          +476.9 / +2.7
Flat ``clk_core`` skew, SS / FF                 63.6 / 67.4 ps         63.6 / 67.4 ps
Flat ``clk_core`` insertion, SS / FF            539.7 / 371.5 ps       539.7 / 371.5 ps
Sinks in the skew, not offset                   33,090                 33,091
SLVT share, hold-buffer area                    4.85%, 6.06%           4.85%, 6.06%
Spares                                          35 islands, worst      12 used, worst 46.5 um
                                                21.7 um (25 um bound)  to an unused spare
                                                                       (50 um bound)
Four-state reset                                pass                   pass, the flag known
                                                                       (QN 1)
Scan shift, all eight chains                    pass                   pass, the flag on no
                                                                       chain, SE tied low
==============================================  =====================  =====================

The flag ``spare_i28_sdff`` joins the skew as an unoffset sink on
``clknet_leaf_8_core_clock``, beside ten registers of ``u_launch``, at 493.5 ps at SS and
321.7 ps at FF. Seven spare kinds now lie further from some register than in the 1.3 top:
inv 41.0 um (21.5 before), nor3 33.7 (21.0), ao21 46.4 (21.3), ao31 33.6 (21.5), and4 46.5
(21.5), xor2 25.0 (21.7) and sdff 24.5 (21.6).

Hand-off
~~~~~~~~

``make handoff RUN=rel-14 THREADS=8`` ran on the same build after the sign-off (21 minutes).
It wrote 13 files at each of the three levels (node, 1.3 top, ECO'd top) with their checksums,
and read each level back in plain OpenSTA in func and shift at SS, TT and FF: the node within
0.9 ps of its sign-off's worst slacks, the 1.3 top and the ECO'd top equal to theirs. The ECO'd
top's files are its GDS, LEF, the three Liberty views, netlist, SPEF per corner, the SDC of
both modes, ``spares.csv`` with the twelve used spares marked, and ``sic_top_masks.csv``::

   mask_diff: PASS 45 layers, 7 changed (M1 M2 V1 V2 M3 V3 M4), each allowed

The mask table equals the one measured on e15's layout row for row.

Not run
-------

Antenna rules are not applicable in this kit, and no ``[[fault]]`` is listed. The ECO's new
gates have no scan access, since the flag is on no chain; their stuck-at coverage was not
measured.
