Runs
====

Every run that decided something, in order. Slack is in ps at the slow corner (setup, SS,
0.63 V, 100 C) and the fast corner (hold, FF), with ideal clocks and placement parasitics,
5% derates, 10% on the typical-only memory views and the specification's uncertainty. Figures
that rest on the memories' typical-only views are estimates. No run has reached the clock
tree, so overflow and DRC counts do not exist yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS setup
     - TNS setup
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - node-p1
     - sic_node
     - global placement
     - -2124
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `node_placement.rst`_
   * - node-p2
     - sic_node
     - global placement
     - -505.6
     - -353,782
     - -9.0
     - n/a
     - n/a
     - 6,519
     - `node_placement.rst`_
   * - node-p3
     - sic_node
     - global placement
     - -4.0
     - -89.1
     - -8.2
     - n/a
     - n/a
     - 6,077
     - `node_placement.rst`_
   * - node-p4
     - sic_node
     - global placement
     - -7.4
     - -118.0
     - -9.0
     - n/a
     - n/a
     - 6,072
     - `node_placement.rst`_
   * - rel-1
     - sic_node
     - global placement
     - -4.9
     - -117.2
     - -19.0
     - n/a
     - n/a
     - 6,072
     - `node_placement.rst`_
   * - top-p1
     - sic_top
     - global placement
     - -1565.6
     - n/a
     - +1.8
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - rel-1
     - sic_top
     - global placement
     - -1148.6
     - -352,256
     - +1.9
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - rel-2
     - sic_top
     - global placement
     - -752.7
     - -253,092
     - +4.3
     - n/a
     - n/a
     - n/a
     - `top_placement.rst`_
   * - bench-1
     - sic_top bench
     - RTL simulation, 10 of 10 runs pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`_
   * - mutants-1
     - sic_top mutants
     - stopped: no-mutant run failed on the Yosys reading
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`_
   * - mutants-2
     - sic_top mutants
     - 24 of 30 and 17 of 20 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench_and_mutants.rst`_

.. _node_placement.rst: node_placement.rst
.. _top_placement.rst: top_placement.rst
.. _bench_and_mutants.rst: bench_and_mutants.rst
