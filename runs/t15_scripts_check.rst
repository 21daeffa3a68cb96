Scripts after run T11, through the tree stage
=============================================

The scripts of commit 2357c81 (comment pass, the stitch's net rename, the tree stage's routed lags of run T11, the shared reroute procedures and the closure stage) were built from an empty build folder through the tree stage of both levels, as run P13 (``make channel-cts NUM_CORES=6``) and run T15 (``make top-cts NUM_CORES=6`` on the final views of partition P12). The point was to see whether the comment pass changed any layout, and where the new lag allowances put the top's tree.

Partition P13: the synthesized netlist differs from run P12's only in the source-line attributes, and the floorplan, scan, grid, placement and tree-stage databases are bit-identical to those of run P12, so partition P12 stands for the current scripts.

Top T15: the floorplan, scan and grid databases are bit-identical to those of run T11. The placed database differs only in net names. The port ``scan_out[k]`` now sits on a net of that name, and the last partition's scan output net is ``scan_partition_out_k``, which removes the two drivers of run T11's structure check. Every instance has the same place.

The tree stage now aims the top's own sinks 0.36 ns ahead of the partitions, because routing added 0.83 ns to the top's sinks and 0.47 ns to the partition pins in run T11. On its estimate, before routing:

.. list-table::
   :header-rows: 1

   * - figure at slow
     - T11 (lags 0.37 and 0.21 ns)
     - T15 (lags 0.47 and 0.83 ns)
   * - partition pins
     - 2.601 to 2.605 ns
     - 2.506 to 2.511 ns
   * - partition sinks (model)
     - 4.151 to 4.351 ns
     - 4.056 to 4.257 ns
   * - the top's core_clk sinks
     - 4.306 to 4.538 ns
     - 3.689 to 3.921 ns
   * - setup, hold at the end of the stage
     - +0.141 ns, -0.028 ns
     - +0.136 ns, -0.028 ns

The stage's own spread and derated skew (0.572 and 0.863 ns at slow) compare the two groups before their different routed lags, so they are not a prediction of the routed figures. Whether the lags of run T11 hold for this tree is known only once it is routed, which was not done in this session.
