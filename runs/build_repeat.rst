Repeatable builds
=================

Two clean builds of the release 1.3 sources at the pinned thread counts (8 for every stage,
8 for detailed routing) must give the same files at every stage of both levels. Run b13 gave
the views under ``views/``, and the release run rel-12, a clean clone of the release commit,
must give them again, which the sign-off's ``rebuilt`` check holds it to. This record gives the
causes that were removed and the checksums of both builds.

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
compares two builds. The lists of both runs are ``runs/checksums_b13.txt`` and
``runs/checksums_rel12.txt``.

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
A release run at 1a8edfa or later has not been made, so the top's ``rebuilt`` check has not yet
passed in a clean ``make signoff``.
