Bench and mutants
=================

The top testbench has ten runs, all passing on the RTL (``signoff run --only bench``, 20 of 20
items at both levels' views of the same bench). The workload run prints ``FIGURE re_cycles 16``
and ``FIGURE macs 4``, so re_cycles x macs is 64, at the specification's limit of 64.

The first bench run failed ``reset_alone``: the top's ``ring_out_frame`` stayed high until
the next ring edge after ``rst_ring_n`` fell. It is now gated by the ring reset status after
its port register.

The first run of the mutants check could not start: with no mutant on, the workload run failed
on the RTL as Yosys reads it::

    BENCH FAIL test=workload: soft-bit RE mismatch at stream position 0, after:
    layer 0: got tuser 20 soft c51ef81f, expected tuser 20 soft 7c1ef81f

A random-stimulus comparison of each single-clock unit against its Yosys reading isolated the
order unit: its order register was written through an indexed part-select whose index held a
function call, and the two readings differed. The rank is now formed on its own and each
position compared (commit bff539e), and every single-clock unit then agreed. Units with two
clocks (the sample FIFO, the ingest and the ring node) were not compared that way.

Second mutants run
------------------

With the order unit fixed, the check ran (505 s, on the RTL of commit bff539e). It caught 24 of
30 mutants drawn over all modules, short of the 26 that the bar needs, and 17 of 20 in
control logic, which passes. One more mutant was proved equivalent and replaced. The
survivors, each of which needs a better test, not a design change:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - What a test has to do
   * - 0
     - ``reset_sync`` output inverter of node2's front-end port reset stuck at 1
     - check fe2_tready at the edge where rst_fe2_n asserts, like the other nodes
   * - 5
     - node3's per-slot hop term never stored for slot 0
     - drive unsaturated soft values through slot 0 (the high-SNR cases saturate every LLR)
   * - 13
     - node3's cfg_valid stuck at 1
     - offer estimates in the first cycle after a power-on reset with the amplitude written
       during that reset
   * - 14
     - node3's gram_done stuck at 1
     - none found yet: all four Gram formers finish together, so the top waits for the
       others
   * - 19
     - node0's front-end clock mux select stuck at 0
     - a run in scan mode
   * - 29
     - a constant bit in the hop's Gram operand select
     - a Gram term whose dequantised value sets bit 5 differently
   * - 99, 109, 110
     - control: job queue write enable, a lane's row grant, node_est's hold flag
     - backpressure on the lanes and on the estimate port

Mutants are therefore not yet part of CI.
