Node clock trees, routing and timing ECO
========================================

The node is taken from placement to the final database by ``make node-final`` (clock trees,
global and detailed routing, fill) and then through a timing ECO on the routed database by
``make node-eco``. The GDS and the hand-off views are written from the ECO's database
(``6_eco.odb``, ``.def``, ``.v``, ``.gds``) once that stage exists, and from ``6_final``
otherwise. Slack is in ps, setup at SS and hold at FF unless stated, with propagated clocks,
the 5% derates and 10% on the memories' typical-only views.

Run node-r2: rebuild with driven clock ports
--------------------------------------------

The functional SDC now drives the clock ports with ``BUFx2_ASAP7_75t_R``, like the data
ports. That adds about 40 ps of insertion at SS, and the clk_core mean arrival at the
registers rose from 227.3 to 272.5 ps after the tree.

The rebuild stopped after global routing, at the stage's own guard (setup under -20 ps)::

    route: setup -51.2 ps, hold 3.8 ps at global route; not worth a detailed route

Every endpoint but one met setup after repair (TNS -51.8 against WNS -51.2). The one is
``scan_in[0]`` into ``u_ring_node.shift_q[11]_reg/SI``, the head of chain 0, a clk_ring
register. The port is timed on clk_core with 533.3 ps outside, counted from the clk_core mean
arrival, under the 888.9 ps crossing bound that ignores clock latency. The higher mean arrival
leaves the port less than its input buffer and wire. This is a constraint matter, so detailed
routing was started from the saved global route (``ROUTE_START=detail make node-final``).
The extracted miss is -16.4 ps::

                      533.3  800.8 ^ input external delay
     1   12.5   97.3   44.3  845.0 ^ scan_in[0] (in)
     1   11.2   18.2   25.3  870.3 ^ input6030/Y (BUFx12f_ASAP7_75t_SL)
                41.6   12.2  882.5 ^ u_ring_node.shift_q[11]_reg/SI (SDFHx1_ASAP7_75t_L)
                      888.9  888.9   max_delay
                             -16.4   slack (VIOLATED)

Detailed routing on 8 threads ended with no marker after five iterations (9,842, 1,173, 2, 2,
0). Extraction then showed the hold misses of the first pass again, at the memory write data
and address pins (-10.4 ps at FF, TNS -79.0), and ``report_check_types`` listed 28 pins over
the 320 ps slew limit at SS, on 16 long nets.

The hold repair by threshold-voltage swaps that ``route.tcl`` carried crashed OpenSTA on the
routed database (an edge index out of range after the first swaps, and a crash in
``PathExpanded`` when a path end's ``startpoint`` was read). It is no longer in the flow, and
no script reads path properties other than ``slack``.

Shift-mode hold
---------------

The flow repairs hold in the functional mode only. In shift every register runs on clk_scan,
so paths between the clk_ring, clk_fe and clk_core trees gain a hold check that the functional
mode bounds by ``set_max_delay`` with hold false. The clk_ring tree arrives about 150 ps before
the clk_core tree, so the ring's configuration handshake missed by up to 184 ps
(``flow/node/shift_hold.tcl`` on ``6_final``)::

    u_ring_node.u_toggle_sync.stage1_q_reg/D   -184.2 (SS)  -126.9 (FF)
    cfg_value[8]_reg/D                          -181.4       -127.3
    ring_out_frame                               -52.9        -65.1

In total 167 endpoints were under the 6 ps margin in shift, 15 of them by more than the
functional misses.

Run node-e1: timing ECO
-----------------------

``flow/node/eco.tcl`` reads ``6_final.odb`` with its extracted SPEF, because that database and
its parasitics are exactly what the final reports timed, and removes the fillers. With the
global router in incremental mode it runs ``repair_design`` for the slew misses, setup repair
only where setup fails, and ``repair_timing -hold`` at both corners with the flow's 6 ps
margin. Endpoints still short then get one delay buffer each, sized to the miss, by
``insert_buffer -load_pins``. Each shift-mode miss that the functional repair has not covered
gets a chain of ``BUFx2_ASAP7_75t_R``, sized at 12 ps a stage at FF and 25 ps at SS and
limited by the functional setup slack at the pin. Buffers are named ``hold_eco_*`` and
``hold_shift_*``.

Every cell that is unchanged is set LOCKED around ``detailed_placement``, so only new and
resized cells move. The wires of every net whose pins changed, moved or were resized are then
destroyed, the incremental global route ends, and ``detailed_route`` runs on 8 threads. The
stage ends with fill, ``global_connect``, the database, DEF and netlist, extraction and the
reports (``eco_timing.txt``, ``eco_paths.txt``, ``eco_checks.txt``, ``eco_area.txt``).
``shift_hold.tcl`` lists the shift misses before the ECO, which reads that list, and again
after it.

The earlier attempts on the routed database failed for two reasons. Legalizing with every
cell free moved thousands of cells by a few sites, so nets whose wires were kept no longer
reached their pins, and the router reported a million markers. Without the incremental global
route the new nets had no guides.

On the rebuilt database the ECO inserted 25 buffers in the 16 slew nets (2 cells resized),
183 hold buffers, and 26 shift chains of 167 buffers, with no chain cut short by setup. The
setup repair left ``scan_in[0]`` as it was. In all 377 cells were new, resized or moved and
586 nets were routed again. The first detailed route went from 574 markers to 48 and 29, and
then stopped on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_ring_node.request_pending_q_reg/SI does not have access point

The router chooses pin access for the cells of a row together, so a new neighbour can leave
an old wire ending where the pin no longer has an access point. The stage now also strips the
signal nets of the 946 cells that abut a changed cell in its row (1,484 more wires). When
DRT-1231 still comes, the stage strips the nets of the cell that it names and routes again, up
to four times. That second run of ``make node-eco`` was still in detailed routing when this
record was written, so its figures are not in the table.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Global route
     - Final (``6_final``)
   * - Worst setup, SS (ps)
     - -4.9
     - -52.1 (``scan_in[0]``)
     - -51.2 (``scan_in[0]``)
     - -16.4 (``scan_in[0]``)
   * - Setup TNS (ps)
     - -117.2
     - -58.4
     - -51.8
     - -16.4
   * - Worst hold, FF (ps)
     - -19.0
     - +4.1
     - +3.8
     - -10.4
   * - Hold TNS, FF (ps)
     - -2,686.8
     - 0
     - 0
     - -79.0
   * - Worst hold in shift, SS (ps)
     - n/a
     - n/a
     - n/a
     - -184.2
   * - Slew over 320 ps at SS (pins)
     - n/a
     - n/a
     - n/a
     - 28
   * - Standard cells
     - n/a
     - 43,565
     - n/a
     - 43,756
   * - Standard-cell area (um2)
     - n/a
     - 6,443
     - n/a
     - 6,459
   * - Overflow, router markers
     - n/a
     - n/a
     - 0
     - 0

Sign-off of ``6_final`` (``signoff run`` on a copy of the configuration that names it) agrees
with these figures: setup/func/SS -15.5 ps, hold/func/FF -10.4 ps on 17 endpoints,
hold/shift/SS -184.2, TT -145.8 and FF -127.3 ps, output_hold/shift up to -63.8 ps at
``ring_out_frame``, and 28 pins over the slew limit in both modes.

Final parasitics are from OpenRCX with the platform's rules. Cell counts leave out fill, taps
and the memories. Run times on 4 threads, on a shared and fully loaded machine:
placement 17 minutes, tree and repair 5, global route with pin access and repair 23,
detailed route on 8 threads 44, fill and reports 3, shift-mode listing 2 to 3. The first ECO
stopped after 29 minutes, 20 of them in detailed routing.

Not checked
-----------

The ECO'd database has not been routed to the end, so its timing, its markers and its
sign-off are not known. The GDS and the views were not written from it. The chain sizing
(12 ps a stage at FF, 25 at SS) is an estimate that ``shift_hold.tcl`` on ``6_eco`` checks
after the stage. The ``scan_in[0]`` setup miss needs a constraint change: the port could
count from the clk_ring reference, or scan_in could leave the clk_core to clk_ring bound in
func. The shift misses come from the clk_ring and clk_core trees being 150 ps apart under
clk_scan. Balancing them in the tree would remove the chains.
