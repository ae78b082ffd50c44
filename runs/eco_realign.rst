Release 1.4 ECO: REALIGN after the first launch and ID 0x5C12
=============================================================

Release 1.4 changes two functions of the signed-off release 1.3 top in metal alone.
STATUS.REALIGN is now set by a realignment only after an RE has been launched since the last
core reset, and the top's ID reads 0x5C12. The 1.3 sources and scripts stay as they are, so
``make`` still builds the 1.3 databases of both levels. The RTL and bench change is the patch
``eco/realign.patch``, which ``make eco-source`` applies to a copy under ``build/eco/src``. The
layout change is four scripts on the 1.3 top's final routed database from the same build:
``eco/realign_eco.tcl`` wires the spare cells, ``eco/route_touched.py`` routes their nets with
every other wire held, ``eco/route_check.tcl`` checks the new wires among all nets, and
``eco/realign_finish.tcl`` writes and extracts the layout. The sign-off configuration is
``signoff/sic_top_eco.toml``.

The change on the gates
-----------------------

The edit finds every net it changes by query, from register names and the gates at their D
inputs, and stops if the structure is not the one described here.

* REALIGN. ``status_realign`` takes ``rst & (status | set)`` from an OA21 at its D input, whose
  A2 input carries the realignment's set term. A spare AO21 (its B input left on the tie net)
  now gives ``set & launched`` to that input. The flag ``launched`` is the spare flip-flop
  ``spare_i28_sdff``, whose D input takes ``rst & launched | rst & fire`` from a second AO21,
  with ``rst & fire`` taken from ``event_valid``'s D input and ``rst`` from the OA21's B input,
  so its core reset comes through D as the registers around it have it. The flip-flop gives QN
  only, so a spare inverter serves both AO21s. Its clock pin joins ``clknet_leaf_8_core_clock``,
  the launch unit's leaf whose buffer stands 2.4 um away. SE and SI stay on the tie net, so it
  never shifts and is on no chain.
* ID. Frame bit 8 of a read of address 0 loads ID bits 1 and 0. An AND4 of ``bit_q`` bits 0, 1,
  2 and 4 (their QN outputs), an inverter on bit 3's QN and an AND4 of the four ``address_q``
  QN outputs decode it. An AO31 sets bit 1 at ``shift_q[0]``'s D input. An XOR2 clears bit 0 at
  ``data_out_q``'s D input, gated by a NOR3 of the frame, ``borrow_q`` and ``write_q`` terms and
  a third AND4, since ``data_next`` carries the ID's bit 0 only in an addressed read.

Twelve spares of five islands are used. Each used spare loses its dont_touch and the tie
connections of the inputs it uses; the unused spares keep both.

=================  ======  ================  =================================
Spare              Kind    Place (um)        Role
=================  ======  ================  =================================
spare_i28_sdff     sdff    (222.83, 39.83)   launched flag
spare_i28_inv      inv     (217.51, 39.83)   launched, true polarity
spare_i28_ao21     ao21    (219.46, 39.83)   flag's next state
spare_i13_ao21     ao21    (195.05, 47.66)   REALIGN set after a launch
spare_i00_and4     and4    (120.28, 32.00)   bit_q bits 0, 1, 2, 4 low
spare_i00_inv      inv     (117.13, 32.00)   bit_q bit 3 high
spare_i12_and4     and4    (85.94, 57.91)    address_q zero
spare_i00_ao31     ao31    (119.66, 32.00)   ID bit 1 set
spare_i12_inv      inv     (82.78, 57.91)    write_q high
spare_i00_nor3     nor3    (118.61, 32.00)   addressed read
spare_i29_and4     and4    (63.64, 47.66)    ID bit 0 read
spare_i29_xor2     xor2    (64.15, 47.66)    ID bit 0 clear
=================  ======  ================  =================================

Routing with every other wire held
----------------------------------

The router rips up and reroutes neighbours of a changed net, which would change wires on masks
that the ECO must hold. So the 35 nets whose pins change (16 that gain a load, 2 whose load
moves from a register to a spare, 12 new and 5 island tie nets) lose their wires and are
routed in a scratch design read from the edited DEF, in which every other net is special. Its
wires are converted shape for shape into special wires, which the router keeps as fixed
shapes. Routing is limited to M2 to M4. The new wires are then re-encoded into the edited
database, whose other wires were never touched, and compared shape for shape with the scratch
route.

Two things came up on the way (development run e15 on rel-13's top):

* The Python binding of the wire decoder cannot return a patch's offsets, so the first
  version lost the router's min-area patches. Sign-off's routing check then read 39 Min_Area
  violations on M2 and 11 on M3, all on the ECO's nets. The patches are now read from a DEF
  of the same database, in order.
* The router keeps corner spacing to regular nets only, not to special wires. With the patches
  mended, five Corner_Spacing violations on M2 and M3 remained, each between a new wire and a
  held neighbour::

     Corner Spacing/M2: u_ring_node/_005_ and u_ring_node/_226_ at 106.440 38.673 um
     Corner Spacing/M3: u_ring_node/_054_ and u_ring_node/toggle_q at 114.255 38.237 um

  ``eco/route_check.tcl`` now runs the router's checker over the ECO's area with every net
  regular, as sign-off reads it, and writes each neighbour in a violation to a context list.
  The next round keeps those nets regular in the scratch design with their wires, so the router
  keeps every rule to them and moves one only if it must; a moved neighbour is copied back
  with the ECO's nets. A doubled spacing rule on the new nets was tried first and stopped: the
  router still held 10 violations after 40 minutes, since the rule reached the cell pins too.

On the 1.3 top the routing converged in three rounds::

   round 1: 35 nets routed, route_check: 5 violations (Corner Spacing, M2 and M3)
   round 2: 5 neighbours kept regular, 2 moved (u_ring_node/_220_, _226_), 1 violation
   round 3: 6 neighbours kept regular, 2 moved, 37 nets copied
   route_check: PASS no violation within 5 um of the pins of the 37 routed nets

A check of one net, ``u_launch/_0642_``, reads a same-net end-of-line violation on M3 in the 1.3
layout too; it involves no routed net, so the check reports it and leaves it, and sign-off's
routing check does not flag it.

Changed masks
-------------

``scripts/mask_diff.py`` compares the 1.3 top's GDS and the ECO's layer by layer. Seven layers
change, each on the allowed list, and all 38 others, every base layer among them, are equal.
M1 changes only in the landing pads of V1 vias on cell pins. Layer 31/0 holds the DEF's fence
regions, which the GDS merge writes and the kit's map leaves unnamed; it is unchanged.

=======  ===================  ================================
Layer    Changed area (um2)   Extent of the change (um)
=======  ===================  ================================
M1       0.009                64.3 31.9 to 231.1 58.0
V1       0.065                59.1 31.9 to 236.9 58.0
M2       13.405               59.1 31.9 to 237.1 58.1
V2       0.209                59.1 31.9 to 237.1 58.1
M3       7.240                59.1 31.9 to 237.1 58.1
V3       0.064                63.4 31.9 to 236.4 57.6
M4       3.506                63.4 31.9 to 236.4 57.6
=======  ===================  ================================

Timing through the new logic
----------------------------

Worst slack at the four registers whose next state changes, on the 1.3 layout, and through
each used spare after the ECO, both with extracted parasitics (setup at SS, hold at FF):

=====================================  =============  ============
Path                                   Setup (ps)     Hold (ps)
=====================================  =============  ============
1.3: into ``status_realign``           320.6          50.8
1.3: into ``event_valid``              192.5          124.6
1.3: into ``shift_q[0]``               9484.8         48.8
1.3: into ``data_out_q``               9414.7         67.3
ECO: from the flag (spare_i28_sdff)    597.2          58.5
ECO: through the flag's AO21           152.7          58.5
ECO: through the set term's AO21       268.5          74.1
ECO: through the ID's AO31             9402.8         61.2
ECO: through the ID's XOR2             9250.8         78.1
=====================================  =============  ============

The ring's paths have a 10 ns period. The design's worst slack after the ECO is 0.0 ps setup
at the borrowing lockup latch and +7.2 ps hold at FF (release 1.3: +7.5 ps), in the flow's
report after extraction.

Runs
----

Run e15 applied the ECO by hand to rel-13's top during development. On its final layout every
check of ``signoff/sic_top_eco.toml`` passed in three partial runs (rebuilt, levels and record
aside, which need the committed views and a whole run), with 0 cells added, removed, resized or
moved and 37 nets rerouted, and the own checks passed 9 of 9 (``scripts/own_checks.sh eco``):
the flag is off all eight chains with SE tied low, is known (QN 1) after the four-state reset,
and joins the clock tree on ``clknet_leaf_8_core_clock`` at 493.5 ps at SS (321.7 ps at FF)
beside ten registers of ``u_launch``, unoffset. Seven spare kinds are now further from some
register (inv 41.0 um, nor3 33.7, ao21 46.4, ao31 33.6, and4 46.5, xor2 25.0, sdff 24.5,
against 21.0 to 21.7 um before), all within the 50 um that the plan holds an ECO'd layout to.

Run e16 is ``make eco eco-manifest`` in a clean clone of 267e382 on a copy of run b14's build,
whose 1.3 databases equal rel-13's, so that only the ECO's stages ran. Its netlist, DEF, SPEF
and GDS equal e15's byte for byte, so its manifest, LEF, Liberty views and spare table are
committed under ``views/sic_top_eco/``. The release run rel-14 is ``make signoff`` in a clean
clone of the release commit (run record "Release 1.4 sign-off").

Not checked
-----------

Hold and setup through the new gates rest on the flow's timer and sign-off's slack check at SS
and FF; no TT timing of the ECO's paths was run on its own. The scan test of the new logic is
not possible, since the flag is on no chain; the stuck-at coverage of the twelve gates was not
measured. The flag's value after scan shift is unknown until a core reset with ``scan_mode``
low, which the interface specification asks for.
