Repeatable builds
=================

Two clean builds of the release 1.3 sources at the pinned thread counts (8 for every stage,
8 for detailed routing) must give the same files at every stage of both levels. The first pair
was b13 and rel-12 at 19d4f0f; after the top's ECO changed, the pair is b14, which gave the
top's netlist and Liberty views under ``views/``, and the release run rel-13, a clean clone of
the release commit 0e56e5f, which the sign-off's ``rebuilt`` check holds to them. This record
gives the causes that were removed and the checksums of the builds.

Causes removed
--------------

* The top's placement ran ``optimize_mirroring``, whose outcome depended on where the session
  held its objects in memory (12,253 or 12,254 cells flipped on the same placement, run record
  "Repeatability of the top layout"). ``mirror_cells`` in ``flow/backend.tcl`` now flips cells
  in a fixed order, widest nets first and then by name. b13's top mirrored 10,898 cells.
* KLayout wrote the time into the GDS library and cell headers. ``flow/gds_merge.py`` now
  writes the GDS with time stamps off.
* OpenROAD writes the date into each SPEF header (``*DATE``), and ``write_spef`` has no switch
  for it. Every stage blanks the date after writing its SPEF.
* The stage stamps hashed the inputs' content but not the thread counts, so a build folder
  partly rebuilt at other counts showed every stage as current. The stamps now hash
  ``THREADS`` and ``ROUTE_THREADS``, and every stage that reads an SDC also hashes the
  sign-off command's port budget procedures, which the SDC sources.

Nothing else was found in the flow's Tcl and Python that depends on memory layout, hash seed,
directory order, dates or absolute paths (every ``glob`` is sorted, no list is sorted by object
handle, and dictionaries keyed by handle are only looked up). The timer's ordering was checked
directly: rel-11's routed node loaded at one, two and four threads with two allocator settings
gave the same order of the 7,812 register clock pins, the same mean clock arrivals to 17
digits and the same port budget reference registers. Global placement, repair, the clock tree
builder and routing were not run at other thread counts.

Checksums
---------

``scripts/stage_checksums.py`` lists the SHA-256 of every stage's files at both levels and
compares two builds. The lists are ``runs/checksums_b13.txt``, ``runs/checksums_rel12.txt``,
``runs/checksums_b14.txt`` and ``runs/checksums_rel13.txt``.

b13 against rel-12
------------------

rel-12, a clean clone of 19d4f0f, against b13 (``stage_checksums.py --against``): 49 of 54
files are identical, every database of both levels among them from synthesis to the final
layout, the GDS, the netlists, the SPEF, the node's views and both spare tables.

==========================  =====================================================================
Files that differ            Cause
==========================  =====================================================================
``5_1_grt.odb``, both        The global-route database holds the same cells, places, nets and
levels                       guides: its DEF and its guide file, written from each build, are
                             byte-identical. The difference lies in data that neither writes,
                             most likely the router's pin access points, which it computes on
                             several threads. Detailed routing starts from the same session and
                             gives identical databases. Not traced further.
Top Liberty views, SS, TT,   ``write_timing_model`` wrote the recovery and removal groups of
FF                           ``rst_core_n`` against ``clk_core`` and ``clk_fe0`` to ``clk_fe3``
                             in another order, with the same values. The sign-off's ``rebuilt``
                             check compares the groups in order and failed on the top in rel-12.
                             The flow now sorts every pin's timing groups
                             (``flow/sort_liberty.py``, commit 1a8edfa), and the committed top
                             views are b13's sorted; both builds' views, sorted, are
                             byte-identical.
==========================  =====================================================================

The node's views pass through ``flow/node/merge_views.py`` and came out identical; the sort is
not applied to them, because the top's stages read them and a new order would rebuild the top.
A release run at 1a8edfa or later was not made on these views; the release run of the views
below is.

b14 against b13
---------------

Run b14 is the views build of the release commit's inputs: a clean clone of a457a62 (top
hold chains at a side pin, run record "Flat hold margin at the top"), brought to 71fbad9
(the side pin's path order) during the node's finish stage, before the node's ECO, the first
stage that reads ``flow/eco_procs.tcl``. ``make signoff-top-build THREADS=8`` built both levels
in 96 minutes. Against b13 (``runs/checksums_b14.txt``), 42 of 54 files are identical: every
file of the node, views and spare table included, and the top's files up to the finish stage's
netlist and SPEF, and its LEF and spare table. The top's ECO files and Liberty views differ, as
the ECO's chains changed; so do four top databases whose contents the ECO did not change:

==========================  =====================================================================
Files that differ            Cause
==========================  =====================================================================
``6_eco.*``, ``6_eco.gds``,  The top's ECO now chains the four ``out_payload`` registers at their
top Liberty views            AO21 inputs (five buffers more): a change of the flow.
``5_1_grt.odb``,             The DEF and the global-route guides written from b13's and b14's
``5_2_droute.odb``,          ``5_route.odb`` are byte-identical, and so are ``5_route.spef``,
``5_route.odb``,             ``6_final.v`` and ``6_final.spef``. 1,289 bytes differ, from about
``6_final.odb`` (top)        1.0 MB into the file to 21 MB, in data that neither DEF nor guides
                             hold. b13 and rel-12 had identical top databases after global
                             route; this time the difference carried on. Probe p15 ran
                             ``pin_access`` on b14's ``4_shift.odb`` twice at four threads and
                             twice at one: all four databases were identical, so pin access
                             alone is not the cause. Not traced further.
==========================  =====================================================================

rel-13 against b14
------------------

rel-13, ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of 0e56e5f, against b14
(``stage_checksums.py --against runs/checksums_b14.txt``): all 54 files are identical, every
database of both levels from synthesis to the ECO among them, the global-route databases too,
and the GDS, netlists, SPEF, Liberty views, LEFs and spare tables. The sign-off's ``rebuilt``
check passed at both levels, 6 of 6 each.

Of the three comparisons of clean builds at the pinned counts, rel-12 against b13 differed in
both levels' global-route databases, b14 against b13 in four of the top's databases from global
route to the finish stage, and rel-13 against b14 in none. Where databases differed, the DEF and
guides written from the global-route or routed database, the SPEF and the netlists were
identical, and so was every hand-off view. Some step from global routing on sometimes leaves
data in the OpenROAD database that no written view holds; which one is not known, so two builds
can still differ in a database.

rel-14 against rel-13
---------------------

rel-14, ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of ae01795 (release 1.4),
builds the locked release 1.3 sources as rel-13 did. Against rel-13
(``runs/checksums_rel14.txt``): 49 of the 54 files are identical, every file of the node among
them. Five of the top's databases differ, from global route to the top's ECO (``5_1_grt.odb``,
``5_2_droute.odb``, ``5_route.odb``, ``6_final.odb``, ``6_eco.odb``), while every view written
from them is identical: the netlist, DEF, SPEF and GDS of both levels equal the committed
manifests, and the LEFs, Liberty views and spare tables equal the committed files. The release
1.4 ECO, applied to rel-14's own ``6_eco.odb``, gives the same netlist, DEF, SPEF, GDS, views
and spare table as runs e15 (on rel-13's top) and e16 (on b14's), so the difference in the
database does not reach the ECO either. This is the fourth comparison of clean builds, and the
third in which some top database differs; the manifests under ``views/`` hold only the written
files for that reason.
