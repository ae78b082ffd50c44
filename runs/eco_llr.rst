Release 1.2 ECO: symmetric LLRs and the top's ID
================================================

Release 1.2 gives every LLR of the soft word a symmetric range (LLR0 -31 to 31, LLR1 and
LLR2 -15 to 15) and makes the top's ID read 0x5C11. It is made as an ECO on the routed and
signed-off release 1.1 top, whose sources and scripts stay as they are. The RTL, model and
bench change is the patch ``eco/soft_saturation.patch``, which ``make eco-source`` applies to a
copy under ``build/eco/src``. The layout change is ``eco/llr_eco.tcl``, stage ``7_llr_eco``,
which writes its own database, DEF, netlist, parasitics and GDS under ``build/eco/sic_top``.
The sign-off configuration is ``signoff/sic_top_eco.toml``.

The change
----------

Only the next state of seven registers changes. In RTL terms, the slicer's saturation into
``s13_word`` now maps -32 (-16) to -31 (-15), and bit 4 of the top ring node's ID word, which
loads into ``shift_q[3]`` at frame bit 8, is now 1. On the gates this is:

* For each of the six soft fields, the low bit's D input becomes D0 | (Dsign & ~Dmiddle), where
  Dmiddle are the D inputs of the bits between. A field whose next value reads 10...0 then
  reads 10...01. LLR0 fields take two NOR2 and an AO31, the 5-bit fields a NOR3 and an AO21.
* ``u_ring_node/shift_q[3]`` takes D | (bit_q == 8 & address_q == 0). The registers give only
  QN, so the decode is two AND4 of QN outputs, an inverter on bit_q[3]'s QN and an AO31.

The script finds the seven registers by name (one match each, or it stops), reads their D nets
and the QN nets of ``address_q`` and ``bit_q``, and adds 18 gates. No register is added or
renamed, so the scan chains stay as stitched. Each gate goes into a run of fillers near its
load, with one filler site left on either side so no neighbour's pin loses its access; only
the fillers under the gate are removed. The 60 nets that gained or lost a pin lose their
wires and are routed again by incremental global and detailed routing. The gates are timed on
the global route before detailed routing, and again on the extracted layout, where the stage
stops if any path through them fails or any of their pins has a slew or load violation.

The release 1.1 layout has no spare cells, so the new gates are in the base layers and the
change is not metal-only.

Run rel-11: the release
-----------------------

Run rel-11 is ``make signoff THREADS=8 SIGNOFF_CORES=8`` in a clean clone of 7a18c34. Its
released top drew the 12,253-cell outcome of the placement's mirroring step (the run record
"Repeatability of the top layout"), so it is rel-9's placement and not rel-10's, and the ECO
ran on that top at 8 threads. The tool's lines (``build/eco/sic_top/logs/7_llr_eco.log``)::

   eco: 7 registers change their next state: u_slicer/s13_word[0]$_SDFF_PP1_, ...
   eco: 18 gates added
   eco: 60 nets to route, 42 wires stripped
   eco: every new gate meets timing on the global route
   [INFO DRT-0199]   Number of violations = 40.     (iteration 0, then 10, 5, 0)
   eco: detailed route done at 557 s
   eco: 778 s

``signoff run signoff/sic_top_eco.toml`` reads SIGNOFF PASS sic_top-eco with 29 checks
passed (lock, antenna, rebuilt, faults and record not applicable; the lock is compared in the
checkout, where it passes). frozen passes with no change to ports, pins, pin order, outline,
clock tree or placement, and the goals read cells_added 18 (at most 40) and nets_rerouted 67
(at most 300). equiv proves the layout against the patched RTL's synthesis by the released
script, rtl against the patched RTL, and the patched bench, gatesim, coverage (98.98% lines,
98.60% branches) and mutants (26 of 30, 20 of 20 in control) pass. The design's worst slack is
+10.3 ps setup at SS and +6.2 ps hold at FF, as on the released top before the ECO, on paths
that do not pass through the change.

The gates and where they stand (run rel-11, ``llr_eco_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Gates
     - Cells
     - Place (um)
     - Register fed
   * - LLR0 of I
     - NOR2x1, NOR2x1, AO31x2
     - (539.3 to 539.7, 33.2 to 33.5)
     - ``u_slicer/s13_word[0]``
   * - LLR0 of Q
     - NOR2x1, NOR2x1, AO31x2
     - (563.6 to 564.0, 40.5 to 40.8)
     - ``u_slicer/s13_word[6]``
   * - LLR1 of I
     - NOR3x1, AO21x1
     - (546.8 to 547.1, 36.5 to 36.7)
     - ``u_slicer/s13_word[12]``
   * - LLR1 of Q
     - NOR3x1, AO21x1
     - (564.5 to 564.8, 41.9 to 42.1)
     - ``u_slicer/s13_word[17]``
   * - LLR2 of I
     - NOR3x1, AO21x1
     - (544.6 to 545.0, 41.9 to 42.1)
     - ``u_slicer/s13_word[22]``
   * - LLR2 of Q
     - NOR3x1, AO21x1
     - (552.8 to 553.1, 39.7 to 40.0)
     - ``u_slicer/s13_word[27]``
   * - ID bit 4
     - AND4x1, AND4x1, INVx1, AO31x2
     - (118.5 to 118.7, 38.3 to 38.9)
     - ``u_ring_node/shift_q[3]``

Worst paths into the seven registers in ps, extracted parasitics, propagated clocks (run
rel-11, ``llr_eco_paths_before.txt`` on the released top and ``llr_eco_paths.txt`` after the
ECO):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``s13_word[0]``
     - 546.9
     - 486.4
     - 38.0
     - 47.6
   * - ``s13_word[6]``
     - 549.5
     - 495.2
     - 32.9
     - 41.2
   * - ``s13_word[12]``
     - 563.5
     - 487.4
     - 30.6
     - 42.3
   * - ``s13_word[17]``
     - 575.0
     - 501.9
     - 31.4
     - 43.0
   * - ``s13_word[22]``
     - 396.5
     - 323.5
     - 39.2
     - 45.3
   * - ``s13_word[27]``
     - 403.4
     - 327.7
     - 49.1
     - 61.1
   * - ``shift_q[3]`` (clk_ring)
     - 9,502.2
     - 9,446.9
     - 44.4
     - 51.1

The gates add 50 to 80 ps to paths with about 400 ps of setup slack or more, and hold slack
rises by 6 to 12 ps. The own checks and the hand-off of rel-11 are in the run record of
rel-11.

Run e11: the ECO on rel-10's layout
-----------------------------------

Run e11 applied the ECO to rel-10's routed top (``6_eco.odb`` of commit ee98ce9) at 4 threads
and signed it off with ``signoff/sic_top_eco.toml`` against the patched design and its
synthesis by the released script. The tool's lines::

   eco: 7 registers change their next state: u_slicer/s13_word[0]$_SDFF_PP1_, ...
   eco: 18 gates added
   eco: 60 nets to route, 42 wires stripped
   eco: every new gate meets timing on the global route
   [INFO DRT-0199]   Number of violations = 48.     (iteration 0, then 1, 1, 0)
   eco: detailed route done at 748 s
   eco: 968 s

The sign-off reads SIGNOFF FAIL with 30 checks passed and one failed: record, because
``runs/signoff.csv`` had no row for ``sic_top-eco`` yet (a run with ``--record`` writes it).
frozen passes with 0 changes to ports, pins, pin order, outline, clock tree and placement, and
the goals read cells_added 18 (at most 40) and nets_rerouted 61 (at most 300). equiv, rtl,
gatesim, coverage and mutants pass on the patched design. ``scripts/own_checks.sh top`` on the
sign-off's output passes all 8 checks: every chain shifts, the four-state reset, flat timing in
both modes (worst flat shift hold +3.3 ps at ``ring_in_data_q``, as in rel-10), the clock tree
(clk_core skew 61.7 ps at FF, insertion 360.9 ps at FF, unchanged), SLVT share 4.68% and
hold-buffer area 6.21%. ``scripts/handoff.sh top`` wrote and read back the ECO'd top's views
(12 files, read back in both modes).

An earlier attempt extracted the routed change in the session before writing the database,
which dropped the router's patches and re-encoded every net's wires: sign-off then counted
23,866 nets rerouted. The script now writes the layout before it extracts, as the flow's
other stages do.

The gates stood where rel-11 put them, but for LLR0 of Q (563.4 to 563.5, 40.2 to 40.8 um).

Worst paths into the seven registers, extracted parasitics, propagated clocks (run e11,
``llr_eco_paths_before.txt`` and ``llr_eco_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``s13_word[0]``
     - 546.1
     - 486.1
     - 38.5
     - 48.0
   * - ``s13_word[6]``
     - 549.5
     - 494.7
     - 33.0
     - 41.0
   * - ``s13_word[12]``
     - 563.1
     - 487.4
     - 31.1
     - 42.7
   * - ``s13_word[17]``
     - 575.7
     - 503.1
     - 31.5
     - 42.9
   * - ``s13_word[22]``
     - 396.8
     - 323.5
     - 39.7
     - 43.6
   * - ``s13_word[27]``
     - 403.6
     - 327.1
     - 49.8
     - 62.0
   * - ``shift_q[3]`` (clk_ring)
     - 9,503.4
     - 9,452.6
     - 45.0
     - 51.2

The design's worst slack is unchanged at +18.0 ps setup (SS) and +6.1 ps hold (FF), on paths
that do not pass through the change.

Not checked
-----------

* The script's stop on a register pattern that matches no cell was seen to fire once, on a
  copy of rel-10's database with ``u_ring_node/shift_q[3]`` renamed: ``Error: llr_eco.tcl, 67
  eco: u_ring_node/shift_q[3]$* matches 0 cells, not one register``. A pattern that matches
  two cells was not tried.
* The sizing loop (a new gate sized up when a path through it fails on the global route) did
  not fire in e11 or rel-11, as no gate failed, so it has not been exercised.
