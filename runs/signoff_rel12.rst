Release 1.3 sign-off (b13 and rel-12)
=====================================

Release 1.3 rebuilds both levels from sources that carry release 1.2's function, with
spare-cell islands at both levels and a build that repeats. Two builds of its inputs ran. Run
b13 gave the views that the repository holds under ``views/``, and the release run rel-12, a
clean clone of the release commit 19d4f0f, must give them again. Slack is in ps, setup at SS
and hold at FF unless stated. Paths that touch the memories rest on their typical-only views
and are estimates.

What changed since rel-11
-------------------------

* Release 1.2's patch is applied to ``rtl/``, ``model/``, ``tb/`` and the bench's cases, and
  ``eco/``, the ECO's configuration and its CI step are gone. ``make signoff`` signs off the
  node and the top built from these sources.
* Spare-cell islands at both levels (``flow/spares.tcl``, the plan's Spare cells section), an
  own check and a table for them (``scripts/spare_check.py``). The placement, scan shift and
  flat timing checks count the spares apart.
* The top's mirroring takes cells in a fixed order, the GDS and SPEF carry no dates, and the
  stage stamps count the thread counts (run record "Repeatable builds").
* Hold chains are measured stage by stage to 8 ps, clock pins are never delayed, and the
  node's shift list and ECO read the parasitics before the constraints (run record "Flat hold
  margin at the top").

Run b13
-------

b13 began as a clean clone of c284d0e at 14:17 (``make signoff THREADS=8 SIGNOFF_CORES=6``).
Its first node sign-off failed on ``ring_out_frame`` in shift at FF (-0.1 ps), which the node's
own shift list had not shown. The clone was brought to 2df9ff7 after the node's finish stage,
and make redid the node's ECO and everything after it. The top's ECO then stopped, since the
flat hold list read 1.04% of the drivers without parasitics, 2,100 of them the spares' open
outputs; the clone was brought to 15fdd54 and the top went on from its ECO stage. None of those
commits changes a file that an earlier stage reads, so b13's files are those of a build of
19d4f0f's inputs at 8 threads. One make call without ``THREADS=8`` rewrote the node's
synthesis, floorplan and grid at 4 threads before it was stopped; the files came out
byte-identical to rel-11's and rel-12's.

.. list-table:: b13
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup
     - Hold
     - Own checks
   * - node
     - 27 passed; rebuilt failed, as no committed views existed yet
     - +13.4
     - +2.7
     - 8 of 8 pass
   * - top
     - 28 passed; levels failed, since the node's report read FAIL
     - 0.0 (latch borrowing), +10.3 to a flip-flop
     - +7.5
     - 8 of 9 pass; flat timing fails in shift at FF, -3.3 ps

Spare cells
~~~~~~~~~~~

==========================  ==============  ==============
Figure                      Node            Top
==========================  ==============  ==============
Islands                     35 (grid)       35 (covering)
Spare cells                 455             455
Spare area                  60.7 um2        60.7 um2
Share of the cell area      0.90%           1.20%
Worst register distance     18.6 um         21.7 um
==========================  ==============  ==============

The top needed 35 islands on b13's placement, two more than on rel-11's, for the covering
distance of 22 um. Its share of 1.2% is over the plan's aim of 1%, because the top's
registers spread over the whole strip and into the channels between the nodes.

Figures worse than release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Node hold, +2.7 ps (rel-11: +7.0). The worst hold path is the scan path from
  ``est_wr_data[35]_reg`` into ``u_est.beat_data_q[43]_reg/SI``, timed in func as well since
  the node leaves ``scan_en`` free. It is not on the node's shift list before the ECO and
  reads 2.7 ps after it, so the ECO's rerouting of its neighbours took the margin.
* Top setup, 0.0 ps (rel-11: +10.3). The worst path ends on ``scan_lockup_5_0``, a lockup
  latch that borrows 29.4 ps of its open phase, which the timer reports at zero slack. The
  worst path to a flip-flop keeps +10.3 ps.
* Top clock-pin slew at TT, 45.3 ps at ``ring_return_data`` in the channel between node0 and
  node1 (rel-11: 33.7 ps); the ECO drives harder only pins over 50 ps.
* clk_scan port skew, 70.5 ps (rel-11: 48.2 ps), within its 500 ps limit.
* Flat shift hold, -3.3 ps at ``u_softbuf/out_payload[0]`` (rel-11: +3.8 ps at another pin).
  The path starts at the input ``soft_tready``, whose shift budget the flat analysis takes
  from a node register (``u_node0/u_ingest.u_fifo.g_entry[4].entry_q[17]_reg``, clk_scan at
  428.9 ps), while the soft-bit buffer's register clocks at 506.3 ps, behind the 21 delay
  buffers that balance the top's core leg against its ring registers in shift. The ECO left
  the pin alone because its functional setup slack of 26.5 ps leaves no room for a 25 ps
  stage with 10 ps to spare (16.7 to 34.7 ps on ``out_payload[1]`` to ``[3]``). The top's own
  sign-off, on the node views, meets hold there.
* Top cell area 5,066.1 um2 (rel-11: 5,028.9 um2), of which 60.7 um2 are spares; node cell
  area 6,744.5 um2 (6,686.5 um2), 60.7 um2 spares.

Run rel-12
----------

rel-12 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of 19d4f0f with an empty
build folder, started at 16:36 and run in one piece with no commit pulled in. The node was
built by 17:20 and the top by 18:09; the top's sign-off ended at about 18:48 and the own
checks at 19:12 (2 h 36 min in all). ``make signoff`` exited non-zero, since the top's sign-off
and its flat timing check failed.

.. list-table:: rel-12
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
     - SIGNOFF FAIL, 28 passed; ``rebuilt`` failed on the three Liberty views
     - 0.0 (latch borrowing), +10.3 to a flip-flop
     - +7.5
     - 8 of 9 pass; flat timing fails in shift at FF, -3.3 ps, as in b13

Every sign-off figure of both levels equals b13's, as the builds are the same: the node's
and the top's databases, GDS, netlists and SPEF are byte-identical to b13's, and so are the
node's views and both spare tables (run record "Repeatable builds"). The top's ``rebuilt``
check passed on its netlist, LEF and spare table and failed on its Liberty views:

.. code-block:: text

   fail views/sic_top/sic_top_SS.lib: 12 entries differ from build/sic_top/views/sic_top_SS.lib:
     sic_top/rst_core_n/timing/related_pin (clk_core against clk_fe1),
     sic_top/rst_core_n/timing/rise_constraint/values (-106.18246 against 67.43829), ...

The groups are the same in both files, sorted line by line, in another order. The flow now
sorts every pin's timing groups of the top's views (``flow/sort_liberty.py``, 1a8edfa) and
the committed views are b13's sorted.

After the run, the top's three Liberty views in rel-12's build were sorted with
``flow/sort_liberty.py`` and came out byte-identical to the committed views. ``signoff run
signoff/sic_top.toml --only rebuilt`` on that build then passed, 6 of 6. This shows the fix on
rel-12's files; it is no clean ``make signoff``, which a later release run must give.

Hand-off
~~~~~~~~

The hand-off was written from rel-12's build after the run by ``scripts/handoff.sh all``
(the recipe of ``make handoff`` without its make call, which would have redone the top's ECO
for the changed flat timing script), with the top's views sorted as above and
``scripts/flat_timing.tcl`` of 35b073f, whose count of unannotated drivers reads the
sign-off's SPEF with its ``|`` divider. The node's hand-off passed: 13 files, read back in plain
OpenSTA in func and shift within 2.3 ps of sign-off's figures. The top's passed too: 13 files,
read back within 2.0 ps of sign-off's figures, its manifest naming 19d4f0f with the two local
changes (``runs/signoff.csv`` from the run's record, and the flat timing script) and the top's
sign-off verdict FAIL.

