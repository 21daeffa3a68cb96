LLR windows between the reorder pairs
=====================================

Run T11's routed setup miss of -1.099 ns ran from channel 3's core skid buffer to the core merge's output register, which the placer had put beside the core LLR window west of the west pair, about 4 mm from channel 3. Run T13 held both LLR windows between the pairs, each 400 um wide on either side of the clock entry (``PORT_WINDOW = 400`` in place of 800), so that both merges sit at the centre of the strip. Everything else was run T11's: the RTL of commit 5e4903b, the scripts of commit cf883de, the final views of partition P12 and ``make top-route NUM_CORES=6`` in a build folder of its own.

Both runs were probed with ``scripts/congestion_probe.tcl`` on their placed and tree-stage databases, and the tree figures are the tree stage's own report after its repair, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - T11, windows of 800 um outside the pairs
     - T13, windows of 400 um between the pairs
   * - probe after placement
     - 61
     - 179
   * - probe after the tree
     - 423
     - 572
   * - tree stage setup at slow
     - +0.141 ns
     - +0.638 ns
   * - tree stage spread and derated skew at slow
     - 0.461 ns, 0.731 ns
     - 0.421 ns, 0.703 ns
   * - tree stage spread and derated skew at fast
     - 0.328 ns, 0.452 ns
     - 0.464 ns, 0.601 ns
   * - routing stage, first global route
     - 508
     - 811
   * - after the router's iterations
     - 0
     - 97 (Metal5 35, TopMetal1 49, Metal3 10, Metal4 3)

The merges at the centre gained 0.5 ns of setup at the tree stage, but the routing stage stopped before detailed routing::

    Error: route.tcl, 141 global route not fit for detailed routing: overflow, setup 0.717 ns, hold -0.229 ns

The overflow formed the same column as in run T9i, between the east end of the west pair and the clock entry (picture below, taken by the probe after the tree). The LLR outputs of all four channels now cross the strip into that gap, on top of the nets between the staging registers and the reorder. The windows stay outside the pairs, and the merge path of run T11 is left to its ECO, which resized 18 cells for it.

.. image:: t13_congestion.png

Not done: no detailed route, and the hold figure of -0.229 ns at global route was not traced.
