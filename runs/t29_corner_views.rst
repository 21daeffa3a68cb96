Top views at their corners and the throughput goal
===================================================

Cause
-----

``make top-abstract`` writes the top's Liberty views in three sessions, one for each corner, and each session read ``6_final.spef``, the typical extraction, whatever its corner. The slow view was thus characterised with 1/1.12 of the net capacitance that sign-off and ``make flat-timing`` time at slow, and the fast view with 1/0.88 of it at fast. This touches the root segment and H-tree, the strip wires to the LLR output windows and the ``dec_*``, ``cell*_*`` and AHB nets. Chip timing against these views was expected to be optimistic at slow and to hide hold at fast on the LLR outputs and at the decoder input. The measured change is given under Views before and after, and it bears this out on the LLR outputs but not at the decoder input. The hand-off views of release 1.0 come from the same script.

Commit 6ca79cd reads ``6_final_slow.spef`` and ``6_final_fast.spef`` in the slow and fast sessions, as the partition's view stage does. Every other script that reads parasitics was read for the same fault: the partition's and the top's routing, ECO and final stages and the top's later passes read each corner's own file, ``scripts/flat_timing.tcl`` reads sign-off's extraction of each corner, and ``flow/ldm_top/open_nets.tcl`` reads the typical file only to list open nets and times nothing.

The same commit narrows the pending row of the top's goals to ``ldm_top:goals:die_area_um2``, so that the throughput goal ``bench_cell_cycles`` is judged, and rewords the row of the floorplan check to name what it covers and the one item that fails.

Runs P20 and T29
----------------

The machine had been replaced and its build cache was empty, so the views could not be rebuilt from an existing final database. ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` ran in a fresh clone of commit 6ca79cd with an empty build folder and the locked limits beside it, from 19:42 by the machine's clock. This machine is slower than the one of runs P19 and T28: the partition took 1 h 50 min to its views against 46 to 50 minutes before, and the top's routing stage 1 h 52 min against 51 to 54 minutes.

The partition's sign-off (run P20) gave every figure of run P16 again::

    PASS  lock         2 of 2 items passed, 0 s
    figures: bench_cell_cycles=5 bench_enh_latency_cycles=14 synth_cells=79404 die_area_um2=3.3137e+06 core_area_um2=3.2616e+06 cell_area_um2=6.7857e+05 wire_length_um=2.4162e+06 power_mw=30.396 period_ns=11.574 setup_slack_ns=0.29202 hold_slack_ns=0.032217 timed_endpoints=15934 exceptions=3 excepted_endpoints=8
    SIGNOFF PASS ldm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top (run T29) routed clean and gave the routed figures of runs T17 to T19 to the picosecond::

    [INFO DRT-0199]   Number of violations = 0.
    routed, corner slow: setup wns -1.083 tns -16.275 hold wns 0.097 tns 0.000
    routed, corner fast: setup wns 3.882 tns 0.000 hold wns -0.052 tns -0.053

The ECO stage (23:41 to 00:58) also repeated run T19::

    eco, func_slow: setup wns -0.225 hold wns 0.174
    eco, func_fast: setup wns 3.772 hold wns 0.043

The build was stopped in the top's closure pass at 01:01. ``make signoff NUM_CORES=6 ROUTE_THREADS=14`` and then ``make handoff`` ran again in the same clone, with no file changed. Every stage up to the ECO stage was found unchanged by its content hash, so the build went on from the closure pass (01:24) and ended at 05:02. The closure pass and the timing ECO gave the figures of runs T18 and T19, and the insertion pass those of run T27::

    closure, func_slow: setup wns 0.014 hold wns 0.012
    timing_eco, func_slow: setup wns 0.011 hold wns 0.053
    timing_eco, func_fast: setup wns 3.795 hold wns 0.017
    margin, func_fast: setup wns 3.794 hold wns 0.003
    insertion: 17 padding buffers added ahead of 95 early sinks
    insertion, func_slow: setup wns 0.019 hold wns 0.050
    insertion, func_fast: setup wns 3.805 hold wns 0.003

Sign-off of the top gave run T28's verdict and figures::

    PASS  slack        42 of 42 items passed, 586 s
    PASS  lvs          11 of 11 items passed, 2988 s
    PASS  drc          3 of 3 items passed, 3200 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.606e+07 (at most 1.561e+07) [open: run T19: [...]]
    figures: [...] setup_slack_ns=0.019423 hold_slack_ns=0.003453 [...]
    SIGNOFF OPEN ldm_top (not signed off): 29 passed; open: goals; [...]

Of the project's own checks only the floorplan check failed, on the top's utilization, as in run T28::

    utilization: 43.5% (913690 um2 of cells over 2099497 um2), target 43%
    FAIL utilization 43.5% lies outside 37% to 43.5%
    signoff step flat-timing          pass
    signoff step final-checks         FAIL

``make flat-timing`` gave ``func`` setup +0.019 ns, hold +0.050 ns at slow and +0.003 ns at fast, insertion 4.986 ns with the late derate and skew 0.663 ns with the derates, each equal to run T28. The layout picture written from this build's GDS by ``scripts/layout_image.py`` at 1,000 pixels is byte for byte the one of run T28. This is the first build in which every stage, the insertion pass included, ran from one commit (6ca79cd).

Views before and after
----------------------

``make handoff`` wrote the top's views from the final database of run T29, each corner in a session of its own, and its ``README.txt`` names commit 6ca79cd. For the values before the change, the view script of commit 6c7a069 was run on the same final database with its output folder renamed, so that the two sets differ only in the parasitics read. The arcs were read from the Liberty files at the first index of each table (0.001 pF load for the clock-to-output arcs, scalar constraints for the inputs).

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - typical parasitics (ns)
     - corner parasitics (ns)
     - change (ns)
   * - ``core_clk`` to ``core_llr_data[0]``, rise
     - slow
     - 5.980
     - 6.201
     - +0.221
   * - ``core_clk`` to ``core_llr_data[0]``, rise
     - fast
     - 2.693
     - 2.585
     - -0.107
   * - ``dec_data[0]`` setup to ``core_clk``, rise
     - slow
     - -2.404
     - -2.532
     - -0.128
   * - ``dec_data[0]`` setup to ``core_clk``, rise
     - fast
     - -1.233
     - -1.159
     - +0.074
   * - ``dec_data[0]`` hold to ``core_clk``, rise
     - slow
     - 2.497
     - 2.625
     - +0.128
   * - ``dec_data[0]`` hold to ``core_clk``, rise
     - fast
     - 1.267
     - 1.193
     - -0.074

Over all ports the clock-to-output arcs of the LLR outputs grew by 0.17 to 0.30 ns at slow and shrank by 0.09 to 0.14 ns at fast, so the old slow view was optimistic for the chip's setup and the old fast view hid up to 0.14 ns of hold at the flops that take the LLRs. At the decoder input the longer clock insertion outweighs the longer input wires. The ``dec_*`` setup constraints fell by 0.09 to 0.18 ns at slow and the hold constraints rose by as much, so at slow the old view was pessimistic for setup and optimistic for hold there. At fast the ``dec_*`` hold constraints fell by 0.06 to 0.09 ns, so the old fast view overstated the hold needed at the decoder input rather than hiding it. The typical views are the same in both sets.

In both sets the ``core_clk`` clock tree arcs that ``write_timing_model`` writes are not ordered as their names say. At slow the old view has ``min_clock_tree_path`` 4.206 ns against ``max_clock_tree_path`` 2.801 ns (rise), and the new view 4.375 ns against 4.678 ns for rise but 4.172 ns against 2.771 ns for fall, while ``make flat-timing`` puts the top's own sinks between 4.445 and 4.748 ns. The cause was not looked into, and it was not examined which chip tools read these arcs. A chip clock tree balanced to them would be misled.

Run T30
-------

``signoff run signoff/ldm_top.toml --only bench,goals -v`` at commit 6ca79cd, with the narrowed pending row (69 s)::

    PASS  bench        13 of 13 items passed, 68 s
    OPEN  goals        1 of 2 items passed, 0 s
            pass bench_cell_cycles: 12.83 (at most 15.7)
            error die_area_um2: this run measured no figure die_area_um2; [...] [open: run T19: die 16,059,835 um2 against at most 15,610,000, [...]]
    SIGNOFF PARTIAL ldm_top (not signed off): 1 passed; open: goals; [...]

The throughput goal is judged and met. The die area is open under its own row, and in this run it had no layout to measure.
