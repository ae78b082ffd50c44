Release 1.3 sign-off (b14 and rel-13)
=====================================

Release 1.3's first release run, rel-12 (run record "Release 1.3 sign-off (b13 and
rel-12)"), signed off the node and left the top open on ``rebuilt`` (the Liberty views' group
order) and on the own flat timing check (shift hold -3.3 ps at ``u_softbuf/out_payload[0]``).
Both are mended in the flow. Two builds of the new inputs ran: b14 gave the top's views that the
repository now holds, and the release run rel-13, a clean clone of the release commit, must
give them again. Slack is in ps, setup at SS and hold at FF unless stated. Paths that touch the
memories rest on their typical-only views and are estimates.

What changed since rel-12
-------------------------

* The top's Liberty views have their timing groups sorted (``flow/sort_liberty.py``, 1a8edfa).
* A hold chain that the endpoint's own setup slack stops goes ahead of the latest input pin on
  the endpoint's functional hold path with 35 ps of setup slack through it (``side_pin`` in
  ``flow/eco_procs.tcl``, a457a62 and 71fbad9). The top's ECO so puts two stages at the A2 input
  of ``out_payload[0]``'s AO21 and one at each of ``[1]`` to ``[3]`` (run record "Flat hold
  margin at the top"). The node's ECO cut no chain short and is unchanged.
* The Makefile's default thread count is 8; the scripts that read the layout accept any SPEF
  divider and leave the spares' open outputs out of their counts (35b073f). None of this
  changes a build file.

Run b14
-------

b14 began as a clean clone of a457a62 at 20:12 with ``make signoff-top-build THREADS=8``; the
first version of ``side_pin`` walked the path in the wrong order (probe p14), so the clone was
brought to 71fbad9 during the node's finish stage, before the node's ECO, which is the first
stage that reads ``flow/eco_procs.tcl``. The build took 96 minutes. Its top netlist and
Liberty views were committed (0e56e5f); its node files, top LEF and spare tables equal the
committed ones from b13. The clone was then brought to 0e56e5f, which changes no build input,
and ``make signoff THREADS=8 SIGNOFF_CORES=4`` signed it off from the finished build.

.. list-table:: b14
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
   * - top
     - SIGNOFF PASS, 29 passed, ``rebuilt`` and ``levels`` among them
     - 0.0 (latch borrowing), +10.3 to a flip-flop
     - +7.5
     - 9 of 9 pass

Every node figure equals b13's. The top differs from b13 by the five chain buffers: 33,839
placed cells (b13: 33,834) and 5,066.5 um2 of cell area (5,066.1 um2); setup, hold, slew,
port skew, IR drop, power and utilization are the same to the digit shown.

Figures worse than release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same as in rel-12 (its run record), less the flat shift hold, which now passes:

* Node hold, +2.7 ps (rel-11: +7.0), on the scan path from ``est_wr_data[35]_reg`` into
  ``u_est.beat_data_q[43]_reg/SI``, which the node's ECO brought under its margin by rerouting
  the pin's neighbours; it was not on the node's list before the ECO.
* Top setup, 0.0 ps (rel-11: +10.3): the worst path ends on the lockup latch
  ``scan_lockup_5_0``, which borrows 29.4 ps; the worst path to a flip-flop keeps +10.3 ps.
* Top clock-pin slew at TT, 45.3 ps (rel-11: 33.7 ps) at ``ring_return_data``; clk_scan port
  skew 70.5 ps (48.2 ps). Both within their limits.
* Top cell area 5,066.5 um2 (rel-11: 5,028.9 um2) and node cell area 6,744.5 um2 (6,686.5 um2),
  60.7 um2 of spares in each.

Run rel-13
----------

rel-13 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of 0e56e5f with an
empty build folder, started at 21:50 and run in one piece with no commit pulled in. Run b14's
sign-off (four cores) and CI run ci-20 shared the machine with it. The node was built by 22:26
and signed off by 22:43; the top was built by 23:20 and signed off by 23:53, and the own checks
ended at 00:33 (2 h 36 min in all). ``make signoff`` exited with status 0.

.. list-table:: rel-13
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
   * - top
     - SIGNOFF PASS, 29 passed, ``rebuilt`` and ``levels`` among them
     - 0.0 (latch borrowing), +10.3 to a flip-flop
     - +7.5
     - 9 of 9 pass

Every sign-off figure of both levels equals b14's, and every one of the 54 stage files of both
levels is byte-identical to b14's (``runs/checksums_rel13.txt`` against
``runs/checksums_b14.txt``, run record "Repeatable builds"). The ``rebuilt`` check passed 6 of
6 at each level: the committed netlists, LEFs, Liberty views and spare tables are given again.

Own checks of the top
~~~~~~~~~~~~~~~~~~~~~

==============================================  ==========================================
Figure                                          rel-13
==============================================  ==========================================
Flat func setup at SS / hold at FF              0.0 ps (``scan_lockup_5_0``) / +5.2 ps
Flat shift setup at SS / hold at FF             +476.6 ps / +2.7 ps
Worst flat shift hold endpoint                  ``u_node*/u_est.beat_data_q[43]_reg/SI``
Flat ``clk_core`` skew, SS / FF                 63.6 ps / 67.4 ps
Flat ``clk_core`` insertion, SS / FF            539.7 ps / 371.5 ps
SLVT share, hold-buffer area                    4.85%, 6.06% (307.3 um2)
Spares                                          35 islands of 13 kinds, worst 21.7 um
==============================================  ==========================================

The flat shift hold's worst endpoints are now inside the nodes, on the same scan path that
limits the node's own hold (+2.7 ps); the top's ``out_payload`` registers, which read -3.3 to
+2.5 ps in rel-12, are no longer among the endpoints under 6 ps.

Hand-off
~~~~~~~~

``make handoff RUN=rel-13 THREADS=8`` ran on rel-13's build right after the run (16 minutes);
it rebuilt nothing. Each level's hand-off holds 13 files with ``MANIFEST.sha256``: GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, both SDCs, the skew schedule and the spare table.
The manifests name 0e56e5f with one local change, ``runs/signoff.csv`` as the run's
``--record`` rewrote it, and the sign-off verdict PASS. Read back in plain OpenSTA in func and
shift at every corner, the node's worst slacks lie within 0.9 ps of sign-off's (FF setup, 181.4
against 182.3 ps) and the top's equal sign-off's.

