Top through make
================

Run T5 built the top with ``make top-gds NUM_CORES=8`` from the committed scripts, on the partition of run P10 (views, latency model and GDS), and signed it off. It is the first top that the settings rebuild. The strip is 325.08 um high (run T4) and the die 6,916.32 x 2,405.18 um.

Placement. The placed strip reads 38.0% (777,309 um2 of cells), and the first global route of the routing stage overflowed by 560 before the router's own iterations and by 0 after them (run T3: 2,682 and 517). The scan chains are stitched as in run T3, and no synchronizer stage was buffered.

Clock tree. Run T3's top sinks spread over 0.70 ns once routed. The estimate of the first tree of this run showed why: a leaf buffer at the strip's centre drove a clock gate 2.5 mm away, and the 48 skid buffer registers behind it came 0.43 ns after the top's mean at slow and 0.73 ns at fast. Two changes followed. The 173 clock gates move to the centre of their registers before their trees are built (up to 1,266 um), and the top's own sinks are split into eight bins along the strip, each with a tap fed from a balanced binary spine on Metal5 and TopMetal1, so that the tree builder builds each bin on its own. The four 256x32 clock pins hang on ungated leaves of bins 3 and 4.

.. list-table:: Tree stage estimate at slow (ns)
   :header-rows: 1

   * - figure
     - first tree
     - with the spine
   * - top core_clk sinks, min / mean / max
     - 4.373 / 4.494 / 4.923
     - 4.354 / 4.446 / 4.570
   * - top core_clk sinks at fast, max
     - 2.779
     - 2.114
   * - hold cells after the tree
     - 1,430 (2.72%)
     - 605 (1.17%)

The root segment has 12 buffers, which put the partition pins at 2.698 ns in the estimate, aimed 0.37 ns under the target for the lag that run T3 measured after routing. The top's sinks are aimed 0.16 ns after the partitions' mean for the same reason.

Routing. Global route: setup +0.503 ns and hold +0.094 ns at slow, hold +0.041 ns at fast, after two repair rounds. Detailed routing went from 49,695 violations in the first pass to 0, and two rounds of antenna repair (74 and 13 nets) each took it through another detailed route.

Routed and extracted in the flow, setup read -1.177 ns at ``hrdata`` and hold -0.045 ns at fast, with 24 electrical misses.

ECO. The ECO stage found no early branch to pad (the top's sinks sat at or after the partitions' mean of 4.670 ns on the flow's extraction). It buffered 51 nets for slew, capacitance and fanout, resized 20 cells on the ``hrdata`` paths (-1.177 to +0.476 ns on the flow's extraction, against its margin of 1.0 ns), and added 527 hold buffers at a margin of 0.1 ns, and 2,864 nets were routed again. Its first try stopped in the detailed route after antenna repair (DRT-0352, input route guides congested), because the repair's own incremental route had left congested guides. The route after antenna repair is now a full global route, as the first one is, and the second try routed clean through two antenna rounds (34 and 7 nets). After the ECO the flow read setup -0.188 ns at slow and hold -0.215 ns at fast, the latter on a scan hop between a core merge skid buffer in bin 4 and an enhanced merge skid buffer in bin 3, whose clocks came 0.7 ns apart at fast once routed: one long span of the spine (``htree_top_2_0_left``) took 0.34 ns there.

.. list-table:: Flow figures at each stage (ns)
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - tree
     - +0.178
     - +0.096
     - +0.019
   * - global route
     - +0.503
     - +0.094
     - +0.041
   * - routed, extracted
     - -1.177
     - +0.049
     - -0.045
   * - after the ECO, extracted
     - -0.188
     - +0.109
     - -0.215
