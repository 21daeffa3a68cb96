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

Flat timing, insertion and skew (``make flat-timing``, both levels' final netlists and sign-off's extracted parasitics, all four instances):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - setup WNS, ``func`` (ns)
     - -0.970
     -
     - 0
   * - hold WNS, ``func`` (ns)
     - -0.066
     - -0.162
     - 0
   * - hold WNS, ``shift`` (ns)
     - -0.077
     - -0.176
     - 0
   * - insertion, every sink (ns)
     - 4.357 to 5.443 (5.715 with the late derate)
     - 1.848 to 2.482
     - 5.1
   * - arrival spread (ns)
     - 1.086
     - 0.634
     - 0.7
   * - skew with the 5% derates (ns)
     - 1.408
     - 0.782
     - 0.7
   * - partition pin to sinks, model against flat (ns)
     - 1.339 / 1.681 against 1.407 / 1.763 (82 ps apart at most)
     - 0.612 / 0.760 against 0.597 / 0.738
     - 0.150

Insertion and skew per instance and per macro group (arrival of the rising edge from the ``core_clk`` port without derates; late max and early min with the 5% derates; skew with OCV after pessimism removal):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Corner
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
     - Late max (ns)
     - Early min (ns)
     - Skew with OCV (ns)
   * - u_channel0
     - slow
     - 3595
     - 4.471
     - 4.660
     - 4.826
     - 0.355
     - 5.067
     - 4.247
     - 0.468
   * - u_channel0
     - fast
     - 3595
     - 1.903
     - 1.981
     - 2.044
     - 0.141
     - 2.146
     - 1.808
     - 0.186
   * - u_channel0 2048x64 SRAMs
     - slow
     - 4
     - 4.644
     - 4.668
     - 4.697
     - 0.054
     - 4.932
     - 4.412
     - 0.131
   * - u_channel0 2048x64 SRAMs
     - fast
     - 4
     - 1.973
     - 1.983
     - 1.996
     - 0.023
     - 2.096
     - 1.874
     - 0.054
   * - u_channel1
     - slow
     - 3595
     - 4.532
     - 4.721
     - 4.887
     - 0.355
     - 5.131
     - 4.305
     - 0.468
   * - u_channel1
     - fast
     - 3595
     - 1.951
     - 2.029
     - 2.092
     - 0.141
     - 2.196
     - 1.853
     - 0.186
   * - u_channel1 2048x64 SRAMs
     - slow
     - 4
     - 4.705
     - 4.729
     - 4.758
     - 0.054
     - 4.996
     - 4.469
     - 0.131
   * - u_channel1 2048x64 SRAMs
     - fast
     - 4
     - 2.021
     - 2.031
     - 2.043
     - 0.023
     - 2.146
     - 1.920
     - 0.054
   * - u_channel2
     - slow
     - 3595
     - 4.370
     - 4.559
     - 4.725
     - 0.355
     - 4.961
     - 4.151
     - 0.468
   * - u_channel2
     - fast
     - 3595
     - 1.853
     - 1.931
     - 1.994
     - 0.141
     - 2.093
     - 1.760
     - 0.186
   * - u_channel2 2048x64 SRAMs
     - slow
     - 4
     - 4.543
     - 4.567
     - 4.597
     - 0.054
     - 4.826
     - 4.316
     - 0.131
   * - u_channel2 2048x64 SRAMs
     - fast
     - 4
     - 1.922
     - 1.933
     - 1.945
     - 0.023
     - 2.043
     - 1.826
     - 0.054
   * - u_channel3
     - slow
     - 3595
     - 4.357
     - 4.546
     - 4.712
     - 0.355
     - 4.947
     - 4.139
     - 0.468
   * - u_channel3
     - fast
     - 3595
     - 1.848
     - 1.925
     - 1.988
     - 0.141
     - 2.088
     - 1.755
     - 0.186
   * - u_channel3 2048x64 SRAMs
     - slow
     - 4
     - 4.530
     - 4.554
     - 4.583
     - 0.054
     - 4.813
     - 4.303
     - 0.131
   * - u_channel3 2048x64 SRAMs
     - fast
     - 4
     - 1.917
     - 1.928
     - 1.940
     - 0.023
     - 2.037
     - 1.821
     - 0.054
   * - ldm_top own sinks
     - slow
     - 4421
     - 4.672
     - 4.923
     - 5.443
     - 0.771
     - 5.715
     - 4.438
     - 1.082
   * - ldm_top own sinks
     - fast
     - 4421
     - 1.971
     - 2.098
     - 2.482
     - 0.511
     - 2.606
     - 1.873
     - 0.653
   * - ldm_top 256x32 SRAMs
     - slow
     - 4
     - 5.028
     - 5.136
     - 5.257
     - 0.229
     - 5.520
     - 4.777
     - 0.549
   * - ldm_top 256x32 SRAMs
     - fast
     - 4
     - 2.141
     - 2.210
     - 2.278
     - 0.137
     - 2.392
     - 2.034
     - 0.277
   * - all sinks
     - slow
     - 18801
     - 4.357
     - 4.692
     - 5.443
     - 1.086
     - 5.715
     - 4.139
     - 1.408
   * - all sinks
     - fast
     - 18801
     - 1.848
     - 1.997
     - 2.482
     - 0.634
     - 2.606
     - 1.755
     - 0.782

The partitions' sinks came out where the tree aimed them (means 4.55 to 4.72 ns). The top's own sinks did not: their mean is 4.923 ns and their latest 5.443 ns, at the enhanced merge's skid buffers of bin 3, whose clock passes the spine's long left span (0.34 ns at fast) and a clock gate driving a long net. Several of those spine nets are among the 16 that sign-off found with missing or partial wires, so part of this lateness may come from the broken wires rather than from the tree; that has not been separated.
Sign-off (``signoff run signoff/ldm_top.toml -j 12 --record``, both modes, three corners, the kit's extra DRC rules left out as for a release of over 10,000 cells). Passed: lock, design, size, placement, structure, grid, corners, crossings, bench, macros, constrained, exceptions, sdc, coverage and gate-level simulation, which failed in run T3 and now passes with the 256x32 clock pins on ungated leaves. Failed:

- ``routing``: 16 signal nets open, all of them nets of the partition h-tree and of the top's spine, which carry the rule of double width and spacing. For example ``htree_top_1_1`` does not reach ``clock_pad24953/A``, and in the final DEF the Metal5 run of ``htree_pair0`` stops 355 um short of its far buffer. The router's checker adds 18 Metal5 minimum-area markers and one TopMetal1 minimum-width marker on the same nets, while the router itself reported no violation. The routing stage's database still has them whole (written as DEF, the Metal5 run of ``htree_pair0`` is complete from 1,376 to 1,732 um), so the ECO opened them. Its log shows no antenna jumper, so its global and detailed routes cut them, which ran over these already routed nets with the rule off and then on again. Holding their wires fixed through the ECO has not been tried. Run T3 had no spine and no ECO, and passed this check.
- ``parasitics``: the same 16 nets have missing or partial parasitics at every corner.
- ``slack``: setup -0.970 ns at slow on a bridge path (``word_index`` to ``cfg_data``) and at ``hrdata[20]``, 13 endpoints; hold -0.153 ns at fast (49 endpoints) on scan hops between merge skid buffers of bins 3 and 4; removal -0.040 ns at ``core_rst_n`` into the core reset synchronizer.
- ``electrical``: 4 pins over the slew limit (2.745 ns against 2.507 ns) and 14 over their capacitance limit (390 fF against 300 fF at a repair buffer, 102 fF against 64 fF at a 256x32 ``A_DOUT``), which the ECO's one repair pass left after its reroute.
- ``clocks``: slew of 521 ps at 17 clock pins of ``u_core_merge.merged_data`` (typical, limit 150 ps). Those 48 output registers sit near their ports along 2 mm of the south edge behind one clock gate, and the tree builder's leaves reach them over wires of up to 1 mm.
- ``antenna``: one net (``_05490_`` on Metal3, ratio 273 against 200).
- ``equiv`` and ``rtl``: the 8 ``scan_in`` pins of ``u_channel0`` differ from the synthesized netlist and the RTL, because the top's own chain segments come ahead of them after stitching; ``u_reorder.word_address[6]`` is undecided against the RTL, as in run T3.
- ``lvs``: the same 16 nets open (``htree_pair0`` in 2 pieces, ``htree_pair1`` in 3), every other check of the layout against the database clean.
- ``drc``: one TM1.a marker (TopMetal1 narrower than 1.64 um) at (2607.50, 151.20), on ``htree_top_0_1``, one of the cut nets. Every other rule of the main deck is clean.
- ``ir``: the feed points in the configuration were still those of run T3's die, 15 um taller, and lay on no strap. Regenerated from this run's grid (``make top-sources``), a run of ``ir`` alone gave 0.09% (1.05 mV) against 1.5%.

Gate-level simulation, power (130.6 mW) and the mutants passed, with the 256x32 clock pins on ungated leaves. The verdict line::

    SIGNOFF FAIL ldm_top (not signed off): 15 passed; failed: gatesim, structure, routing, power, lvs, parasitics, levels; open: equiv, rtl, antenna, ir, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Gate-level simulation, structure, power and levels are counted as failed there only because their pending rows, written for run T3, no longer had anything under them. Those rows are removed.

Own checks on the final databases: the scan shift through all ten chains passes (2,344 to 2,349 flops in chains 0 to 7, 1,598 in chains 8 and 9), hold cells are 2.65% of the top's cell area (1,406 cells), and the strip reads 42.2% against the specification's 54%.
