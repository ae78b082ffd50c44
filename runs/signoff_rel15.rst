Release 1.5 sign-off (rel-15)
=============================

Release 1.5 is a new layout of both levels from the mended sources that the run record
"Release 1.5: three faults mended in a new layout" describes. Slack is in ps, setup at SS and
hold at FF unless stated. Paths that touch the memories rest on their typical-only views and
are estimates.

First attempt
-------------

``make signoff THREADS=8 SIGNOFF_CORES=8`` started in a clean clone of 10fdc06 at 15:04. The
node was built and signed off with two failures. ``rebuilt`` failed because the committed
views were still release 1.4's, and ``electrical`` failed on one slew::

    fail slew/func/SS: 1 pins over; worst est_wr_data[88]_reg/D 0.3384 ns (at most 0.32)

The net ``u_est.beat_data_q[88]`` runs 106 um from an INVx1 to the estimate write register. It
read under the limit at the finish stage and went over once the node's timing ECO rerouted its
neighbours, after the ECO's ``repair_design`` had run. The node ECO now repairs with a 10%
slew margin, as the top's ECO already did (ddf67d0). The top's clock tree stage stopped in
detailed placement::

    [ERROR DPL-0017] cannot place instance u_slicer/s4_part_i\[2\]\[22\]$_DFF_P_.

Eighteen clock buffers had joined a fence from outside its box, one of them under the order
table's memory. Given a larger displacement, the legaliser moved 10,499 cells of the slicer
fence by more than 10 um (HPWL +85%); with those eighteen cells started inside their fences
the same database legalises with a 2.1 um maximum displacement (HPWL +2%). The fence join now
moves every member that stands outside its fence inside it before legalisation (adcee95).

Build b15
---------

b15 is a second clean clone of 10fdc06 at 8 threads, built in parallel with the first
attempt. It was stopped at the node's ECO, taken to ddf67d0 and then adcee95, and went on from
the stage that changed (the node ECO, then the top from placement). Its node views, spare table
and manifest were committed at 10c3774 and its top's at d98dc6d, and the release run is held
to them.

Run rel-15
----------

After the two fixes the first attempt's clone was taken to adcee95 and ``make signoff THREADS=8
SIGNOFF_CORES=8`` started again at 17:03. Every node stage up to the finish stage kept its
database, since its inputs were unchanged, and the node ECO and everything after it ran again;
the top was built from synthesis, since the node's views had changed. b15's node views were
pulled in (10c3774) before the node's sign-off and its top views (d98dc6d) before the top's,
and the commits pulled in change no build input. The node was signed off by 17:57 and its
own checks passed by 18:08; the top was built by 18:55, signed off by 19:42 and its own checks
ended at 20:30 with flat timing failed, so ``make signoff`` exited with status 1.

.. list-table:: rel-15
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup
     - Hold
     - Own checks
   * - node
     - SIGNOFF PASS, 28 passed, ``rebuilt`` among them
     - +12.0
     - +6.1
     - 8 of 8 pass
   * - top
     - SIGNOFF PASS, 29 passed, ``rebuilt`` and ``levels`` among them
     - +9.6
     - +8.0
     - 8 of 9 in the run, flat timing failed; 9 of 9 in the rerun at e54f7eb after the check was mended

Flat timing failed in all four sessions on 8 unconstrained endpoints, with every slack
met (func +9.6 ps SS and +6.1 ps FF, shift +480.9 ps and +6.1 ps)::

    flat_timing:   unconstrained u_node0/u_ingest.u_fe_reset_sync.stage1_q_reg/D
    flat_timing:   unconstrained u_node0/u_ingest.u_flush_sync.stage1_q_reg/D
    flat_timing: FAIL sic_top flat, func/SS, func/FF, shift/SS, shift/FF failed

The sample FIFO's new sync_cells take a raw reset at their D pins. The node constraints refer
each reset to its clock, but the top's only bound it, which times nothing from a port with no
input delay, and the flat check read the top's constraints alone. The check now refers the
resets to the clocks that the node constraints use (e54f7eb), and the top's own checks, run
again on rel-15's layout at that commit from 20:01 to 20:52, pass 9 of 9 (flat timing with no
unconstrained endpoint and the same slacks; scan shift took 49 minutes).

The hand-off (``scripts/handoff.sh`` for the node and the top, as ``make handoff`` runs it)
wrote 13 files at each level and read them back in plain OpenSTA in func and shift at SS, TT
and FF, within 0.7 ps of sign-off's worst slacks at the node and 2.0 ps at the top (shift hold
at SS, 27.4 against 29.4 ps).

Both levels' manifests, LEFs, Liberty views and spare tables equal b15's (``rebuilt`` 6 of 6
at each), and of the 54 files that ``scripts/stage_checksums.py`` lists for a build, rel-15's
equal b15's but one, the top's global-route database ``5_1_grt.odb``, as in earlier pairs of
builds (``runs/checksums_rel15.txt`` against ``runs/checksums_b15.txt``).

The node's timing ECO, with its 10% slew margin, changed 37 cells and left no pin over its
slew limit on the extracted wires (24 cells and one pin at 338.4 ps in the first attempt);
setup went from +13.6 to +12.0 ps and hold stayed at +6.1 ps. At the top, the fence join
moved 289 cells inside their fences at placement, and 15 clock cells and 283 repair cells in
the clock tree stage.

The top's crossings check passes 15 of 15 with the narrowed node-pin entries of the run record
"Crossing entries for the node pins in func".

Not run here: a second sign-off of b15 (its views are what rel-15 is held to), and the
gate-level reset sweep on the routed node netlist (it ran on the synthesized netlists, runs
ig-1.4 and ig-1.5).
