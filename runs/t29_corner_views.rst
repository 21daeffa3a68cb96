Top views at their corners and the throughput goal
===================================================

Cause
-----

``make top-abstract`` writes the top's Liberty views in three sessions, one for each corner, and each session read ``6_final.spef``, the typical extraction, whatever its corner. The slow view was thus characterised with 1/1.12 of the net capacitance that sign-off and ``make flat-timing`` time at slow, and the fast view with 1/0.88 of it at fast. This touches the root segment and H-tree, the strip wires to the LLR output windows and the ``dec_*``, ``cell*_*`` and AHB nets. Chip timing against these views is optimistic at slow and hides hold at fast on the LLR outputs and the decoder input. The hand-off views of release 1.0 come from the same script.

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

The build was stopped in the top's closure pass, so the top has no final database yet. Not measured: the top's views at their corners, and the slow and fast values of an LLR output arc and a ``dec_data`` setup arc before and after the change. The views handed over are still those of release 1.0.

Run T30
-------

``signoff run signoff/ldm_top.toml --only bench,goals -v`` at commit 6ca79cd, with the narrowed pending row (69 s)::

    PASS  bench        13 of 13 items passed, 68 s
    OPEN  goals        1 of 2 items passed, 0 s
            pass bench_cell_cycles: 12.83 (at most 15.7)
            error die_area_um2: this run measured no figure die_area_um2; [...] [open: run T19: die 16,059,835 um2 against at most 15,610,000, [...]]
    SIGNOFF PARTIAL ldm_top (not signed off): 1 passed; open: goals; [...]

The throughput goal is judged and met. The die area is open under its own row, and in this run it had no layout to measure.
