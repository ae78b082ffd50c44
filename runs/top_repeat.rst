Repeatability of the top layout
===============================

The top (``sic_top``) is built stage by stage on the routed node's views, and every stage reads
the database of the stage before it. Two clean builds of the same flow inputs, rel-10 (ee98ce9)
and a later clean build of 11083f4, signed off the same node but different tops: 628 against
734 shift repair cells, +18.0 against +10.3 ps functional setup at SS, 72.3 against 70.9 ps
flat skew. The later build is no longer on disk, so its figures are taken from its report.

The first stage whose result differs is placement (``3_place.odb``), and within it the
``optimize_mirroring`` step. Every step before it repeats, and the difference is one flip-flop,
``u_order/quality[5][10]$_DFFE_PP_``, placed at the same spot with orientation FS in one
outcome and S in the other. All later stages repeat exactly from a given placement, and the
one flipped cell is enough to give the clock tree other delay buffer counts, so that every
later figure moves.

Cause
-----

The result of ``optimize_mirroring`` depends on where the tool holds its objects in memory,
most likely through the order in which it takes the cells. On the same unmirrored placement
it flipped 12,253 cells in a fresh session, and 12,254 when only the C library's allocator
settings were changed (``glibc.malloc.tcache_count=0`` or ``glibc.malloc.mmap_threshold=4096``).
With the second setting, five runs of the same session gave 12,254, 12,253, 12,253, 12,253 and 12,254. Inside
the placement stage the memory layout follows everything the session allocated before the
step, which depends on the thread count and on how the threads were scheduled. The stage at
8 threads gave 12,254 in three runs here (one of them crowded onto 4 cores), as rel-10 did,
the stage at 4 threads gave 12,253, and rel-9, also built at 8 threads, gave 12,253.

rel-9's placement is byte-identical to the 12,253 outcome of ee98ce9's placement stage, since
the functional SDC change of ee98ce9 does not reach placement. Running ee98ce9's tree and shift
repair on that placement rebuilt rel-9's ``4_1_tree.odb``, ``4_cts.odb`` and ``4_shift.odb``
byte for byte, with 734 shift repair cells. The later build's 734 cells are therefore no
coincidence: that build drew the same mirroring as rel-9.

The node flow does not use ``optimize_mirroring``, which is why both builds gave the same node.

Fix
---

Release 1.3 applies this fix (commit c284d0e), and run b13's and rel-12's placements are
compared in the run record "Repeatable builds". As first proposed, the fix needed a change to
two files that were then locked. In ``flow/top/place.tcl``, ``optimize_mirroring``
is replaced by ``mirror_cells 50``, a procedure in ``flow/backend.tcl``. It flips a cell about
its vertical axis when that shortens its nets, taking the cells by their nets' length and then
by instance name, and it leaves out nets of more than 50 pins (the clock and scan-enable nets).
The patch was kept as ``runs/top_repeat_fix.patch`` until release 1.3 applied it.

Simply deleting ``optimize_mirroring`` also makes placement repeat, but the tree stage then
failed to legalize (``[ERROR DPL-0017] cannot place instance
u_slicer/s4_part_q\[2\]\[20\]$_DFF_P_``, run ``t_fixcts``), so it is not proposed.

A Makefile change came with it and is applied: ``cts.tcl`` reads the node's
``sic_node_*.arrivals`` files from ``NODE_VIEWS``, which the tree stage's hash does not cover.
They did not cause this difference (both builds read measured arrivals, ``223.2 measured`` in
``cts_tree.txt``), but a changed arrivals file would not have rerun the tree. The tree stage's
stamp now covers them.

Runs
----

Every run below started from rel-10's saved stage inputs, with rel-10's routed node views, and
its output was compared byte for byte with rel-10's (and rel-9's) database of the same stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Threads
     - Result
   * - placement
     - ``t_place1``
     - 8
     - identical to rel-10, ``Mirrored 12254 instances``
   * - placement
     - ``t_place2``
     - 8 on 4 cores
     - identical to rel-10
   * - placement
     - ``t_place4``
     - 4
     - identical to rel-9, ``Mirrored 12253 instances``
   * - placement up to mirroring
     - ``t_snap``, ``t_snap4``
     - 8 and 4
     - identical to each other
   * - tree
     - ``t_cts1``, ``t_cts2``, ``t_cts4``
     - 8, 8 on 4 cores, 4
     - identical to rel-10
   * - shift repair
     - ``t_shift1``
     - 8
     - identical to rel-10, 628 cells
   * - tree on ``t_place4``
     - ``t_cts_p4``
     - 8
     - identical to rel-9
   * - shift repair on ``t_cts_p4``
     - ``t_shift_p4``
     - 8
     - identical to rel-9, 734 cells

Synthesis, floorplan and power grid were not rerun: their outputs (``synth.v``,
``2_floorplan.odb``, ``2_pdn.odb``) are byte-identical between rel-9 and rel-10, two clean
builds with the same inputs for those stages.

The two outcomes, from rel-9's and rel-10's logs::

    rel9  3_place.log  [INFO DPL-0020] Mirrored 12253 instances
    rel9  3_place.log  [INFO DPL-0022] HPWL after           314313.6 u
    rel10 3_place.log  [INFO DPL-0020] Mirrored 12254 instances
    rel10 3_place.log  [INFO DPL-0022] HPWL after           314313.8 u

and the only difference in the placed DEF::

    rel9   u_order/quality\[5\]\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 371736 8910 ) FS ;
    rel10  u_order/quality\[5\]\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 371736 8910 ) S ;

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 12,254 flips (rel-10, ``t_place1``)
     - 12,253 flips (rel-9, ``t_place4``)
     - ``mirror_cells`` (``t_dm4a``)
   * - cells mirrored
     - 12,254
     - 12,253
     - 10,948
   * - HPWL after mirroring (um)
     - 314,313.8
     - 314,313.6
     - 314,322.2
   * - clk_core setup at SS, placement (ps)
     - -32.76
     - -32.76
     - -32.75
   * - setup TNS, placement (ps)
     - -96.21
     - -96.21
     - -96.07
   * - delay buffers at the tree (core, scan leg, ring scan leg)
     - 11, 20, 36
     - 12, 21, 36
     - 12, 21, 36
   * - worst setup at SS and hold at FF after the tree (ps)
     - 0.0 and +8.6
     - -5.1 and +9.3
     - +7.1 and +7.2
   * - shift repair cells
     - 628
     - 734
     - 701
   * - placement repeats at 4 and 8 threads and with another heap layout
     - no
     - no
     - yes

The two left columns are the two outcomes of the same tool step, either of which a run may
give. The ``mirror_cells`` HPWL was read from ``DPL-0021`` of a later ``optimize_mirroring`` on its
result. Its placement was byte-identical at 4 threads, at 4 threads with
``glibc.malloc.tcache_count=0`` and at 8 threads (``t_dm4a``, ``t_dm4b``, ``t_dm8``). The tree
(``t_dmcts``) and shift repair (``t_dmshift``) ran on it without errors.

Not checked
-----------

Routing, finishing and the ECO were not rerun, since the builds had already parted at
placement. The fixed flow was taken through the tree and shift repair only, not through a full
build or sign-off, so its effect on final slack and skew is unknown. ``mirror_cells`` takes
about 9 s in Tcl. The later build of 11083f4 could not be examined, and its link to rel-9's
outcome rests on its reported figures. Whether the tool's ordering comes from sorting by
address or from a container keyed by pointer was not looked up, since the tool's source is not
on the machine.
