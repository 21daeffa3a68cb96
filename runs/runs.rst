Runs
====

Each row is one run of a flow or a testbench that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty, clocks ideal before the clock tree. Hold before the clock tree is not repaired and is listed only to show its size. Area is the standard-cell area without macros. The commit is the one whose inputs the run used.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - inputs
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - P1
     - ldm_channel
     - 2 units, plan outline 1,690 x 1,655 um
     - floorplan, global placement stopped (GPL-0301, 128.9% utilization)
     -
     -
     -
     -
     -
     - 867,938 (synthesis, before buffer removal)
     - `first partition floorplan <p1_partition_outline.rst>`_
   * - P2
     - ldm_channel
     - 2 units, outline 1,689.12 x 1,916.46 um
     - placement
     - 0.00 (+0.55 with ``scan_en`` held)
     - 0
     - -0.58
     - not routed
     - not routed
     - 556,872
     - `first partition floorplan <p1_partition_outline.rst>`_
   * - B1
     - both benches
     - 2, 3 and 4 units
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - `distance units <b1_distance_units.rst>`_
   * - P3
     - ldm_channel
     - 4 units, commit 804bcae, outline 1,689.12 x 2,044.98 um
     - placement
     - +0.05
     - 0
     - -0.39
     - not routed
     - not routed
     - 657,771
     - `placed levels <p3_placed_levels.rst>`_
   * - T1
     - ldm_top
     - partition views without a clock tree
     - placement
     - -4.803
     - -568.3
     - -7.321
     - not routed
     - not routed
     - 797,077
     - `top views <t1_top_views.rst>`_
   * - T2
     - ldm_top
     - partition views with a session-only tree, commit f526de1, die 6,916.32 x 2,333.36 um
     - placement
     - +0.427
     - 0
     - -0.494
     - not routed
     - not routed
     - 791,940 (strip)
     - `placed levels <p3_placed_levels.rst>`_
   * - M1
     - both benches
     - commit eb6e72f
     - RTL simulation, mutation check
     -
     -
     -
     -
     -
     -
     - `mutants <m1_mutants.rst>`_
   * - P4
     - ldm_channel
     - commit 8384481 (its stage scripts), placed database of P3
     - clock tree, detailed route, fill
     - +0.59 (extracted)
     - 0
     - -0.04 (extracted)
     - 0 (after the adjustments in the record)
     - 0 (router check)
     - 678,047 after the tree
     - `first partition route <p4_partition_route.rst>`_
   * - P5
     - ldm_channel
     - placement with channel blockages and read registers at the pins, three trunk stages, before scan stitching
     - clock tree, route, ECO trial
     - +0.14 (flow, extracted)
     - 0
     - +0.02 after the ECO
     - 0
     - 0 (router check)
     - 677,000 after the tree
     - `partition tree and ECO trial <p5_partition_tree_and_eco.rst>`_
   * - P6
     - ldm_channel
     - commit 7a79a75 (scan stitching, ECO and final stages)
     - GDS, views, first whole sign-off run
     - -0.172 (sign-off), -3.654 at ``scan_out``
     - -0.67 (registers)
     - +0.031
     - 0
     - 0 (sign-off DRC)
     - 678,830
     - `partition to GDS <p6_partition_signoff.rst>`_
   * - P7
     - ldm_channel
     - commit e30cd3b (ECO with margins), routed database of P6
     - ECO, GDS, views, sign-off stopped before DRC
     - -0.167 (sign-off)
     - -0.21
     - +0.031
     - 0
     - 4 open nets (sign-off routing)
     - 678,900
     - `partition to GDS <p6_partition_signoff.rst>`_
   * - P10
     - ldm_channel
     - commit 918abfc (functional setup repair in the ECO, resized cells rerouted), routed database of P6
     - ECO, GDS, views, whole sign-off run
     - +0.118 (sign-off)
     - 0
     - +0.031
     - 0
     - see the record
     - 678,900
     - `partition to GDS <p6_partition_signoff.rst>`_
   * - T3
     - ldm_top
     - top stage scripts close to commit 4faed94, ``UTILIZATION_PCT`` 40 set outside the settings, run outside make on the partition views of run P6, signed off with the partition of P10
     - GDS, whole sign-off run
     - -1.996 (sign-off, ``hrdata``), -0.280 inside
     - -8.06 (flat)
     - -0.082 (flat, fast)
     - 517 after global routing, 0 after detailed routing
     - 0 router violations; DRC see the record
     - 868,731
     - `top first pass <t3_top_first_pass.rst>`_
   * - T4
     - ldm_top
     - placements at 40% to 54% and placement densities 0.50 to 0.70, partition views of run P10
     - placement, first global route only
     - +0.02 to +0.57 (placed)
     - 0
     - -0.37 to -0.53 (placed, not repaired)
     - 7,572 at 54%, 630 at 44%, 166 at 42%
     - not routed
     - not compared
     - `top strip utilization <t4_strip_utilization.rst>`_
   * - T5
     - ldm_top
     - commit b2aa8b7 through ``make top-gds NUM_CORES=8``, partition of run P10, strip 325.08 um
     - GDS, whole sign-off run
     - -0.970 (sign-off, ``cfg_data`` and ``hrdata``)
     - -4.04 (sign-off, 13 endpoints)
     - -0.153 (sign-off, fast)
     - 560 before the router's iterations, 0 after
     - 0 router violations, 16 clock nets open after the ECO, 1 DRC marker
     - 864,888
     - `top through make <t5_top_through_make.rst>`_
   * - P11
     - ldm_channel
     - commit 5fac0ba through ``make channel-gds channel-abstract NUM_CORES=6``, outline at 52% (die 1,689.12 x 1,961.82 um), leaf groups padded
     - GDS, views, whole sign-off run (SIGNOFF PASS)
     - +0.292 (sign-off)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - 0 router violations, 0 DRC markers
     - 678,567
     - `partition at its 52% outline <p11_partition_outline.rst>`_
   * - T6
     - ldm_top
     - run T5's routed database through the ECO of commits 5fac0ba to 69831ab, by hand, partition views of run P10
     - ECO; stopped by the open-net check in tries 2 to 4 (14, 15 and 3 untouched h-tree and spine nets open)
     - -2.050 before the ECO on sign-off's extraction, +0.278 after its repair
     -
     -
     - not counted (incremental)
     - 0 router violations
     -
     - `ECO that keeps the clock wiring <t6_eco_reroute.rst>`_
   * - T7
     - ldm_top
     - commit 5e4903b RTL, ``make top-gds NUM_CORES=8`` on partition P11, srams in pairs, strip at 43% (332.64 um)
     - first global route of the routing stage: 6,125 with every south interface in a window; 2,396, and 1,650 after the router's iterations, with the LLR outputs alone in windows; 1,184 and 415 with the strip at 40%; 119,449 with the macros in one row and free ports
     - +0.231 (tree stage)
     - 0
     - +0.019 (tree stage, fast)
     - 1,650 left
     - not routed
     -
     - `top on partition P11 with the sram pairs <t7_top_pairs.rst>`_
   * - T8
     - ldm_top
     - placements at 43% and 54% with the srams in a row or in pairs, south ports in windows or free, per-channel regions, early views of partition P11
     - placement and a first global route
     - -0.381 to +1.935 (placement, ideal clocks)
     -
     -
     - 319 to 612,708
     - not routed
     -
     - `top strip study <t8_strip_study.rst>`_
   * - P12
     - ldm_channel
     - scripts of commit 515feb1, ``make channel-gds channel-abstract NUM_CORES=6`` from an empty build folder on a new machine
     - final database, GDS and views; ``signoff run`` SIGNOFF PASS
     - +0.292 (sign-off)
     - 0
     - +0.032 (sign-off, fast)
     - 0
     - 0 router violations, 0 DRC markers
     - 678,570
     - the same figures as run P11 (`partition at its 52% outline <p11_partition_outline.rst>`_)
   * - T9
     - ldm_top
     - commit 5e4903b RTL, early views of partition P12, placements with the srams in pairs under the outer channels or 900 um apart about the centre, one with the group order word selected in the bridge
     - tree stage, a probe of its first global route; T9i through the routing stage's global route
     - +0.700 (T9i, tree stage)
     - 0
     - +0.023 (T9i, tree stage, fast)
     - 4,118 (outer pairs), 431 (inner pairs); T9i 540, and 102 after the router's iterations
     - not routed
     -
     - `top with the reorder pairs about the centre <t9_inner_pairs.rst>`_
   * - T11
     - ldm_top
     - commit 5e4903b RTL, scripts of commit 7d15001, ``make top-gds NUM_CORES=6`` on partition P12, srams in pairs 900 um apart about the centre, macro grid's Metal5 straps at 40 um
     - sign-off: SIGNOFF FAIL on scan_out drivers, setup, electrical, clocks and the die goal; routing, DRC, LVS, antennas, parasitics and equivalence pass (routed: -1.099 ns, TNS -14.397, hold -0.125 ns)
     - -0.300
     - -1.214
     - -0.0002 (fast)
     - 508, and 0 after the router's iterations
     - 0
     - 904,507
     - `top through make with the inner pairs <t11_top_inner_pairs.rst>`_
   * - T12
     - ldm_top
     - commit 5e4903b RTL, early views of partition P12, inner pairs, strip at 54% (272.16 um)
     - tree stage and a probe of its first global route
     -
     -
     -
     - 2,021 after placement, 6,107 after the tree
     - not routed
     -
     - `top with the reorder pairs about the centre <t9_inner_pairs.rst>`_
   * - T13
     - ldm_top
     - as T11 (scripts of commit cf883de), both LLR windows 400 um wide between the reorder pairs
     - routing stage, stopped after global route on overflow
     - +0.717 (global route)
     - 0
     - -0.229 (global route, fast)
     - 811, and 97 after the router's iterations
     - not routed
     -
     - `LLR windows between the reorder pairs <t13_llr_windows.rst>`_
   * - T14
     - ldm_top
     - run T11's ECO database, closure stage of commit 16af600 (``make top-closure NUM_CORES=6``)
     - closure stage: clock and data repairs on the ECO's extraction, then detailed routing of 3,114 nets, stopped at 166 violations after 16 iterations
     -
     -
     -
     -
     - 166 router violations
     -
     - `closure pass on run T11 <t14_closure.rst>`_
   * - P13
     - ldm_channel
     - scripts of commit 2357c81, ``make channel-cts NUM_CORES=6``
     - tree stage; floorplan to tree-stage databases bit-identical to run P12's
     -
     -
     -
     -
     - not routed
     -
     - `scripts after run T11, through the tree stage <t15_scripts_check.rst>`_
   * - T15
     - ldm_top
     - scripts of commit 2357c81, ``make top-cts NUM_CORES=6`` on partition P12's final views
     - tree stage; placement identical to run T11's but for the scan_out net names
     - +0.136 (tree stage)
     - 0
     - -0.028 (tree stage, slow)
     - not probed
     - not routed
     -
     - `scripts after run T11, through the tree stage <t15_scripts_check.rst>`_
   * - T16
     - ldm_top
     - scripts of commit bf3a8c5 (fabric gate copies, far-sink buffers, fabric padding at the tree stage), ``make top-gds NUM_CORES=6 ROUTE_THREADS=14`` on run T15's placement and partition P12
     - detailed routing stopped after iteration 13 at 75 violations (run T11: 3)
     - +1.180 (global route)
     - 0
     - +0.021 (global route)
     - 0 after iterations (440 before)
     - 75 router violations when stopped
     -
     - `fabric clock tree at the tree stage <t16_fabric_tree.rst>`_
   * - P14
     - ldm_channel
     - release build, ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a clean clone with an empty build folder (commit f5a0774)
     - final database and views, bit-identical to run P12's
     - +0.292 (P12's sign-off)
     - 0
     - +0.032 (P12's sign-off, fast)
     - 0
     - 0 router violations
     - 678,570
     - `release build from a clean checkout <t17_release_build.rst>`_
   * - T17
     - ldm_top
     - release build, as P14 (commit 09179ab for the top's stages from the tree stage on, commit bb23c42 from the routing stage on)
     - sign-off: SIGNOFF FAIL (slack, clocks, electrical, die goal); routing, ECO, closure pass, final database and GDS
     - +0.015 (sign-off; routed -1.083, ECO -0.225)
     - 0
     - -0.331 (sign-off, slow; ECO +0.174)
     - 0 after iterations (506 before)
     - 0 router violations, DRC and LVS clean
     - 914,290
     - `release build from a clean checkout <t17_release_build.rst>`_
   * - P15
     - ldm_channel
     - ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a clean clone on a new machine (commit 3802bee for the partition)
     - sign-off: SIGNOFF PASS; latency model and sign-off figures those of run P12
     - +0.292
     - 0
     - +0.032 (fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 678,570
     - `second build from a clean checkout <t18_timing_eco.rst>`_
   * - T18
     - ldm_top
     - as P15, the top's closure pass and timing ECO on commit 76f9890, sign-off steps by hand after ``make top-gds``
     - sign-off: slack passes, open on clocks, electrical and the die goal; identical to run T17 up to the ECO
     - +0.011 (sign-off; ECO -0.225)
     - 0
     - +0.017 (sign-off, fast; +0.053 slow)
     - 0 after iterations (506 before)
     - 0 router violations, DRC and LVS clean
     - 916,635
     - `second build from a clean checkout <t18_timing_eco.rst>`_
   * - P16
     - ldm_channel
     - release 1.0 build: ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a clean clone of commit 2eb1425, then ``make handoff``
     - sign-off: SIGNOFF PASS; every figure that of run P15
     - +0.292
     - 0
     - +0.032 (fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 678,570
     - `release 1.0 build <t19_release_build.rst>`_
   * - T19
     - ldm_top
     - as P16, no stage run by hand
     - sign-off: SIGNOFF OPEN on clocks, electrical and the die goal; flat timing and the floorplan check fail; final database that of run T18 byte for byte
     - +0.011 (sign-off; ECO -0.225)
     - 0
     - +0.017 (sign-off, fast; +0.053 slow)
     - 0 after iterations
     - 0 router violations, DRC and LVS clean
     - 916,635
     - `release 1.0 build <t19_release_build.rst>`_
   * - P17
     - ldm_channel
     - ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a clean clone of commit 68e766c, on a new machine
     - sign-off: SIGNOFF PASS; every figure that of run P16
     - +0.292
     - 0
     - +0.032 (fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 678,570
     - `clock feed buffers and the margin pass <t20_clock_feed.rst>`_
   * - T20
     - ldm_top
     - as P17: far clock sink groups with a feed buffer on the clock layers, margin pass after the timing ECO
     - routing stage and ECO with the figures of run T19; closure pass failed: 27 nets routed 7 to 10 mm by the channel between ``u_channel0`` and ``u_channel1``, 8 of them feed nets held to Metal5 and TopMetal1; timing ECO stopped, margin pass and sign-off not reached
     - -9.083 (closure pass)
     - -446.53 (closure pass)
     - -7.291 (closure pass, slow)
     - 0 after iterations
     - 6 router violations left after the closure pass's iterations
     -
     - `clock feed buffers and the margin pass <t20_clock_feed.rst>`_
   * - T21
     - ldm_top
     - commit 2c25da2 in T20's clone from the closure pass on: the net behind each drive buffer on the signal layers
     - closure pass failed as in T20: 63 strip nets routed over twice their span plus 500 um, up to 10,117 um, round ``u_channel0``; from the same ECO database, the first global route of release 1.0's closure pass sent no strip net out of the strip and this one 35; timing ECO stopped
     - -9.878 (closure pass)
     - -512.63 (closure pass)
     - -6.995 (closure pass, slow)
     - congestion at the first incremental route (``GRT-0115``)
     - 0 router violations
     -
     - `drive buffers on the signal layers <t21_drive_buffers.rst>`_
   * - T22
     - ldm_top
     - commit e143797 in T20's clone from the closure pass on: release 1.0's closure pass, then the margin pass
     - sign-off: SIGNOFF FAIL only on the stale electrical row (no capacitance or slew pin over), open on clock slew (315 ps at 11 pins) and the die goal; flat insertion 5.111 ns, skew 0.805 ns
     - +0.012 (sign-off)
     - 0
     - +0.017 (sign-off, fast; +0.053 slow)
     - 0 after iterations
     - 0 router violations, DRC and LVS clean
     - 916,642
     - `margin pass and slow clock edges <t22_margin_pass.rst>`_
   * - T23
     - ldm_top
     - commit 4d066f4 in the same clone from the margin pass on: a buffer at the registers of each leaf net over 0.2 ns at slow
     - sign-off: SIGNOFF OPEN on one ``hclk`` port register (0.702 ns from the mean, at most 0.6) and the die goal; clock pin slew met (144 ps); flat insertion 5.146 ns, skew 0.842 ns
     - +0.012 (sign-off)
     - 0
     - +0.017 (sign-off, fast; +0.053 slow)
     - 0 after iterations
     - 0 router violations, DRC and LVS clean
     - 916,931
     - `margin pass and slow clock edges <t22_margin_pass.rst>`_
   * - P18
     - ldm_channel
     - ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` in a clean clone of commit d8a3f3c, on a new machine
     - sign-off: SIGNOFF PASS (29 passed, the lock check among them); every figure that of run P16
     - +0.292
     - 0
     - +0.032 (fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 678,568
     - `clean build and driver moves in the margin pass <t24_clean_build.rst>`_
   * - T24
     - ldm_top
     - the same ``make signoff``, top stages at commit cfde109 (router clock view without the stale name pattern)
     - sign-off: SIGNOFF OPEN on one ``hclk`` port register (0.702 ns) and the die goal; every stage and figure that of runs T19 and T23; ``make signoff`` failed on flat timing and the floorplan check
     - +0.012 (sign-off)
     - 0
     - +0.017 (sign-off, fast; +0.053 slow)
     - 0 after iterations
     - 0 router violations, DRC and LVS clean
     - 916,931
     - `clean build and driver moves in the margin pass <t24_clean_build.rst>`_
   * - T25
     - ldm_top
     - commit 71c8865 from T24's timing ECO database: the margin pass moves the driver of each slow clock leaf net to its registers instead of adding a buffer
     - sign-off: clocks met (its check failed only on the stale pending row), open on the die goal; flat insertion 5.091 ns (5.346 ns late), skew 0.785 ns
     - +0.013 (flow)
     - 0
     - +0.003 (flow, fast; +0.053 slow)
     - 0 after iterations
     - 0 router violations
     - 916,642
     - `clean build and driver moves in the margin pass <t24_clean_build.rst>`_
   * - T26
     - ldm_top
     - commit 6cc3daf from T25's margin database: an insertion pass takes padding out above late top sinks and two buffers out of the shared root segment
     - flat insertion 4.747 ns (4.985 ns late), skew with the derates 0.702 ns; sign-off stopped at LVS, which no longer found the partition signed off after its GDS was streamed again in that clone
     - +0.012 (flow)
     - 0
     - +0.003 (flow, fast; +0.053 slow)
     - 0 after iterations
     - 0 router violations
     -
     - `insertion pass <t26_insertion_pass.rst>`_
   * - T27
     - ldm_top
     - commit 484a01f from T25's margin database: the insertion pass also pads the top's branches that are earlier than the partitions' earliest sink
     - flat timing met: insertion 4.748 ns (4.986 ns late), skew with the derates 0.663 ns; sign-off's parasitics, slack and clocks checks passed (the rest not run); floorplan check 43.519%
     - +0.019 (sign-off)
     - 0
     - +0.003 (sign-off, fast; +0.050 slow)
     - 0 after iterations
     - 0 router violations
     - 916,740
     - `insertion pass <t26_insertion_pass.rst>`_
   * - P19
     - ldm_channel
     - ``make signoff`` from a clean clone at commit 6cc3daf
     - sign-off: SIGNOFF PASS (29 passed, the lock check among them); every figure that of run P16
     - +0.292
     - 0
     - +0.032 (fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 678,568
     - `insertion pass <t26_insertion_pass.rst>`_
   * - T28
     - ldm_top
     - the same ``make signoff``, with the insertion pass of commit 484a01f pulled in before that stage
     - sign-off: SIGNOFF OPEN on the die goal alone (29 passed); flat timing, insertion (4.986 ns late) and skew (0.663 ns) met; ``make signoff`` failed on the floorplan check alone (43.52%)
     - +0.019 (sign-off)
     - 0
     - +0.003 (sign-off, fast; +0.050 slow)
     - 0 after iterations
     - 0 router violations, DRC and LVS clean
     - 916,740
     - `insertion pass <t26_insertion_pass.rst>`_
   * - P20
     - ldm_channel
     - ``make signoff`` from a clean clone at commit 6ca79cd on a replaced, slower machine
     - sign-off: SIGNOFF PASS (29 passed, the lock check among them); every figure that of run P16
     - +0.292
     - 0
     - +0.032 (fast)
     - 0
     - 0 router violations, DRC and LVS clean
     - 678,568
     - `top views at their corners <t29_corner_views.rst>`_
   * - T29
     - ldm_top
     - the same ``make signoff``, stopped once in the closure pass and resumed from its saved stages with no file changed, then ``make handoff``
     - sign-off: SIGNOFF OPEN on the die goal alone (29 passed), every figure of run T28; ``make signoff`` failed on the floorplan check alone (43.52%); views written at their corners and handed over
     - +0.019 (sign-off)
     - 0
     - +0.003 (sign-off, fast; +0.050 slow)
     - 0 after iterations
     - 0 router violations, DRC and LVS clean
     - 916,740
     - `top views at their corners <t29_corner_views.rst>`_
   * - T30
     - ldm_top
     - ``signoff run --only bench,goals`` at commit 6ca79cd with the goals row narrowed to the die area
     - bench passed; throughput goal judged and met (12.83 cycles per cell), die area open under its row
     -
     -
     -
     -
     -
     -
     - `top views at their corners <t29_corner_views.rst>`_
